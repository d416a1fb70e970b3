Release run of release 1.5
==========================

Run 039 is release 1.5's release run: commit ``74153b1`` from a clean
clone, ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff`` and
``make handoff-check``, at 8 threads. Its RTL and flow equal run 038's, and
its final DEF and netlist are run 038's byte for byte. Only the two
project checks that failed in run 038 changed.

Release 1.5 mends a reset hazard of release 1.4. A core or dma reset
cleared the request unit's ``vec_req_ready``, ``pass_valid`` and pass
counters, the DMA bridge's address generator, the window's read tracking,
the FIFO pointers and prefetch, the DMA link, the BIST controller and the
ring node's core-side commands through their asynchronous clears. The
registers at the SRAM pins, cleared on clock edges, could sample such a
net in the middle of its change: a lane's bank register could take a
store's bank while its row and data gates gave no pulse, and the bank was
then written with the previous store's row and data at an element that
neither store names. Every register on the path to the SRAM pins now
takes the synchronous reset on its D input, the ports are held at 0 in
reset by a gate from the synchronizer's register, and only ``pass_valid``
samples the vector port's gated transfer.

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   PASS  routing      6 of 6 items passed
   figures: ... power_mw=61.773 period_ns=8.333 setup_slack_ns=0.23829 hold_slack_ns=0.069923 ...
   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc

The TopMetal2 density row is the sign-off's fault, as in every release.
The mutation score is met on this RTL (26 of 30, control 18 of 20), so the
pending row of release 1.4 is gone. Every project check passed but the
physical check's ``route_overflow``, which stays pending with this run's
figure (268 areas, 299 tracks). Release 1.5 is made from this run.

Reset fan-in check
------------------

.. list-table:: ``scripts/reset_fanin.py``
   :header-rows: 1

   * - Netlist
     - Result
   * - release 1.4's synthesized netlist (``e8c2af0``)
     - FAIL, 291 violations, among them ``vec_req_ready`` sampled by
       ``pass_valid``, ``pass_index``, ``pending`` and ``steal_owed``,
       ``pass_valid`` into the lane bank registers and their row and data
       gates, and ``run_q`` into the window's slots and the FIFO B pins
   * - bad case ``reset_fanin_accept`` (field gate on the gated transfer)
     - FAIL, the core reset synchronizer's register sampled by
       ``pass_valid`` and the field gate
   * - bad case ``reset_fanin_run`` (address generator on the
       asynchronous reset)
     - FAIL, ``bank_q`` and the rest into the window and FIFO B pins
   * - this run's synthesized netlist
     - PASS, 4,039 registers and gates on the pin path
   * - this run's routed netlist
     - PASS, 4,114 registers and gates on the pin path

The four-state reset check, scan shift with every macro idle (0 accesses
on all 13 ports), scan capture (all 4 planted faults seen in 128
patterns), netlist BIST and macro input observation (0 of 1,397 driven
nets unobserved, 128 tied) passed.

Clock trees
-----------

.. code-block:: text

   clock     corner sinks       count   min_ns  mean_ns   max_ns  skew_ns
   core_clk  slow  registers    4651    2.002    2.173    2.371    0.369
   dma_clk   slow  registers     640    1.244    1.285    1.314    0.069
   ring_clk  slow  registers     218    0.832    0.875    0.897    0.065
   core_clk  fast  registers    4651    0.913    0.967    1.040    0.126
   clock report: every macro port leads its DOUT registers by at least 0.020 ns

The macro ports lead their DOUT registers by 0.476 to 0.690 ns at the slow
corner and 0.197 to 0.286 ns at the fast one. The core clock's mean is
0.06 ns earlier than release 1.4's, its skew 0.044 ns larger, and both
still miss the plan's 1.70 ns and 0.30 ns.

Power and timing
----------------

.. list-table:: Workload power by group, slow corner (mW, ``make power-split``)
   :header-rows: 1

   * - Group
     - Release 1.4 (run 035)
     - Release 1.5 (run 039)
   * - macros
     - 28.24
     - 28.22
   * - clock tree
     - 7.00
     - 6.76
   * - registers
     - 13.45
     - 13.42
   * - repair buffers
     - 8.78
     - 8.33
   * - other buffers
     - 1.89
     - 1.80
   * - logic
     - 3.02
     - 3.22
   * - total
     - 62.40
     - 61.77

Setup +0.238 ns at the slow corner, against the release target of
+0.347 ns, which is missed. The worst path runs from a lane bank register
through the write crossbar into bank 6's data pins. Hold +0.070 ns.
Static drop 0.62% (VDD) and 0.53% (VSS), LVS clean, antennas clean, 0
routing violations, 40,936 placed cells (29,236 after synthesis), 545
spare cells with every flop within 120.1 um of a group. The cell census
counts 2,763 clock tree cells and 1,308 repair buffers whose only load is
another repair buffer. The worst ``vec_`` and ``dma_`` output paths now
start at the reset synchronizers' registers (``vec_`` outputs +2.454 ns,
against +3.098 ns).

Hand-off
--------

``make handoff-check`` passed every item: the models within 2.61 ps of
the block on every signal port at every corner (``scan_mode``), the
constraint views within 0.45 ps of the block's own constraints on every
input, the pins, outline and pin order against release 1.2's, the supply
netlist and the routing to the abstract.

.. code-block:: text

   PASS model/slow_1p08V_125C/scan/setup: 22 ports, largest difference -2.61 ps at scan_mode
   PASS sdc/timing/func_slow_1p08V_125C: 1034 of 1034 signal ports timed with the view and
        the block's own constraints, inputs -0.45 ps at most (vec_req_stride[11] hold), ...
   handoff check: PASS
   abstract check: PASS

Not run: LVS of the netlist with supply pins, the kit's extra DRC rules,
flat timing of the block in a chip, a simulation of the exit from scan
test, and a count of the core clock tree's own cells with its gates.
Counted afterwards by ``make cell-census`` on this run's databases, with
the census's table of cells by the clock at the root of their tree: 2,403
clock tree cells and 233 clock gates, copies included, under ``core_clk``
at the clock tree stage and in the final layout (dma_clk 285 + 27,
ring_clk 75 + 1), so 2,636 against the aim of 2,400 (release 1.4: 2,430 +
224 at the same stage). Before the clock tree stage the netlist holds 98
gates under ``core_clk``; the builder copied them to 233.
The scan exit was simulated afterwards on this run's routed netlist with
``make scan-exit`` (no delays): it passes, and its two bad cases, no reset
and no ``ring_rst_n``, fail.
