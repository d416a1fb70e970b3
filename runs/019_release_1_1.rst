Release 1.1
===========

Run 019 built commit ``d461583`` from a clean clone with ``make signoff
SIGNOFF_ARGS=--record`` (71 min at 8 threads), then ``make handoff`` and
``make handoff-check``. It differs from run 018 in the clock trees, which
are now built without looking at the data paths.

.. code-block:: text

   figures: ... power_mw=83.393 period_ns=8.333 setup_slack_ns=0.40687 hold_slack_ns=0.064016
   OPEN  drc          3 of 4 items passed, 3031 s
   SIGNOFF OPEN vmem (not signed off): 28 passed; open: drc
   MISS route_overflow: 448 congested areas, 560 tracks over capacity
   pin_observation: 0 of 1397 driven pin nets reach no scan flop's D pin; 128 are tied

The only open sign-off item is the TopMetal2 density, run again as a
'tool:' row asks, with the same single marker. The project's floorplan,
clock, scan shift, scan capture, four-state reset and netlist BIST checks
pass after their bad cases fail, and the physical check misses only on the
overflow, which ``make signoff`` reports by ending with an error.

=====================================  ===========  ===========
Figure                                 run 016      run 019
=====================================  ===========  ===========
placed standard cells                  42,521       41,819
repair buffers                         11,663       10,242
hold buffers                           554          686
clock tree cells                       2,130        2,135
tie cells                              856          655
scan enable tree buffers               1,299        783
setup, slow corner                     +0.096 ns    +0.407 ns
hold, fast corner                      +0.051 ns    +0.064 ns
overflow after repair                  518 / 626    448 / 560
static drop VDD, VSS                   0.90, 0.71%  0.82, 0.71%
utilization at the end                 52.7%        52.7%
power, workload, slow corner           84.27 mW     83.39 mW
macros                                 35.00 mW     35.01 mW
clock tree                             9.90 mW      8.99 mW
registers                              22.45 mW     22.38 mW
repair buffers                         11.49 mW     11.82 mW
other buffers                          2.18 mW      2.16 mW
logic                                  3.22 mW      3.01 mW
=====================================  ===========  ===========

Cell counts come from ``make cell-census`` and the power groups from ``make
power-split``. The balanced trees cost 429 more repair buffers and 85 more
hold buffers than run 018's, and saved 2.5 mW of clock tree power. Metal
density after fill is 40.87%, 41.79%, 41.52%, 47.35%, 50.00% and 38.28% on
Metal1 to TopMetal1. Every bank macro leads its DOUT registers, by 0.155 to
0.371 ns at the slow corner and 0.041 to 0.134 ns at the fast one. LVS
compared 219,089 instances clean, and coverage (99.57% of lines, 99.72% of
branches) and mutants (26 of 30, 19 of 20 of control) are those of release
1.0, since the testbench and RTL did not change.

The targets of release 1.1 on cells (at most 37,000) and repair buffers (at
most 5,831) are missed, for the reasons in run 017. Power is below release
1.0's, and the overflow is below run 016's.

``make handoff-check`` passed every planted fault of its bad case. On the
real views the constraint views read clean in a plain timer, the supply
netlist simulation and the view checks pass, and every model is within 5 ps
of the block's own timing on every signal port but two outputs at the weak
point at the slow corner, ``scan_out[2]`` (-5.60 ps) and
``vec_rsp_rdata[11]`` (-5.28 ps), where the model is pessimistic in setup,
so the check fails. ``make handoff-check`` stops there, so the abstract
routing check ran alone with ``make handoff-abstract``: 1,042 of 1,042 pins
reached and 16 of 16 keep-out nets, 0 violations, after its bad copy failed.

During the run, a census started by hand with a different thread count
rebuilt the flow's stages in the run's build folder after the sign-off had
read them, and the project's checks that followed rebuilt them again at 8
threads. The census at 8 threads found the same cells as at 1, and the
sign-off's cell area (687,482 um2) equals the physical check's, but the
final DEF that the sign-off read was not kept for a byte comparison.
