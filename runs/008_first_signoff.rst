Full sign-off with the FIFO pins facing west
=============================================

Run 007 took commit ``ea4e8f7`` through every stage to the GDS. Placement
met timing (+0.161 ns) and detailed routing closed with no marker, but the
repair on the extracted wires made setup worse with each round, and it
ended at -1.657 ns. The failing path ran from the low FIFO macro's
``B_DOUT[5]`` to port B's word register through twenty buffers.

The FIFO macros had been placed at R90. That turns their pins, which lie on
the bottom edge of the macro, towards the die's east edge, 10 um from the
boundary, and not west into the DMA channel as the floorplan shows. Every
port B wire ran round the end of the macro, and each round of the repair
buffered the macro output again (three ``eco_pin`` buffers on that one
path). The pin sits at x = 1857.0 um on a macro that spans 1637.3 to
1857.1 um.

Commit ``0c9f001`` places both FIFO macros at R270, so that their pins face
the DMA channel, and the floorplan check now expects that orientation. Run
008 is that commit, taken through every stage and the full sign-off in both
modes (``signoff run signoff/vmem.toml --record``, 12 cores, 49 minutes).

Stages
------

================  ===========  ==========  ===============================
Stage             setup WNS    hold WNS    notes
================  ===========  ==========  ===============================
placement         +0.477 ns                slow corner, ideal clocks
clock trees       +0.768 ns    +0.100 ns   after repair
global route      -0.089 ns    +0.058 ns   after repair
detailed route    -0.983 ns    +0.035 ns   corner extraction, 10 slew and
                                           14 capacitance misses
repair round 1    +0.114 ns    +0.054 ns   90 cells changed
repair round 2    +0.119 ns    +0.054 ns   nothing over a limit
sign-off          +0.725 ns    +0.027 ns   slow setup, fast hold
================  ===========  ==========  ===============================

The repair after routing reads both corners on its own extraction, so its
figures differ from sign-off's.

==============================  =========  =========
Figure                          run 007    run 008
==============================  =========  =========
setup WNS after repair          -1.657 ns  +0.119 ns
setup TNS after repair          -2.88 ns   0.00 ns
hold WNS after repair           +0.058 ns  +0.054 ns
global route areas over         2,188      1,791
detailed route markers          0          0
==============================  =========  =========

Sign-off
--------

The verdict is ``SIGNOFF FAIL`` with 24 checks passed. Setup, hold,
recovery, removal and pulse width pass at every corner in both modes, and
so do the electrical limits, the drop, LVS, antennas, routing,
equivalence, gate simulation of the final netlist, crossings and power.

::

   slack  setup/func/slow_1p08V_125C: 0.72533 ns, u_dma_bridge.fill_q to u_dma_bridge.u_window.data_q[554]
   slack  hold/func/fast_1p32V_m40C: 0.027175 ns, u_port_a.addr_q[14] to u_sram_high.u_macro/A_ADDR[5]
   ir     drop/VDD: 0.82694 % (at most 1.6), 8.93 mV
   ir     drop/VSS: 0.67269 % (at most 1.6), 7.26 mV
   power  total: 82.33 mW on the run test=workload, mode func, corner slow_1p08V_125C
   lvs    top/vmem: compared 217522 instances, 42925 nets and 1044 ports

The failing items are listed in ``signoff/pending``. DRC ran without the
kit's extra rules, and all its misses are density rules::

   Metal2     Density % = 31.75%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 33.90%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   M2Fil.h    2 windows of 800 x 800 um at (400, 1200) and (400, 1600)

The metal fill of the finish stage does not reach the Metal2 and Metal3
minimums. A denser fill has not been run. TopMetal2 is the chip's layer, and
the block draws nothing on it. The goals check fails on
``bench_vector_bits_per_cycle`` (384 against 512), because the design has 6
lanes.

Project checks
--------------

The physical check on the final DEF passes decap (94.5% of empty row
sites), spares (424 in 106 groups, farthest flop 111.5 um from a group's
centre) and utilization (52.6%), and misses ``route/overflow`` (1,791
areas over the adjusted capacity, all with free tracks). The scan shift
simulation of the final netlist flushes all 10 chains with no mismatch.
The scan capture check stops before its first pattern, because one of its
cases no longer finds its fault site on this netlist (listed). The
floorplan check passed on the placement, which was redone from the same
commit at 2 threads by mistake; its overflow counts were the same as run
008's. The clock report, run on the final DEF outside make, gives
core_clk register skew 0.471 ns at the slow corner and every bank's macro
clocked 0.023 to 0.291 ns ahead of its DOUT registers. The four-state reset
simulation and the BIST runs of the final netlist pass, each after its bad
case failed as it must (BIST reports FAIL_MAP 600 for 640 with one collar's
fail flop tied low).
