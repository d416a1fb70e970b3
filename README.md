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

The released block is **release 1.4** (commit `576fa3a`, run 035): release
1.3's function, pins and outline with a shallower core clock tree and every
SRAM macro unclocked in scan mode. It ends at SIGNOFF OPEN with two 'tool:'
rows (TopMetal2 density and the mutation score), and every project check
passes but the pending global route overflow. Figures come from run 035.

| target (specification) | release 1.4 (run 035) | release 1.3 (run 030) |
|---|---|---|
| setup slack, slow corner, both modes (release target +0.347 ns) | +0.144 ns (missed) | +0.643 ns |
| hold slack at every corner | +0.069 ns | +0.048 ns |
| port budgets (`vec_` 3.3, `dma_` 5.0, `ring_` 18 ns) | met; +1.105 ns setup, +0.069 ns hold | met; +0.644, +0.048 ns |
| throughput 384 bits/cycle; load latency at most 6; DMA fill rate 0.83 words per core cycle during corner turns | 384; 5; 0.834 | 384; 5; 0.834 |
| power, sign-off workload, slow corner (at most 65.59 mW) | **62.40 mW** | 65.59 mW |
| clock tree power (at most 6.0 mW) | 7.00 mW (missed) | 7.41 mW |
| core_clk insertion, slow: mean at most 1.70 ns, skew at most 0.30 | 2.074 to 2.399, mean **2.233**, skew 0.325 (both missed) | 2.483 to 2.871, mean 2.696, skew 0.388 |
| dma_clk and ring_clk mean, slow, no later than 1.3's | 1.301 ns, 0.858 ns | 2.056 ns, 1.192 ns |
| core_clk tree cells with gates (at most 2,400) | 2,654 (missed) | 3,664 |
| every macro port ahead of its DOUT registers by 0.02 ns | 13 ports, 0.195 to 0.695 ns slow, 0.082 to 0.288 fast | banks 0.072 ns or more (FIFO low B 0.004 ns, not then checked) |
| scan shift with every macro idle | 0 accesses on all 13 ports | 429 to 1,023 per port |
| scan capture faults seen; macro input nets observed | all 4 (128 patterns); 0 of 1,397 unobserved | all 4 (32); 0 of 1,397 |
| cells after synthesis; placed | 28,846; 40,437 | 29,674; 44,864 |
| IR drop (VDD, VSS), decap, spares | 0.61%, 0.54%; 94.5%; 515 cells, 117.8 um | 0.72%, 0.58%; 93.7%; 515, 116.3 um |
| DRC, LVS, antennas, detailed route | TM2.c only; clean; clean; 0 | the same |
| coverage; mutants (26 of 30, control 14 of 20) | 99.58% lines; 25 of 30 (pending), 19 of 20 | 99.58%; 26 of 30, 19 of 20 |
| global route overflow (pending) | 501 areas, 624 tracks | 316 areas, 356 tracks |
| hand-off views, models within 5 ps | `make handoff-check` passes | passes |

Open:
- Core clock insertion 2.233 ns mean against 1.70, skew 0.325 against 0.30, and the fast corner's 0.995 ns against 0.75 (runs 031 and 033 give the cause).
- Clock tree power 7.00 mW against 6.0; core_clk tree cells 2,654 against 2,400.
- Setup +0.144 ns against the release target of +0.347 ns (write crossbar into banks 5 and 6, run 033).
- Mutation score 25 of 30 (tool row: a gate-enable mutant that release 1.3's draw set aside; `make macro-clock-check` stands in).
- TopMetal2 density (tool row: the chip's layer); the floorplan check stands in.
- Global route overflow 501 areas, 624 tracks; detailed routing ends with 0 violations.
- 1,289 repair buffers whose only load is another repair buffer; the 128 FIFO mask pins are tied.
- Not run: LVS of the netlist with supply pins, the kit's extra DRC rules, flat timing of the block in a chip, and the exit from scan test in simulation.

## Releases

| release | commit | run | rebuilt at that commit by | change |
|---|---|---|---|---|
| 1.4 | `576fa3a` | 035 | `make signoff SIGNOFF_ARGS=--record`, `make handoff`, `make handoff-check` | shallower core clock tree, macros unclocked in scan mode |
| 1.3 | `f257b03` | 030 | the same | clock gates, bank pins held outside writes, core clock trunk |
| 1.2 | `c649c47` | 020 | the same with `make eco-handoff-check` (or `make reference-views` from main) | metal-only change of 1.1 |
| 1.1 | `d461583` | 019 | the same as 1.3 | balanced clock trees, tie cells, scan enable tree |
| 1.0 | `a355856` | 016 | `make signoff SIGNOFF_ARGS=--record`, `make handoff-check` | first release |

Every release builds at 8 threads (`THREADS=8`, the default).

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design rules, coverage and mutants on the RTL, the bank pin rules, the macro access watch and macro clock checks, the flow through placement, the early constraint check, the floorplan and scan check, and equivalence of the placed netlist |
| `make sim` | every testbench run in the four-state simulator |
| `make place`, `make cts`, `make route`, `make finish` | the flow by stage; a stage is redone when the content of its inputs changes |
| `make signoff` | the sign-off of the filled GDS, then the project's checks: floorplan, physical, clock report, scan shift with every macro idle, scan capture, four-state reset, netlist BIST and macro input observation |
| `make handoff`, `make handoff-check` | the views for the chip's top owner in `build/handoff/`, and their check |
| `make reference-views` | release 1.2's views, built at its own commit |
| `make metal-eco ECO_SCRIPT=path` | a metal-only change from the spare cells |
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
