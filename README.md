# vmem: vector memory of the radar DSP's vector unit

`vmem` is the 36 KB data memory of a radar signal processor's vector unit, one
flat block in IHP SG13G2 at a 120 MHz core clock. It moves one vector of six
64-bit lanes per core cycle at any start address and any stride that is not a
multiple of 3, from nine single-port banks addressed modulo 9. A DMA stream on
its own 100 MHz clock fills or drains the memory through a dual-clock FIFO in
the bank cycles that vectors leave idle, a built-in self-test covers all
eleven SRAM macros, and a register ring on a 25 MHz clock configures both.

<img src="doc/layout.png" width="240" alt="routed layout of vmem">

## Status

The released block is **release 1.6** (commit `55ef811`, run 043): release
1.5's RTL, netlist, placement, clock trees and routes, with the repair
after routing aimed at 0.45 ns of setup slack, so that it meets the release
target of +0.347 ns (release 1.5: +0.238 ns). Release 1.5 reset every
register on the path to the SRAM pins on clock edges, and the reset fan-in
check holds the netlist to this. Release 1.6 ends at SIGNOFF OPEN with one
'tool:' row (TopMetal2 density), and every project check passes but the
pending global route overflow, and its spare map lists every spare cell
free. Figures come from run 042, whose final DEF run 043 repeats byte for
byte. The commits after `55ef811` change documents, project checks and make
recipes only: no RTL, constraint or layout script changed, and the scan
exit with delays added since was run on run 043's views.

| target (specification) | release 1.6 (run 042) | release 1.5 (run 039) |
|---|---|---|
| setup slack, slow corner, both modes (release target +0.347 ns) | **+0.694 ns** (met) | +0.238 ns (missed) |
| hold slack at every corner | +0.067 ns | +0.070 ns |
| port budgets (`vec_` 3.3, `dma_` 5.0, `ring_` 18 ns) | met; +0.988 ns setup, +0.071 ns hold | met; +0.991, +0.070 ns |
| throughput 384 bits/cycle; load latency at most 6; DMA fill rate 0.83 words per core cycle during corner turns | 384; 5; 0.834 | 384; 5; 0.834 |
| power, sign-off workload, slow corner (at most 65.59 mW) | 61.91 mW | 61.77 mW |
| clock tree power (at most 6.0 mW) | 6.77 mW (missed) | 6.76 mW |
| core_clk insertion, slow: mean at most 1.70 ns, skew at most 0.30 | 2.002 to 2.385, mean 2.172, skew 0.383 (both missed) | 2.002 to 2.371, mean 2.173, skew 0.369 |
| dma_clk and ring_clk mean, slow, no later than 1.3's | 1.285 ns, 0.875 ns | 1.285 ns, 0.875 ns |
| core_clk tree cells with its gates (at most 2,400; cell census) | 2,403 + 233 = 2,636 (missed) | 2,403 + 233 |
| clock tree cells, all trees (cell census) | 2,763 | 2,763 |
| every macro port ahead of its DOUT registers by 0.02 ns | 13 ports, 0.491 to 0.674 ns slow, 0.203 to 0.286 fast | 13 ports, 0.476 to 0.690, 0.197 to 0.286 |
| no asynchronous reset on the SRAM pin path, one sampler per reset source | reset fan-in check passes (4,114 registers and gates) | passes (4,114) |
| scan shift with every macro idle | 0 accesses on all 13 ports | 0 |
| exit from scan test as the integration notes give it (`make scan-exit`; with delays `make scan-exit-timed`) | passes; fails without the resets and without `ring_rst_n`; with delays at the slow and fast corners the same (run 043's views, run afterwards), timing check misses only in shift on a synchronizer and a scan flop | passes on run 039's routed netlist, run afterwards; no delays |
| scan capture faults seen; macro input nets observed | all 4 (128 patterns); 0 of 1,397 unobserved | all 4; 0 of 1,397 |
| cells after synthesis; placed | 29,236; 41,337 | 29,236; 40,936 |
| IR drop (VDD, VSS), decap, spares | 0.62%, 0.53%; 94.2%; 545 cells, 120.1 um | 0.62%, 0.53%; 94.4%; 545 cells, 120.1 um |
| DRC, LVS, antennas, detailed route | TM2.c only; clean; clean; 0 | the same |
| coverage; mutants (26 of 30, control 14 of 20) | 99.59% lines; 26 of 30, 18 of 20 | the same RTL and results |
| global route overflow (pending) | 268 areas, 299 tracks | 268 areas, 299 tracks |
| hand-off views, models within 5 ps | `make handoff-check` passes (2.62 ps) | passes (2.61 ps) |

Open:
- Core clock insertion 2.172 ns mean against 1.70, skew 0.383 ns against 0.30 (release 1.5: 0.369; the trees are the same cells, but the repair's routing rerouted one net of the DMA window's gated subtree, `clknet_3_1_0_u_dma_bridge_u_window__00007_`, the only net on their clock path that differs from release 1.5's, and the 12 data registers of bank 2's slot 1 below it now arrive 0.1 ns later, 2.385 ns at the latest), and the fast corner's 0.967 ns against 0.75.
- Clock tree power 6.77 mW against 6.0, and the core tree's own count: 2,403 clock tree cells and 233 clock gates, copies included, under core_clk from the clock tree stage on, 2,636 against 2,400 (release 1.4: 2,430 + 224 at the same stage).
- TopMetal2 density (tool row: the chip's layer); the floorplan check stands in.
- Global route overflow 268 areas, 299 tracks; detailed routing ends with 0 violations. 173 of the areas lie under the TopMetal1 straps, whose rail via stacks leave 1 to 3 vertical tracks; a trial with two-column stacks (run 040) left 151 areas, most in the channel mouths, and missed the core clock's port skew, so it was not kept.
- 1,493 repair buffers whose only load is another repair buffer (release 1.5: 1,308, before the repair's higher aim); the 128 FIFO mask pins are tied.
- The repair after routing can leave markers where rerouted nets cross the bank column; it routes the marked nets again (run 036), which converged in the runs here (run 042: 215 marked nets after its first round had rerouted 1,093), but is not proved to.
- Mutants that survive the locked bench (run 042): three are caught by project checks, the bank 0 macro gate enable stuck at 1 (`make macro-clock-check`), `ring_out_first` never reset (`make port-reset-check`) and a read-valid term of a response lane's clock gate stuck at 1 (`make lane-clock-check`). Three have no test that catches them, and reading the RTL finds no port that shows them (not proved): a BIST collar's row clear stuck at 0 (the row is read only while its fail flag is set, which still clears), the BIST pass result also taken at a DMA job's end (the ring node takes no BIST result until the next run's end rewrites it), and the core's BIST-running flag stuck at 0 (BUSY falls one core cycle earlier at a run's end, inside the synchronizer's spread).
- Not run: LVS of the netlist with supply pins (the kit's LVS script in its deep mode, tried on run 043's views, gave no verdict within two hours on one core and was stopped), the kit's extra DRC rules, and flat timing of the block in a chip. The scan exit with delays tries the bench's own spacing of the steps only; how close to a clock edge the tester may move them is not judged.

## Releases

| release | commit | run | rebuilt at that commit by | change |
|---|---|---|---|---|
| 1.6 | `55ef811` | 043 (layout figures from run 042) | `make signoff SIGNOFF_ARGS=--record`, `make handoff`, `make handoff-check` | setup repaired after routing to +0.694 ns |
| 1.5 | `74153b1` | 039 | `make signoff SIGNOFF_ARGS=--record`, `make handoff`, `make handoff-check` | memory path reset on clock edges |
| 1.4 | `576fa3a` | 035 | `make signoff SIGNOFF_ARGS=--record`, `make handoff`, `make handoff-check` | shallower core clock tree, macros unclocked in scan mode |
| 1.3 | `f257b03` | 030 | the same | clock gates, bank pins held outside writes, core clock trunk |
| 1.2 | `c649c47` | 020 | the same with `make eco-handoff-check` (or `make reference-views` from main) | metal-only change of 1.1 |
| 1.1 | `d461583` | 019 | the same as 1.3 | balanced clock trees, tie cells, scan enable tree |
| 1.0 | `a355856` | 016 | `make signoff SIGNOFF_ARGS=--record`, `make handoff-check` | first release |

Every release builds at 8 threads (`THREADS=8`, the default).

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design rules, coverage and mutants on the RTL, the bank pin rules, the macro access watch and the macro clock, lane clock and port reset checks, the reset fan-in check with its bad cases, the spare map case, the bad timing report of the scan exit with delays, the flow through placement, the early constraint check, the floorplan and scan check, the scan exit on the placed netlist, and equivalence of the placed netlist |
| `make sim` | every testbench run in the four-state simulator |
| `make place`, `make cts`, `make route`, `make finish` | the flow by stage; a stage is redone when the content of its inputs changes |
| `make signoff` | the sign-off of the filled GDS, then the project's checks: floorplan, physical, clock report, scan shift with every macro idle, the exit from scan test, scan capture, four-state reset, netlist BIST, ports at 0 in reset, macro input observation and the reset fan-in of the routed netlist |
| `make handoff`, `make handoff-check` | the views for the chip's top owner in `build/handoff/`, and their check, which ends with `make scan-exit-timed` (the scan exit with delays at two corners) |
| `make reference-views` | release 1.2's views, built at its own commit |
| `make metal-eco ECO_SCRIPT=path` | a metal-only change from the spare cells |
| `make reset-fanin`, `make reset-fanin-final` | the reset fan-in check of the synthesized netlist with its two bad cases, and of the routed netlist |
| `make port-timing`, `make clock-report`, `make pin-rules` | port timing by group, clock trees by clock and corner, bank pin rules |
| `make cell-census`, `make power-split`, `make access-count` | cells by class and stage, the workload's power by group, and its macro accesses |
| `make picture`, `make clock-picture` | the layout and core clock tree pictures in `doc/` |

`build/` holds every result and is never committed. The project needs the
`signoff` command (the sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD,
KLayout and Verilator. Synthesis, place and route, simulation and equivalence
run on the team's tools, listed with their versions in `tools/README.rst`.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: address map, pipeline, memories, DMA, BIST, ring, clocks, test, floorplan, power |
| `doc/interface.rst` | ports and registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings, their fixes and what covers them |
| `doc/integration.rst` | notes for the chip's top owner and the hand-off views |
| `doc/protocol_model.rst` | the protocol model checks |
| `runs/` | the run table and a record of each run that decided something |
