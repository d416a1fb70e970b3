First release run of release 1.3
================================

Run 025 built commit ``ffb2fff`` (release 1.3's RTL, the core clock trunk
with three repeaters, and each macro gate on its DOUT gate's net) from a
clean clone with ``make signoff SIGNOFF_ARGS=--record``, ``make handoff``
and ``make handoff-check`` at 8 threads. The sign-off ended SIGNOFF OPEN
with 27 checks passed and only the TopMetal2 density row of the DRC open,
but two project checks missed, so the run is not the release.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2640 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc
   MISS spare cells: 412 in 103 groups for 43695 logic instances (at least 437)
   MISS route_overflow: 1237 congested areas, 1520 tracks over capacity
   pin_observation: 83 of 1397 driven pin nets reach no scan flop's D pin; 128 are tied

What passed: setup +0.602 ns and hold +0.0385 ns (worst over modes and
corners), 65.03 mW on the workload at the slow corner (clock tree 7.20 mW),
static drop 0.64% (VDD) and 0.56% (VSS), LVS, antennas, routing, the
floorplan and scan checks (10 chains, 5,462 flops), scan capture, the
four-state reset, netlist BIST, and the clock report, with every bank
macro ahead of its DOUT registers by 0.303 to 0.586 ns at the slow corner
and 0.122 to 0.237 ns at the fast one. The core clock reached its
registers at 2.070 to 2.481 ns (mean 2.261) at the slow corner and 0.940 to
1.086 ns (mean 1.005) at the fast one.

Causes and fixes:

- Spare cells. The spare groups are sized at placement, at 1.2% of the
  placed logic instances (33,579), which gave 412 cells. The clock tree with
  its 383 gate copies, and the repairs, then grew the instances by 30%, to
  43,695, where release 1.2's grew by less. The groups now take 1.5% at
  placement (commit ``16e461e``).
- Pin observation. The flow folds each buffered branch of a macro pin net
  into the observation parity next to a tap. Of the bank pins, 61 branches
  were left, at the repair after routing: in the new netlist the repair
  strung inverter pairs into the parity trees, so some taps lay 14 cells
  before their observation flop, beyond the search's 12, and other shared
  nets were at the fanout limit of 8, with no room for the fold's pair
  gate. The search now goes 40 cells deep, and a full shared net gets a
  copy of its driver for its other loads (commit ``cb883ad``). Run on run
  025's final database, the folds then left only the nine tied FIFO mask
  pins, which the check counts apart.
- Global route overflow: 1,237 areas, against run 022's 1,421 and release
  1.2's 448. The row stays pending with the release run's figure.

- Hand-off models. ``make handoff-check`` missed on six items: the
  setup models of ``vec_req_stride[0]``, ``[1]`` and ``[3]`` were 5.05 to
  5.49 ps off the block at the weak driver (at most 5 ps), at the slow and
  typical corners. The writer's setup tables of these inputs stood a
  constant 4.3 ps above the block's own times, while its hold tables
  agreed. The hand-off now fills every input's setup and hold tables
  again from the block's timing at each of the writer's points, as it
  does the outputs' delay tables (commit ``8a1e494``); on run 025's views
  the largest setup difference of the ``vec_`` ports fell to 1.55 ps and
  the check passed. The resets, ``scan_en`` and ``scan_mode`` keep the
  writer's tables, since their ports reach registers of several clocks;
  ``scan_mode`` stays 4.53 ps off at the slow corner.

A run with the spare fix alone (run 026) was stopped during placement once
the pin observation miss was found, and run 027 was stopped in the
sign-off once the hand-off fix was ready. The release run is run 028.
