Steal re-arm, denser fill and the full sign-off
===============================================

Run 009 is commit ``5969e9f`` taken from synthesis through every stage to
the filled GDS (8 threads, 15 minutes) and the full sign-off in both modes
(``signoff run signoff/vmem.toml --record``, 10 cores, 51 minutes). It
differs from run 008 in three ways.

- The DMA window sends one forced steal at a time and re-arms after a cycle
  in which every offered slot was granted. The testbench run ``test=traces``
  had found four empty cycles in a row at STEAL_AGE 1 (Protocol models,
  section Findings). This is the only RTL change since the freeze.
- The metal fill of the finish stage uses shapes from 5 um down to 1 um on
  Metal2 to Metal5, 0.6 um apart and 0.5 um from wires.
- The scan capture case on the FIFO data pin faults only the functional
  branches of port B's word register output, so that the chain through its
  scan input still shifts.

Stages
------

================  ===========  ==========  ===============================
Stage             setup WNS    hold WNS    notes
================  ===========  ==========  ===============================
placement         +0.080 ns                slow corner, ideal clocks
clock trees       +0.855 ns    +0.100 ns   after repair
global route      +0.883 ns    +0.100 ns   after repair
detailed route    -0.285 ns    +0.032 ns   corner extraction, 2 slew and
                                           3 capacitance misses
repair round 1    +0.364 ns    +0.056 ns   57 cells changed
repair round 2    +0.327 ns    +0.056 ns   nothing over a limit
sign-off          +0.471 ns    +0.039 ns   slow setup, fast hold
================  ===========  ==========  ===============================

Synthesis gave 30,889 cells (27,548 without buffers and ties), 1,134 more
than run 008's 29,755, for a cell area of 502,584 against 496,840 um2. Where
synthesis spent the difference was not analysed. The placement came out
different, and with it the global route: 532 areas over the adjusted
capacity against 1,791.

Sign-off
--------

The verdict is ``SIGNOFF FAIL`` with 27 checks passed. The drc check fails
only because three pending rows (Metal2, Metal3 and the Metal2 windows) no
longer have a miss under them, and they have been removed. What is left
open is TopMetal2 density and the throughput goal of 8 lanes.

::

   slack  setup/func/slow_1p08V_125C: 0.47117 ns, u_dma_bridge.push_bank_q[2] to u_dma_bridge.u_dma_fifo.u_port_b.din_q[42]
   slack  hold/func/fast_1p32V_m40C: 0.039316 ns, u_port_a.addr_q[14] to u_sram_high.u_macro/A_ADDR[5]
   ir     drop/VDD: 0.86833 % (at most 1.6), 9.38 mV
   ir     drop/VSS: 0.72278 % (at most 1.6), 7.81 mV
   power  total: 83.84 mW on the run test=workload, mode func, corner slow_1p08V_125C
   lvs    top/vmem: compared 218810 instances, 42951 nets and 1044 ports
   drc    rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

=====================  ==========  ==========
Density                run 008     run 009
=====================  ==========  ==========
Metal1                 40.89%      40.88%
Metal2                 31.75%      41.62%
Metal3                 33.90%      41.39%
Metal4                 38.28%      47.64%
Metal5                 35.57%      50.19%
TopMetal1              38.87%      38.87%
=====================  ==========  ==========

DRC ran with ``[decks] extra_rules = false``, so the kit's extra rules were
not run.

Project checks
--------------

The scan shift through all ten chains (5,399 flops), the four-state reset
and BIST on the final netlist pass, each after its bad case failed. The
floorplan check passes on the placement. The physical check passes on decap
(94.4% of empty sites), spares (428 cells in 107 groups, farthest flop
113.7 um) and utilization (52.5%), and misses on global route overflow.

The scan capture check now runs every case. The bank 5 data and mask cases
and the FIFO data case are caught. The FIFO address case is not::

   scan_response: fifo_din: seen at pattern 3, chain 6 shift-out bit 479 of 571
   scan_response: fifo_addr: not seen in 32 patterns (0 bits differ only in unknowns)

The net at the low FIFO macro's ``A_ADDR[3]`` is driven by a hold buffer
that repair put after port A's observation tap. Run 010 tried to move the
taps onto the pin nets.

The clock report shows bank 0's macro clocked 0.036 ns after its DOUT
registers at the slow corner (0.018 ns at the fast one), where run 008 had
every macro ahead. Setup and hold still pass at every corner.
