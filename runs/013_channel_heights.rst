Channel heights from measured wire counts (not kept)
====================================================

The physical check's one miss is global route overflow against the
adjusted capacity, and most of it lies at the west mouths of channels 2 and
3 (run 012: 110 of the 606 tracks over in the 200 um square at x 400, y
1600 alone). The specification sizes every shared channel for about 308
wires. Counted on run 012's routed DEF (``scripts/channel_cuts.py``, every
net with a horizontal wire across the cut, once per channel), the channels
carry more than that, and unevenly:

===========  ==========  ===================  ===================
Channel      height      nets at x 545 um     nets at x 1290 um
===========  ==========  ===================  ===================
0            162.0 um    170                  21
1            130.0 um    395                  154
2            130.0 um    421                  298
3            130.0 um    452                  266
4            130.0 um    308                  48
===========  ==========  ===================  ===================

Channels 2 and 3 face the hub at mid-height and the FIFO macros at the
east edge, so they take the most. The cause of the difference from the
estimate was not traced net by net.

Run 013 took the heights in proportion to these counts within the same
column, so that the outline stays as it is: channels 1 to 4 at 138, 147,
157 and 130 um and channel 0 at the remaining 110 um. It was a trial in a
copy of the tree at commit ``3cfaea0``, taken from synthesis (shared with
run 012) to global route, with a floorplan edit that was not committed.

================================  =============  =============
Figure                            run 012        run 013
================================  =============  =============
placed setup WNS                  +0.080 ns      +0.814 ns
global route setup WNS            +0.457 ns      -0.178 ns
overflow before repair            561 / 762      628 / 726
overflow after repair             504 / 606      739 / 844
================================  =============  =============

(Overflow is given as congested areas over tracks.) The mouth of channel 3
still overflowed across its whole height, now 157 um, with 138 tracks over
in the same 200 um square, and the band beside channels 1 and 2 overflowed
vertically more than before. The edit was not kept. A wider band, 560 um
instead of 520 um, was also tried to global route from run 012's files: it
cut the overflow before repair to 509 areas and 583 tracks, but repair then
added 1,528 hold buffers and left 1,255 areas and 1,483 tracks, so it was
not kept either.

Neither trial went past global route, and no other layout of the channels
was tried. Within the locked outline the column leaves 682 um for all five
channels.
