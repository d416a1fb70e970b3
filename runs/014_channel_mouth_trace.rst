Channel mouths traced by signal class, and the DMA window moved (not kept)
==========================================================================

Global routing overflows at the west mouths of channels 2 and 3, where run
012 carries 421 and 452 nets against the specification's estimate of about
308 for a shared channel (Floorplan, section Bank column and channels).
Runs 012 and 013 counted the nets but did not say what they were.
``scripts/channel_cuts.py --groups`` now traces every net that crosses a
cut through the combinational logic on both sides, up to registers, macro
pins and ports, and names the units at each end. The classes below group
those ends as the specification counts wires. The counts are from run 012's
routed DEF (commit ``108909e``).

.. code-block:: text

   python3 scripts/channel_cuts.py --def build/flow/final.def --macro-height 191.34 \
     --cut 545 1290 --groups 0 1 2 3 4

==========================  =====  =====  =====  =====  =====  ======  ======
Class at the cut            ch 0   ch 1   ch 2   ch 3   ch 4   ch 2    ch 3
                            x 545  x 545  x 545  x 545  x 545  x 1290  x 1290
==========================  =====  =====  =====  =====  =====  ======  ======
bank write data and mask    55     128    195    223    120    49      59
bank read data              66     125    131    156    139    9       8
bank address and controls   9      51     7      5      21     7       4
DMA fill bus                0      6      29     21     0      19      24
DMA drain bus               1      27     28     26     0      30      19
DMA control                 0      9      5      5      0      30      56
BIST                        25     21     8      6      18     115     63
scan chain and enable       8      7      9      2      2      15      11
clock, reset, other         6      21     9      8      8      24      22
total                       170    395    421    452    308    298     266
==========================  =====  =====  =====  =====  =====  ======  ======

Against the estimate of 2 x 149 + 10 wires, the west mouths of channels 2
and 3 carry two kinds of excess:

* Write data and mask: 195 and 223 nets for 144 bank inputs. The crossbar's
  last gates for a bit, which merge the lane terms with the DMA slot term
  under the grant, are placed inside the channel near the pins (333
  crossbar cells lie in the column), so several partial terms of one bit
  cross the mouth in place of the finished bit. The write setup path from
  the lanes' bank numbers through the grant to A_DIN pulls them there.
* DMA buses: 62 and 52 nets. The DMA window, 6,796 cells, sits in the band
  (5,996 of them west of the column) beside the grant logic, although the
  specification counts its slots at the channels' east ends. So the FIFO's
  fill words and the drain words both cross the column through channels 1
  to 3. Run 012's worst sign-off setup path, ``u_dma_bridge.push_bank_q[0]``
  to ``u_port_b.din_q[19]``, is one of these crossings.

The address and control pins of banks 3 to 6 are mostly reached from
elsewhere than the west mouths (7 and 5 nets), and the read data are near
the estimate. At the east ends the excess is BIST (115 and 63 nets) and the
DMA control registers, which leave room there.

Trials
------

Each trial ran in a copy of the tree from run 012's synthesis, with an
uncommitted floorplan edit, 8 threads.

``window east``
  The window's cells were kept by an inclusive region in the DMA channel,
  east of the column, so that its fill and drain buses stay on the DMA side.
  The crossbar followed its slot inputs: 772 crossbar cells went east of the
  column and the grant logic into the column. Placement: setup -2.136 ns
  (TNS -45.9 ns), the worst path from a lane's bank number through the
  grant (placed at x 1153 um) to the crossbar and A_DIN of bank 4. After the
  clock tree and its repair: -0.376 ns (TNS -4.64 ns), against +0.855 ns in
  run 012. Stopped before global route.

``window east, grant in the band``
  As above, with the grant logic (``u_steer``) held in the band. The
  crossbar still moved into the column (3,255 cells) and east of it (772),
  and the grant's select net crossed the column twice. Placement: -2.850 ns
  (TNS -135.8 ns). Stopped at the clock tree.

``crossbar and window in the band``
  Both held in the band, so that only finished bits cross the mouths.
  Placement: -1.760 ns (TNS -504.9 ns); after the clock tree's repair
  +0.411 ns, with 53,000 um2 more cell area. Global routing before repair
  then found 20,000 congested areas over 106,619 tracks: the band cannot
  hold the crossbar's last stages and the window beside the hub's own
  vertical wires. Stopped at global route.

================================  ========  ============  ==============  ============
Figure                            run 012   window east   window east,    crossbar and
                                                          grant in band   window in band
================================  ========  ============  ==============  ============
placed setup WNS                  +0.080    -2.136        -2.850          -1.760
placed setup TNS                  0.0       -45.9         -135.8          -504.9
setup WNS after the clock tree    +0.855    -0.376        not run         +0.411
overflow before repair            561/762   not run       not run         20000/106619
================================  ========  ============  ==============  ============

(Overflow is given as congested areas over tracks.) None of the trials was
kept. The cause of the overflow is found, and it is structural. The RTL
writes the DMA slot as one more AND-OR term of each bit of the crossbar, and
synthesis merges it into the crossbar's last gates, so no netlist stage is
the 2:1 slot select that the specification puts in the channel, and the
window cannot leave the band without taking the crossbar with it. A select
written as a module of its own and kept as a level of hierarchy would let
the window sit at the channels' east ends, as planned, but that is an RTL
change, and the RTL is frozen. The overflow
row stays with run 012's figures. Detailed routing closes on these guides
with 0 markers.
