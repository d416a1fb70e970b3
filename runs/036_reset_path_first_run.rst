First layout run with the memory path reset on clock edges
===========================================================

Run 036 is the first release run of commit ``35c0e71`` from a clean clone
(``make signoff SIGNOFF_ARGS=--record`` at 8 threads). Synthesis gave
29,257 cells (release 1.4: 28,846), and the reset fan-in check passed on
its netlist. Placement, the clock tree, global routing and detailed routing
ran through. Global routing left 564 congested areas over 672 tracks after
its repair (release 1.4: 501 and 624), and detailed routing ended with 0
markers.

The repair after routing stopped in its first round. It found 11 slew and
14 capacitance misses, 4 macro inputs over its aim and one setup miss of
-0.078 ns (FIFO B ``din_q[15]``), changed 110 cells and routed 275 nets
again. The detailed router gave up with 400 markers:

.. code-block:: text

   Violations left: 270 Short on Metal5, 89 Metal Spacing on TopMetal1,
   15 Metal Spacing on Metal5, 15 Short on TopMetal1, 9 LoosePatch, 2 Cut Short on TopVia1.
     33 at ( 639.22 1612.82 ) - ( 652.96 1630.96 ): more nets than tracks
     26 at ( 998.82 1078.04 ) - ( 1006.12 1091.14 ): more nets than tracks
   [ERROR RCX-0577] 193 faults of the layout; no parasitics are kept.

Cause
-----

The two windows lie over banks 5 and 3, a few microns inside their pin
edges, where only Metal5 and TopMetal1 are free. The nets with the most
markers are long repair-buffer nets that cross the bank column from one
channel to the next (``rebuffer11916`` at y 1,150 um to ``rebuffer10176``
at y 1,717 um, for example). The repair resized their drivers for their
extracted capacitance, so their wires were taken out, and the router could
not fit them back over the macros beside the unchanged nets.

Trials
------

Each trial ran the repair after routing (or global routing onward) on run
036's databases at 4 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t0
     - none
     - the same 400 markers, the run repeats exactly
   * - t1
     - series buffers left in
     - 216 nets routed again, 331 markers
   * - t2
     - every signal net routed again from its guides
     - 25 to 131 markers from the 8th pass on, stopped after 20 minutes
   * - t3
     - the first global route's layer adjustments set again
     - the same 400 markers (the adjustments made no difference)
   * - t5
     - repair before detailed routing 15% inside the slew and capacitance
       limits, from the clock tree database
     - 563 areas, 15 slew and 17 capacitance misses after routing, repair
       done in 3 rounds, +0.120 ns setup, +0.054 ns hold
   * - t6
     - the same at 20%
     - 588 areas, 17 and 19 misses, done in 2 rounds, +0.128 ns, +0.052 ns
   * - t7
     - each round routes every net of the router's markers again, up to
       three passes
     - first pass routes 203 marked nets again, 0 markers; done in 2
       rounds, +0.137 ns setup, +0.052 ns hold

Trials t5 and t6 passed, but their routes came out with more misses to
repair, not fewer, so the margins do not explain the change: the repair's
route simply met other nets. They were not kept. Trial t7 mends the
failing route itself and was kept (``bc81fd4``): a round whose route
still ends with markers fails at the extraction as before.

Not run: sign-off, the project checks and the hand-off views of this run,
which stopped at the repair after routing.
