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

The picture shows the routed design of run 016: the west band with the
vector ports and the crossbar hub, the column of nine bank macros with their
channels, and the two FIFO macros turned on the east edge.

## Status

The design is **not signed off**. Release run 016, at commit `a355856`,
built everything from a clean checkout with
`make signoff SIGNOFF_ARGS=--record` and then made and checked the hand-off
views with `make handoff-check`. The sign-off's verdict is SIGNOFF OPEN: 28
checks pass, and the one open check, DRC, fails only on the chip's
TopMetal2 density, a fault of the check that is listed as such. Of the
project's own checks, only the physical check misses, on global route
overflow. Both stand in `signoff/pending` with their figures, and the run
records are in `runs/`. The figures below come from run 016. Later commits
change documents and fold repeated script code together; at the last
commit the flow rebuilds run 016's final DEF byte for byte, and the bench,
coverage, mutants and hand-off check give the same results. The RTL was
frozen at commit `ca00784`, and one change has been made since, called for
by a failing testbench run: the DMA window sends one forced steal at a time
(the specification, section Forced steal).

| item | target | measured (run 016) |
|---|---|---|
| lanes, vector width | 6 to 8 lanes, 64 bits per lane per cycle | 6 lanes, 384 bits per cycle |
| load latency without contention | at most 6 core cycles | 5 cycles |
| DMA rate during corner turns | 0.83 words per core cycle | 0.834 |
| core_clk setup, slow corner | 8.333 ns, slack at least 0 | +0.096 ns |
| hold, fast corner | slack at least 0 | +0.051 ns |
| placed cells | about 30,000 | 30,889 standard cells after synthesis; 42,521 placed without fill and decap, against the 34,700 that the lane count trial (run 001) estimated, the rest being clock tree, repair and spare cells |
| die | 48% starting utilization, aspect 1.3 | 1867.20 x 2525.04 um, 52.7% utilization at the end |
| static drop | at most 1.6% per rail | VDD 0.90%, VSS 0.71% |
| power, workload | | 84.3 mW at the slow corner |
| LVS, antennas, routing | clean | clean |
| DRC | clean | 1 marker, TopMetal2 density (the chip's layer); the kit's extra rules also find nothing else |
| metal density | 35% to 60% per layer | Metal1 to TopMetal1 from 38.56% to 49.82% |
| global route | no overflow | 518 areas over the adjusted capacity, every edge with free tracks; detailed route 0 markers |
| coverage | 90% of lines and branches | 99.57% lines, 99.72% branches |
| mutants | 85% caught, 70% of control | 86.7% (26 of 30), control 95% (19 of 20) |
| scan | 10 chains, flushed on the final netlist | 10 chains, 5,399 flops, all flushed; every planted capture fault seen; every driven macro input pin net observed |
| bank macro clock lead | ahead of the DOUT registers | 0.283 to 0.398 ns slow, 0.105 to 0.130 ns fast |
| decap, spares | 60% of empty sites; 1%, every flop within 150 um | 94.3%; 428 cells in 107 groups, 113.7 um |
| hand-off views | GDS, netlist, abstract, timing models, SPEF, SDC, pin order, spare map | all made and checked; models within 2.1 ps of the block's own timing |

Closed: the RTL and testbench (11 runs, among them the three traces that
the protocol models found, timed exactly against the specified offer of
every DMA word), the protocol models, the constraints of both modes, the
flow to a filled GDS, timing at every corner in both modes, the electrical
limits, static drop, LVS, antennas, metal density on the block's layers,
equivalence of the final netlist, gate simulation of the synthesized and
final netlists, coverage, mutants, the clock lead of every bank macro, the
project's scan shift, scan capture, four-state reset and netlist BIST
checks, scan observation of every driven macro input pin net, and the
hand-off views with their checks.

Open (the sign-off and project check misses have rows with their figures in
`signoff/pending`):
- TopMetal2 density. The sign-off's DRC holds the block to the kit's
  whole-chip density on TopMetal2, a layer that belongs to the chip and
  carries nothing of the block, so this row is marked as a fault of the
  check. The floorplan check, which finds no wire or pin on TopMetal2,
  stands in. The kit's extra rules, run once on the GDS of runs 012 and
  016, found no other marker; routine runs leave them out, as the kit's
  release run does above 10,000 cells.
- Global route overflow against the adjusted capacity at the west mouths
  of channels 2 and 3 (518 areas, 626 tracks). Traced by signal class
  (run 014), the excess is the crossbar's partial write terms and the DMA
  buses, and it is structural: synthesis merges the DMA slot term into the
  crossbar's last gates, so the DMA window cannot leave the band without
  the crossbar. Channel heights from the counts, a wider band, the window
  in the DMA channel and the crossbar held in the band were tried (runs 013
  and 014) and did not reduce it. Detailed routing closes with 0 markers.
- The 128 FIFO mask pins are tied high, and no test reaches their faults
  (the specification, section Test). Each routed repair round folds split
  branches before its own last repair, so a pin net that the last round's
  repair splits would stay unobserved; `make pin-observation` counts such
  nets, and found none in run 016.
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
- The timing models were compared with the block's own timing on 19 of
  the 1,042 signal ports, at one input slew and load, and the netlist with
  supply pins was not compared with the GDS by LVS.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design rules and mutants on the RTL, the flow through placement, the early constraint check, the floorplan and scan check, and equivalence of the placed netlist with the RTL |
| `make sim` | every testbench run in the four-state simulator |
| `make place`, `make cts`, `make route`, `make finish` | the flow by stage; each stage is redone only when the content of its inputs changes |
| `make signoff` | the full sign-off of the filled GDS, then the project's own checks (floorplan, physical, clock report, scan shift and capture, four-state reset, BIST on the final netlist, and the count of macro input nets that scan sees) |
| `make handoff`, `make handoff-check` | the views for the chip's top owner in `build/handoff/`, and their check, on a bad copy first |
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
