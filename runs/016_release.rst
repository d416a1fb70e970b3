Release run
===========

Run 016 is the release run of commit ``a355856``: a clean clone with an
empty build folder, then

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record     69 min 26 s
   make handoff-check THREADS=8                      1 min 32 s

``make signoff`` built everything from synthesis to the filled GDS, ran the
full sign-off in both modes and then the project's checks. The layout
differs from run 012 by the observation branch folds (run 015) and by the
clock tree step that moves every bank's macro gate up (specification,
section Clock trees). A build of the same commit in the working tree gave
the same final DEF byte for byte.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN vmem (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 3159 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (933.60, 1262.52) in vmem
   slack setup/func/slow_1p08V_125C: 0.095599 ns (at least 0), u_dma_bridge.push_bank_q[0]$_DFFE_PN0P_/Q to u_dma_bridge.u_dma_fifo.u_port_b.din_q[14]$_DFFE_PP_/D
   slack hold/func/fast_1p32V_m40C: 0.050631 ns (at least 0), u_dma_bridge.u_dma_fifo.u_port_b.din_q[1]$_DFFE_PP_/Q to u_dma_bridge.u_dma_fifo.u_sram_low.u_macro/B_DIN[1]
   ir drop/VDD: 0.89926 % (at most 1.6), 9.71 mV at u_write_xbar._09138_ (524.152, 1115.49)
   ir drop/VSS: 0.70685 % (at most 1.6), 7.63 mV at input14104 (11.005, 983.012)
   lvs top/vmem: compared 219746 instances, 43781 nets and 1044 ports
   coverage lines: 99.574 % (at least 90), 936 of 940 covered
   mutants all: 86.667 % (at least 85), 26 of 30 caught

The only open item is the TopMetal2 density of the whole chip, a 'tool:'
row. ``goals`` passes with 384 bits per cycle and the frozen die area, and
``record`` wrote the run's figures to ``runs/signoff.csv``. Metal density
after fill is 40.86%, 41.62%, 41.36%, 47.38%, 49.82% and 38.56% on Metal1 to
TopMetal1, and power on the workload is 84.27 mW at the slow corner.

==============================  ============  ============
Figure                          run 012       run 016
==============================  ============  ============
setup, slow corner              +0.101 ns     +0.096 ns
hold, fast corner               +0.054 ns     +0.051 ns
IR drop VDD / VSS               0.87 / 0.72%  0.90 / 0.71%
power, workload                 84.3 mW       84.3 mW
global route overflow           504 / 606     518 / 626
unobserved macro input nets     96            0
bank macro clock lead, slow     -0.036 ns     +0.283 ns
placed cells (no fill, decap)   42,453        42,521
==============================  ============  ============

(The run 012 lead is the old report's figure, which timed one corner's clock
nets without wires; read back from its extraction it was +0.067 ns.)

Project checks
--------------

* Floorplan and scan targets: pass.
* Physical: decap in 94.3% of empty sites, 428 spare cells in 107 groups
  (1.10% of logic instances), every flop within 113.7 um of a group, 52.7%
  utilization; misses only on global route overflow, 518 areas over 626
  tracks (pending, run 014).
* Clock report: every bank's macro leads its DOUT registers by 0.283 to
  0.398 ns at the slow corner and 0.105 to 0.130 ns at the fast one.
* Scan shift through all 10 chains (5,399 flops), scan capture of the four
  planted faults, four-state reset, and netlist BIST passing and with faults
  in three macros: all pass, each after its bad case failed.
* Pin observation: 0 of 1,397 driven macro input pin nets unobserved; 128
  tied FIFO mask pins.

The kit's extra DRC rules ran once more on this GDS with signoff 1.6d
(``decks.extra_rules`` set in a scratch copy of the configuration): 862
rules in 64 minutes, and again no marker beyond TM2.c, as on run 012's GDS
(69 minutes).

Hand-off views
--------------

``make handoff-check`` made the views from a copy of the final files,
failed first on a bad copy with 20 planted faults (each reported), and then
passed on the views.

==============================  =============  ==========================================
View                            Size (bytes)   Contents
==============================  =============  ==========================================
``vmem.gds``                    115,215,294    the filled GDS that sign-off read
``vmem.lef``                    435,567        1,044 pins, obstructions Metal1 to TopMetal1
``vmem.v``                      6,297,004      final netlist, no decap or fill
``vmem_supply.v``               16,207,700     195,956 instances with ``VDD`` and ``VSS``
``vmem_slow_1p08V_125C.lib``    3,395,085      Liberty model, slow corner
``vmem_typ_1p20V_25C.lib``      3,464,515      Liberty model, typical corner
``vmem_fast_1p32V_m40C.lib``    3,416,039      Liberty model, fast corner
``vmem_<corner>.spef``          100,710,580    43,349 nets at each corner
``vmem_func.sdc``               5,558          functional mode
``vmem_shift.sdc``              5,544          scan shift
``pin_order.csv``               47,680         1,052 pin shapes
``spare_cells.csv``             30,865         428 spare and 107 tie cells
``spare_flops.csv``             895,320        16,145 flop and group pairs within 150 um
==============================  =============  ==========================================

Each Liberty model was written in a session of its own. On 19 ports across
the three clocks, setup and hold at each corner (114 comparisons), the slack
through the model in a harness and the block's own flat slack differ by at
most 2.06 ps at the slow corner, 0.95 ps at the typical one and 0.85 ps at
the fast one, against a tolerance of 5 ps. The netlist with supply pins
reads in the simulator with cell models that carry the LEF's supply pins:
it answers the ID register through the ring and stores and loads a vector,
and all its control outputs go unknown with VDD at 0. Its 1,044 ports equal
the GDS's pin labels. The abstract and the GDS have nothing in the keep-out
on Metal1 to Metal3, Activ or GatPoly, and nothing on TopMetal2.

Not checked: no LVS of the netlist with supply pins against the GDS, no
chip-level router has read the abstract, and the timing models were
compared on 19 of the 1,042 signal ports, at one input slew and load.
