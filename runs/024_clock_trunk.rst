Core clock from a trunk
=======================

Release 1.3's plan distributes the core clock from a trunk of strong
repeaters between the ``core_clk`` pin and the centre of its sinks, with
the tree builder below the trunk's end (plan, section Clock trees). The
structure was judged at the clock tree stage, first on run 022's placement
(release 1.2's netlist) and then on the placement of release 1.3's netlist
(commit ``bda9c9c``), against run 022's own tree. Each trial ran the clock
tree step of ``flow/cts.tcl`` on a copy of the placed database, at 8 or
6 threads. Arrivals are rising-edge arrivals at the register clock pins,
midway between early and late, with placement parasitics. The power is
the clock tree's and the gates' at the slow corner, with the sign-off's
activity of run 022 applied by name. Cells that the annotation does not
name (new buffers, gate copies) take the activity of their clock port, so
the figure overstates trees below gates and is only a comparison. Hold
buffers count both of the stage's hold repairs.

What was tried
--------------

.. list-table:: Core clock at the clock tree stage, run 022's placement
   :header-rows: 1

   * - Trial
     - Structure
     - Tree cells (gates)
     - Slow mean (skew), ns
     - Fast mean (skew), ns
     - Lowest lead slow / fast, ns
     - Hold buffers
     - Tree + gates, mW
   * - run 022
     - builder from the pin
     - 2,055 (58)
     - 3.225 (0.475)
     - 1.384 (0.192)
     - -0.095 / -0.129
     - 326
     - 8.59 + 0.19
   * - 1
     - trunk, separate trees on the tap and each gated net
     - 1,948 (58)
     - 2.868 (1.661)
     - 1.310 (0.743)
     - 0.277 / 0.124
     - 2,183
     - 13.57 + 0.29
   * - 3
     - trunk held, builder from the pin, buffers of drive 4 to 16
     - 2,194 (58)
     - 2.689 (0.232)
     - 1.218 (0.131)
     - 0.211 / 0.065
     - 337
     - 12.28 + 0.23
   * - 5
     - 3 with gate copies
     - 2,043 (128)
     - 2.468 (0.187)
     - 1.137 (0.102)
     - 0.088 / 0.025
     - 433
     - 11.54 + 0.40
   * - 10
     - 5 with every buffer and inverter size
     - 1,984 (216)
     - 2.466 (0.250)
     - 1.171 (0.168)
     - 0.079 (fast)
     - 312
     - 8.52 + 0.87
   * - 11
     - 10 without the trunk
     - 2,119 (143)
     - 2.065 (0.321)
     - 0.944 (0.178)
     - 0.021 (fast)
     - 311
     - 8.75 + 0.49
   * - 12
     - 10 with four trunk repeaters 381 um apart, not six 254 um apart
     - 1,982 (216)
     - 2.274 (0.249)
     - 1.090 (0.168)
     - 0.079 (fast)
     - 319
     - 8.48 + 0.91

Given the tap and each gated net as roots of their own (trial 1), the
builder balanced none of the gated branches against the rest, which gave
1.7 ns of skew, so the trunk is held and the builder builds from the pin.
With buffers of drive 4 and up only (trials 3 and 5), its leaves cost a
third more power than run 022's inverters and single-drive buffers, so
trial 10 and later take every size. Gate copies (trial 5 on) put a copy of
a gate beside each cluster of its registers, which took 0.2 ns off the
arrival; they need the gate cell free of the flow's bar on it while the
tree is built. Each copy was traced to its original: every one has the
same enable and test enable, through buffers.

On release 1.2's netlist the builder alone (trial 11) came 0.2 ns earlier
than the trunk (trial 12), because the trunk takes every sink through the
centre, also the south and east ones that the builder reaches from the pin
directly. On release 1.3's netlist, with 49 more gates, it is the other
way round:

.. list-table:: Core clock at the clock tree stage, release 1.3's placement
   :header-rows: 1

   * - Trial
     - Structure
     - Tree cells (gates)
     - Slow arrival, mean (skew), ns
     - Fast mean (skew), ns
     - Lowest lead fast, ns
     - Hold buffers
   * - run 024
     - trunk, 5 repeaters 296 um apart
     - 3,507 (252), builder's count
     - 3.00 to 3.25 (builder's estimate)
     -
     - 0.070
     - 646
   * - 2_11
     - builder from the pin
     - 3,021 (211)
     - 3.338 (0.374)
     - 1.462 (0.186)
     - 0.075
     - 323
   * - 2_12
     - trunk, 3 repeaters 493 um apart
     - 3,301 (418)
     - 2.276 (0.310)
     - 1.068 (0.240)
     - -0.031
     - 411
   * - 2_13
     - 2_12, each macro gate on its DOUT gate's net
     - 3,301 (418)
     - 2.271 (0.232)
     - 1.065 (0.168)
     - 0.111
     - 414

The step that moves each bank's macro gate up the tree to its DOUT gate's
depth put some gates on nets of that depth elsewhere, up to 1,092 um from
their driver, and bank 2 then trailed its DOUT registers by 31 ps at the
fast corner (trial 2_12). Each macro gate now hangs on the net that clocks
its own DOUT gate, beside the bank, so the DOUT registers sit at least one
buffer deeper (trial 2_13).

Result
------

The kept structure is trial 2_13 (commit ``ffb2fff``): a root
``sg13g2_buf_16`` beside the pin and three more about 490 um apart, 1,219 um
north and 260 um east to the sinks' centre at (571.6, 1279.5) um, on a rule
of double width and spacing on Metal4 and Metal5, the builder below with
every buffer and inverter size, clusters of at most 8 within 50 um, and
gate copies. At the clock tree stage it clocks the registers 1.1 ns earlier
than run 022's tree on the same netlist (trial 2_11) and 0.3 ns later than
release 1.2's routed 1.97 ns. The plan's target of 1.70 ns is not reached.
What sets the depth is the gated branches: the builder reaches a gate up to
1.87 ns before its last register and pads the ungated registers to match,
and the six AGU and six request data gates, each over 72 registers spread
along the band, are not copied.

Not run on these trials: routing, extraction and sign-off. The release
run's figures are in its own record.

The same run number also took release 1.3's RTL with the first trunk (five
repeaters about 300 um apart) through the full flow and the sign-off from a
clean clone at ``bda9c9c``. Every sign-off check through LVS passed, the
workload drew 65.57 mW at the slow corner (clock tree 7.04 mW, against
run 022's 10.12), and global routing left 758 areas over the adjusted
capacity. The run was stopped in the DRC once trial 2_13 was chosen.
