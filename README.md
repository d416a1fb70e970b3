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
on the result. Its verdict is SIGNOFF OPEN: every check that fails is on the
pending list. Its open items are listed with their figures in
`signoff/pending`, and the records of each run are in
`runs/`.

The figures below come from run 012, made at commit `108909e`: the flow from
synthesis to the filled GDS, the full sign-off in both modes (func and
shift) and the project's own checks. Commit `a16cd8a` rebuilds the same
final netlist, DEF and GDS byte for byte. The RTL was frozen at commit `ca00784`. One change has been made
since, called for by a failing testbench run: the DMA window sends one
forced steal at a time (the specification, section Forced steal).

| item | target | measured (run 012) |
|---|---|---|
| lanes, vector width | 6 to 8 lanes, 64 bits per lane per cycle | 6 lanes, 384 bits per cycle |
| load latency without contention | at most 6 core cycles | 5 cycles |
| DMA rate during corner turns | 0.83 words per core cycle | 0.834 |
| core_clk setup, slow corner | 8.333 ns, slack at least 0 | +0.101 ns |
| hold, fast corner | slack at least 0 | +0.054 ns |
| placed cells | about 30,000 | 30,889 after synthesis; 27,548 without buffers and ties |
| die | 48% starting utilization, aspect 1.3 | 1867.20 x 2525.04 um, 52.6% utilization at the end |
| static drop | at most 1.6% per rail | VDD 0.87%, VSS 0.72% |
| power, workload | | 84.3 mW at the slow corner |
| LVS, antennas, routing | clean | clean |
| DRC | clean | 1 marker, TopMetal2 density (the chip's layer), without the kit's extra rules |
| metal density | 35% to 60% per layer | Metal1 to TopMetal1 from 38.66% to 50.06% |
| global route | no overflow | 504 areas over the adjusted capacity, every edge with free tracks; detailed route 0 markers |
| coverage | 90% of lines and branches | 99.57% lines, 99.72% branches |
| mutants | 85% caught, 70% of control | 86.7% (26 of 30), control 95% (19 of 20) |
| scan | 10 chains, flushed on the final netlist | 10 chains, 5,399 flops, all flushed; every planted capture fault seen |
| decap, spares | 60% of empty sites; 1%, every flop within 150 um | 94.4%; 428 cells in 107 groups, 113.7 um |

Closed: the RTL and testbench (11 runs, among them the three traces that
the protocol models found), the protocol models, the constraints of both
modes, the flow to a filled GDS, timing at every corner in both modes, the
electrical limits, static drop, LVS, antennas, metal density on the block's
layers, equivalence of the final netlist, gate simulation of the
synthesized and final netlists, coverage, mutants, and the project's scan
shift, scan capture, four-state reset and netlist BIST checks.

Open (the sign-off and project check misses have rows with their figures in
`signoff/pending`):
- TopMetal2 density. The sign-off's DRC holds the block to the kit's
  whole-chip density on TopMetal2, a layer that belongs to the chip and
  carries nothing of the block, so this row is marked as a fault of the
  check. The floorplan check, which finds no wire or pin on TopMetal2,
  stands in.
- Global route overflow against the adjusted capacity at the west mouths
  of channels 2 and 3, which carry 421 and 452 nets where the plan counted
  about 308. Two trials within the outline, channel heights from the
  measured counts and a wider band, made it worse (run 013).
- Scan observation of the macro inputs: 96 of the 1,397 driven macro input
  nets reach no scan flop (91 mask nets on byte enable branches, 4 bank
  data nets and one FIFO address net), and the 128 tied FIFO mask pins are
  not seen either (`make pin-observation`, run 012); BIST writes through
  the macros' BIST ports and does not reach these pins. The scan capture
  check, which plants single faults, passes.
- Bank 0's macro is clocked 0.036 ns after its DOUT registers at the slow
  corner, where the plan wants a small lead. Timing passes at every corner.
- The steal-age checks of `test=traces` are not exact. The specification
  bounds a slot's wait only from its offer, and gives no latest cycle for a
  drain slot to be offered or for the window to take a fill word, so no
  check at the ports can catch a late offer: a by-hand probe that offers
  each drain slot 3 cycles late still passes. The fill checks time each
  word from the cycle after the previous word's write, so they also fail
  a window that takes its words late, which the specification allows (a
  by-hand probe taking a fill word 12 cycles after its grant fails traces 1
  and 3), and the drain trace starts each wait one cycle earlier than the
  earliest offer. No check catches a steal that comes early. Closing these
  needs a sentence in the specification on when a slot is offered.
- `dma_in_ready` high outside a fill job is caught only while the bench
  drives `dma_in_valid`.
- Five mutants survive the bench, the same five with the check added to
  `test=bist_fifo` that BIST results hold across an idle core reset and DMA
  job ends. A by-hand probe compared every output of all 11 runs with each
  mutant applied to a scratch copy of the RTL. Three change no output at
  all: the DMA request synchronizer's first stage without reset (a sweep of
  120 dma reset releases around a GO never moved `dma_in_ready`), the FIFO
  port A collar's clear stuck at 0, and the ring taking the BIST result at
  every DMA job end. Two change outputs only where the interface leaves
  them undefined: `ring_out_first` during a ring reset, and `vec_rsp_rdata`
  outside `vec_rsp_valid` with lane 5's reorder clock gate always on. No
  check that the specification supports was found for any of them, and the
  mutant check passes its bars (26 of 30, 19 of 20).
- DRC ran without the kit's extra rules, as the kit's release run does above
  10,000 cells.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command: bench, design rules and mutants on the RTL, the flow through placement, the early constraint check, the floorplan and scan check, and equivalence of the placed netlist with the RTL |
| `make sim` | every testbench run in the four-state simulator |
| `make place`, `make cts`, `make route`, `make finish` | the flow by stage; each stage is redone only when the content of its inputs changes |
| `make signoff` | the full sign-off of the filled GDS, then the project's own checks (floorplan, physical, clock report, scan shift and capture, four-state reset, BIST on the final netlist, and the count of macro input nets that scan sees) |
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
