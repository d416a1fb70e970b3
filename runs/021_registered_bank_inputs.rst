Registered bank inputs for release 2.0 (not kept)
=================================================

Release 1.2 misses two targets for architectural reasons (run 014): global
routing overflows at the west mouths of channels 2 and 3, and about 10,000
of its placed cells are repair buffers. Release 2.0 was to move the A
stage's registers from the band to the macro pins, behind the write
crossbar and the slot select, so that one wire per bank input crosses a
mouth and no DMA word enters the band (the plan of commit ``37867c7``,
reviewed as rows F1 to F4 of the design review). The RTL (commits
``fbc8179`` and ``0f174dd``) kept every edge of release 1.2: all 12 bench
runs passed unchanged, with load latency 5.

Ten placement and global-route trials followed, each from a clean
synthesis at 8 threads in a copy of the tree, each with the fixes that the
previous one's paths, congestion map and channel counts called for (a
trial D was stopped before placement and folded into E). None
came below release 1.2's 448 areas over the adjusted capacity, so main went
back to release 1.2's design (commit ``69823be``). The trials' commits end
at ``ae893af`` (tag ``trials-2.0``).

The channel counts below are of the placed design
(``scripts/channel_cuts.py --placed --cut 528 1316``): nets with a cell
west of the column's edge and one inside the channel. They are higher than
the routed counts of run 014, because a net may enter over a macro, and
serve only to compare trials.

.. list-table:: Trials (areas and tracks over the adjusted capacity after repair; slack in ns at the slow corner)
   :header-rows: 1

   * - Trial
     - Change
     - Placed WNS
     - Global route
     - West mouths, channels 2 and 3
   * - release 1.2 (``b758632``)
     - none
     - -0.001 (global route)
     - 448 / 560, hold +0.092
     - 442, 500
   * - A (``c4c51b2``)
     - registered inputs, synthesis at high effort (medium left the core at
       49.0%, over the floorplan's one-point bound)
     -
     - 742 / 910, WNS +0.355, hold +0.097
     - 460, 439; 167 and 163 slot terms across the mouths
   * - B
     - banks kept as hierarchies, window fenced in the DMA channel
     - -5.604
     - not run
     - 621, 628
   * - C
     - whole bridge fenced east, macro gate one level higher
     - -5.361
     - not run
     -
   * - E
     - bridge modules kept, base residue registered at R
     - -0.829
     - stopped: clock latency up to 8 ns, -3.7 ns after the tree
     - 628, 641
   * - F (``46ccd0e``)
     - bridge fence released after global placement
     - -0.563
     - 9,064 / 23,807
     - 494, 532; 361, 353 at the east mouths
   * - G (``7d92a5c``)
     - input registers fenced in the band at each channel's west mouth,
       bridge free
     - +0.072
     - 918 / 1,124, WNS +0.628, hold +0.064
     - 472, 466
   * - G2
     - window held in the band for global placement
     - -3.204
     - 9,832 / 18,111
     -
   * - G3
     - FIFO port B held with it
     - -1.427
     - not run
     - 681, 669
   * - H, H2
     - partial blockages over the channels, mouth fences 150 and 100 um
     - -4.677, -3.036
     - 1,108 / 1,496; 1,497 / 1,821
     -
   * - J (``ae893af``)
     - window held in a strip west of the mouth fences
     - -0.943
     - 3,123 / 4,217
     -

What the trials showed:

- With the input registers at the pins and the window east of the column
  (F), every channel is fed from both ends: lane terms and read data from
  the west, slot words and drain words from the east. At any cut the
  channel then carries about 284 wires a bank instead of a number that
  falls towards the east end, and global routing overflowed along the
  whole length of every channel.
- With the window in the band, its drain words from the DOUT registers
  pull its cells into the channels (A, G). Held in the band, it crowds the
  hub, which then spills crossbar cells into the channels (G3), or it
  leaves FIFO port B behind and the fill words, which reach every slot,
  cross the column (G2).
- A fence keeps every other cell out at legalization, so the clock, repair
  and hold buffers of a large fenced unit land far from it (E: up to 8 ns
  of clock latency).
- G, the cleanest, reached the plan's classes at the west mouths (143
  write data and mask nets, 20 address and control nets and 122 read data
  nets in channel 2) but kept 139 window nets there and congested the
  column's west edge beside the mouth fences.

Trial A's cell census at global route: 8,683 repair buffers, 1,628 hold
buffers and 1,883 clock buffers, 42,865 cells in all, against release
1.2's 9,784, 683, 2,135 and 41,328. The hold buffers are the delay that
the long wires gave the macros' inputs before (review row F1).

The sign-off's mutant check on the new RTL caught 24 of 30 (80%, against
85%). Two of its survivors are a read during writes that no output uses
and one address bit inverted at every access of bank 2, both kinds that
its analysis sets aside by rule at a macro's pins, but not behind the new
input registers; a longer ``patience`` changed nothing. ``make pin-rules``
was written to catch both (a checker of the bank macro pins bound into the
bench outside design.json, whose bench may hold no binds).

Not run: detailed routing, sign-off and the project checks of any trial.
The targets of release 2.0 were therefore not reached: route_overflow,
repair buffers, cell count, setup slack and power are release 1.2's.
