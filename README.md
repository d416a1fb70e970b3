# vmem: vector memory of the radar DSP's vector unit

`vmem` is the 36 KB data memory of a radar signal processor's vector unit,
built as one flat block in IHP SG13G2 for a 120 MHz core clock. It moves one
vector of six 64-bit lanes per core cycle at any start address and any stride
that is not a multiple of 3: its nine single-port banks are addressed modulo
9, so the power-of-two strides of a corner turn never send two lanes to one
bank. Strides that are multiples of 3 replay in lane order. A DMA stream on
its own 100 MHz clock fills or drains the memory through a dual-clock FIFO
and steals the bank cycles that vectors leave idle. A built-in self-test
covers all eleven SRAM macros, and a register ring on a 25 MHz clock
configures the DMA and the BIST.

<img src="doc/layout.png" width="300" alt="routed layout of vmem">

The picture shows the routed design of run 019: the west band with the
vector ports and the crossbar hub, the column of nine bank macros with their
channels, and the two FIFO macros turned on the east edge.

## Status

The design is **not signed off**. Release 1.1 is run 019 at commit
`d461583`, built from a clean checkout with
`make signoff SIGNOFF_ARGS=--record`, then `make handoff` and
`make handoff-check`. The sign-off's verdict is SIGNOFF OPEN: 28 checks
pass, and the one open check, DRC, fails only on the chip's TopMetal2
density, a fault of the check that is listed as such. Of the project's own
checks, only the physical check misses, on global route overflow, and
the hand-off check misses its 5 ps model tolerance on two outputs by under 0.6 ps, pessimistic in setup. Release 1.0 is run 016 at commit `a355856`, and it
still builds from that commit. The figures below come from run 019, with
run 016's beside them where they changed.

Since release 1.0 the flow gives each group of eight constant pins a tie
cell of its own and builds the scan enable tree by place, where the
placer's repair had put 1,010 and 1,299 buffers (runs 017 and 018). The
clock trees are built without looking at the data paths, because the tree
that spent skew on them took 1.6 mW more (run 018). The hand-off now has a
constraint view for each mode and corner that reads in a plain timer, its
models are compared on every signal port at two drive and load points, and
a test top routes to the abstract. The RTL was frozen at commit `ca00784`,
and one change has been made since, called for by a failing testbench run:
the DMA window sends one forced steal at a time (the specification, section
Forced steal). The testbench is unchanged since release 1.0.

| item | target | measured (run 019) | run 016 |
|---|---|---|---|
| lanes, vector width | 6 to 8 lanes, 64 bits per lane per cycle | 6 lanes, 384 bits per cycle | |
| load latency without contention | at most 6 core cycles | 5 cycles | |
| DMA rate during corner turns | 0.83 words per core cycle | 0.834 | |
| core_clk setup, slow corner | 8.333 ns, slack at least 0 | +0.407 ns | +0.096 ns |
| hold, fast corner | slack at least 0 | +0.064 ns | +0.051 ns |
| placed cells | about 30,000; release 1.1: at most 37,000 | 30,889 standard cells after synthesis; 41,819 placed without fill and decap (target missed, run 017) | 42,521 |
| repair buffers | release 1.1: at most 5,831, half of run 016's | 10,242 (target missed, run 017) | 11,663 |
| die | 48% starting utilization, aspect 1.3 | 1867.20 x 2525.04 um, 52.7% utilization at the end | 52.7% |
| static drop | at most 1.6% per rail | VDD 0.82%, VSS 0.71% | 0.90%, 0.71% |
| power, workload | release 1.1: below run 016's | 83.4 mW at the slow corner | 84.3 mW |
| LVS, antennas, routing | clean | clean | clean |
| DRC | clean | 1 marker, TopMetal2 density (the chip's layer) | the same |
| metal density | 35% to 60% per layer | Metal1 to TopMetal1 from 38.28% to 50.00% | 38.56% to 49.82% |
| global route | no overflow; release 1.1: no worse than run 016 | 448 areas, 560 tracks over the adjusted capacity, every edge with free tracks; detailed route 0 markers | 518 areas, 626 tracks |
| coverage | 90% of lines and branches | 99.57% lines, 99.72% branches | the same |
| mutants | 85% caught, 70% of control | 86.7% (26 of 30), control 95% (19 of 20) | the same |
| scan | 10 chains, flushed on the final netlist | 10 chains, 5,399 flops, all flushed; every planted capture fault seen; every driven macro input pin net observed | the same |
| bank macro clock lead | ahead of the DOUT registers | 0.155 to 0.371 ns slow, 0.041 to 0.134 ns fast | 0.283 to 0.398 ns slow, 0.105 to 0.130 ns fast |
| decap, spares | 60% of empty sites; 1%, every flop within 150 um | 94.2%; 428 cells in 107 groups, 115.5 um | 94.3%; 113.7 um |
| hand-off views | GDS, netlist, abstract, timing models, SPEF, SDC, pin order, spare map | all made and checked; models within 5 ps of the block's own timing on every signal port but two outputs (5.60 and 5.28 ps at the weak point, slow setup); constraint views read in a plain timer; 1,042 of 1,042 pins routed to by a test top | models within 2.1 ps on 19 ports |

Closed: the RTL and testbench (11 runs, among them the three traces that
the protocol models found, timed exactly against the specified offer of
every DMA word), the protocol models, the constraints of both modes, the
flow to a filled GDS, timing at every corner in both modes, the electrical
limits, static drop, LVS, antennas, metal density on the block's layers,
equivalence of the final netlist, gate simulation of the synthesized and
final netlists, coverage, mutants, the clock lead of every bank macro, the
project's scan shift, scan capture, four-state reset and netlist BIST
checks, scan observation of every driven macro input pin net, the workload
power below release 1.0's, the hand-off views that stand alone (constraint
views read in a plain timer, abstract routed to by a router), and the
pending key of the overflow miss, now `route_overflow`.

Open (the sign-off and project check misses have rows with their figures in
`signoff/pending`):
- TopMetal2 density. The sign-off's DRC holds the block to the kit's
  whole-chip density on TopMetal2, a layer that belongs to the chip and
  carries nothing of the block, so this row is marked as a fault of the
  check. The floorplan check, which finds no wire or pin on TopMetal2,
  stands in. Run 019 ran it again, with the same result. The kit's extra
  rules, run once on the GDS of runs 012 and 016, found no other marker;
  routine runs leave them out, as the kit's release run does above 10,000
  cells.
- Global route overflow against the adjusted capacity at the west mouths
  of channels 2 and 3 (448 areas, 560 tracks in run 019, 518 areas and 626 tracks
  in run 016). Traced by signal class (run 014), the excess is the
  crossbar's partial write terms and the DMA buses, and it is structural:
  synthesis merges the DMA slot term into the crossbar's last gates, so the
  DMA window cannot leave the band without the crossbar. Channel heights
  from the counts, a wider band, the window in the DMA channel and the
  crossbar held in the band were tried (runs 013 and 014) and did not
  reduce it. Detailed routing closes with 0 markers.
- Placed cells and repair buffers. Release 1.1 aimed at 37,000 placed cells
  and half of run 016's 11,663 repair buffers, and reached 41,819 and
  10,242. The census (`make cell-census`, run 017) shows that the
  buffers left serve about 39,000 loads on high-fanout nets, where trees
  within the cell library's fanout limit of 8 alone need about 4,000, and
  that most of the rest drive the long wires from the band into the
  channels. Fourteen trials (run 017) kept only the tie cells and the scan
  enable tree. Fewer buffers would need fewer high-fanout nets, such as a
  read crossbar that selects in two levels, or shorter wires, and both
  change the architecture.
- The routed repair buffers whole cones ahead of the observation flops when
  a few of them miss by picoseconds (347 buffers in run 017's kept trial,
  815 in another). Aiming it at zero did not end that (run 017).
- The timing models miss their 5 ps tolerance on two outputs at the weak
  point (100 fF) at the slow corner, `scan_out[2]` by 5.60 ps and
  `vec_rsp_rdata[11]` by 5.28 ps, pessimistic in setup (run 019; in run 018
  `scan_out[3]` and `scan_out[7]`). The cause was not traced port by port;
  the check splits a miss into driver and wire shares only for inputs.
- The sign-off times the outputs against one register of the block, the
  mean arrival's reference, and credits the clock path that this register
  shares with the launching one: up to 135 ps on run 016, against the
  budget's meaning for the chip's own register. The constraint views for
  the chip leave that credit out.
- The 128 FIFO mask pins are tied high, and no test reaches their faults
  (the specification, section Test). Each routed repair round folds split
  branches before its own last repair, so a pin net that the last round's
  repair splits would stay unobserved; `make pin-observation` counts such
  nets, and found none in run 019.
- Five mutants survive the bench. A by-hand probe compared every output of
  all 11 runs with each mutant applied to a scratch copy of the RTL. Three
  change no output at all: the DMA request synchronizer's first stage
  without reset (a sweep of 120 dma reset releases around a GO never moved
  `dma_in_ready`), the FIFO port A collar's clear stuck at 0, and the ring
  taking the BIST result at every DMA job end. Two change outputs only
  where the interface leaves them undefined: `ring_out_first` during a
  ring reset, and `vec_rsp_rdata` outside `vec_rsp_valid` with lane 5's
  reorder clock gate always on. No check that the specification supports
  was found for any of them, and the mutant check passes its bars.
- The netlist with supply pins was not compared with the GDS by LVS, and
  the abstract was routed to by this project's own test top only, not by a
  chip's router.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design rules and mutants on the RTL, the flow through placement, the early constraint check, the floorplan and scan check, and equivalence of the placed netlist with the RTL |
| `make sim` | every testbench run in the four-state simulator |
| `make place`, `make cts`, `make route`, `make finish` | the flow by stage; each stage is redone only when the content of its inputs changes |
| `make signoff` | the full sign-off of the filled GDS, then the project's own checks (floorplan, physical, clock report, scan shift and capture, four-state reset, BIST on the final netlist, and the count of macro input nets that scan sees); it ends with an error while any of them misses, as it does now on the physical check's `route_overflow` |
| `make handoff`, `make handoff-check` | the views for the chip's top owner in `build/handoff/`, and their check, on a bad copy first: the views, the models on every signal port, the constraint views in a plain timer, the netlist with supply pins in simulation, and a test top routed to the abstract |
| `make cell-census`, `make power-split` | the placed cells by class at each stage with the repair's buffers by the unit at their root, and the sign-off workload's power by cell group |
| `make model` | the protocol model checks (outside CI) |

`build/` holds every result and is never committed; make rebuilds it from the
committed files.

The project needs the `signoff` command (the sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD, KLayout and Verilator. Synthesis, place and route,
simulation and equivalence run on the team's tools, listed with their
versions and the steps they run in `tools/README.rst`; only `tools/` names
them.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: address map, pipeline, memories, DMA, BIST, ring, clocks and resets, test, floorplan and power grid |
| `doc/interface.rst` | ports and registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/protocol_model.rst` | the protocol model checks |
| `doc/integration.rst` | notes for the chip's top owner, and the hand-off views |
| `runs/` | the run table and a record of each run that decided something |
