Release run of release 1.4
==========================

Run 035 is release 1.4's release run: commit ``576fa3a`` from a clean
clone, ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff`` and
``make handoff-check``, at 8 threads. It differs from run 033 in the
constraints that synthesis and placement read (run 033's functional mode
with the observation multicycle, under a name of their own), the sign-off's
functional mode (release 1.3's text again), the pending mutation row, the
clock report's bad-case recipe and the scan capture's 128 patterns.
Synthesis gave run 033's netlist byte for byte, and the final DEF equals
run 033's.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught [open: tool: ...]
   OPEN  drc          3 of 4 items passed
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   PASS  routing      6 of 6 items passed
   figures: ... power_mw=62.398 period_ns=8.333 setup_slack_ns=0.14415 hold_slack_ns=0.06 ...
   SIGNOFF OPEN vmem (not signed off): 26 passed; open: mutants, drc

The TopMetal2 density row is the sign-off's fault, as in every release,
and the mutation row is pending with a 'tool:' reason (run 033):
``make macro-clock-check`` fails the surviving gate-enable mutant and
passes the design. Every other sign-off check and every project check
passed but the physical check's ``route_overflow``, which stays pending
with this run's figure. Release 1.4 is made from this run.

Clock trees
-----------

.. code-block:: text

   clock     corner sinks       count   min_ns  mean_ns   max_ns  skew_ns
   core_clk  slow  registers    4652    2.074    2.233    2.399    0.325
   dma_clk   slow  registers     640    1.234    1.301    1.331    0.097
   ring_clk  slow  registers     218    0.830    0.858    0.881    0.051
   core_clk  fast  registers    4652    0.930    0.995    1.067    0.137
   dma_clk   fast  registers     640    0.528    0.562    0.581    0.053
   ring_clk  fast  registers     218    0.360    0.366    0.371    0.010
   clock report: macro lead over the DOUT registers 0.082 to 0.695 ns
   clock report: every macro port leads its DOUT registers by at least 0.020 ns

.. list-table:: Clock figures, releases 1.3 and 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 030)
     - Release 1.4 (run 035)
   * - core_clk registers, slow: range, mean, skew (ns)
     - 2.483 to 2.871, 2.696, 0.388
     - 2.074 to 2.399, 2.233, 0.325
   * - core_clk registers, fast: mean, skew (ns)
     - 1.185, 0.159
     - 0.995, 0.137
   * - dma_clk and ring_clk mean, slow (ns)
     - 2.056, 1.192
     - 1.301, 0.858
   * - core_clk tree cells and gates, copies included
     - 3,419 + 245
     - 2,430 + 224 (at the clock tree stage)
   * - all trees in the cell census (buffers and inverters)
     - 3,816
     - 2,783
   * - macro lead, slow / fast (ns)
     - banks 0.171 to 0.688 / 0.072 to 0.279
     - 13 ports 0.195 to 0.695 / 0.082 to 0.288
   * - clock tree power (mW)
     - 7.41
     - 7.00

The core clock's mean insertion fell by 0.46 ns and its skew by 0.06 ns,
but misses the plan's 1.70 ns and 0.30 ns, and the fast corner's 0.75 ns.
Three structures were judged at the clock tree stage (run 031): copies of
every gate at the leaves (1.90 ns but 9 to 11 mW of trees), a tree of the
flow's own balanced by padding (0.7 ns of skew), and the builder with its
cells further apart, which was kept. What sets the figure is the tap's
0.67 ns and the 1.4 mm from the tap to the farthest sinks, ahead of the
gated branches' own depth. Clock tree power and the core tree's 2,654
cells also miss their aims (6.0 mW, 2,400 cells).

Power
-----

.. list-table:: Workload power by group, slow corner (mW, ``make power-split``)
   :header-rows: 1

   * - Group
     - Release 1.3 (run 030)
     - Release 1.4 (run 035)
   * - macros
     - 30.21
     - 28.24
   * - clock tree
     - 7.41
     - 7.00
   * - registers
     - 13.45
     - 13.45
   * - repair buffers
     - 10.33
     - 8.78
   * - other buffers
     - 1.90
     - 1.89
   * - logic
     - 2.27
     - 3.02
   * - total
     - 65.59
     - 62.40

The FIFO macros drew 2.65 and 2.74 mW, against 3.65 and 3.73 mW, since
their port gates stop their clocks in cycles without an access. The banks
are unchanged.

Timing and the rest
-------------------

Setup +0.144 ns at the slow corner (the flow's own extraction read
+0.077 ns), against the release target of +0.347 ns, which is missed. The
worst paths run from the lane bank registers through the write crossbar
into the data pins of banks 5 and 6 (run 033). Hold +0.069 ns at the fast
corner. Static drop 0.61% (VDD) and 0.54% (VSS), LVS clean, antennas
clean, 0 routing violations, 40,437 placed cells (28,846 after synthesis),
10 scan chains with 5,462 flops. The scan shift check watched all 13 macro
ports and counted 0 accesses and 0 BIST_EN changes next to one. Scan
capture saw every planted fault in 128 patterns, the four-state reset and
netlist BIST passed, and 0 of 1,397 driven macro input nets go unobserved
(128 tied). The cell census counts 1,289 repair buffers whose only load is
another repair buffer (1,967 in run 030).

Hand-off
--------

``make handoff-check`` passed every item: the models within 2.30 ps of the
block on every signal port at every corner (``scan_mode``), the
constraint views within 0.49 ps of the block's own constraints on every
input, the pins, outline and pin order against release 1.2's, the supply
netlist and the routing to the abstract. The views equal run 033's.

.. code-block:: text

   PASS model/slow_1p08V_125C/scan/setup: 22 ports, largest difference -2.30 ps at scan_mode
   PASS sdc/timing/func_slow_1p08V_125C: 1034 of 1034 signal ports timed with the view and
        the block's own constraints, inputs +0.44 ps at most (vec_req_wdata[311] hold), ...
   handoff check: PASS
   abstract check: PASS

Not run: LVS of the netlist with supply pins, the kit's extra DRC rules,
flat timing of the block in a chip, and a simulation of the exit from scan
test that the integration notes give.
