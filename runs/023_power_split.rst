Where the workload's power goes
===============================

Before release 1.3 changed anything, the sign-off's power figure of run 022
(main's sources laid out anew, 86.04 mW on the workload at the slow corner)
was split by clock, clock gate, unit and net kind, and the workload was run
on the RTL with a counter of macro accesses and register loads. Release
1.2's own clock tree was measured on its routed layout (commit ``c649c47``,
rebuilt by ``make reference-views``). The figures decide the plan's
sections Clock trees, Clock gating and Power.

What was run:

* ``make power-breakdown`` on run 022's sign-off folder: it reads the
  sign-off's layout, its per-instance power table and the activity it was
  computed with, walks each clock from its port through buffers and gates,
  and adds up the power of each branch, unit and repair-buffer tree.
* ``make access-count`` on main's RTL (commit ``030107d``): the locked
  bench's workload run with ``tests/power/vmem_access_count.sv`` bound in,
  7 s. The sign-off's activity covers the whole run (4,725 core cycles); the
  counter also gives the bench's measurement window (3,286 core cycles).
* ``scripts/clock_report.tcl`` on release 1.2's routed DEF.

Not run: a power figure of release 1.2's own layout split the same way
(run 019 gives its split by group), and any glitch power, since the
activity is one value per clock edge.

Power by group and clock
------------------------

.. list-table:: Workload power by group, slow corner (mW)
   :header-rows: 1

   * - Group
     - Release 1.2 (run 019)
     - Run 022
     - Cells in run 022
   * - macros
     - 35.01
     - 35.01
     - 11
   * - clock tree
     - 8.99
     - 10.12
     - 2,353
   * - registers
     - 22.38
     - 22.51
     - 5,502
   * - repair buffers
     - 11.82
     - 13.33
     - 11,865
   * - other buffers
     - 2.16
     - 1.93
     - 5,295
   * - logic
     - 3.01
     - 3.12
     - 16,866
   * - total
     - 83.39
     - 86.04
     -

The clock trees take 8.99 mW (``core_clk``, 2,113 cells), 1.04 mW
(``dma_clk``, 169) and 0.10 mW (``ring_clk``, 71). Of the core clock's
tree, 749 cells and 5.64 mW lie above every gate and clock 2,472 sinks
directly; 70 gates carry the rest.

.. code-block:: text

   clock     gate                                        duty cells  tree mW sinks sinks mW
   core_clk  (ungated)                                         749    5.637  2472    9.897
   core_clk  g_bank[2].u_bank.u_macro_gate.u_cell         0.724     1    0.005     1    3.157
   core_clk  u_request.g_lane[0].u_data_gate.u_cell       0.963    70    0.257    72    0.527
   core_clk  g_lane[3].u_agu.u_data_gate.u_cell           0.441    66    0.140    72    0.387
   core_clk  u_reorder.g_lane[4].u_lane_gate.u_cell       0.521    48    0.099    64    0.255
   core_clk  g_bank[3].u_bank.u_dout_gate.u_cell          0.351    25    0.056    64    0.245
   dma_clk   (ungated)                                         157    1.032   622    9.686
   ring_clk  (ungated)                                          45    0.095   122    0.108

Registers by unit
-----------------

.. list-table:: Register power and duty, run 022 (duty from the access counter's window)
   :header-rows: 1

   * - Registers
     - Clock
     - Count
     - mW
     - Clocked
     - Loaded
   * - DMA window (slot rows and data, age, valid)
     - core, ungated
     - 1,452
     - 5.24
     - every cycle
     - slots 0.046, age and valid every cycle
   * - FIFO port B (pointers, ``dout_q``, prefetch, collars)
     - core, ungated
     - 526
     - 2.45
     - every cycle
     - ``dout_q`` 0.83, prefetch queue 0.28, collars 0
   * - FIFO port A (pointers, ``din_q``, read side, collars)
     - dma, ungated
     - 526
     - 1.97
     - every cycle
     - ``din_q`` 1.0, read side and collars 0
   * - request lane data (6 x 72)
     - core, gated by any request
     - 432
     - 3.12
     - 0.96
     - stores 0.50, loads 0.50 (unused)
   * - AGU rows and data
     - core, gated
     - 486
     - 2.78
     - 0.44 and 0.96
     - as clocked
   * - bank DOUT
     - core, gated
     - 576
     - 2.08
     - 0.35
     - as clocked
   * - bank collars and read flags
     - core, ungated
     - 207
     - 0.91
     - every cycle
     - collars 0
   * - BIST controller and sequencers
     - core and dma, ungated
     - 133
     - 0.51
     - every cycle
     - 0

The window's slot registers and the FIFO's idle port registers are clocked
in every cycle for values that change in 1 to 5% of them: about 8 mW of
register power and most of the 5.6 mW tree above the gates.

Macro accesses
--------------

Every bank and FIFO access in the workload serves an output: each lane read
reaches a load response, each lane write has byte enables, each fill word
is written once into the FIFO and once into a bank, and no cycle reads and
writes together or enables a macro without an access. In the window a bank
reads in 0.33 of its cycles and writes in 0.43 (lanes and fill), so the
nine banks take 6.0 lane accesses and 0.84 fill writes a cycle.

What the banks do not need is switching on their data pins. A macro samples
DIN and its mask only on a write, but each pin costs about 0.19 pJ a rising
edge (kit Liberty, whatever MEN is):

.. code-block:: text

   access-count: pin toggles per cycle, in write cycles and in all other cycles
   access-count: macro.port      din.wr din.other   mask.wr  mask.oth   addr.wr  addr.oth
   access-count: bank0          13.6997   15.1202    7.0292   14.9604    1.8439    2.1601
   access-count: bank4          13.6643   15.3174    6.6397   14.7778    1.8485    2.2349
   access-count: bank8          13.5204   15.2313    6.8040   15.6969    1.8177    2.2100

(window; the whole run gives 11.7 and 15.8 for DIN, 6.1 and 17.9 for the
mask). Half of the DIN toggles and two thirds of the mask toggles fall in
cycles without a write, about 0.8 mW a bank. The write crossbar passes the
owning lane's data and byte enables on loads too, and zero to an idle bank.

Repair buffers
--------------

.. code-block:: text

   logic output         u_write_xbar                                   2069    6.128 mW
   register output      g_lane[*].u_agu                                2056    2.143 mW
   register output      g_bank[*].u_bank                               1229    1.989 mW
   logic output         (top level)                                    1817    1.439 mW
   register output      u_dma_bridge.u_dma_fifo                         864    0.633 mW

The write crossbar's outputs, the bank pin nets from the band across the
channels, carry 2,069 repair buffers and 6.1 mW, and they switch with DIN
and the mask. The AGU's row and data registers (2.1 mW) and the DOUT
registers (2.0 mW) drive the long read and write buses.

Clock tree
----------

.. code-block:: text

   clock     corner sinks       count   min_ns  mean_ns   max_ns  skew_ns
   core_clk  slow  registers    4589    1.812    1.972    2.187    0.375   release 1.2
   core_clk  fast  registers    4589    0.766    0.840    0.918    0.152   release 1.2
   core_clk  slow  registers    4589    3.012    3.194    3.495    0.483   run 022
   core_clk  fast  registers    4589    1.257    1.320    1.428    0.171   run 022

Run 022's core clock tree has 18 levels. Its root, ``clkbuf_0_core_clk``, is
a single-drive inverter 470 um north of the pin, and the next level is
another 470 um further, so the first 1.4 mm of the clock run on weak cells.
The gated branches are padded with chains of inverters to meet the
ungated leaves. The builder's log says that cells stand up to 619 um apart
and that the clock reaches a gate 1.28 ns before its last register. Banks 4
and 5 lead their DOUT registers by -0.029 and -0.052 ns at the fast corner
in run 022, against 0.041 to 0.134 ns in release 1.2.

Decisions
---------

* Gate the window's slot registers, the FIFO's idle port registers, the
  collars and the BIST counters, and load the request lanes' data only for
  stores (plan, section Clock gating).
* Keep each bank's DIN on its last writer's data and the mask at all ones
  outside writes (plan, section Power, after review row P2).
* Build the core clock from a trunk of strong buffers on a wide wire from
  the pin to the sinks' centre, with the builder below it (plan, section
  Clock trees), and make the clock report fail a bank lead under 0.02 ns.
