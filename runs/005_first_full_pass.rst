First full pass to a filled GDS
===============================

The design at 6 lanes was taken from synthesis through the clock trees,
routing, decap, fill cells and metal fill to ``build/flow/final.gds``, and
the full sign-off ran on it in both modes. Global routing was allowed to go
on with overflow (``GLOBAL_ROUTE_ARGS=-allow_congestion``), so this pass
does not meet the rule that detailed routing starts from a clean global
route.

Stages
------

================  ===========  ==========  ===============================
Stage             setup WNS    hold WNS    notes
================  ===========  ==========  ===============================
placement         -0.117 ns                ideal clocks, slow corner
clock trees       +0.277 ns    +0.100 ns   after setup and hold repair
global route      -0.331 ns    -0.248 ns   before repair, 271 edges over
global route      +0.461 ns    +0.098 ns   after repair, 267 edges over
detailed route                             0 violations
================  ===========  ==========  ===============================

The first detailed route left 48 markers, all TopVia1 cut spacing at
y = 2461 um, six on each VDD strap outside the bank column. The grid's
jumper via at the top of each VDD strap was six cuts tall and reached
down to the via stack of the last Metal1 rail at the core's edge. The
jumper is now three cuts tall, and the next route closed with no marker.

The sign-off's netlist reader then stopped on the spare groups, whose tie
cell and tie net had the same name (``spare_00_tie``). Every check that
reads the final netlist failed for that reason alone (rtl, structure,
crossings, equiv, power, ir, parasitics and the gate simulation of the
final netlist). The nets are now named ``spare_NN_low``. The rebuilt
layout has the same placement and routing.

Clock trees
-----------

Measured on the routed DEF with extracted wires by
``scripts/clock_report.tcl`` (rising-edge arrival, midway between early and
late):

=========  ======  =========  =====  =======  =======  =======  =======
clock      corner  sinks      count  min ns   mean ns  max ns   skew ns
=========  ======  =========  =====  =======  =======  =======  =======
core_clk   slow    registers  4468   2.145    2.355    2.767    0.622
core_clk   slow    macros     22     2.144    2.403    2.589    0.445
dma_clk    slow    registers  628    0.783    0.961    1.051    0.268
dma_clk    slow    macros     4      0.693    0.737    0.780    0.087
ring_clk   slow    registers  218    0.692    0.767    0.801    0.109
core_clk   fast    registers  4468   0.941    1.034    1.210    0.269
core_clk   fast    macros     22     0.943    1.055    1.135    0.192
=========  ======  =========  =====  =======  =======  =======  =======

Each bank's macro clock comes from its own clock gate, while its DOUT
registers sit one gate and four inverter levels below their own gate, so
the macro is clocked before the registers that capture its read data. At
the slow corner the clock lead is -0.006 ns (bank 0) to +0.126 ns (bank 2). Bank
0 is clocked even with its registers, not ahead of them. The read path
still meets setup in sign-off.

Sign-off
--------

All 39 slack items pass, setup and hold in both modes at the three
corners. The failing items are listed in ``signoff/pending``. Of these the
port buffers (217 ports reach logic without a buffer), seven slew and three
capacitance violations on long repair nets, and the supply taps are owned
by the layout. The taps in the sign-off configuration are from the
outline before the 6-lane netlist (die 1892.16 by 2555.28 um). The grid now
places them for a die of 1867.20 by 2525.04 um:

=====  ==============================================================
net    taps (x, y in um, TopMetal1)
=====  ==============================================================
VDD    (373.44, 2510.04) (933.60, 2510.04) (1493.76, 2510.04)
       (653.52, 15.00) (1213.68, 15.00)
VSS    (413.44, 2485.04) (973.60, 2485.04) (1533.76, 2485.04)
       (693.52, 40.00) (1253.68, 40.00)
=====  ==============================================================

Project checks on the final DEF
-------------------------------

.. code-block:: text

   PASS decap: 1053097 of 1113895 empty row sites (94.5%, at least 60%)
   PASS spare cells: 490 in 98 groups for 41185 logic instances (at least 412)
   PASS spare reach: 5314 flops, farthest 117.9 um from a group centre
   PASS utilization: cells 675597 um2 and macros 1652222 um2 over a core
        of 4440432 um2, 52.4% (at most 60%)

The 27,888 sites left empty lie under the channel mouths' placement
blockages, where neither decap nor fill cells are placed.

Not checked
-----------

The remaining global route overflow (see run 004). Metal fill density was
judged only by the sign-off's drc check, not by a separate run. The
crossings, equivalence, power and drop checks did not run on this layout
because of the name clash.
