# vmem: vector memory of the radar DSP's vector unit

`vmem` is the 36 KB data memory of a radar signal processor's vector unit,
built as one flat block in IHP SG13G2 for a 120 MHz core clock. It moves one
vector of six 64-bit lanes per core cycle at any start address and any stride
that is not a multiple of 3: its nine single-port banks are addressed modulo
9, so the power-of-two strides of a corner turn never send two lanes to one
bank. Strides that are multiples of 3 replay in lane order. A DMA stream on its own 100 MHz clock fills or drains
the memory through a dual-clock FIFO and steals the bank cycles that vectors
leave idle. A built-in self-test covers all eleven SRAM macros, and a register
ring on a 25 MHz clock configures the DMA and the BIST.

<img src="doc/layout.png" width="300" alt="routed layout of vmem">

The picture shows the routed design: the west band with the vector ports and
the crossbar hub, the column of nine bank macros with their channels, and the
two FIFO macros turned on the east edge.

## Status

The design is **not signed off**. The RTL, testbench, constraints and the
flow from synthesis to a filled GDS are complete, and the full sign-off runs
on the result. Its open items are listed with their figures in
`signoff/pending`, and the records of each run are in
`runs/`.

The figures below come from run 008, made at commit `0c9f001`: the flow from
synthesis to the filled GDS and the full sign-off in both modes (func and
shift). The RTL is frozen at commit `ca00784`.

| item | target | measured (run 008) |
|---|---|---|
| lanes, vector width | 6 to 8 lanes | 6 lanes, 384 bits per cycle (the locked goal of 512 assumes 8 lanes) |
| load latency without contention | at most 6 core cycles | 5 cycles |
| DMA rate during corner turns | 0.83 words per core cycle | 0.834 |
| core_clk setup, slow corner | 8.333 ns, slack at least 0 | +0.725 ns |
| hold, fast corner | slack at least 0 | +0.027 ns |
| placed cells | about 30,000 | 29,755 after synthesis; 26,472 without buffers and ties in the final netlist |
| die | 48% starting utilization, aspect 1.3 | 1867.20 x 2525.04 um, 52.6% utilization at the end |
| static drop | at most 1.6% per rail | VDD 0.83%, VSS 0.67% |
| power, workload | | 82.3 mW at the slow corner |
| LVS, antennas, routing | clean | clean |
| DRC | clean | 5 density markers (Metal2, Metal3, TopMetal2), without the kit's extra rules |
| global route | no overflow | 1,791 areas over the adjusted capacity, every edge with free tracks; detailed route 0 markers |
| coverage | 90% of lines and branches | 99.57% lines, 99.72% branches |
| mutants | 85% caught, 70% of control | 86.7% (26 of 30), control 95% (19 of 20) |
| scan | 10 chains, flushed on the final netlist | 10 chains, 5,398 flops, all flushed |
| decap, spares | 60% of empty sites; 1%, every flop within 150 um | 94.5%; 424 cells in 106 groups, 111.5 um |

Closed: the RTL and testbench, the protocol models, the constraints of both
modes, the flow to a filled GDS, timing at every corner in both modes, the
electrical limits, static drop, LVS, antennas, equivalence of the final
netlist, gate simulation of the synthesized and final netlists, coverage and
mutants.

Open (the sign-off and project check misses have rows with their figures in
`signoff/pending`):
- Metal2 and Metal3 density below the 35% minimum, and two 800 um windows of
  Metal2 under 25%, because the metal fill is not dense enough.
- TopMetal2 density, a layer that belongs to the chip and carries nothing
  of the block.
- Throughput of 384 bits per cycle against the goal of 512 for 8 lanes.
- Global route overflow against the adjusted capacity at the band's east
  edge.
- The scan capture check, whose FIFO data case finds no fault site on this
  netlist, and the nets between the last buffer and each bank's data pins,
  which scan capture does not observe.
- The three traces found by the protocol models (one word during a steal
  between replay passes, merged steals, re-arm within one bank) have no
  directed testbench run of their own yet. The bench checks exact load
  latency and data on every run, but does not build these traces on purpose.
- DRC ran without the kit's extra rules, as the kit's release run does above
  10,000 cells.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design rules and mutants on the RTL, the flow through placement, the early constraint check, the floorplan and scan check, and equivalence of the placed netlist with the RTL |
| `make sim` | every testbench run in the four-state simulator |
| `make place`, `make cts`, `make route`, `make finish` | the flow by stage; each stage is redone only when the content of its inputs changes |
| `make signoff` | the full sign-off of the filled GDS, then the project's own checks (floorplan, physical, clock report, scan shift, four-state reset, BIST on the final netlist) |
| `make handoff` | the views for the chip's top owner in `build/handoff/` |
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
