Release run of release 1.3
==========================

Run 030 is release 1.3's release run: commit ``f257b03`` from a clean
clone, ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff`` and
``make handoff-check``, at 8 threads (67 minutes). It differs from run 029
in two places, each found on run 029's results:

- The hand-off's constraint views refer each clock's ports to the arrival
  at the reference register that the block's own constraints choose (the
  sign-off's arrival procedure, the register nearest the mean), in place
  of the mean over the registers. Run 029's fast views stood 10.16 ps from
  the block's own constraints on the ``ring_`` inputs; re-made on run 029's
  layout with this change, every view came within 0.5 ps (rounding to
  1 ps), and ``make handoff-check`` passed there before this run.
- The repair after routing takes out repair buffers whose only load is
  another buffer within 10 um, at the start of each round, and buffers
  every macro input whose slew is over the repair's aim (90% of its
  limit). Run 029's worst path was the core reset's recovery through two
  rows of 12 and 15 buffers at the edges of banks 4 and 5: each repair had
  put a pair of buffers on the reset wire over the two macros, the
  legalizer had moved them next to the last pair, and the wire stayed as
  long as before. Re-run from routing on run 029's layout, sign-off setup
  went from +0.322 to +0.643 ns; without the macro input rule, one bank
  BIST address pin then read 0.3811 ns against the fast limit of 0.38 at
  sign-off (0.370 ns in the flow's extraction), so the rule came with it.

Every stage up to routing gave run 029's results again: in the trial on
run 029's database, rebuilt from the floorplan because the settings file
changed, the placed netlist and the routed parasitics came out byte for
byte the same, and this run's final DEF equals the trial's. The repair
after routing ran three rounds, taking out 49, 50 and 6 buffers.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   figures: ... power_mw=65.589 period_ns=8.333 setup_slack_ns=0.64323 hold_slack_ns=0.048361 ...
   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc
   PASS spare cells: 515 in 103 groups for 44851 logic instances (at least 449)
   MISS route_overflow: 316 congested areas, 356 tracks over capacity
   clock report: every bank macro leads its DOUT registers by at least 0.020 ns
   pin_observation: 0 of 1397 driven pin nets reach no scan flop's D pin; 128 are tied
   handoff check: PASS

The TopMetal2 density row is the sign-off's fault (a 'tool:' row), retried
in this run with the same single marker. Every other sign-off check and
every project check passed but the physical check's ``route_overflow``,
which stays pending with this run's figure, as in release 1.2. Release 1.3
is made from this run.

Power
-----

.. list-table:: Workload power by group, slow corner (mW, ``make power-split``)
   :header-rows: 1

   * - Group
     - Release 1.2 (run 019)
     - Run 029
     - Release 1.3 (run 030)
   * - macros
     - 35.01
     - 30.21
     - 30.21
   * - clock tree
     - 8.99
     - 7.41
     - 7.41
   * - registers
     - 22.38
     - 13.44
     - 13.45
   * - repair buffers
     - 11.82
     - 10.35
     - 10.33
   * - other buffers
     - 2.16
     - 1.89
     - 1.90
   * - logic
     - 3.01
     - 2.27
     - 2.27
   * - total
     - 83.39
     - 65.59
     - 65.59

Clock trees
-----------

The clock trees are run 029's (the stages up to routing are the same):

.. code-block:: text

   clock     corner sinks       count   min_ns  mean_ns   max_ns  skew_ns
   core_clk  slow  registers    4652    2.483    2.696    2.871    0.388
   dma_clk   slow  registers     640    1.975    2.056    2.108    0.133
   ring_clk  slow  registers     218    1.161    1.192    1.212    0.051
   core_clk  fast  registers    4652    1.106    1.185    1.265    0.159
   dma_clk   fast  registers     640    0.811    0.850    0.872    0.061
   ring_clk  fast  registers     218    0.476    0.496    0.517    0.041
   clock report: macro lead over the DOUT registers 0.072 to 0.688 ns

Clock tree power 7.41 mW (release 1.2: 8.99). The core clock's insertion
delay, 2.696 ns mean at the slow corner, stays over release 1.2's
1.972 ns and the plan's 1.70 ns; runs 024, 025 and 029 give the cause.

Timing and the rest
-------------------

Setup +0.643 ns at the slow corner in both modes, against the release
target of +0.347 ns; the worst path is now ``vec_req_stride[2]`` into
``u_request``. The core reset's recovery paths, run 029's worst, have
+1.610 ns. Hold +0.048 ns (fast corner). Static drop 0.72% (VDD) and 0.58%
(VSS), LVS clean on the GDS, antennas clean, 0 routing violations, 44,864
placed cells (29,674 after synthesis), 10 scan chains with 5,462 flops,
scan capture, the four-state reset and netlist BIST pass, coverage passes
and mutants are caught 26 of 30 and 19 of 20 of control, as in run 029.

Hand-off
--------

``make handoff-check`` passed every item: the models within 2.32 ps of the
block on every signal port at every corner (``scan_mode``), the
constraint views within 0.5 ps of the block's own constraints on every
input at every corner and mode, the pins, outline and pin order against
release 1.2's, the supply netlist and the routing to the abstract.

.. code-block:: text

   PASS sdc/timing/func_fast_1p32V_m40C: 1034 of 1034 signal ports timed with the view and
        the block's own constraints, inputs +0.49 ps at most (dma_in_data[32] setup), ...
   handoff check: PASS
   abstract check: PASS

Not run: LVS of the netlist with supply pins, the kit's extra DRC rules,
and any flat timing of the block in a chip.

What release 1.3 closed
-----------------------

- Power on the sign-off workload: 65.59 mW at the slow corner, 21% below
  release 1.2's 83.39 mW and under the release target of 75.0 mW. The split
  by group and clock, and the causes measured first, are in runs 023, 029
  and 030.
- Clock tree power 7.41 mW, below release 1.2's 8.99 mW.
- Every bank macro leads its DOUT registers at both corners, by at least
  0.072 ns, and the clock report fails a lead under 0.02 ns.
- Setup +0.643 ns in both modes at the slow corner, over the release target
  of +0.347 ns, and hold +0.048 ns at every corner. The core reset's
  recovery, run 029's worst path, has +1.610 ns, since the repair after
  routing takes out repair buffers that only drive a buffer beside them.
- The sign-off: SIGNOFF OPEN with only the TopMetal2 density row open,
  which is the check's fault (retried in this run: the same single marker).
- The project checks: floorplan, scan shift and capture, four-state reset,
  netlist BIST, macro input pin observation, pin rules, equivalence, clock
  report, decap, spares and static drop pass.
- The hand-off: ``make handoff-check`` passes, with the models within 5 ps
  of the block on every signal port at every corner, the constraint views
  within 0.5 ps of the block's own constraints, and the views' pins,
  outline and pin order against release 1.2's.
- Review rows P1, P2, P4 and P5 of release 1.3's plan.
