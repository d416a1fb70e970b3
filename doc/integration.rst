Integrating the vector memory
=============================

The vector memory is a flat hard block of 1,867.20 x 2,525.04 um with eleven
SRAM macros, routed on Metal1 to TopMetal1. It sits between the DSP core on
its west side and the DMA fabric on its east side, and hangs on the register
ring at its south edge, where its clocks, resets and scan ports enter too.
This guide gives what you need to place, connect, time and test it in the
chip. Port behaviour is specified in the interface. Figures come from run
016 unless another run is named.

Outline and pins
----------------

The outline is frozen together with the supply taps. Positions below are pin
centres in die coordinates, measured from the south-west corner, and every
pin's exact place is in ``pin_order.csv``.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Positions (um)
   * - west
     - Metal3
     - ``vec_*``, 846 pins
     - y 851.34 to 1,775.34, mostly 0.84 apart
   * - east
     - Metal3
     - ``dma_out_*`` and ``dma_in_*``, 66 each
     - y 937.02 to 1,027.74 (``dma_out_*``) and 1,028.58 to 1,083.18
       (``dma_in_*``)
   * - south
     - Metal2
     - ``scan_in[9:0]``, ``scan_en``, ``core_clk``, ``scan_out[9:0]``,
       ``scan_mode``, ``core_rst_n``
     - x 20.64 to 29.28 (``scan_in``), 188.64, 311.52, 518.88 to 527.52
       (``scan_out``), 528.48, 529.44
   * - south
     - Metal2
     - ``ring_*``, ``ring_clk`` and ``ring_rst_n`` among them
     - x 1,394.40 to 1,432.80, with ``ring_rst_n`` at 1,398.24 and
       ``ring_clk`` at 1,428.96
   * - south
     - Metal2
     - ``dma_rst_n``, ``dma_clk``
     - x 1,638.24 and 1,646.88
   * - north and south
     - TopMetal1
     - ``VDD`` and ``VSS`` taps
     - see Supply

Note that the clock and reset pins lie on the south edge and not beside the
ports that they time. ``core_clk`` enters at the south-west and ``dma_clk``
at the south-east, so your clock trees must reach there.

Keep-out
--------

The block leaves 200 x 200 um at the die's north-west corner (x 0 to 200,
y 2,325.04 to 2,525.04) for the chip's process monitor. You may place the
monitor there and wire it on Metal1 to Metal3. The block has no rows,
cells, macros, Metal1 to Metal3 shapes or device-layer fill inside it, and
the abstract has no obstruction there on these layers.

The following of the block does lie inside the keep-out, and the abstract
obstructs Metal4 to TopMetal1 over all of it:

- the TopMetal1 straps and the north supply bars,
- Metal5 jumpers and their TopVia1 cuts where the VDD straps pass under the
  VSS bar (y 2,467 to 2,503),
- Metal4, Metal5 and TopMetal1 fill.

The NWell of the decap cells in the row just below the keep-out reaches
0.05 um into it (up to y 2,325.09). Keep the monitor's wells at the kit's
well spacing from that edge. Tell the block owner if the monitor needs
Metal4.

Supply
------

Supply enters at five taps per rail, three on the north edge and two on the
south edge, as TopMetal1 pins on the block's edge bars. Your TopMetal2 straps
must land on them, and the block draws nothing on TopMetal2.

.. list-table:: Tap centres (x from the west edge)
   :header-rows: 1

   * - Edge
     - VDD tap x (um)
     - VSS tap x (um)
   * - north
     - 373.44, 933.60, 1,493.76
     - 413.44, 973.60, 1,533.76
   * - south
     - 653.52, 1,213.68
     - 693.52, 1,253.68

Each tap is a TopMetal1 pin 10 um wide across a 20 um bar. The bars lie in
the die margin, 5 um apart, with VDD outer at both edges. At the north edge
VDD spans y 2,500.04 to 2,520.04 and VSS 2,475.04 to 2,495.04, and at the
south edge VDD spans y 5 to 25 and VSS 30 to 50. Moving a tap changes the
block's IR sign-off, so ask for it before you fix your grid.

The block's static drop is signed off from its own ten taps. The drop of
your grid up to the taps comes on top of it, so your chip budget must hold
the block's share below as well as your own.

.. list-table:: Static drop inside the block (run 016, slow corner)
   :header-rows: 1

   * - Rail
     - At the workload's 84.3 mW (78 mA)
     - At 1.25 times that power
     - The specification's limit
   * - VDD
     - 0.90% (9.71 mV)
     - 1.12%
     - 2% at 1.25 times
   * - VSS
     - 0.71% (7.63 mV)
     - 0.88%
     - 2% at 1.25 times

Clocks
------

``core_clk`` (120 MHz, the DSP core's clock), ``dma_clk`` (100 MHz, the
fabric's) and ``ring_clk`` (25 MHz) are asynchronous to each other, and the
block synchronizes every crossing itself. No clock is divided or generated
inside. In scan shift every clock runs at 25 MHz.

Each clock port drives a clock tree inside the block. The timing models give
its insertion delay at every clock port (``min_clock_tree_path`` and
``max_clock_tree_path``), and your clock trees must allow for it. The core
clock runs from its pin on a trunk of strong buffers to the centre of its
registers and spreads from there (the plan, section Clock trees). Release
1.6's trees are release 1.5's cells at release 1.5's places, and its
reference registers are clocked within 1 ps of release 1.5's: balance your
tree to the table below.

.. list-table:: Clock insertion delay inside the block (ns; earliest and latest from the views at their smallest input slew, and the late/early arrival at the reference register that the constraint views count the ports from, func mode, from the hand-off)
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.6 (run 042)
     - Release 1.5 (run 039)
   * - ``core_clk``
     - slow
     - 1.689 to 2.541, reference 2.470/2.235
     - 1.695 to 2.543, reference 2.471/2.235
   * - ``core_clk``
     - typical
     - 1.074 to 1.591, reference 1.551/1.404
     - 1.078 to 1.567, reference 1.552/1.404
   * - ``core_clk``
     - fast
     - 0.731 to 1.060, reference 1.033/0.934
     - 0.734 to 1.033, reference 1.033/0.935
   * - ``dma_clk``
     - slow
     - 0.616 to 1.341, reference 1.451/1.313
     - 0.616 to 1.341, reference 1.451/1.313
   * - ``dma_clk``
     - typical
     - 0.395 to 0.859, reference 0.923/0.835
     - 0.395 to 0.859, reference 0.923/0.835
   * - ``dma_clk``
     - fast
     - 0.271 to 0.587, reference 0.624/0.565
     - 0.271 to 0.587, reference 0.624/0.565
   * - ``ring_clk``
     - slow
     - 0.755 to 0.783, reference 1.009/0.913
     - 0.755 to 0.783, reference 1.010/0.914
   * - ``ring_clk``
     - typical
     - 0.477 to 0.514, reference 0.633/0.573
     - 0.477 to 0.514, reference 0.633/0.573
   * - ``ring_clk``
     - fast
     - 0.320 to 0.357, reference 0.414/0.374
     - 0.320 to 0.357, reference 0.414/0.374

The earliest figures of ``core_clk`` and ``dma_clk`` are the FIFO macros'
clock pins, whose gates the tree step hangs above their DOUT registers'
gates. The clock report on the routed layout puts the core registers at
2.002 to 2.385 ns (mean 2.172) at the slow corner and 0.914 to 1.074 ns
(mean 0.967) at the fast one (run 042).

.. image:: clock_tree.png
   :width: 300
   :alt: core clock tree of release 1.6

The block's timing assumes the budgets below at its ports. They are
referred to the clock arrival at one register of each clock, the one
nearest the mean arrival at the block's registers (the reference in the
table above), so your side of each path is timed from the clock as it
arrives inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
   * - ``vec_*``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 3.3 ns
   * - ``dma_*``, ``scan_in[8]``, ``scan_out[8]``
     - 5.0 ns
   * - ``ring_*``, ``scan_in[9]``, ``scan_out[9]``, and every port in scan
       shift
     - 18 ns

Every input is assumed driven by an sg13g2_buf_4 and every output loaded
with 20 fF. ``vec_req_ready`` is driven from a register through an AND gate with the
core reset synchronizer's register.

Resets
------

Each of ``core_rst_n``, ``dma_rst_n`` and ``ring_rst_n`` is active low. It
asserts asynchronously and is released through a synchronizer in each
domain that it reaches. A reset may be asserted alone at any time, and the
block reports what it aborted (the interface, section Resets). The
registers on the path to the SRAM pins are cleared on clock edges, so the
clocks must run while a reset is asserted. ``vec_req_ready``,
``vec_rsp_valid``, the DMA ports' ready, valid and data, and the ring
outputs go to 0 at once (``make port-reset-check`` asserts each reset
between clock edges while they are 1). ``vec_rsp_rdata`` is not cleared,
and loads in flight can still change it up to the third rising edge of
``core_clk`` after the assertion: at that edge the clocked core reset
clears the steering unit's load flags, which enable the reorder
register's lanes. An assertion inside the setup window of the first edge
can be taken one edge later by the reset synchronizer.

1. At power-up, start all three clocks and assert all three resets.
2. Hold every reset for at least five cycles of the slowest clock that it
   reaches (the interface, section Ports), so that every synchronizer that
   it reaches samples it. At the rated clocks 200 ns, five ``ring_clk``
   cycles, covers all three. No run has tried a shorter reset.
3. Release the resets in any order.

The vector port is ready a few core cycles after ``core_rst_n`` is released,
and the DMA ports wait for both ``core_rst_n`` and ``dma_rst_n``. The ring
node drops a frame whose header arrives before the third ``ring_clk`` edge
after ``ring_rst_n`` is released, so the ring master must wait that long or
send the frame again. In test mode (``scan_mode`` at 1) the resets bypass
the synchronizers, and the tester drives them directly.

Scan
----

The block has ten scan chains of ``sg13g2_sdfrbpq_1`` flops, stitched by
location. No chain inverts, and no chain crosses a clock domain.

.. list-table:: Scan chains (runs 039 and 042)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 5
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``core_clk``
     - 579 each
   * - 6 and 7
     - ``scan_in[6]``, ``scan_in[7]``, ``scan_out[6]``, ``scan_out[7]``
     - ``core_clk``
     - 578 each
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``dma_clk``
     - 623
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``ring_clk``
     - 209

The chains hold 5,462 flops. Shift every clock at 25 MHz, so one load of the
longest chain takes 623 cycles (24.9 us).

.. list-table:: Test controls
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Resets
   * - functional
     - 0
     - 0
     - as in Resets
   * - shift
     - 1
     - 1
     - held released (high) by the tester
   * - capture
     - 1
     - 0
     - driven by the tester

Every clock gate of registers is a latch gate with ``scan_en`` on its test
input, so the gated branches shift too. ``scan_mode`` also clocks the
observation flops beside the SRAM macros, which capture the macros'
functional inputs. The SRAMs themselves are tested by the BIST, not by scan.

From release 1.4 on, no SRAM macro is clocked while ``scan_mode`` is 1, in
shift or in capture. Whatever the chains put on the macros' enables and
BIST_EN pins, the macros stay idle, and no access can lie next to a BIST_EN
change. Their contents are not defined after a scan test.

Leave scan test as follows, so that the first functional edges find the
registers ahead of the macro pins cleared:

#. Keep ``scan_mode`` at 1 with ``scan_en`` at 0, and assert
   ``core_rst_n``, ``dma_rst_n`` and ``ring_rst_n``. The ring node's
   registers, status and command toggles are cleared by ``ring_rst_n``
   alone.
#. Give every clock two pulses. With the synchronizers bypassed, the resets
   clear the pin and BIST bus registers while the macro clocks stay off.
#. Lower ``scan_mode`` with the resets still asserted, then release them
   as in Resets.

``make scan-exit`` simulates this sequence on the routed netlist without
delays: it loads every chain with pseudo-random bits, leaves scan test as
above at the 25 MHz shift rate, and runs the clocks at their rated periods
with the ports idle. On run 042's netlist no macro port is accessed from the
end of shift to the first request and no port moves a word; then every ring
register reads its reset value and a stored vector loads back. Lowering
``scan_mode`` with no reset asserted gives 14 macro accesses and seven ring
registers holding chain data, and leaving ``ring_rst_n`` released leaves
the same seven registers so; both fail the check.

``make scan-exit-timed`` (the last step of ``make handoff-check``) runs
the same check on the hand-off netlist with the cells' delays and timing
checks, annotated from the views' parasitics at the slow and the fast
corner. On release 1.6's views (run 043) the full exit passes and both bad
exits fail at both corners. The slow corner reports no timing check
violation; the fast corner reports 81, all while the chains shift: 79 on
the first stage of the BIST's ports-held synchronizer, whose data comes
from the other clock while all clocks pulse together, and 2 setup misses
on the scan flop ``u_mbist.bist_fail_macro[1]``. The report does not name
the pin; the cell model checks the functional data input in shift too,
and that flop's scan input comes from its own clock's chain, so the misses
are taken to be on the functional input, which the flop does not take in
shift. The check passes such violations and fails any other. It tries the
sequence at the bench's own spacing only (each step at least 10 ns from a
clock edge in shift, the releases at whatever phase of the running clocks
its delays give), and does not judge how close to a clock edge the tester
may move the resets or ``scan_mode``.

Memory BIST
-----------

The BIST runs March C- on all eleven macros, first the banks and FIFO port B
on ``core_clk``, then FIFO port A on ``dma_clk``. It needs both clocks
running and takes about 85 us of ``core_clk`` plus 102 us of ``dma_clk``. It
overwrites the memory, and the vector port takes no request while it runs.

You run it through the register ring. A frame is a header and two data
words (the low and then the high half of the register). Set the header's
hop count to the number of ring nodes ahead of the block.

1. Write 1 to BIST_CTRL (0x08), which sets START.
2. Read BIST_STATUS (0x09) until BUSY is 0.
3. Read DONE, PASS and FAIL_MAP from BIST_STATUS. If PASS is 0, read
   BIST_FAIL (0x0A) for the first failing macro and row.

.. list-table:: BIST result
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - BIST_STATUS (0x09)
     - [0] BUSY, [1] DONE, [2] PASS, [3] ABORTED, [4] REFUSED
     - PASS is 1 only if FAIL_MAP is 0
   * - BIST_STATUS (0x09)
     - [26:16] FAIL_MAP
     - bits 0 to 8 the banks, 9 the FIFO's low half, 10 its high half
   * - BIST_FAIL (0x0A)
     - [8:0] row, [19:16] macro, [31] valid
     - the first failure, lowest macro index first

START is refused while a DMA job runs (REFUSED set, nothing else changes),
and a core or dma reset aborts a run (ABORTED set, PASS 0).

Spare cells
-----------

The block holds 545 spare cells in 109 groups of five, spread so that every
flop lies within 150 um of a group's centre (120.1 um at most in run 042).
The groups take their cells in turn from sg13g2_nand2_1, sg13g2_nor2_1,
sg13g2_inv_1, sg13g2_dfrbpq_1, sg13g2_a21oi_1, sg13g2_mux2_1, sg13g2_buf_2
and sg13g2_xor2_1, so each type has 68 or 69 cells. Every input of a group
is tied low by the group's own tie cell (``spare_NN_tie`` on net
``spare_NN_low``), and the outputs are open. The spare flops' clock, data
and reset pins are tied low by a tie cell of their own (``spare_NN_M_K``,
which the map does not list). The map counts that tie's net as the group's
tie net while it reaches nothing but the flop, so each of the 68 spare
flops is free until a change moves one of its pins.

``spare_cells.csv`` lists each group's cells, its tie cell and its centre.
``spare_flops.csv`` lists, for every flop of the block, each group within
150 um and its distance, nearest first.

A metal-only change is made by the block owner on the routed database, so
only metal and via layers change. To request one:

1. Name the logic to be changed. Find the flops around it in
   ``spare_flops.csv`` and the groups that serve them.
2. The block owner takes the cells from those groups, moves their inputs
   from the tie net onto the new logic, routes the touched nets again and
   runs the block's sign-off.
3. You receive a new GDS and new views. The abstract's pins and outline and
   the base layers of the GDS stay the same.

The block owner makes such a change on the flow's final database with a
change script of its own, in the form of release 1.2's (``eco/release_1_2.tcl``
at commit ``c649c47``): ``make metal-eco ECO_SCRIPT=path`` runs it through
``flow/metal_eco.tcl``, which takes the fill out, rewires the spare cells,
routes the touched nets again, draws the fill again and stops if any cell's
master, place or orientation changed. ``make metal-eco-masks`` then lists
the layers that differ from the flow's GDS, after a bad copy with one cell
moved has failed on the base layers. The sign-off of the change needs a
configuration with a ``[frozen]`` section whose start is the released DEF,
as release 1.2's ``signoff/vmem_eco.toml`` at ``c649c47`` shows.

Release 1.2 is such a change of release 1.1. It sets the ID's version
field to 2 and resets STEAL_AGE to 16 (the interface, section Registers),
from five cells of four groups:

.. list-table:: Spare cells used by release 1.2
   :header-rows: 1

   * - Cell
     - Group
     - Use
     - Distance to the flop
   * - ``spare_68_tie``
     - 68
     - ties the ID term of read value bit 8 low
     - 11.7 um from ``u_ring.ring_out_data[8]``
   * - ``spare_106_1`` (NOR2)
     - 106
     - adds the address 0x00 decode to read value bit 9
     - 24.7 um from ``u_ring.ring_out_data[9]``
   * - ``spare_106_2`` (INV)
     - 106
     - inverts that NOR's output
     - 27.3 um from ``u_ring.ring_out_data[9]``
   * - ``spare_07_0`` (A21OI, A1 and A2 low)
     - 7
     - inverter at D of ``u_ring.steal_age[4]``
     - 51.5 um
   * - ``spare_72_2`` (INV)
     - 72
     - inverter at Q of ``u_ring.steal_age[4]``
     - 117.0 um

``u_ring.steal_age[4]`` now holds the complement of STEAL_AGE bit 4, so it
still resets to 0 and reads as 1. Its scan chain output (the SCD pin of
``u_ring.steal_age[7]``) stays on the flop's own Q, so the chains shift the
stored value: a pattern that loads 1 into this flop presents STEAL_AGE bit
4 as 0 to the logic, and the flop captures the complement of the next
value. Scan patterns must therefore be generated from release 1.2's
netlist, not release 1.1's. No spare flop was used.

Release 1.2 changes Metal2, Metal3, Metal4 and Metal5 and Via1 to Via4.
Metal1, TopMetal1 and every base layer are the same as release 1.1's,
which a layer-by-layer XOR of the two GDS files showed in run 020.

In release 1.2's ``spare_cells.csv`` each cell is marked used or free, with
the nets that a used cell reads and drives, and ``spare_groups.csv`` gives
each group's centre and the cells left free by type. Groups 7 and 72 have
three of their four cells left and group 106 two. Group 68 keeps all four
cells, and its tie cell also holds a pin of the read multiplexer low.

Hand-off views
--------------

You receive the block as the views below. Release 1.6 is the released
block; its views are made by ``make handoff`` in ``build/handoff/`` (run
043, commit ``55ef811``), and ``make handoff-check`` passes on them.
Release 1.2's views are made at its own commit by ``make
reference-views``, in ``build/release_1_2/build/eco/handoff/``. ``make
handoff-check`` holds the abstract pins, outline and pin order of the
current views to release 1.2's, after a bad copy has failed. Every view is made from one
copy of the final database, DEF, netlist and GDS, and ``manifest.sha256``
holds the digest of each.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vmem.gds``
     - The filled GDS of the block alone, the one that the block's DRC and
       LVS sign-off read. Top cell ``vmem``, with a pin label on every pin
       shape.
   * - ``vmem.lef``
     - The abstract: size, signal pins on their layers, the ten supply taps,
       and obstructions on Metal1 to TopMetal1 over the whole block except
       Metal1 to Metal3 over the keep-out. An OVERLAP polygon gives the
       outline without the keep-out. Nothing is on TopMetal2.
   * - ``vmem.v``
     - The final netlist, without decap and fill cells.
   * - ``vmem_supply.v``
     - The final netlist with ``VDD`` and ``VSS`` ports and the supply pins
       of every instance, for your LVS and power-aware simulation. Decap and
       antenna cells are kept, because their devices are in the GDS. Fill
       cells, which hold none, are left out. The SRAMs' ``VDD!`` and
       ``VDDARRAY!`` are on ``VDD`` and ``VSS!`` on ``VSS``.
   * - ``vmem_slow_1p08V_125C.lib``, ``vmem_typ_1p20V_25C.lib``,
       ``vmem_fast_1p32V_m40C.lib``
     - One timing model for each corner, each written with only that
       corner's libraries and parasitics loaded.
   * - ``vmem_<corner>.spef``
     - The block's parasitics at each corner.
   * - ``vmem_func_<corner>.sdc``, ``vmem_shift_<corner>.sdc``
     - The block's own constraints of each mode at each corner, described
       in Constraint views.
   * - ``pin_order.csv``
     - Every pin shape: name, direction, side, layer, and position along
       the side from its south or west end, in um.
   * - ``spare_cells.csv``, ``spare_groups.csv``, ``spare_flops.csv``
     - The spare-cell map, described in Spare cells: every cell marked used
       or free, each group's free cells by type, and each flop's groups
       within 150 um with their free cells.

Timing models
~~~~~~~~~~~~~

The models are written from constraints that hold the clocks and the
block's exceptions and nothing else. These set no driving cell,
uncertainty or derate, so you must apply your own uncertainty and the 5%
on-chip variation derate to the ``vmem`` cell, as to any other.
``scan_en`` and ``scan_mode`` are left free, so that each model holds the
shift paths along the chains as well as the functional paths. Because each
model was written with only its own corner loaded, the fast model's
insertion delay is its own, less than half of the slow one's, and you can
judge hold at the chip on it.

The model writer leaves out exceptions that name an end point. In the block
these are only the crossings between its clocks, which lie inside it, and
models written with and without them are identical.

The SRAMs have no fast view at -40 C, so the fast model uses their -55 C
view.

Each model is compared with the block's own flat timing (final netlist and
parasitics, same corner, same port budgets) on every signal port, setup and
hold, each port to its own clock and ``scan_en`` and ``scan_mode`` to each
clock in turn. Every port is timed at two points. At the limits' point the
signal inputs are driven by an sg13g2_buf_4 and the outputs loaded with
20 fF. At the weak point the signal inputs are driven by an sg13g2_buf_1 and
the outputs loaded with 100 fF. The clock ports are left without a driving
cell on both sides. In the chip they are driven by its clock tree, and the
views set no driving cell on them. A driver on a clock port would time its
edge into the model's lumped pin in place of the block's port wire, and
every output of that clock would move with it (5.5 ps on ``dma_clk`` at the
slow corner with an sg13g2_buf_4 in run 016). The reset ports are not timed
as ports. Each model is checked only for the clock attribute of the clock
ports and for the presence of the reset ports.

The tolerance is 5 ps. The table gives the largest difference of each
interface over both points, model slack less block slack, for release
1.2's views (run 020). A positive figure in a hold column means that the
model is optimistic by that much.

.. list-table:: Model against block (ps, run 020, release 1.2)
   :header-rows: 1

   * - Ports
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - ``vec_*``
     - -4.19
     - +1.53
     - -4.57
     - +1.09
     - -4.09
     - +0.66
   * - ``dma_*``
     - -1.68
     - +1.69
     - -1.12
     - +1.12
     - -0.74
     - +0.73
   * - ``ring_*``
     - -2.25
     - +1.51
     - -3.09
     - +0.95
     - -3.97
     - +0.76
   * - ``scan_*``
     - -3.60
     - +3.28
     - -2.60
     - +2.43
     - -2.04
     - +1.92

Every port is within the tolerance. The largest differences left are on
inputs (``vec_req_stride[5]`` at -4.57 ps, typical setup), whose constraint
tables the writer keeps whole, and they were not traced further. For
outputs the check splits a miss into the model's late table over its early
one, the shift at the port's own net (clock, register and internal path),
the share that grows with the load (output stage and wire), and the rest.

Release 1.1's views (run 019) missed the tolerance on two outputs at the
weak point at the slow corner, ``scan_out[2]`` by -5.60 ps and
``vec_rsp_rdata[11]`` by -5.28 ps. The model writer keeps only some of the
clock slew and load points of each output's delay tables, and raises the
whole late table by the largest amount by which the thinned table falls
short of the block's timing at the points it dropped: 5.9 ps on
``scan_out[2]`` (rise), from 0.6 to 5.9 ps over the slow model's 480
outputs, the more the longer the clock path. At 100 fF the early table is
within 0.3 ps of the block, so the raise showed in full. Each corner
session now times every output again at every point of the full index (9
clock slews by 7 loads) and writes those delay tables, after checking that
the writer's tables lie a constant amount off its own figures (within 1 ps)
at every point that the writer kept. The late tables came down by up to
5.79 ps (slow), 2.92 (typical) and 2.11 ps (fast). Between the index points
the model interpolates linearly, which leaves the outputs up to 0.61 ps
optimistic at the checked points. The output transition tables are the
writer's, and the check does not compare them.

In run 016 ``scan_en`` had no buffer at its pin, and its port net ran across
the block with 80.2 fF of wire. The model holds a port net as one pin
capacitance, which cost up to 21.9 ps there. Since run 018 a buffer stands
at the ``scan_en`` pin, and the port is within 5 ps.

Parasitics
~~~~~~~~~~

The extraction rules are nominal. The slow and fast SPEF files state their
capacitance unit as 1.12 and 0.88 pF, 12% above and below the typical file,
which is the spread that the block's sign-off times with. Via resistance is
the technology LEF's. Read each file at its own corner with ``read_spef
-path`` for flat timing across the block.

Constraint views
~~~~~~~~~~~~~~~~

Each mode has one constraint view per corner, ``vmem_func_<corner>.sdc``
and ``vmem_shift_<corner>.sdc``. A view holds every constraint that the
block's own constraints set in that mode: the clocks, uncertainty, derates,
driving cell, load, case analysis, and the reset and crossing exceptions. It reads in a plain
timer session with only the netlist and the corner's Liberty files, and
sources no file.

The block's own constraints count the port budgets from the mean clock
arrival at its registers. A view gives that arrival as a number for its
corner, and refers every port delay to its clock at the port:

- An input's ``-max`` delay is the late mean plus the budget, and its
  ``-min`` delay the early mean.
- An output's ``-max`` delay is the budget less the early mean, and its
  ``-min`` delay is the late mean below zero.

A mean is taken over every rising-edge register of the clock, macros left
out, with the block's 5% derates, from the routed design with the corner's
own Liberty files and parasitics alone. Registers behind a clock gate that
the mode holds off are left out too (42 observation flops on ``core_clk``
and 6 on ``dma_clk`` in the functional mode).

.. list-table:: Mean clock arrival at the registers, late and early (ns, run 019, functional mode)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 2.338, 2.115
     - 1.434, 1.298
     - 0.918, 0.831
   * - ``dma_clk``
     - 1.064, 0.963
     - 0.662, 0.599
     - 0.435, 0.394
   * - ``ring_clk``
     - 0.992, 0.898
     - 0.612, 0.554
     - 0.400, 0.362

In run 016 the shift mode's early ``core_clk`` mean was 1 ps later at the
typical and fast corners, because its observation flops are clocked.

On run 016 the views time every port of both modes within 4.9 ps of the
block's own constraints at the inputs. At the outputs they are up to 135 ps
more pessimistic. The block's own constraints refer each output to one
register of the block, and the timer credits the clock path that this
register shares with the launching register. Your register shares no such
path, so the views leave that credit out.

Routing to the abstract
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` also routes a small top around the abstract, with
only the kit's technology LEF and ``vmem.lef`` loaded. The block is placed
as a fixed macro 20.16 um inside a die of 1,907.52 x 2,565.36 um. Each of
the block's 1,042 signal pins, the clocks and resets among them, gets a
port on the nearest die edge and a net to it. The ``VDD`` and ``VSS`` taps
get none, because your grid lands on them from TopMetal2. The global and
detailed router then route the top with the block's own tracks, layers
(Metal2 to TopMetal1) and capacity cuts.

Sixteen more nets cross the keep-out, each from a port on its west side to
one on its north side, with the margin beside the keep-out closed so that
no wire can leave it. They are routed once together with the pin nets and
once alone on Metal1 and Metal2, because the block's layers leave Metal1
unused.

The check counts from the routed DEF and the violation reports, not from
the router's log. A pin counts as reached when a wire on its layer touches
the pin shape, the wires join it to its port, and no violation names its
net. A keep-out net counts when its wires join its two ports, stay inside
the keep-out and carry no violation.

.. list-table:: Routing to the abstract (run 019's views)
   :header-rows: 1

   * - Top
     - Nets
     - Violations
     - Result
   * - Metal2 to TopMetal1
     - 1,042 pin nets, 16 keep-out nets
     - 0
     - 1,042 of 1,042 pins reached, 16 of 16 keep-out nets with 1,650 um
       on Metal2 and 1,643 um on Metal3
   * - Metal1 and Metal2
     - 16 keep-out nets
     - 0
     - 16 of 16 keep-out nets with 1,641 um on Metal1 and 1,652 um on
       Metal2

Every pin was reached from outside the block on its own layer, Metal3 on
the west and east sides and Metal2 on the south side. The abstract
obstructs each layer over the block right up to the pins, so you must
reach them the same way.

Port timing
-----------

The tables give each port group's worst setup and hold path at the block's
ports in the functional mode, as ``make port-timing`` reports it from the
final layout and the sign-off's own parasitics (``PORT_DEF`` and
``PORT_SPEF_DIR`` point it at another build). Arrival and required times
are in ns from the clock edge at the block's ports and include the
external budgets of the constraints, so they move with the block's clock
insertion delay. Release 1.6's figures come from run 042, whose layout its
release run 043 repeats, and release 1.5's from its release run (run 039).
Every group lies within 0.03 ns of release 1.5's. The worst ``vec_`` and
``dma_`` output paths start at the reset synchronizers' registers and pass
the gate that holds ``vec_req_ready`` and ``dma_out_data`` at 0 in reset.

.. list-table:: Port groups of release 1.6, func mode (ns, run 042)
   :header-rows: 1

   * - Group
     - Ports
     - Slow setup slack, arrival, required
     - Slow hold slack
     - Fast setup slack
     - Fast hold slack, arrival, required
   * - ``vec_`` inputs
     - 460
     - 0.988, 8.182, 9.170
     - 0.296
     - 3.393
     - 0.071, 0.995, 0.925
   * - ``vec_`` outputs
     - 386
     - 2.457, 4.528, 6.985
     - 0.402
     - 3.893
     - 0.088, 1.119, 1.032
   * - ``dma_`` inputs
     - 66
     - 1.964, 8.673, 10.637
     - 0.412
     - 3.632
     - 0.106, 0.655, 0.549
   * - ``dma_`` outputs
     - 66
     - 3.206, 2.834, 6.039
     - 0.482
     - 4.144
     - 0.168, 0.799, 0.631
   * - ``ring_`` inputs
     - 18
     - 17.140, 23.109, 40.250
     - 0.665
     - 20.016
     - 0.195, 0.490, 0.295
   * - ``ring_`` outputs
     - 18
     - 20.309, 2.320, 22.628
     - 0.397
     - 21.245
     - 0.119, 0.550, 0.431

.. list-table:: Port groups of release 1.5, func mode (ns, run 039)
   :header-rows: 1

   * - Group
     - Ports
     - Slow setup slack, arrival, required
     - Slow hold slack
     - Fast setup slack
     - Fast hold slack, arrival, required
   * - ``vec_`` inputs
     - 460
     - 0.991, 8.184, 9.175
     - 0.291
     - 3.393
     - 0.070, 0.996, 0.927
   * - ``vec_`` outputs
     - 386
     - 2.454, 4.533, 6.986
     - 0.391
     - 3.892
     - 0.118, 1.122, 1.004
   * - ``dma_`` inputs
     - 66
     - 1.964, 8.673, 10.637
     - 0.412
     - 3.632
     - 0.106, 0.655, 0.549
   * - ``dma_`` outputs
     - 66
     - 3.206, 2.834, 6.039
     - 0.482
     - 4.144
     - 0.168, 0.799, 0.631
   * - ``ring_`` inputs
     - 18
     - 17.140, 23.110, 40.250
     - 0.665
     - 20.016
     - 0.195, 0.490, 0.295
   * - ``ring_`` outputs
     - 18
     - 20.309, 2.320, 22.629
     - 0.397
     - 21.245
     - 0.119, 0.550, 0.431

The script counts each port against the reference pin's own late or early
clock arrival, so its output figures lie up to 0.08 ns below the
sign-off's port items, which count from the mean arrival.

Changes in release 1.6
----------------------

Release 1.6 (run 043, commit ``55ef811``) is release 1.5's netlist,
placement, clock trees and routes, with the repair after routing aimed at
a setup slack of 0.45 ns: it added 401 cells, resized others and routed
their nets again. Function, register values, pins, pin order, outline,
supply taps, scan chains and spare cells are release 1.5's. The block's
worst setup slack is +0.694 ns at the slow corner, against +0.238 ns. Redo
the following for it:

* Take release 1.6's views. The abstract differs from release 1.5's only
  in eight antenna figures of a few pins. The clock insertion delays lie
  within 0.03 ns of release 1.5's and the reference registers within 1 ps
  (section Clocks), so a tree balanced to release 1.5 stays balanced.
* Time the ports again with release 1.6's views (section Port timing).
  Every group lies within 0.03 ns of release 1.5's; the ``vec_`` outputs'
  hold at the fast corner is 0.088 ns, against 0.118 ns.
* Take the power figure of 61.91 mW on the sign-off workload at the slow
  corner (run 042), against 61.77 mW.
* Generate the scan patterns from release 1.6's netlist, whose chains hold
  the same flops in chains of the same lengths but whose repair buffers
  differ.
* Take the spare map from release 1.6's views. The spare cells are release
  1.5's, and the map now lists the 68 spare flops free (section Spare
  cells).

Changes in release 1.5
----------------------

Release 1.5 (run 039, commit ``74153b1``) keeps release 1.4's function,
register values, pins, pin order, outline and supply taps. Every register
on the path to the SRAM pins is now cleared by the reset output that
asserts and releases on clock edges, and the ports go to 0 in reset
through a gate from the reset synchronizer's register. Redo the following
for it:

* Balance your clock tree to release 1.5's insertion delays (section
  Clocks). They lie within 0.06 ns of release 1.4's at the reference
  registers.
* Time the ports again with release 1.5's views (section Port timing).
  ``vec_req_ready``, ``dma_in_ready``, ``dma_out_valid`` and
  ``dma_out_data`` now have a path from the reset synchronizers'
  registers, and the ``vec_`` outputs' setup slack is 2.454 ns, against
  3.098 ns.
* Keep the clocks running while a reset is asserted (section Resets), as
  before. The memory path clears a few clock cycles after the assertion,
  and the ports go to 0 at once.
* Take the power figure of 61.77 mW on the sign-off workload at the slow
  corner (run 039), against 62.40 mW.
* Take the spare map from release 1.5's views, and generate the scan
  patterns from release 1.5's netlist. Many flops now reset on their data
  input, so the chains and the capture responses differ from release 1.4's.

Changes in release 1.4
----------------------

Release 1.4 (run 035, commit ``576fa3a``) keeps release 1.3's function,
register values, pins, pin order, outline and supply taps, and lays out a
new netlist: the core clock's tree below the trunk is shallower, and no
macro is clocked in scan mode. Redo the following for it:

* Balance your clock tree to release 1.4's insertion delays (section
  Clocks). They are shorter than release 1.3's on every clock, by about
  0.5 ns on ``core_clk``, 0.7 ns on ``dma_clk`` and 0.3 ns on
  ``ring_clk`` at the slow corner. A tree balanced to release 1.3 would
  clock the block's registers that much late against yours.
* Time the ports again with release 1.4's views (section Port timing). The
  fast corner's hold at the ``vec_`` inputs is 0.069 ns, against 0.048 ns
  in release 1.3, and the slow corner's setup 1.105 ns, against 0.644 ns.
* Take the power figure of 62.40 mW on the sign-off workload at the slow
  corner (run 035), against 65.59 mW.
* Take the spare map from release 1.4's views. The spare cells are new
  instances at new places.
* Generate the scan patterns from release 1.4's netlist, and leave scan
  test as section Scan gives it. The SRAM macros are no longer clocked in
  scan mode, so a pattern set that expected them to be has to be made
  again.

What the block does not do
--------------------------

- It does not order vector and DMA accesses to the same address. Software
  must keep them apart.
- It does not check addresses. Every address and count wraps modulo 4608.
- It does not keep its contents through BIST.
- It does not back-pressure load responses. The DSP core must take every
  ``vec_rsp_valid`` pulse.
- It does not guarantee DMA progress with STEAL_AGE 0 under traffic that
  keeps one bank idle. With STEAL_AGE 0 fill keeps the fabric rate during
  corner turns at 6 lanes, but at 8 lanes it can fall to 0.82 words per
  core cycle even on power-of-two turns (the plan, section Window depth).
  Set STEAL_AGE for other traffic and at 8 lanes.
- It has no parity or ECC, no power gating or retention, and no pads.
- It does not retry ring frames lost to a ring reset. The ring master must.
