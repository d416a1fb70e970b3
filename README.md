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

The released block is **release 1.2** (commit `c649c47`, run 020), SIGNOFF
OPEN with only the chip's TopMetal2 density open, a fault of the check.
Release 2.0, a redesign of the bank interface to end global route overflow
and halve the repair buffers, was tried and **not made**: ten placement and
global-route trials of registered bank inputs (run 021) all ended above
release 1.2's overflow, and the sign-off's mutant analysis scored the new
RTL at 80%. Main therefore holds release 1.2's design, with its metal-only
change folded into the RTL, bench and model, and one configuration,
`vmem`. Built by the full flow from these sources (run 022, commit
`8b059b9`), it gives SIGNOFF OPEN with only TopMetal2 density open, every project check but route_overflow passing, and its views held to release 1.2's pins, outline and pin order; its figures differ from release 1.2's
because the flow lays the changed netlist out anew. The commits after `8b059b9`
add the run's records and documents, and a floorplan guard that stops on
a signal port without a place, which leaves the layout unchanged (a
floorplan with it was rerun and passed).

| item | release 2.0 target | release 1.2 (run 020) | best release 2.0 trial (run 021) | main's sources, full flow (run 022) |
|---|---|---|---|---|
| global route over the adjusted capacity | 0 areas, adjustments as release 1.1's | 448 areas, 560 tracks | 742 areas (trial A), 918 (trial G) | 1,421 areas, 1,946 tracks |
| detailed route | 0 markers | 0 | not routed | 0 |
| repair buffers | at most 5,831 | 10,242 | 8,683 and 1,628 hold buffers at global route (trial A) | 10,998 (and 867 hold buffers) |
| placed cells without fill and decap | at most 37,000 | 41,819 | 42,865 at global route (trial A) | 42,665 |
| setup, slow corner, both modes | at least +0.407 ns | +0.407 ns | +0.628 ns at global route (trial G) | +0.347 ns |
| hold, every corner | at least 0 | +0.064 ns | +0.064 ns at global route (trial G) | +0.034 ns |
| power, sign-off workload, slow corner | below 83.39 mW | 83.39 mW | not measured | 86.04 mW |
| locked limits | SIGNOFF PASS but TopMetal2 | OPEN, only TM2.c | mutants 80% (at least 85%) | OPEN, only TM2.c |
| project checks | all pass | all but route_overflow | not run | all but route_overflow |
| function, pins, outline, latency | release 1.2's | ID 0x564D0206, STEAL_AGE 16, load latency 5 | the same, 12 bench runs pass unchanged | the same |

Closed:
- Release 1.2's change is folded into `rtl/`, `tb/` (now equal to the
  specification's bench), `model/` and the netlist-check benches; the
  second sign-off configuration and the patch machinery are gone, and
  `flow/metal_eco.tcl` with `make metal-eco` and `make metal-eco-masks`
  stay for the next metal-only change (integration notes, section Spare
  cells).
- The floorplan places every signal pin at release 1.2's shape
  (`flow/pins.tcl`, generated from its abstract), so any later netlist
  keeps its pins and pin order (run 022).
- Release 1.2's views rebuild at its own commit (`make reference-views`),
  and `make handoff-check` holds the current views' abstract pins, outline
  and pin order to them after a bad copy has failed.
- The design and its review: the plan of release 2.0 and review rows F1 to
  F4, closed with the design that was not kept.
- The sign-off's thirteenth rerouted net of run 020: the outputs of the
  four spare cells, unconnected before the change, with no thirteenth
  routed net (run 020's record).
- The bank macro pin rules (`make pin-rules`, in CI): one access kind a
  cycle, and every lane's pass at its bank with MEN, WEN and row.
- Port timing by group (`make port-timing`) of release 1.2, in the
  integration notes.

Open (the sign-off and project-check misses have rows in `signoff/pending`):
- Release 2.0's targets, all of them: route_overflow, repair buffers, cell
  count, setup and power stay release 1.2's (run 021 gives the best figure
  of each trial and its cause). With the window east of the column every
  channel is fed from both ends; with the input registers at the west
  mouths the window's drain words pull its cells into the channels.
- Global route overflow: release 1.2 has 448 areas over the adjusted
  capacity at the west mouths of channels 2 and 3, and main's sources laid
  out anew give 1,421 (run 022), so the figure moves far with
  small changes of the netlist; run 021's comparison rests on one layout
  of each.
- TopMetal2 density: the sign-off's DRC holds the block to the kit's
  whole-chip density on TopMetal2, a layer that belongs to the chip and
  carries nothing of the block; the floorplan check, which finds no wire or
  pin on TopMetal2, stands in.
- The release 2.0 RTL's two new mutant survivors (a read during writes
  that no output uses, one address bit inverted at every access) are kinds
  that the sign-off sets aside at a macro's pins but not behind registers;
  main's RTL scores 86.7% (26 of 30). Five survivors of main's RTL change
  no output that the interface defines (run 020's probe).
- Repair buffers and cell count: about 10,000 repair buffers remain, most
  for the fanout of high-fanout nets and the slew of the band's long wires
  (run 017).
- The sign-off times outputs against one register's clock and credits
  their shared clock path (review row D6); the views leave that credit out.
- The 128 FIFO mask pins are tied high, and no test reaches their faults.
- Not run: LVS of the netlist with supply pins, a chip's router on the
  abstract, the kit's extra DRC rules on main's layout.

## Releases

| release | commit | run | rebuilt by | note |
|---|---|---|---|---|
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
| `make signoff` | the full sign-off of the filled GDS, then the project's own checks (floorplan, physical, clock report, scan shift and capture, four-state reset, BIST on the final netlist, and the count of macro input nets that scan sees); it ends with an error while any of them misses |
| `make handoff`, `make handoff-check` | the views for the chip's top owner in `build/handoff/`, and their check, on a bad copy first: the views, the models on every signal port, the constraint views in a plain timer, the netlist with supply pins in simulation, a test top routed to the abstract, and the abstract's pins, outline and pin order against release 1.2's |
| `make reference-views` | release 1.2's views, built at its own commit in `build/release_1_2/` |
| `make metal-eco ECO_SCRIPT=path`, `make metal-eco-masks` | a metal-only change of the final database from the spare cells, and the layers that it changes |
| `make port-timing`, `make pin-rules` | port timing by group at the slow and fast corners, and the bank macro pin rules |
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
