Integration notes
=================

The vector memory is a flat hard block of about 1.92 x 2.49 mm with eleven
SRAM macros, routed on Metal1 to TopMetal1. It sits between the DSP core on
its west side and the DMA fabric on its east side, and hangs on the register
ring at its south edge. This page lists what you need to place and connect
it in the chip. Port behaviour is specified in doc/interface.rst.

Outline and pins
----------------

The outline below follows from the 48% starting utilization and stays an
estimate until RTL freeze, when it is frozen with the supply taps.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1,919.84 x 2,488.34 um (estimate until RTL freeze)
   * - routing layers
     - Metal1 to TopMetal1, nothing on TopMetal2
   * - west edge
     - ``vec_*``, ``core_clk``, ``core_rst_n`` (1,120 pins) in the middle
       1.2 mm, on Metal3 and Metal5
   * - east edge
     - ``dma_*``, ``dma_clk``, ``dma_rst_n`` (134 pins), beside the FIFO
       macros
   * - south edge
     - ``ring_*``, ``scan_*``, ``ring_clk``, ``ring_rst_n`` (60 pins)
   * - north edge
     - supply taps only

The DSP core's wiring to the ``vec_`` pins must clear the keep-out, which
lies more than 400 um north of the topmost ``vec_`` pin.

Keep-out
--------

The block leaves a 200 x 200 um area at its north-west corner for the chip's
process monitor. Inside it the block has no rows, cells, macros, Metal1 to
Metal3 wires, Metal1 to Metal3 fill, and no device-layer fill (Activ,
GatPoly). The block's density windows are met with fill around the keep-out,
so the block signs off without it. Metal5 and TopMetal1 power straps and the
north edge bar cross the keep-out, and Metal4 may carry the block's wires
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
     - 383.97, 959.92, 1,535.87
     - 423.97, 999.92, 1,575.87
   * - south
     - 671.94, 1,247.90
     - 711.94, 1,287.90

Each tap is planned 10 um wide across a 30 um bar. At the north edge the VDD
bar is the outer one, at the south edge the VSS bar. Moving a tap after RTL
freeze changes the block's IR sign-off, so ask for it before then.

The block's static drop is signed off from its own taps, at the
specification's limit of 2% per rail at 1.25 times the workload's power. The
drop of the chip's grid up to the taps comes on top of it, so your grid must
stay within the share of the chip budget that is left. The block's workload
power is about 128 mW at the slow corner (estimate until a power analysis).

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
and the DMA ports wait for both ``core_rst_n`` and ``dma_rst_n``. In test
mode (``scan_mode`` 1) the resets bypass the synchronizers and the tester
drives them directly.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - filled GDS
     - chip assembly
   * - LEF abstract
     - placement and routing of the chip
   * - Liberty timing models, slow and fast corners
     - chip timing
   * - final netlist and SPEF
     - flat timing and gate-level simulation
   * - SDC of each mode
     - the block's constraints, for reference
   * - pin order, spare-cell map
     - connection checks and later ECOs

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
