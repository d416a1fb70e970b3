Third release run of release 1.3
================================

Run 029 was release 1.3's third release run: commit ``dda344d`` from a
clean clone, ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff`` and
``make handoff-check``, at 8 threads. Release 1.3 keeps release 1.2's
function, pins, pin order, outline and supply taps. Its RTL clocks the idle
registers through gates and holds each bank's data pins outside writes, and
its flow distributes the core clock from a trunk (plan, sections Clock
trees, Clock gating and Power; runs 023 to 028). It differs from run 028
only in the repair after routing, which now buffers ``scan_mode`` at its
pin; every stage up to routing gave run 028's results again.

.. code-block:: text

   OPEN  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc
   PASS spare cells: 515 in 103 groups for 45073 logic instances (at least 451)
   MISS route_overflow: 316 congested areas, 356 tracks over capacity
   pin_observation: 0 of 1397 driven pin nets reach no scan flop's D pin; 128 are tied
   handoff check: FAIL, 2 misses: sdc/timing/func_fast_1p32V_m40C, sdc/timing/shift_fast_1p32V_m40C

The TopMetal2 density row is the sign-off's fault (a 'tool:' row), retried
here with the same single marker. Every other sign-off check passed, and
every project check but two: the physical check's ``route_overflow``,
which stays pending with this run's figure, and one item of ``make
handoff-check`` at the fast corner (section Hand-off). Because that check
passed in release 1.2, release 1.3 is not made from this run, and release
1.2 stays the released block.

Power
-----

.. list-table:: Workload power by group, slow corner (mW, ``make power-split``)
   :header-rows: 1

   * - Group
     - Release 1.2 (run 019)
     - Run 022 (release 1.2's sources laid out anew)
     - Release 1.3 (run 029)
   * - macros
     - 35.01
     - 35.01
     - 30.21
   * - clock tree
     - 8.99
     - 10.12
     - 7.41
   * - registers
     - 22.38
     - 22.51
     - 13.44
   * - repair buffers
     - 11.82
     - 13.33
     - 10.35
   * - other buffers
     - 2.16
     - 1.93
     - 1.89
   * - logic
     - 3.01
     - 3.12
     - 2.27
   * - total
     - 83.39
     - 86.04
     - 65.59

The workload draws 65.59 mW, 21% below release 1.2. By unit (``make
power-breakdown`` on run 028, whose split equals this run's within
0.04 mW), the banks fell from 30.81 to 25.16 mW, since their DIN and mask
pins no longer switch outside writes (mask toggles from 21.6 to 0 a cycle,
DIN toggles outside writes from 15.1 to 4.5, ``make access-count``), the
DMA window from 5.52 to 1.24 mW and the FIFO from 11.82 to 9.47 mW, since
their registers are now clocked only for a load. The core clock's ungated
tree fell from 749 cells and 5.64 mW to 368 cells and 3.13 mW. The write
crossbar's repair buffers rose from 2,069 to 3,312, for the owner select in
front of the bank pins, but switch less: 4.54 mW against 6.13.

Clock trees
-----------

.. list-table:: Clock figures (clock report on the routed layouts; cells counted from each clock's port through buffers and gates, on run 028)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 029
   * - ``core_clk`` buffers and gates
     - 1,904 and 58
     - 3,419 and 245 (gates with their copies)
   * - ``core_clk`` registers, slow corner
     - 1.812 to 2.187 ns, mean 1.972, skew 0.375
     - 2.482 to 2.874 ns, mean 2.698, skew 0.392
   * - ``core_clk`` registers, fast corner
     - 0.766 to 0.918 ns, mean 0.840, skew 0.152
     - 1.106 to 1.262 ns, mean 1.186, skew 0.157
   * - ``dma_clk`` registers, slow corner
     - 0.842 to 1.033 ns
     - 1.975 to 2.108 ns
   * - ``ring_clk`` registers, slow corner
     - 0.833 to 0.871 ns
     - 1.161 to 1.212 ns
   * - bank macro lead, slow and fast
     - 0.155 to 0.371 ns, 0.041 to 0.134 ns
     - 0.168 to 0.678 ns, 0.070 to 0.276 ns
   * - clock tree power (all clocks, with gates)
     - 8.99 mW
     - 7.41 mW

The clock tree power is below release 1.2's (7.41 against 8.99 mW) but not
at the plan's 6.0 mW. The insertion delay target is missed: the core clock
reaches its registers at 2.698 ns (mean) at the slow corner, against
release 1.2's 1.972 ns and the plan's 1.70 ns. Run 025, one netlist change
earlier, had 2.261 ns, and run 022's tree on release 1.2's sources 3.194
ns, so the builder's outcome moves by half a nanosecond with small
changes. The cause is the gated branches: the builder reaches a gate up to
1.75 ns before its last register and pads every register to the deepest
gated tree. It copied 157 gates here (383 in run 025) and none of the
twelve lane data gates, each over 72 registers along the band. The
``dma_clk`` tree was delayed with it. Three structures were judged at the
clock tree stage (run 024). The picture of the core clock's nets is
``doc/clock_tree.png``.

Timing and the rest
-------------------

Setup +0.322 ns at the slow corner (both modes) and hold +0.047 ns
(shift mode, fast corner). The setup target of +0.347 ns is missed by
25 ps: the worst paths are the recovery of ``u_core_reset``'s release at
registers with an asynchronous reset, through the chain of repair buffers
on the reset net that run 028 showed. Static drop 0.72% (VDD) and 0.58%
(VSS), LVS clean on the GDS, antennas clean, 0 routing violations, 45,085
placed cells (29,674 after synthesis), 10 scan chains with 5,462 flops,
scan capture, the four-state reset and netlist BIST pass, coverage 99.58%
of lines and 99.45% of branches, mutants 26 of 30 and 19 of 20 of control.

Hand-off
--------

``make handoff`` wrote the views. ``make handoff-check`` passed the
models on every signal port (``scan_mode`` now within 2.31 ps, the
``vec_`` ports within 1.6 ps), the pins, outline and pin order against
release 1.2's, the supply netlist and the routing to the abstract, but
missed on the constraint views at the fast corner:

.. code-block:: text

   MISS sdc/timing/func_fast_1p32V_m40C: 1034 of 1034 signal ports timed with the view and
        the block's own constraints, inputs -10.16 ps at most (ring_in_data[4] setup), ...

Every ``ring_in`` port stands a constant 10.16 ps (setup) and 8.81 ps
(hold) apart, against a tolerance of 10 ps, so the view and the block's
own constraints refer ``ring_clk``'s ports to arrivals 10 ps apart at the
fast corner. The view takes the mean arrival of the ring registers from
its own count (0.536 ns less and more its derates), and the block's
constraints take a reference register that the sign-off's SDC procedure picks. Run 028
passed the same item at 9.91 ps and run 025 at 3.19 ps, since the ring
clock's tree moved with the builder's outcome. No fix was made: the view's
reference must follow the block's own, and a change there needs a release
run of its own.

Not run: LVS of the netlist with supply pins, the kit's extra DRC rules,
and any flat timing of the block in a chip.
