Second layout run with the memory path reset on clock edges
============================================================

Run 037 is the release run of commit ``bc81fd4`` from a clean clone: the
clocked reset of the SRAM pin path, with the repair after routing that
routes the nets of its router's markers again (run 036). The repair took
that step once and ended with 0 markers. The sign-off passed every check
but the TopMetal2 density row:

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
   figures: ... power_mw=61.995 period_ns=8.333 setup_slack_ns=0.21495 hold_slack_ns=0.046794 ...
   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc

Two project steps failed, and nothing of this run is released.

- The four-state reset check's bad case tied ``u_request.pending``'s
  RESET_B high, but the flop now resets on its D input and its RESET_B is
  tied high already. The patched netlist equalled the design and passed,
  so the check failed. The case now stops that flop's clock
  (``6c52984``). On this run's netlist it then fails, with
  ``vec_req_ready`` unknown in 9,791 samples, and the design passes with
  0 unknown samples.
- The hand-off stopped at the slow corner's timing model:
  ``handoff: dma_in_ready has a timing arc other than a clock's rising
  edge``. The views leave ``scan_mode`` free, and the port gate took the
  synchronizer's output behind the scan bypass mux, whose other input is
  the raw ``dma_rst_n``. The ports are now gated with the synchronizer's
  second stage itself (``7abcc9e``). In the functional mode it equals the
  bypassed output.

Every other project check passed: the reset fan-in check on the routed
netlist (4,115 registers and gates on the pin path, 90 of them clock gates
of pin registers and macros once the tree's copies count), scan shift
with every macro idle, scan capture, netlist BIST and macro input
observation. Global routing left 564 congested areas over 672 tracks,
which the physical check reports as the pending ``route_overflow``.

.. code-block:: text

   clock     corner sinks       count   min_ns  mean_ns   max_ns  skew_ns
   core_clk  slow  registers    4651    2.155    2.315    2.448    0.293
   dma_clk   slow  registers     640    1.263    1.373    1.421    0.158
   ring_clk  slow  registers     218    0.856    0.899    0.930    0.074
   core_clk  fast  registers    4651    0.976    1.032    1.151    0.175

Not run: the hand-off views and their check.
