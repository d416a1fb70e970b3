First release run of release 1.6's layout
=========================================

Run 042 is the first release run of release 1.6's layout: commit
``f465f19`` from a clean clone, ``make signoff SIGNOFF_ARGS=--record``,
then ``make handoff`` and ``make handoff-check``, at 8 threads (36 minutes
for the sign-off, 43 in all). Its spare map listed the 68 spare flops as
used, so release 1.6 was made by run 043 at commit ``55ef811``, which
corrects the map and repeats this run's layout and figures byte for byte;
the figures of release 1.6 are this record's. Its RTL, synthesis, floorplan, placement, clock trees and global and
detailed routes are release 1.5's: the databases up to detailed routing
are run 039's byte for byte, and only the repair after routing changed.
Its repaired database and final DEF are run 041's byte for byte.

Release 1.6 meets the release target of +0.347 ns setup at the slow
corner, which release 1.5 missed at +0.238 ns. The repair after routing
stopped once every path had the flow's 0.05 ns setup margin, so the worst
paths kept the write crossbar's one-drive gates, with edges of 1.9 ns, on
bank 6's data pins. It now aims at a setup slack of 0.45 ns of its own
(``eco_setup_margin`` in ``flow/settings.tcl``).

Trial (run 041)
---------------

Run 041 took run 039's build, with the same netlist and settings, and
changed only the repair's aim. Every stage up to detailed routing was
redone and came out equal to run 039's (the clock tree stage's and the
detailed route's databases compared byte for byte), and the repair after
routing then ran as below:

.. list-table:: Repair after routing, worst setup slack at the slow corner (ns, the flow's extraction)
   :header-rows: 1

   * - Round
     - Run 039 (aim 0.05 ns)
     - Run 041 (aim 0.45 ns)
   * - before the repair
     - -0.500
     - -0.500
   * - round 1 (cells changed, nets routed again)
     - +0.219 (76, 247)
     - +0.042 (679, 1,093)
   * - round 2
     - +0.222 (10, 19)
     - +0.545 (22, 39)
   * - round 3
     - +0.222 (8, 13)
     - +0.507 (11, 18)

The first round's 1,093 rerouted nets cost the slack that its sizing had
gained, and the second round won it back. ``signoff run --only
slack,electrical,clocks,power`` on run 041's layout passed all four groups
at +0.694 ns setup, +0.067 ns hold and 61.91 mW, and the change went into
the flow unaltered for run 042.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   figures: ... power_mw=61.911 period_ns=8.333 setup_slack_ns=0.69403 hold_slack_ns=0.066764 ...
   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc

The TopMetal2 density row is the sign-off's fault, as in every release.
Every project check passed but the physical check's ``route_overflow``,
which stays pending with the same figure as run 039 (268 areas, 299
tracks), since the global route is release 1.5's. The new checks since
release 1.5, the exit from scan test and the ports at 0 in reset, passed
on this run's routed netlist.

.. list-table:: Release 1.5 (run 039) against release 1.6 (run 042)
   :header-rows: 1

   * - Figure
     - Run 039
     - Run 042
   * - setup slack, slow corner (ns)
     - +0.238
     - +0.694
   * - hold slack, fast corner (ns)
     - +0.070
     - +0.067
   * - power, sign-off workload, slow corner (mW)
     - 61.77
     - 61.91
   * - placed cells; repair buffers
     - 40,936; 9,178
     - 41,337; 9,570
   * - repair buffers whose only load is another repair buffer
     - 1,308
     - 1,493
   * - core_clk registers, slow: range, mean, skew (ns)
     - 2.002 to 2.371, 2.173, 0.369
     - 2.002 to 2.385, 2.172, 0.383
   * - core_clk registers, fast: mean, skew (ns)
     - 0.967, 0.126
     - 0.967, 0.161
   * - dma_clk and ring_clk mean, slow (ns)
     - 1.285, 0.875
     - 1.285, 0.875
   * - macro lead, slow / fast (ns)
     - 0.476 to 0.690 / 0.197 to 0.286
     - 0.491 to 0.674 / 0.203 to 0.286
   * - static drop VDD, VSS
     - 0.62%, 0.53%
     - 0.62%, 0.53%
   * - decap share of empty row sites
     - 94.4%
     - 94.2%

The clock tree cells and their places are release 1.5's, yet the core
clock's latest register arrives 14 ps later at the slow corner and 34 ps
later at the fast one, so both skews grew. Read afterwards from both final
DEFs and the clock report's arrivals: the 12 data registers of the DMA
window's bank 2, slot 1, arrive 0.1 ns later than in run 039 (the latest
at 2.385 ns at the slow corner, against 2.286 ns), and the only net on their clock path whose
route differs from run 039's is ``clknet_3_1_0_u_dma_bridge_u_window__00007_``
below the slot's gate, which the repair's routing laid anew. The cell
census counts 2,763 clock tree cells as before, 2,403 of them and 233
clock gates under ``core_clk``.

.. list-table:: Workload power by group, slow corner (mW, ``make power-split``)
   :header-rows: 1

   * - Group
     - Release 1.5 (run 039)
     - Release 1.6 (run 042)
   * - macros
     - 28.22
     - 28.22
   * - clock tree
     - 6.76
     - 6.77
   * - registers
     - 13.42
     - 13.41
   * - repair buffers
     - 8.33
     - 8.55
   * - other buffers
     - 1.80
     - 1.80
   * - logic
     - 3.22
     - 3.14
   * - total
     - 61.77
     - 61.91

The reset fan-in check passed on the routed netlist (4,114 registers and
gates on the pin path), as did the four-state reset check, scan shift
with every macro idle (0 accesses on all 13 ports), the exit from scan
test, scan capture (all 4 planted faults seen in 128 patterns), netlist
BIST, the ports at 0 in reset and macro input observation (0 of 1,397
driven nets unobserved, 128 tied). Antennas clean, 0 routing violations,
545 spare cells with every flop within 120.1 um of a group.

Hand-off
--------

``make handoff-check`` passed every item: the models within 2.62 ps of
the block on every signal port at every corner (``scan_mode``), the
constraint views within 0.45 ps of the block's own constraints on every
input, the pins, outline and pin order against release 1.2's, the supply
netlist and its simulation, and the routing to the abstract.

.. code-block:: text

   PASS model/slow_1p08V_125C/scan/setup: 22 ports, largest difference -2.62 ps at scan_mode on dma_clk, limits point (at most 5)
   PASS sdc/timing/func_slow_1p08V_125C: 1034 of 1034 signal ports timed with the view and the block's own constraints,
        inputs +0.45 ps at most (ring_in_data[8] setup), ...
   handoff check: PASS
   abstract check: PASS

Not run: LVS of the netlist with supply pins, the kit's extra DRC rules,
flat timing of the block in a chip, and the exit from scan test with
delays.
