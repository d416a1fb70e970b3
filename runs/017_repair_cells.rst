Where the repair's buffers come from
====================================

Run 016's final design has 42,521 placed standard cells without fill and
decap, against 30,889 after synthesis. ``make cell-census`` walks every
buffer and inverter that the repair added back through other repair cells
to the first cell that is not one, and counts the loads that each tree
serves. On run 016's stage databases it gives:

=========================  =========  =======  ======  ========  =====
Class                      placement  tree     global  ECO and   final
                                               route   fill
=========================  =========  =======  ======  ========  =====
repair buffers             10,713     11,169   11,614  11,663    11,663
hold buffers               0          319      554     554       554
clock tree                 0          2,130    2,130   2,130     2,130
port buffers               1,035      1,035    1,035   1,035     1,035
tie cells                  856        856      856     856       856
spare cells                535        535      535     535       535
synthesized cells          25,639     25,639   25,632  25,632    25,632
total                      38,778     41,683   42,445  42,521    42,521
=========================  =========  =======  ======  ========  =====

Nine tenths of the repair's buffers are in place after placement, and
9,729 of those come from the timing-driven global placement. Its repair
passes take out the 5,239 buffers and inverters that synthesis made and
build their own trees. The trees serve 47,736 loads, and trees within the
cell library's fanout limit of 8 would need 5,414 buffers for them. Three
groups stand out:

- 1,010 buffers hang behind 12 synthesized tie cells, most on the reset
  pins of registers without reset. A constant needs no buffer, only a tie
  cell for every eight pins.
- 1,299 buffers drive scan_en's 5,420 scan enable pins, where a tree within
  the fanout limit needs 774. The enable is held by case analysis in both
  modes, so no path through it is timed.
- The other trees, on the crossbar selects, the DMA window, the bank read
  registers and the lane address generators, hold about 1.6 times what
  their fanout alone needs. With the placer's 6,235 buffers taken out of
  the placed design, 6,432 slew, 2,042 fanout and 375 capacitance limits
  fail. Most of the buffering is for the slew of long wires from the band
  into the channels, at a limit of 2.51 ns, and for the fanout limit.

Trials
------

Every idea was judged at placement or global route, from run 016's
synthesis at 8 threads or fewer in copies of the tree, and the cell counts
come from ``make cell-census`` or the same count on the DEF.

====================================================  =========  ==========  ========  ======================
Trial                                                 placed     at global   repair    result
                                                      cells      route       buffers
====================================================  =========  ==========  ========  ======================
run 016's flow                                        38,778     42,445      11,614    setup +0.033 ns at
                                                                                       global route
placement not timing-driven                           39,604                 5,729     synthesis buffers stay,
                                                                                       -3.475 ns placed
lower price of area for speed, slack spent on area    38,876 to                         no gain
                                                      39,012
buf_1 barred; buf_1, buf_2, inv_1 and inv_2 barred    39,334;                          area +2.7%, little
                                                      38,236                           gain
placer's buffers out, design rules repaired again     39,063                 10,974    -0.643 ns placed
placer's repair kept only at overflow 0.2; never      39,579;                          synthesis buffers stay
                                                      39,821
synthesis buffers out, placer's repair at 0.2; never             42,927;               hold buffers 1,761;
                                                                 42,559                overflow 2,111 areas
placer's trees rebuilt by place on nets with 1 ns     39,524                           -0.048 ns placed
slack
**tie cells and scan enable tree (kept)**             37,399     40,726      9,420     overflow 501 / 618,
                                                                                       setup -0.094 ns
power recovery after the tree's repair                           41,143                overflow 678 areas
parity gates buffered at global route                            final               ECO added 735 buffers
                                                                 41,659
routed repair aiming at zero, with or without                    stopped               806 buffers in one
sizing first                                                                           round, 560 routing
                                                                                       violations left
placement density 0.55; 0.65                                     40,342;               overflow 932 and 596
                                                                 40,635                areas
repair's crosstalk cures on resets, macro inputs                 40,579      9,194     overflow 989 / 1,226,
and wires over macros turned off                                                       setup -0.164 ns
clock tree clusters of 100 um; 150 um (60 um kept)              40,549;     9,503;    clock buffers 1,455 and
                                                                 40,504      9,429     1,750 for 1,961, hold
                                                                                       buffers 937 and 702 for
                                                                                       601, overflow 750 and
                                                                                       528 areas
====================================================  =========  ==========  ========  ======================

The kept change runs after global placement (``flow/fanout_trees.tcl``).
Each group of eight close constant pins gets a tie cell of its own, 655 in
all, and scan_en gets a tree clustered by place, 783 buffers rooted at the
port. Both are dont_touch, because repair otherwise took 209 buffers out of
the scan enable tree behind the clock tree and then added 389 of its own at
global route. The clock tree step stopped on the new placement, because
the net that a bank macro gate was to join already held eight loads; it
now takes the nearest sibling net under the same buffer, or adds a sibling
buffer (``cts: ... added beside ...``).

The other trials either kept synthesis's buffers next to the placer's,
lost timing at placement, or moved the congestion at the channel mouths.
Rebuilding the placer's own trees by place gave larger trees than its own,
because the trees also buffer for the slew of the long wires. The routed
repair (run 016's setup margin of 0.05 ns) buffers whole cones ahead of
the observation flops when a few of them miss by picoseconds, 347 buffers
in the kept flow's trial and 815 in another. Aiming it at zero or sizing
first did not end that, and the larger rounds left the detailed route
unfinished, so the routed repair stays as in run 016.

With the kept change the trial's final design had 41,141 cells, 9,813 of
them repair buffers, and sign-off's slack and electrical checks gave
+0.483 ns setup, +0.056 ns hold and every electrical limit met. The scan,
capture, four-state reset and netlist BIST checks passed, and every driven
macro input pin net reached a scan flop. Release run 018 takes it through
the whole sign-off.

The targets of at most 37,000 placed cells and half of run 016's repair
buffers (5,831) are not met. The fanout limit alone asks for about 4,000
buffers on the nets that the repair still buffers, and the long wires of
the floorplan for most of the rest. Fewer would need fewer high-fanout
nets in the netlist, such as a read crossbar that selects in two levels,
or shorter wires from the band to the channels. Both change the
architecture's crossbar or floorplan, and neither was tried.
