Integration notes
=================

The vector memory is a flat hard block of 1.87 x 2.53 mm with eleven SRAM
macros, routed on Metal1 to TopMetal1. It sits between the DSP core on its
west side and the DMA fabric on its east side, and hangs on the register
ring at its south edge, where its clocks and resets enter too. This page
lists what you need to place and connect it in the chip. Port behaviour is
specified in the interface.

Outline and pins
----------------

The outline below follows from the 48% starting utilization and is frozen
with the supply taps. The pins are those of the final DEF of run 006. Their
exact positions are in the pin order file of the hand-off views.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1,867.20 x 2,525.04 um at 6 lanes
   * - routing layers
     - Metal1 to TopMetal1, nothing on TopMetal2
   * - west edge
     - ``vec_*`` (846 pins at 6 lanes) on Metal3, within y 662.52 to
       1,862.52 um, mostly 0.84 um apart
   * - east edge
     - ``dma_in_*`` and ``dma_out_*`` (132 pins) on Metal3, below
       y 1,083.58 um
   * - south edge
     - 64 pins on Metal2. ``scan_*``, ``core_clk`` and ``core_rst_n`` lie
       within x 10.08 to 529.92 um, ``ring_*`` (``ring_clk`` and
       ``ring_rst_n`` included) within x 1,314.40 to 1,637.35 um, and
       ``dma_clk`` and ``dma_rst_n`` within x 1,637.35 to 1,857.12 um
   * - north edge
     - supply taps only

The DSP core's wiring to the ``vec_`` pins must clear the keep-out, which
lies at least 460 um north of the topmost ``vec_`` pin. Note that the
clock and reset pins sit on the south edge, not beside the ports that they
time (``core_clk`` at the south-west, ``dma_clk`` at the south-east).

Keep-out
--------

The block leaves a 200 x 200 um area at its north-west corner for the chip's
process monitor. Inside it the block has no rows, cells, macros, Metal1 to
Metal3 wires, Metal1 to Metal3 fill, and no device-layer fill (Activ,
GatPoly). The block's density windows are met with fill around the keep-out,
so the block signs off without it. TopMetal1 power straps and the north
edge bars cross the keep-out, and Metal4 may carry the block's wires
there. The monitor's wiring must therefore stay on Metal1 to Metal3 inside
the keep-out. Tell the block owner if it needs Metal4.

Supply
------

Supply enters at five taps per rail, three on the north edge and two on the
south edge, as TopMetal1 pins on the block's edge bars. Your TopMetal2 straps
must land on them. Until you fix other positions, the taps are planned as
follows (die coordinates, x from the west edge):

.. list-table::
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

Each tap is a TopMetal1 pin 10 um wide across a 20 um bar, centred at
y 2,510.04 um (VDD) and y 2,485.04 um (VSS) on the north edge and at
y 15.0 um (VDD) and y 40.0 um (VSS) on the south edge. The bars lie in the
die margin, 5 um apart, with VDD outer at both edges. At the north VDD spans
y 2,500.04 to 2,520.04 and VSS 2,475.04 to 2,495.04, and at the south VDD
spans y 5 to 25 and VSS 30 to 50. Moving a tap changes the block's IR
sign-off, so ask for it before RTL freeze.

The block's static drop is signed off from its own taps, at the
specification's limit of 2% per rail at 1.25 times the workload's power. The
drop of the chip's grid up to the taps comes on top of it, so your grid must
stay within the share of the chip budget that is left. The block's workload
power is about 113 mW at the slow corner with 6 lanes (estimate until a
power analysis).

Clocks
------

``core_clk`` (120 MHz, the DSP core's clock), ``dma_clk`` (100 MHz, the
fabric's) and ``ring_clk`` (25 MHz) are asynchronous to each other, and the
block synchronizes every crossing itself. No clock is divided or generated
inside. In scan shift every clock runs at 25 MHz. The block's timing assumes
these external budgets at its ports, referred to the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
   * - ``vec_*``
     - 3.3 ns
   * - ``dma_*``
     - 5.0 ns
   * - ``ring_*``, and every port in scan shift
     - 18 ns

Every port is assumed driven by a sg13g2_buf_4 and loaded with 20 fF.
``vec_req_ready``, ``vec_rsp_*``, ``dma_in_ready``, ``dma_out_*`` and
``ring_out_*`` come from registers.

Reset sequencing
----------------

Each of ``core_rst_n``, ``dma_rst_n`` and ``ring_rst_n`` may be asserted
alone at any time, and the block reports what it aborted. The registers that
drive SRAM pins are cleared on clock edges, so the clocks must run while a
reset is asserted. Hold every reset for at least 200 ns with all three clocks
running. At power-up, assert all three resets and release them in any order.
The vector port is ready a few core cycles after ``core_rst_n`` is released,
and the DMA ports wait for both ``core_rst_n`` and ``dma_rst_n``. The ring
node drops a frame whose header arrives before the third ``ring_clk`` edge
after ``ring_rst_n`` is released, so the ring master must wait that long or
send the frame again. In test
mode (``scan_mode`` 1) the resets bypass the synchronizers and the tester
drives them directly.

Hand-off views
--------------

You receive the block as the views below. ``make handoff`` writes them to
``build/handoff/`` from the routed and filled design in ``build/flow/``,
and ``make handoff-check`` then checks them. Run ``make finish`` first,
because the hand-off target does not rebuild the layout. It copies the
four final files (database, DEF, netlist, GDS) in one go and stops if the
flow rewrites any of them during the copy.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and how it is made
     - Checked against
   * - ``vmem.gds``
     - The filled GDS, as merged by the flow
     - Top cell ``vmem`` within the die
   * - ``vmem.lef``
     - The abstract: signal pins, supply pins at the ten taps, and
       obstructions on Metal1 to TopMetal1 over the whole die except
       Metal1 to Metal3 over the keep-out
     - Ports of the netlist, pin shapes of the DEF, obstruction coverage
       on a 5 um grid, read by OpenROAD
   * - ``vmem_slow_1p08V_125C.lib``, ``vmem_typ_1p20V_25C.lib``,
       ``vmem_fast_1p32V_m40C.lib``
     - One timing model per corner, each written in a session with only
       that corner's libraries and parasitics loaded
     - Ports and directions of the netlist, arcs of every synchronous
       port, corner voltage and temperature, clock to output faster at
       each faster corner, read by OpenSTA
   * - ``vmem.v``
     - The final netlist, without decap and fill cells
     - Port list of the LEF, the DEF and the models
   * - ``vmem_<corner>.spef``
     - Parasitics extracted with the platform's rules
     - Capacitance unit of the corner, the same nets at every corner
   * - ``vmem_func.sdc``, ``vmem_shift.sdc``
     - The block's constraints of each mode, with the common file written
       in
     - Three clocks, no other file of the block sourced
   * - ``pin_order.csv``
     - Every pin shape: name, direction, edge, layer, and position along
       the edge from its south or west end, in um
     - Pins of the DEF
   * - ``spare_cells.csv``
     - Every spare cell and tie cell by group, with its centre in um, and
       one row for each group's centre
     - Components of the DEF
   * - ``manifest.sha256``
     - The SHA-256 digest of every file above
     - Digests of the files

The check is run on a bad copy of the views first, with eleven faults
planted, and must report every one of them.

Timing models
~~~~~~~~~~~~~

The models are written from ``constraints/vmem_views.sdc``, which holds the
clocks and the block's exceptions and nothing else. It sets no driving
cell, because a driver on a clock port adds its delay to every arc of the
model. It also sets no uncertainty or derate, so you must apply your own
uncertainty and the 5% on-chip variation derate to the ``vmem`` cell, as to
any other. ``scan_en`` and ``scan_mode`` are left free, so that each model
holds the shift paths along the chains as well as the functional paths.

Each model gives the clock tree's insertion delay at every clock port
(``min_clock_tree_path`` and ``max_clock_tree_path``), and your clock tree
must allow for it. Because each model was written with only its own corner
loaded, the fast model's insertion delay is its own, less than half of the
slow one's, and hold at the chip can be judged on it.

The model writer leaves out exceptions that name an end point. In the
block these are only the crossings between its clocks, which lie inside
it, and models written with and without them are identical.

The SRAMs have no fast view at -40 C, so the fast model uses their -55 C
view.

Parasitics
~~~~~~~~~~

The platform's extraction rules are nominal. The slow and fast SPEF files
state their capacitance unit as 1.12 and 0.88 pF, 12% above and below the
typical file, which is the spread that the block's sign-off times with.
Via resistance is the technology LEF's. Read each file at its own corner
with ``read_spef -path`` for flat timing across the block.

Constraint copies
~~~~~~~~~~~~~~~~~

The SDC copies refer the port budgets to the mean clock arrival at the
block's registers through ``at_mean_arrival``, which the sign-off
command's ``sdc.tcl`` defines. Source that file, or replace those lines with
the reference pin of your own timing, when you read the copies.

Not checked
~~~~~~~~~~~

The check does not time a chip with the models, and does not compare them
with flat timing of the netlist and SPEF. DRC and LVS of the GDS are the
block's sign-off, not part of this check.

What the block does not do
--------------------------

- It does not order vector and DMA accesses to the same address. Software
  must keep them apart.
- It does not check addresses. Every address and count wraps modulo 4608.
- It does not keep its contents through BIST.
- It does not back-pressure load responses. The DSP core must take every
  ``vec_rsp_valid`` pulse.
- It does not guarantee DMA progress with STEAL_AGE 0 under traffic that
  keeps one bank idle, and with STEAL_AGE 0 fill keeps the fabric rate only
  on power-of-two corner turns. Set STEAL_AGE for other traffic.
- It has no parity or ECC, no power gating or retention, and no pads.
- It does not retry ring frames lost to a ring reset. The ring master must.
