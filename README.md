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

The picture shows the routed design of release 1.2 (run 020): the west
band with the vector ports and the crossbar hub, the column of nine bank
macros with their channels, and the two FIFO macros turned on the east
edge.

## Status

The design is **not signed off**. Release 1.2 is run 020 at commit
`c649c47`, built from a clean checkout with
`make signoff SIGNOFF_ARGS=--record`, which rebuilds release 1.1 and signs
it off as `vmem`, then makes release 1.2 from it and signs that off as
`vmem_eco`; then `make handoff`, `make eco-handoff-check` and
`make eco-paths`. The commits after `c649c47` add the run's records and
share code between the checks, with the same verdicts on run 020's views
and netlists; none changes the layout. Both verdicts are SIGNOFF OPEN, with 28 checks passing for `vmem_eco` and 27 for `vmem` (the lock check has nothing to compare in a clean clone and passes in the working checkout), and the one
open check of each, DRC, fails only on the chip's TopMetal2 density, a
fault of the check that is listed as such. Of the project's own checks,
only the physical check misses, on global route overflow, which release 1.2
inherits unchanged. The hand-off check of release 1.2's views passes.

Release 1.2 is a metal-only change of release 1.1 made from the spare
cells. It sets the version field of the ID register to 2 and resets
STEAL_AGE to 16, so that a DMA job started before software writes STEAL_AGE
is served within its bound behind any vector traffic:

| release | commit, run | ID at 6 lanes | STEAL_AGE after reset | built as |
|---|---|---|---|---|
| 1.2 | `c649c47`, run 020 | 0x564D0206 | 16 | `vmem_eco`: release 1.1's database, changed on metal and via layers only |
| 1.1 | `d461583`, run 019 (rebuilt in run 020 from the same files) | 0x564D0106 | 0 | `vmem` |
| 1.0 | `a355856`, run 016 | 0x564D0106 | 0 | `vmem`, from that commit |

Release 1.1's RTL, bench and flow scripts are frozen. The change is a set
of patches in `eco/` that make applies to a copy of the RTL, bench, model
and benches of the netlist checks, and a script (`eco/release_1_2.tcl`,
run by `flow/metal_eco.tcl`) on release 1.1's filled database. Run 020's
rebuild of release 1.1 gave a final DEF and netlist byte for byte equal to
run 019's, the same GDS geometry and the same cell census. The change uses
four spare cells and one spare tie cell, moves 15 pins, routes 12 nets
again, and changes Metal2 to Metal5 and Via1 to Via4. No cell is added,
removed, resized or moved. The timing models now meet their 5 ps tolerance
on every signal port, because the output tables are rebuilt at every
index point (see the integration notes, section Timing models).

| item | target | release 1.2, `vmem_eco` (run 020) | release 1.1, `vmem` (run 020) |
|---|---|---|---|
| registers | ID version 2, STEAL_AGE reset 16 (release 1.2) | ID 0x564D0206, STEAL_AGE 16 after every reset (patched bench, 12 runs) | ID 0x564D0106, STEAL_AGE 0 |
| DMA job started without a STEAL_AGE write, bank kept busy | every word within STEAL_AGE + LANES + 2 cycles of its offer | longest wait 24 of 24 cycles | 4,806 cycles (the run fails, `make eco-bench-bad`) |
| lanes, vector width | 6 to 8 lanes, 64 bits per lane per cycle | 6 lanes, 384 bits per cycle | the same |
| load latency without contention | at most 6 core cycles | 5 cycles | the same |
| DMA rate during corner turns | 0.83 words per core cycle | 0.834 | 0.834 |
| core_clk setup, slow corner | 8.333 ns, slack at least 0 | +0.407 ns | +0.407 ns |
| hold, fast corner | slack at least 0 | +0.064 ns | +0.064 ns |
| cells added, removed, resized, moved | 0 each (release 1.2) | 0, 0, 0, 0; 13 nets rerouted by the sign-off's count | |
| masks changed | metal and via layers only (release 1.2) | Metal2 to Metal5, Via1 to Via4 | |
| placed cells | about 30,000; release 1.1: at most 37,000 | 41,819 placed without fill and decap | 30,889 after synthesis; 41,819 placed (target missed, run 017) |
| repair buffers | release 1.1: at most 5,831 | 10,242 | 10,242 (target missed, run 017) |
| die | 48% starting utilization, aspect 1.3 | 1867.20 x 2525.04 um, 52.7% utilization at the end | the same |
| static drop | at most 1.6% per rail | VDD 0.82%, VSS 0.71% | VDD 0.82%, VSS 0.71% |
| power, workload | release 1.1: below run 016's 84.27 mW | 83.39 mW at the slow corner | 83.39 mW |
| LVS, antennas, routing | clean | clean | clean |
| DRC | clean | 1 marker, TopMetal2 density (the chip's layer) | the same |
| metal density | 35% to 60% per layer | the deck's density rules pass on Metal1 to TopMetal1 (fill drawn again) | 38.28% to 50.00% (run 019) |
| global route | no overflow; release 1.1: no worse than run 016 | release 1.1's global routes | 448 areas, 560 tracks over the adjusted capacity, every edge with free tracks; detailed route 0 markers |
| equivalence | final netlist equal to the RTL | equal to the patched RTL; release 1.1's netlist fails against it | equal |
| coverage | 90% of lines and branches | 99.57% lines, 99.72% branches | the same |
| mutants | 85% caught, 70% of control | 86.7% (26 of 30), control 95% (19 of 20) | the same |
| scan | 10 chains, flushed on the final netlist | 10 chains, 5,399 flops, all flushed; every planted capture fault seen; every driven macro input pin net observed | the same |
| bank macro clock lead | ahead of the DOUT registers | 0.155 to 0.371 ns slow, 0.041 to 0.134 ns fast | the same |
| decap, spares | 60% of empty sites; 1%, every flop within 150 um | 94.2%; 428 spare cells, 4 used and 424 free in 107 groups, 115.5 um | 94.2%; 428 cells, 115.5 um |
| hand-off views | GDS, netlist, abstract, timing models, SPEF, SDC, pin order, spare map | all made and checked; abstract pins, outline and pin order equal release 1.1's; models within 5 ps on every signal port (worst -4.57 ps) | made again with the new model writing, check passes |

Closed: the RTL and testbench of both releases (release 1.2's bench has 12
runs, among them a fill started without a write of STEAL_AGE under loads
that keep its bank busy, which fails on release 1.1's RTL), the protocol
models, the constraints of both modes, the flow to a filled GDS and the
metal-only change on it, timing at every corner in both modes, the
electrical limits, static drop, LVS, antennas, metal density on the
block's layers, equivalence of each final netlist with its RTL, gate
simulation, coverage, mutants, the frozen placement, pins, outline, base
layers and clock tree of release 1.2, its mask list, the clock lead of
every bank macro, the project's scan shift, scan capture, four-state reset
and netlist BIST checks, scan observation of every driven macro input pin
net, and the hand-off views of release 1.2 with their models within 5 ps
on every signal port.

Open (the sign-off and project check misses have rows with their figures in
`signoff/pending`):
- TopMetal2 density, in both configurations. The sign-off's DRC holds the
  block to the kit's whole-chip density on TopMetal2, a layer that belongs
  to the chip and carries nothing of the block, so these rows are marked as
  a fault of the check. The floorplan check, which finds no wire or pin on
  TopMetal2, stands in. Run 020 ran it again, with the same result. The
  kit's extra rules, run once on the GDS of runs 012 and 016, found no other
  marker; routine runs leave them out, as the kit's release run does above
  10,000 cells.
- Global route overflow against the adjusted capacity at the west mouths
  of channels 2 and 3 (448 areas, 560 tracks, the same in runs 019 and 020;
  518 areas and 626 tracks in run 016). Release 1.2 keeps release 1.1's
  global routes but for its 12 nets, so its physical check reads release
  1.1's congestion report. Traced by signal class (run 014), the excess is
  the crossbar's partial write terms and the DMA buses, and it is
  structural: synthesis merges the DMA slot term into the crossbar's last
  gates, so the DMA window cannot leave the band without the crossbar.
  Channel heights from the counts, a wider band, the window in the DMA
  channel and the crossbar held in the band were tried (runs 013 and 014)
  and did not reduce it. Detailed routing closes with 0 markers.
- Placed cells and repair buffers. Release 1.1 aimed at 37,000 placed cells
  and half of run 016's 11,663 repair buffers, and reached 41,819 and
  10,242 (the same in release 1.2). The census (`make cell-census`, run
  017) shows that the buffers left serve about 39,000 loads on high-fanout
  nets, where trees within the cell library's fanout limit of 8 alone need
  about 4,000, and that most of the rest drive the long wires from the band
  into the channels. Fourteen trials (run 017) kept only the tie cells and
  the scan enable tree. Fewer buffers would need fewer high-fanout nets,
  such as a read crossbar that selects in two levels, or shorter wires,
  and both change the architecture.
- The routed repair buffers whole cones ahead of the observation flops when
  a few of them miss by picoseconds (347 buffers in run 017's kept trial,
  815 in another). Aiming it at zero did not end that (run 017).
- The register cone comparison of the change (`make eco-cones`) is a
  random simulation of 65,536 patterns with biased buses, which found the
  ID difference in only 51 of them; the equivalence check of the changed
  netlist against the patched RTL is the proof.
- The patched bench releases the ring reset for two ring edges at power-up,
  a change beyond the expectations, because the sign-off's two-state
  simulator otherwise never resets the ring's setup registers, whose clock
  is gated off during reset, and release 1.2's reset value of 16 then
  reads 0 (review row E5).
- The sign-off times the outputs against one register of the block, the
  mean arrival's reference, and credits the clock path that this register
  shares with the launching one: up to 135 ps on run 016, against the
  budget's meaning for the chip's own register. The constraint views for
  the chip leave that credit out.
- The 128 FIFO mask pins are tied high, and no test reaches their faults
  (the specification, section Test). Each routed repair round folds split
  branches before its own last repair, so a pin net that the last round's
  repair splits would stay unobserved; `make pin-observation` counts such
  nets, and found none in run 020 in either release.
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
| `make ci` | the test command: bench, design rules, coverage and mutants on the RTL, the bank macro pin rules in every bench run after their two bad cases have failed, the flow through placement, the early constraint check, the floorplan and scan check, and equivalence of the placed netlist with the RTL |
| `make sim` | every testbench run in the four-state simulator |
| `make place`, `make cts`, `make route`, `make finish` | the flow by stage; each stage is redone only when the content of its inputs changes |
| `make signoff` | the full sign-off of release 1.1's filled GDS (`vmem`), then the project's own checks (floorplan, physical, clock report, scan shift and capture, four-state reset, BIST on the final netlist, and the count of macro input nets that scan sees); then release 1.2's change on that database and the same for it (`vmem_eco`), with its cone comparison, equivalence with the patched RTL and mask list; it ends with an error while any of them misses, as it does now on the physical check's `route_overflow`. `SIGNOFF_JOBS=2` runs the two side by side |
| `make eco-source`, `make eco-layout`, `make eco-bench`, `make eco-paths` | the patched copy of the sources, release 1.2's layout, its bench through the sign-off, and the slack of its changed paths against release 1.1's |
| `make handoff`, `make handoff-check` | release 1.1's views for the chip's top owner in `build/handoff/`, and their check, on a bad copy first: the views, the models on every signal port, the constraint views in a plain timer, the netlist with supply pins in simulation, and a test top routed to the abstract |
| `make eco-handoff`, `make eco-handoff-check` | release 1.2's views in `build/eco/handoff/`, checked the same way and held to release 1.1's abstract pins, outline and pin order |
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
