Second release run of release 1.3
=================================

Run 028 was the second release run of release 1.3: commit ``8a1e494``
from a clean clone, ``make signoff SIGNOFF_ARGS=--record``, then ``make
handoff`` and ``make handoff-check``, at 8 threads. Release 1.3 keeps release 1.2's function,
pins, pin order, outline and supply taps. Its RTL clocks the idle registers
through gates and holds each bank's data pins outside writes, and its flow
distributes the core clock from a trunk (plan, sections Clock trees, Clock
gating and Power; runs 023 to 025).

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2720 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc
   PASS spare cells: 515 in 103 groups for 45084 logic instances (at least 451)
   MISS route_overflow: 316 congested areas, 356 tracks over capacity
   pin_observation: 0 of 1397 driven pin nets reach no scan flop's D pin; 128 are tied
   clock report: every bank macro leads its DOUT registers by at least 0.020 ns

The TopMetal2 density row is the sign-off's fault (a 'tool:' row), retried
here with the same single marker. Every other sign-off check passed, and
every project check but the physical check's ``route_overflow``, which
stays pending with this run's figure.

Power
-----

.. list-table:: Workload power by group, slow corner (mW, ``make power-split``)
   :header-rows: 1

   * - Group
     - Release 1.2 (run 019)
     - Run 022 (release 1.2's sources laid out anew)
     - Release 1.3 (run 028)
   * - macros
     - 35.01
     - 35.01
     - 30.21
   * - clock tree
     - 8.99
     - 10.12
     - 7.42
   * - registers
     - 22.38
     - 22.51
     - 13.45
   * - repair buffers
     - 11.82
     - 13.33
     - 10.36
   * - other buffers
     - 2.16
     - 1.93
     - 1.90
   * - logic
     - 3.01
     - 3.12
     - 2.27
   * - total
     - 83.39
     - 86.04
     - 65.62

The workload draws 65.62 mW, 21% below release 1.2. By unit (``make
power-breakdown``), the banks fell from 30.81 to 25.16 mW, since their DIN
and mask pins no longer switch outside writes (mask toggles from 21.6 to 0
a cycle, DIN toggles outside writes from 15.1 to 4.5, ``make
access-count``), the DMA window from 5.52 to 1.24 mW and the FIFO from 11.82
to 9.47 mW, since their registers are now clocked only for a load. The
core clock's ungated tree fell from 749 cells and 5.64 mW to 368 cells and
3.13 mW. The write crossbar's repair buffers rose from 2,069 to 3,312, for
the owner select in front of the bank pins, but switch less: 4.54 mW
against 6.13.

Clock trees
-----------

.. list-table:: Clock figures (clock report on the routed layouts; cells counted from each clock's port through buffers and gates)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (run 028)
   * - ``core_clk`` buffers and gates
     - 1,904 and 58
     - 3,419 and 245 (gates with their copies)
   * - ``core_clk`` registers, slow corner
     - 1.812 to 2.187 ns, mean 1.972, skew 0.375
     - 2.485 to 2.896 ns, mean 2.699, skew 0.411
   * - ``core_clk`` registers, fast corner
     - 0.766 to 0.918 ns, mean 0.840, skew 0.152
     - 1.107 to 1.261 ns, mean 1.186, skew 0.154
   * - ``dma_clk`` registers, slow corner
     - 0.842 to 1.033 ns
     - 1.975 to 2.108 ns
   * - ``ring_clk`` registers, slow corner
     - 0.833 to 0.871 ns
     - 1.162 to 1.212 ns
   * - bank macro lead, slow and fast
     - 0.155 to 0.371 ns, 0.041 to 0.134 ns
     - 0.163 to 0.677 ns, 0.068 to 0.275 ns
   * - clock tree power (all clocks, with gates)
     - 8.99 mW
     - 7.42 mW

The clock tree power target is met against release 1.2 (7.42 against
8.99 mW) but not the plan's 6.0 mW. The insertion delay target is missed:
the core clock reaches its registers at 2.699 ns (mean) at the slow corner,
against release 1.2's 1.972 ns and the plan's 1.70 ns. Run 025, one netlist
change earlier, had 2.261 ns, and run 022's tree on release 1.2's sources
3.194 ns, so the builder's outcome moves by half a nanosecond with small
changes. The cause is the gated branches: the builder reaches a gate up to
1.75 ns before its last register (CTS-0927) and pads every register to the
deepest gated tree. It copied 157 gates here (383 in run 025) and none of
the twelve lane data gates, each over 72 registers along the band. The
``dma_clk`` tree was also delayed to 2.06 ns (mean), against 1.25 ns in run
025 and 0.90 ns in release 1.2, as the builder balanced it against the core
clock. Three structures were judged at the clock tree stage (run 024).

Timing and the rest
-------------------

Setup +0.221 ns at the slow corner (both modes) and hold +0.047 ns
(shift mode, fast corner). The setup target of +0.347 ns is missed: the
worst path is the recovery of ``u_core_reset``'s release at the bank DOUT
flags (``g_bank[7].u_bank.read_done``), 7.1 ns through a chain of 37 repair
buffers on the reset net, with the flags clocked 0.45 ns earlier than the
synchronizer (run 025 had +0.602 ns). Static drop 0.72% (VDD) and
0.58% (VSS), LVS clean on the GDS, antennas clean, 0 routing violations,
45,095 placed cells (29,674 after synthesis), 10 scan chains with 5,462
flops, coverage 99.58% of lines and 99.45% of branches, mutants 26 of 30
and 19 of 20 of control.

Hand-off
--------

``make handoff`` wrote the views, and ``make handoff-check`` passed every
item but the models of ``scan_mode``, which stood 6.1 to 9.95 ps off the
block at every corner (at most 5 ps):

.. code-block:: text

   MISS model/slow_1p08V_125C/scan_mode/setup: core_clk limits -9.95 ps, ...;
        largest driver +7.85 ps into the model pin, port net 52.9 fF of wire on 2 loads

The ``vec_`` ports' models, now filled again from the block's timing,
stood within 1.6 ps. The repair had hung ``scan_mode``'s first buffer
and a bank's observation gate 350 um from the pin, and the model lumps
that wire into its pin. In run 025 the port net's one load lay 200 um
away, and the model was 4.53 ps off. The repair after routing now buffers
every input port at its pin whose loads lie more than 100 um away (commits
``fc561b7`` and ``dda344d``); on a copy of this run's routed database it
buffered ``scan_mode`` alone.

Not run: LVS of the netlist with supply pins, the kit's extra DRC rules,
and any flat timing of the block in a chip.
