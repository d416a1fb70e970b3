Core clock tree trials for release 1.4
======================================

Release 1.3's core clock reached its registers at 2.696 ns mean at the slow
corner (run 030), against the plan's 1.70 ns, from 3,419 buffers and
inverters and 245 gates. This run judged other structures at the clock
tree stage, first on run 030's placement (release 1.3's netlist) and then
on the placement of release 1.4's netlist, which differs from it in the
macro gates of review row P3. Each trial ran the clock tree step on a copy
of the placed database at 4 to 8 threads. Arrivals are rising-edge
arrivals at the register clock pins, midway between early and late, with
placement parasitics. The power is that of the three trees and their gates
at the slow corner with run 030's sign-off activity applied by name. A
gate copy takes its original's activity, and a cell behind a gate that the
activity does not name takes the clock port's, so the figures compare
trials and are not the sign-off's. Four trials also went through global
routing.

The cause
---------

A census of run 030's tree at this stage put every one of the 551 ungated
registers 17 cells from the pin, 13 of them below the tap. The deep
branches were behind gates whose registers are spread over the band:

.. code-block:: text

   gate                            regs   spread (um)   gate at   regs at   cells below
   window bank 4 slot 1              73    920 x 1508     1.074    2.792    14
   FIFO port B write data            64   1096 x 1017     1.123    2.822    15
   window bank 5 slot 1              73    890 x 1542     1.198    2.772    12
   AGU lane 1 data                   72    121 x 1436     1.553    2.732     9

The builder balanced every other register to these branches. A path
traced through one of the copy trials showed why the branches were deep:
with cells at most 150 um apart the builder's tree below the tap took 15
levels of two to four loads each, wandering from the tap at (514, 1278) to
(1364, 839) and back to a register at (904, 1149).

What was tried
--------------

.. list-table:: Core clock at the clock tree stage (slow corner unless noted)
   :header-rows: 1

   * - Trial
     - Structure
     - Tree cells + gates
     - Mean (skew), ns
     - Fast mean (skew), ns
     - Three trees, mW
   * - run 030
     - release 1.3: builder, cells 150 um apart
     - 3,419 + 245
     - 2.693 (0.331)
     - 1.246 (0.143)
     - 7.24
   * - A
     - a copy of every gate beside each cluster of 8 registers within
       50 um, builder from the tap, builder copies on
     - 1,157 + 3,614
     - 3.674 (0.231)
     - 1.634 (0.106)
     - 20.00
   * - M600
     - copies within 100 um, a leaf buffer over each cluster of ungated
       registers, builder over the leaf cells only, cells 600 um apart
     - 429 + 975
     - 1.903 (0.205)
     - 0.913 (0.126)
     - 9.51
   * - P
     - M600 with copies within 60 um
     - 479 + 1,415
     - 1.925 (0.177)
     - 0.923 (0.125)
     - 11.30
   * - K
     - copies within 100 um, a tree of the flow's own above them (clusters
       of 8 by halving, sized by load, long wires repeated), balanced by
       padding level by level
     - 386 + 975
     - 2.134 (0.716)
     - 0.986 (0.318)
     - 8.05
   * - O
     - a buffer over each cluster of 8 registers within 80 um, gate copies
       over up to 8 of those within 200 um, builder over the gates
     - 1,605 + 485
     - 2.334 (0.329)
     - 1.117 (0.208)
     - 6.86
   * - Q
     - release 1.3's structure with the builder's cells 600 um apart
     - 2,387 + 240
     - 1.935 (0.174)
     - 0.946 (0.151)
     - 6.78
   * - Q750, S
     - Q at 750 and 1,000 um
     - 2,336 + 239, 2,361 + 239
     - 2.084 (0.204), 2.136 (0.253)
     - 1.024, 1.004
     - 6.64, 6.66
   * - Q500
     - Q at 500 um
     - 2,501 + 242
     - 2.471 (0.277)
     - 1.161 (0.125)
     - 7.41
   * - X
     - Q with gates copied over up to 64 registers within 400 um
     - 3,153 + 349
     - 2.072 (0.229)
     - 1.000 (0.163)
     - 7.95
   * - Qc80
     - Q with clusters up to 80 um
     - 1,818 + 239
     - 1.929 (0.200)
     - 0.921 (0.155)
     - 6.89

Copies of every gate beside its clusters end the padding, but each copy's
latch draws about 2.4 uW whatever its enable, so with a thousand copies the
trees draw more than release 1.3's. With the builder's own copies on top
(trial A) it copied 3,614 gates and came later still. A tree of the flow's
own got the latest register to 2.19 ns before balancing, but the
leaf-level spread of a gate over one register or eight (0.15 to 0.45 ns)
left 0.7 ns of skew after padding, and buffers as pads overshot. Buffers
behind fewer, regional gates (trial O) saved the gates' power but came
late. Spacing the builder's cells 600 um apart (trial Q) took 0.76 ns off
release 1.3's tree with its own structure and 1,000 fewer cells, and is the
structure kept. 500, 750 and 1,000 um were later, and regional copies of
the spread gates (trial X) gave the builder more gated nets and came later.

Global routing
--------------

.. list-table:: Global routing after the tree, first pass
   :header-rows: 1

   * - Trial
     - Placement
     - Congested areas
     - Tracks over
   * - run 030
     - release 1.3
     - 213
     - 255
   * - Q (50 um clusters)
     - release 1.3
     - 203
     - 248
   * - Qc80 (80 um clusters)
     - release 1.3
     - 834
     - 1,020
   * - release 1.3's settings
     - release 1.4
     - 886
     - 1,137
   * - Q (50 um clusters)
     - release 1.4
     - 867
     - 1,083
   * - Qc80 (80 um clusters)
     - release 1.4
     - 1,017
     - 1,293

Clusters of 80 um saved about 600 leaf cells but quadrupled the overflow
at the band's channel mouths (x 400 to 600 um), so the clusters stay at
50 um. The spacing itself changes nothing there.

Release 1.4's placement
-----------------------

Release 1.4's netlist came out of synthesis 781 cells smaller than release
1.3's (the write crossbar 452 smaller, the top level 174), although the
RTL changed in the macro gates alone; synthesis of release 1.3's sources
again gave its 29,685 cells, so the difference is the change's, not the
tool's. The placement then met setup by -0.326 ns (release 1.3: +0.472),
overflowed about four times as often at the same channel mouths, and gave
the same tree settings a later tree:

.. list-table:: The kept settings on release 1.4's placement
   :header-rows: 1

   * - Settings
     - Tree cells + gates
     - Mean (skew), ns
     - Fast mean (skew), ns
     - Three trees, mW
   * - release 1.3's, 150 um
     - 3,192 + 336
     - 3.955 (0.356)
     - 1.752 (0.153)
     - 8.05
   * - 600 um, 50 um clusters (kept)
     - 2,443 + 224
     - 2.374 (0.468)
     - 1.105 (0.224)
     - 6.84
   * - 600 um, 80 um clusters
     - 1,817 + 267
     - 2.271 (0.208)
     - 1.087 (0.122)
     - 7.33

On the kept settings the latest registers are the DOUT registers of banks
7 and 8 (2.70 ns); the 99th percentile is 2.69 ns and the median 2.36 ns.
Every one of the 13 macro ports leads its DOUT registers by 0.23 to 0.71 ns
slow and 0.10 to 0.33 ns fast after the tree step's hanging, where the
builder alone left seven of them trailing at one corner or both. The builder had copied both FIFO
port B gates and left B_CLK on the copy and B_BIST_CLK on the original; the
step put them back on one gate. A last trial left the gated branches out
of the builder's balance and raised 25 gates up the tree to meet the
ungated registers instead: 1.46 ns of skew.

Not run on these trials: detailed routing, extraction and sign-off. The
release run's figures are in its own record.
