First release 1.1 attempt
=========================

Run 018 built commit ``9cb16e2`` from a clean clone with ``make signoff
SIGNOFF_ARGS=--record`` (81 min at 8 threads), with the tie cells and the
scan enable tree of run 017. An attempt before it, at ``b9ab2ab``, was
stopped once the sign-off's gate simulation refused the netlist: the new
tie cells and their nets shared names (``constant_tie_4``), which a Verilog
netlist cannot hold. The nets now end in ``_out``.

The flow gave run 017's kept trial exactly: 41,141 placed standard cells,
9,813 repair buffers, overflow 501 areas and 618 tracks. The sign-off gave
SIGNOFF OPEN with 28 checks passed and only the TopMetal2 density open,
which was run again as a 'tool:' row asks and failed as before:

.. code-block:: text

   figures: ... power_mw=85.811 period_ns=8.333 setup_slack_ns=0.48307 hold_slack_ns=0.056019
   OPEN  drc          3 of 4 items passed, 2883 s
   SIGNOFF OPEN vmem (not signed off): 28 passed; open: drc

Power on the workload rose from run 016's 84.27 mW to 85.81 mW, although
the design has 1,380 fewer cells. ``make power-split`` shows where:

==================  ==========  ==========
Group (mW)          run 016     run 018
==================  ==========  ==========
macros              35.004      35.004
clock tree          9.899       11.535
registers           22.446      22.498
repair buffers      11.491      11.469
other buffers       2.179       2.186
logic               3.218       3.090
total               84.266      85.811
==================  ==========  ==========

The buffers that left sat on constants and on scan_en, which do not switch
in the workload, so they saved no power. The clock tree took 1.64 mW more.
On run 016's placement the tree builder found nothing to gain by skew and
built a balanced tree of buffers and inverters. On run 018's placement it
kept 302 ps back for skew on purpose and built the tree from buffers alone,
483 of them sg13g2_buf_8 and 690 sg13g2_buf_4 against 217 and 87, with a
latency of 2.12 to 2.38 ns against 1.81 to 2.06 ns. Built without looking at
the data paths, the tree on run 018's placement is balanced again (1,903
buffers on core_clk, latency 1.94 to 2.08 ns), and the sign-off's power and
slack checks on that layout gave 83.39 mW, +0.407 ns setup and +0.064 ns
hold. A limit of zero on skew on purpose changed nothing. The flow now
builds its trees that way, and release run 019 takes it through sign-off.

``make handoff-check`` on run 018's views passed every planted fault of the
bad case. The buffer at the scan_en pin brought that port within the
tolerance. Two outputs missed the 5 ps tolerance at the weak point at the
slow corner: ``scan_out[3]`` by -5.58 ps and ``scan_out[7]`` by -5.54 ps.
Every other port of every corner was within 5 ps.
