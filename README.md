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

The picture shows the routed layout of release 1.3 (run 030): the west band with
the vector ports and the crossbar hub, the column of nine bank macros with
their channels, and the two FIFO macros turned on the east edge.

## Status

The released block is **release 1.3** (commit `f257b03`, run 030). It
clocks the idle registers through gates, holds the bank data pins outside
writes and distributes the core clock from a trunk, with release 1.2's
function, pins, pin order and outline. It draws 65.59 mW on the sign-off
workload against release 1.2's 83.39 mW, ends at SIGNOFF OPEN with only
the TopMetal2 density row (the check's fault), and passes every project
check that release 1.2 passes, `make handoff-check` included. The figures
below come from run 030 at `f257b03`; the commits after it hold records
and documents only.

| target (specification) | release 1.3 (run 030) | release 1.2 (run 020) |
|---|---|---|
| clocks: core 8.333 ns, DMA 10 ns, ring 40 ns, scan shift 40 ns; setup slack at least 0 in both modes, slow corner | +0.643 ns (release target +0.347 ns) | +0.407 ns |
| hold slack at least 0 at every corner | +0.048 ns | +0.064 ns |
| port budgets: `vec_` 3.3 ns, `dma_` 5.0 ns, `ring_` and shift 18 ns, buf_4 drivers, 20 fF loads | met; worst group slack +0.644 ns setup (`vec_` inputs, slow), +0.048 ns hold (`vec_` inputs, fast) | met; +0.959 ns, +0.097 ns |
| throughput at least 384 bits per core cycle | 384 | 384 |
| load latency without contention at most 6 core cycles | 5 | 5 |
| DMA rate during corner turns at least 0.83 words per core cycle | 0.834 | 0.834 |
| cells at most 60,000 (about 30,000 planned) | 29,674 after synthesis; 44,864 placed | 30,889 after synthesis; 41,819 placed |
| outline: die 1867.20 x 2525.04 um | 4,714,755 um2 | the same |
| static IR drop at most 1.6% per rail at the workload's power | VDD 0.72%, VSS 0.58% | VDD 0.82%, VSS 0.71% |
| decap in 60% of empty sites; spares 1% of instances, every flop within 150 um | 93.7%; 515 cells in 103 groups (1.15%), 116.3 um | 94.2%; 428 cells in 107 groups, 115.5 um |
| metal density 35% to 60% per layer | the kit's density rules pass on Metal1 to TopMetal1 | 38.28% to 50.00% |
| DRC | 1 marker, TopMetal2 density (the chip's layer) | 1 marker, TopMetal2 density (the chip's layer) |
| antennas, LVS, detailed route | clean, clean, 0 markers | clean, clean, 0 markers |
| BIST on the netlist, passing and with faults | pass | pass |
| scan: 10 chains flushed, capture faults seen, macro input nets observed | 10 chains, 5,462 flops, all flushed; every planted capture fault seen; 0 of 1,397 driven macro input nets unobserved | 10 chains, 5,399 flops; pass |
| coverage 90%, mutants 85% (control 70%) | 99.58% lines, 99.45% branches; 86.7% (26 of 30), control 95% | 99.57%, 99.72%; 86.7%, 95% |
| power on the sign-off workload, slow corner: release 1.3 at most 75.0 mW | **65.59 mW** | 83.39 mW |
| clock tree power below release 1.2's and the plan's 6.0 mW | 7.41 mW (the plan's 6.0 mW missed) | 8.99 mW |
| core clock insertion at the registers, slow corner: below release 1.2's and at most 1.70 ns mean | 2.483 to 2.871 ns, mean 2.696 (missed) | 1.812 to 2.187 ns, mean 1.972 |
| every bank macro ahead of its DOUT registers by 0.02 ns, both corners | 0.171 to 0.688 ns slow, 0.072 to 0.279 ns fast | 0.155 to 0.371 ns slow, 0.041 to 0.134 ns fast |
| global route over the adjusted capacity | 316 areas, 356 tracks (pending) | 448 areas, 560 tracks |
| hand-off views, models within 5 ps, pins, outline and pin order as release 1.2's | models within 2.32 ps on every signal port, constraint views within 0.5 ps of the block's own, pins, outline and pin order equal | made and checked |

Closed by release 1.3 (run 030):
- Power on the sign-off workload: 65.59 mW at the slow corner, 21% below
  release 1.2's 83.39 mW and under the release target of 75.0 mW. The split
  by group and clock, and the causes measured first, are in runs 023,
  029 and 030.
- Clock tree power 7.41 mW, below release 1.2's 8.99 mW.
- Every bank macro leads its DOUT registers at both corners, by at least
  0.072 ns, and the clock report now fails a lead under 0.02 ns.
- Setup +0.643 ns in both modes at the slow corner, over the release
  target of +0.347 ns, and hold +0.048 ns at every corner. The core
  reset's recovery, run 029's worst path, now has +1.610 ns, since the
  repair after routing takes out repair buffers that only drive a buffer
  beside them (run 030).
- The sign-off: SIGNOFF OPEN with only the TopMetal2 density row open,
  which is the check's fault (retried in run 030: the same single marker).
- The project checks: floorplan, scan shift and capture, four-state reset,
  netlist BIST, macro input pin observation, pin rules, equivalence, clock
  report, decap, spares and static drop pass.
- The hand-off: `make handoff-check` passes, with the models within 5 ps
  of the block on every signal port at every corner, the constraint views
  within 0.5 ps of the block's own constraints, and the views' pins,
  outline and pin order against release 1.2's.
- Review rows P1, P2, P4 and P5 of release 1.3's plan.

Open:
- Core clock insertion delay: 2.696 ns mean at the registers at the slow
  corner (2.483 to 2.871 ns), against release 1.2's 1.972 ns and the plan's
  1.70 ns. Three structures were judged at the clock tree stage (run 024),
  and run 025 reached 2.261 ns. The gated branches set the depth: the
  builder pads every register to the deepest gate's tree, and the twelve
  lane data gates, each over 72 registers along the band, are not copied
  beside their clusters. The DMA clock's tree was delayed with it.
- Clock tree power 7.41 mW against the plan's 6.0 mW.
- Global route over the adjusted capacity: 316 areas, 356 tracks (release
  1.2: 448 areas, 560 tracks); detailed routing ends with 0 markers. The
  figure moves by hundreds of areas with small netlist changes.
- TopMetal2 density: the sign-off's DRC holds the block to the kit's
  whole-chip density on TopMetal2, a layer that belongs to the chip and
  carries nothing of the block; the floorplan check, which finds no wire or
  pin on TopMetal2, stands in.
- Review row P3: the bank macros are clocked in scan shift, with their
  enables driven from shifting flops (since release 1.0).
- Mutant survivors (4 of 30, 1 of 20 of control): two registers without a
  reset, a FIFO collar's clear, the reorder gate's enable and the BIST end
  flag; the draw also sets aside three, among them the bank owner
  register, which changes only idle DIN.
- Repair buffers: 11,230 in the final layout (`make cell-census`, run
  030), 1,967 of them with another repair buffer as their only load; the
  repair after routing takes out only those within 10 um of that load,
  and the earlier stages' repairs none.
- The 128 FIFO mask pins are tied high, and no test reaches their faults.
- Not run: LVS of the netlist with supply pins, the kit's extra DRC rules
  on release 1.3's layout, and flat timing of the block in a chip.

## Releases

| release | commit | run | rebuilt by | note |
|---|---|---|---|---|
| 1.3 | `f257b03` | 030 | `make signoff SIGNOFF_ARGS=--record`, `make handoff`, `make handoff-check` at that commit | clock gates, bank pins held outside writes, core clock trunk: 65.59 mW against 83.39 |
| 1.2 | `c649c47` | 020 | `make signoff SIGNOFF_ARGS=--record`, `make handoff`, `make eco-handoff-check` at that commit (or `make reference-views` from main) | metal-only change of 1.1: ID version 2, STEAL_AGE resets to 16 |
| 1.1 | `d461583` | 019 | `make signoff SIGNOFF_ARGS=--record`, `make handoff`, `make handoff-check` at that commit | balanced clock trees, tie cells, scan enable tree |
| 1.0 | `a355856` | 016 | `make signoff THREADS=8 SIGNOFF_ARGS=--record`, `make handoff-check` at that commit | first release |

Every release builds at 8 threads (`THREADS=8`, the default). The
releases' histories and explanations are in their run records and the
integration notes.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design rules, coverage and mutants on the RTL, the bank macro pin rules in every bench run after their two bad cases have failed, the flow through placement, the early constraint check, the floorplan and scan check, and equivalence of the placed netlist with the RTL |
| `make sim` | every testbench run in the four-state simulator |
| `make place`, `make cts`, `make route`, `make finish` | the flow by stage; each stage is redone only when the content of its inputs changes |
| `make signoff` | the full sign-off of the filled GDS, then the project's own checks (floorplan, physical, clock report with every bank macro ahead of its DOUT registers, scan shift and capture, four-state reset, BIST on the final netlist, and the count of macro input nets that scan sees); it ends with an error while any of them misses |
| `make handoff`, `make handoff-check` | the views for the chip's top owner in `build/handoff/`, and their check, on a bad copy first: the views, the models on every signal port, the constraint views in a plain timer, the netlist with supply pins in simulation, a test top routed to the abstract, and the abstract's pins, outline and pin order against release 1.2's |
| `make reference-views` | release 1.2's views, built at its own commit in `build/release_1_2/` |
| `make metal-eco ECO_SCRIPT=path`, `make metal-eco-masks` | a metal-only change of the final database from the spare cells, and the layers that it changes |
| `make port-timing`, `make pin-rules` | port timing by group at the slow and fast corners, and the bank macro pin rules |
| `make cell-census`, `make power-split` | the placed cells by class at each stage with the repair's buffers by the unit at their root, and the sign-off workload's power by cell group |
| `make power-breakdown`, `make access-count` | the sign-off workload's power by clock, clock gate, unit and repair-buffer root, and the workload's macro accesses, bank pin toggles and register loads on the RTL |
| `make picture`, `make clock-picture` | the layout picture and the core clock tree picture in `doc/` |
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
