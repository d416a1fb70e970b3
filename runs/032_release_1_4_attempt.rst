First release run of release 1.4
================================

The release run (``make signoff SIGNOFF_ARGS=--record``, then ``make
handoff`` and ``make handoff-check``) started from a clean clone at
``7297a27``, at 8 threads. It stopped in the repair after routing, so
neither the sign-off nor the hand-off ran.

What it reached
---------------

Synthesis gave 28,904 cells, 781 fewer than release 1.3's sources (run 031
explains the difference). Placement met setup by -0.326 ns, on window paths
from the bridge's push bank to the slot offers. The clock tree step hung
all 13 macro ports above their DOUT gates (0.23 to 0.71 ns of lead slow,
0.10 to 0.33 ns fast) and gave the core registers 2.233 to 2.701 ns at the
slow corner, as the trial of run 031 on the same placement did. Global
routing left 1,144 congested areas (1,405 tracks) after its repair, against
release 1.3's 316, and setup at -0.342 ns. Detailed routing ended with 0
violations.

What failed
-----------

After routing, the worst setup paths all ended at the observation flops
beside the bank macros:

.. code-block:: text

   g_bank[7].u_bank.observe_q[3]$_DFF_P_/D   10.13   10.78   -0.65 (VIOLATED)
   g_bank[3].u_bank.observe_q[0]$_DFF_P_/D   10.29   10.71   -0.42 (VIOLATED)
   g_bank[6].u_bank.observe_q[2]$_DFF_P_/D   10.33   10.73   -0.40 (VIOLATED)
   ...
   u_dma_bridge.u_window.g_bank[5].g_slot[0].data_q[19]$_DFFE_PP_/D   -0.01

The repair after routing chased them through three rounds. Each round's
incremental global route crossed the congested channel mouths, the rerouted
XOR trees came back longer (-2.77 ns at the start of the second round), and
the third round changed 1,394 cells and 2,239 nets. Its detailed route ended
with 2,154 violations, 1,275 of them shorts on Metal5 where more nets than
tracks met, and extraction refused the layout (``RCX-0577``: 427 faults).

Diagnosis and fix
-----------------

The observation flops are clocked through a gate whose enable is
``scan_mode``. In the functional mode they never capture, and in scan
capture the tester clocks them at 25 MHz, yet the functional constraints
timed their capture paths at one core period. The functional and layout
constraints now hold those paths to four core periods (33.3 ns, inside the
tester's 40 ns), with hold at the launch edge (plan, section Test). The
congestion itself comes with release 1.4's netlist: the same channel
mouths as in release 1.3 (x 480 to 560 um) carry about four times the
overflow, most of it repair buffers' nets.
