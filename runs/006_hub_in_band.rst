Hub in the band, port buffers and repair after routing
======================================================

The placer had pulled the bank input multiplexers to the macro pins, so
that all six lane buses and the DMA slot words entered the channels (run
004). This run moved the hub back into the band, buffered every port and
added a repair stage on extracted wires after detailed routing. Global
routing still overflows in the channels, now for another reason, and the
full pass again needed ``GLOBAL_ROUTE_ARGS=-allow_congestion``.

Hub in the band
---------------

Synthesis now keeps the hub's modules apart, so that their cells carry
their instance paths in the flat netlist. The floorplan puts them in one
region over the band: the request register, the lane address generators,
steering, both crossbars, the reorder register, the DMA window and the
bridge's drain mux. The drain mux is flattened into the bridge, so it is
taken as the logic in front of the FIFO's write-data register (703 cells).

The placer keeps cells of no group out of a region, in global placement,
in legalization and in the clock tree builder alike. A region that held
only the write crossbar pushed the request and lane registers, the reorder
register and the window into the DMA channel, and the lane buses then
crossed the whole column. A region kept through the clock trees left the
builder no room in the band: the core clock's tree came out 2.6 ns wide.
The hub's region therefore holds only during global placement and is
removed before the spare cells, legalization and the trees. Partial
blockages over the channels' middles broke the clock tree in the same way
and were dropped.

=============================================  ==========  =========  ==========
Setting (trial runs, placed WNS, tree skew)    overflow    placed     core_clk
                                               edges       WNS        tree skew
=============================================  ==========  =========  ==========
crossbar and steering held in the whole band   no route    -4.605 ns
whole hub held through the trees               no route               2.610 ns
crossbar in a 150 um strip, channels blocked   2,522       -2.424 ns  2.887 ns
whole hub held in global placement only        2,395       -0.875 ns  0.125 ns
the same, with the drain mux                   1,084       +0.009 ns  0.205 ns
the same, FIFO read register fenced (kept)     2,375       -2.015 ns  0.180 ns
=============================================  ==========  =========  ==========

"No route" marks runs where the global router stopped because edges had no
free track left (1,729 and 1,882 nets across channel 2 against 1,086 to
1,124 tracks). In the others every edge over its adjusted capacity still
had free tracks.

With the hub in the band, a channel holds only its two banks' fence cells
and about 110 buffers, against about 1,500 cells before. The overflow that
remains lies in channels 1 to 3, mostly horizontal. Of the nets in its
congested gcells (trial with the drain mux), the largest groups trace back
to the DOUT registers (856 nets, the read data on its way to the band in
several buffered branches each), the FIFO's port B words (191), the bank
pins (88) and the BIST broadcast bus (85). The plan's channel budget counts
one wire for each DOUT bit. Repair here splits each into branches along the
channel, and the FIFO words cross in channels 2 and 3 rather than over the
macros. Lowering the layer adjustments to 0.3, 0.1 and 0.05 left 368 edges
with the hub in the band and 290 with the placement of run 005, so the
adjustment alone is not the cure.

The next step is one buffered trunk for each DOUT bit along its channel,
branching only in the band, and a route for the FIFO words over the macros.
The RTL was not changed and needs no change for either.

The fence for the FIFO's read register was added because the trial's
repair on extracted wires left -0.203 ns of setup on
``u_dma_bridge.u_dma_fifo.u_port_b.dout_q[6]``, whose macro pin
``B_DOUT[6]`` drove 0.08 pF against its 0.06 pF limit once the hub pulled
the register west. In the kept run the placed WNS fell to -2.015 ns, which
the repair after the tree recovered (+0.432 ns), and the overflow rose to
2,375 edges. Whether the fence or the draw caused that rise was not
checked.

Full pass
---------

The kept settings were run from synthesis to the filled GDS, with global
routing allowed to go on with overflow.

================  ===========  ==========  =====================================
Stage             setup WNS    hold WNS    notes
================  ===========  ==========  =====================================
synthesis                                  30,790 cells, 497,812 um2
placement         -2.015 ns                ideal clocks, 1,035 port buffers
clock trees       +0.432 ns    +0.100 ns   core_clk tree skew 0.180 ns
global route      +0.034 ns    +0.097 ns   after repair, 2,364 edges over
detailed route                             0 violations
ECO, before       -0.167 ns    +0.038 ns   9 slew and 9 load misses, nominal
ECO, after        -0.026 ns    +0.127 ns   0 slew and 0 load misses, nominal
================  ===========  ==========  =====================================

The ECO changed 1,831 cells (38 repair buffers and 1,615 hold buffers among
them), routed 3,103 nets again with no violations, and put back 148,890 of
the 150,840 decap cells. The slacks above are the flow's own, on one nominal
extraction for both corners. The project's checks on the final DEF:

.. code-block:: text

   PASS decap: 1008487 of 1079084 empty row sites (93.5%, at least 60%)
   PASS spare cells: 496 in 124 groups for 47080 logic instances (at least 471)
   PASS spare reach: 5314 flops, farthest 110.7 um from a group centre
   PASS utilization: cells 738758 um2 and macros 1652222 um2 over a core
        of 4440432 um2, 53.8% (at most 60%)

The floorplan check, the scan, reset and BIST netlist checks and the clock
report pass. At the slow corner the core clock reaches its registers
between 2.452 and 2.858 ns, and each bank's macro is clocked up to 0.187 ns
after its DOUT registers (bank 0), against at most 0.006 ns in run 005.

Sign-off
--------

The full sign-off ran on this layout into ``build/signoff_full2``. Port
buffers, parasitics, the netlist checks (rtl, structure, crossings, equiv),
power, gate simulation, clocks, sdc, constrained, LVS and 38 of the 39
slack items pass. These fail:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.28504 ns (at least 0),
        u_mbist.u_seq.bus[10]$_SDFF_PP0_/Q to g_bank[3].u_bank.u_collar.fail_row[0]$_DFFE_PN0P_/D
   fail slew/func/slow_1p08V_125C: 3 pins over; worst
        u_dma_bridge.u_dma_fifo.u_sram_low.u_macro/A_BM[2] 0.7918 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 3 pins over; worst
        g_bank[7].u_bank.u_sram.u_macro/A_DIN[20] 0.5726 ns (at most 0.476)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        g_bank[7].u_bank.dout_q[23]$_DFF_P_/Q 306.4 fF (at most 300)

The flow's repair after routing saw none of these, because it extracts once
with the nominal rules and loads no typical corner. The drop, DRC and
mutant checks had not finished when this record was written.

Port buffers
------------

``buffer_ports`` now runs after the scan stitch, so that the scan ports,
which the stitch wires, get buffers too. It put 555 input and 480 output
buffers on the trial. Repair leaves them in place.

Repair after routing
--------------------

``flow/eco.tcl`` reads the routed database, extracts it with the
platform's nominal rules, repairs slew and load with 15% margins (sign-off
adds 12% of wire capacitance at the slow corner) and then setup and hold,
legalizes only the new and resized cells, routes again the nets whose pins
changed or moved, and puts back every decap cell that no changed cell
covers. On the trial:

.. code-block:: text

   eco: slew 4, capacitance 3, fanout 0 in eco_before.txt
   eco: 1614 cells changed, 2832 nets to route again
   eco: 151211 of 152840 decap cells put back
   eco: slew 0, capacitance 2, fanout 0 in eco_after.txt

The ECO's detailed route ended with no violations and no antenna faults.
Hold repair on the extracted wires added 1,451 hold buffers for 21 ends,
which is far more than the ends suggest and was not looked into.
