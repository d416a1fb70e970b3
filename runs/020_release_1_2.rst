Release 1.2
===========

Run 020 built commit ``c649c47`` from a clean clone with ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads. That rebuilds release 1.1 from its
frozen files and signs it off as ``vmem``, then makes release 1.2 on its
filled database and signs that off as ``vmem_eco``. While the sign-off of
release 1.1 ran, ``make handoff``, ``make eco-handoff-check`` and ``make
handoff-check`` made and checked both releases' views from the same final
files, at 4 threads. ``make eco-paths`` ran after both sign-offs.

.. code-block:: text

   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN vmem_eco (not signed off): 28 passed; open: drc; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 525 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13
   OPEN  drc          3 of 4 items passed, 3050 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (933.60, 1262.52) in vmem
   MISS route_overflow: 448 congested areas, 560 tracks over capacity
   eco-masks: mask list Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

In the clean clone the lock check had no lock folder beside it and was not
applicable; ``signoff lock`` passes in the working checkout. The only open
sign-off item of each configuration is the TopMetal2 density, a 'tool:'
row, run again with the same single marker.

Release 1.1 rebuilt
-------------------

The rebuild of release 1.1 is the change's start. Its final DEF and final
netlist are byte for byte equal to those in run 019's build folder, its
GDS has the same geometry on every layer (``scripts/mask_diff.py`` finds no
layer that differs; the files differ only in the GDS header's date), and
``make cell-census`` gives the same table at every stage (41,819 placed
cells, 10,242 repair buffers, 686 hold buffers). Every sign-off figure is
equal to run 019's: setup +0.407 ns, hold +0.064 ns, 83.393 mW, static drop
0.8225% on VDD, 5,426,963 um of wire and 399,355 vias, coverage 99.57% and
99.72%, mutants 26 of 30 and 19 of 20. The earlier doubt, that run 019's
sign-off read a final DEF that a later census rebuilt, is therefore
settled: the rebuilt DEF is the same file.

The change and its cones
------------------------

The patched RTL sets the ID's version field to 2 and resets STEAL_AGE to
16. ``make eco-cones`` compares every register input, clock gate enable,
macro input and output of release 1.1's final netlist with the patched
synthesis, by simulation of 65,536 patterns in which each bus has its own
bias in each segment of 256:

.. code-block:: text

   cone-diff: u_ring.steal_age[4] is stored inverted in the changed netlist
   cone-diff: CHANGED reg:u_ring.ring_out_data[8]/D in 51 of 65536 patterns; cone 47 cells before, 41 after
   cone-diff: CHANGED reg:u_ring.ring_out_data[9]/D in 51 of 65536 patterns; cone 38 cells before, 39 after
   cone-diff: 14606 points compared, 2 changed, 1 stored inverted

These are the expected three: bits 8 and 9 of the ring's read value at
address 0x00 (the ring's output register takes the read value in the low
data word) and STEAL_AGE bit 4, which synthesis stores inverted because
its reset value is 1 and no flop with a set is allowed. With uniform
patterns the ID difference was hit once in 65,536 patterns; the biased
buses hit it 51 times. The comparison is evidence, not a proof: the
equivalence check below is the proof.

In release 1.1's netlist the address 0x00 decode is net ``_06423_``. It
enters read value bit 8 at C1 of ``_15374_`` (an A221OI that serves bit 8
alone), and bit 9 has no ID term. The change script (``eco/release_1_2.tcl``)
ties C1 of ``_15374_`` low, ORs the decode into C1 of ``_15379_`` through a
spare NOR2 and inverter, and stores STEAL_AGE bit 4 inverted with one
spare inverter at D and one at Q ahead of the three functional loads. The
flop's SCD load, the next flop of scan chain 9, stays on its own Q, so the
chain shifts the stored, inverted value and the flop captures the
complement of the next value; the scan capture check simulates the changed
netlist, so its expectations follow. Only one spare inverter lies within
150 um of the flop, so an A21OI with A1 and A2 left on its tie net serves
as the inverter at D.

.. list-table:: Spares used
   :header-rows: 1

   * - Cell
     - Group
     - Use
     - Distance to the flop served
   * - ``spare_68_tie`` (tie-low)
     - 68
     - C1 of ``_15374_`` low (ID bit 8)
     - 11.7 um, ``u_ring.ring_out_data[8]``
   * - ``spare_106_1`` (NOR2)
     - 106
     - ``_07004_`` or address 0x00 (ID bit 9)
     - 24.7 um, ``u_ring.ring_out_data[9]``
   * - ``spare_106_2`` (INV)
     - 106
     - into C1 of ``_15379_``
     - 27.3 um, ``u_ring.ring_out_data[9]``
   * - ``spare_07_0`` (A21OI, B1 used)
     - 7
     - inverter at D
     - 51.5 um, ``u_ring.steal_age[4]``
   * - ``spare_72_2`` (INV)
     - 72
     - inverter at Q
     - 117.0 um, ``u_ring.steal_age[4]``

The script moved 15 pins and destroyed and routed again the wires of 12
nets: ``_06423_``, ``_07004_``, ``_07051_``, ``u_ring.steal_age[4]``, the
four new nets ``eco_id_bit9_nor``, ``eco_id_bit9``, ``eco_steal_age_4_d``
and ``eco_steal_age_4_q``, and the tie nets of groups 7, 68, 72 and 106.
The router's incremental global route and detailed route finished with 0
violations and 0 antenna violations in about a second each, and the metal
fill was drawn again (641,442 shapes against 641,481). The sign-off's frozen check counts 13 nets rerouted. A comparison of the
NETS sections of the two DEFs finds the wiring changed on exactly the 12
touched nets (8 existing and 4 new) and on no other net, so no net moved
without being touched in the DEF; the thirteenth net of the sign-off's
count was not identified in this run.

A later comparison, on release 1.2 rebuilt at its own
commit with ``make reference-views`` (its frozen check again gave 13),
read the start and final DEF and netlist that the sign-off writes for
its frozen check. Their NETS and SPECIALNETS sections differ on the same
12 nets and no other. In the netlists, 15 pin connections differ, and the
distinct nets on either side of them are those 12 and, thirteenth, no net
at all: the outputs of the four spare cells, which were unconnected in
release 1.1. The sign-off's count is consistent with counting that
unconnected side as a net, but its method is not documented, so this
stays an inference; no thirteenth routed net exists.
No cell was added, removed, resized, moved or turned, which both the script
and the sign-off's frozen check hold.

Equivalence
-----------

``make eco-equiv`` first runs the equivalence checker on release 1.1's
final netlist against the patched RTL, which must fail: it ends
NOT-EQUIVALENT, "the designs differ at ring_out_data[8] in frame 24;
suspect cell u_ring.steal_age[4]". The changed netlist is then proved
equal to the patched RTL. ``make eco-cones-check`` finds no difference
between the changed netlist and the patched synthesis (14,606 points), and
the sign-off's ``equiv`` and ``rtl`` pass.

Slack of the changed paths
--------------------------

From each sign-off's own parasitics (``make eco-paths``), functional mode:

.. list-table:: Worst slack (ns) at each changed register
   :header-rows: 1

   * - Path
     - Setup, slow, 1.1
     - Setup, slow, 1.2
     - Hold, fast, 1.1
     - Hold, fast, 1.2
   * - to ``ring_out_data[8]``
     - 16.509
     - 16.508
     - 0.437
     - 0.437
   * - to ``ring_out_data[9]``
     - 16.914
     - 16.912
     - 0.352
     - 0.353
   * - to ``steal_age[4]``
     - 36.689
     - 36.380
     - 0.291
     - 0.409
   * - from ``steal_age[4]``
     - 37.519
     - 37.103
     - 0.207
     - 0.228

The ring clock's 40 ns period leaves the spare gates' delay and their
wires of up to 117 um far from any limit, and hold grows with the added
delay. The worst paths to ``ring_out_data[8]`` and ``[9]`` start at the
ring input ports, not in the changed terms.

Masks
-----

``make eco-masks`` XORs release 1.1's and release 1.2's GDS layer by layer
after a bad copy with one cell moved by one site has failed on Activ,
GatPoly, Cont and pSD. The layers that differ are Metal2, Via1, Via2,
Metal3, Via3, Metal4, Via4 and Metal5 (routes and fill). Metal1, TopVia1,
TopMetal1 and every base layer are unchanged, and no cell with base-layer
shapes moved.

Release 1.2's sign-off
----------------------

Every figure of ``vmem_eco`` equals release 1.1's within the record's
tolerance: setup +0.407 ns (0.40686 against 0.40687), hold +0.064 ns,
83.394 mW against 83.393, static drop 0.8225% (VDD) and 0.7112% (VSS), LVS
clean on 219,089 instances, antennas clean, 5,428,420 um of wire (+1,457)
and 399,392 vias (+37). The bench, coverage (99.57%, 99.72%), mutants (26
of 30, 19 of 20 of control), gate simulation, equivalence with the patched
synthesis, the RTL check against the patched RTL, crossings and structure
pass. The patched synthesis has 30,439 cells against 30,889, since a small
RTL change moves the mapping elsewhere, but it is only the reference of
the equivalence check: the layout keeps release 1.1's netlist.

The project's checks on release 1.2 pass as on release 1.1: floorplan (all
ten chains, 5,399 flops), clock report (bank leads 0.155 to 0.371 ns slow,
0.041 to 0.134 ns fast, as before), scan shift, scan capture with every
planted fault seen, four-state reset with the patched ID expectation,
netlist BIST, and 0 of 1,397 macro input pin nets unobserved. The physical
check misses on ``route_overflow`` (448 areas, 560 tracks) as release 1.1
does, because the change keeps its global routes. ``make signoff`` took
131 minutes for both configurations and ends with an error on that miss.

Hand-off
--------

``make eco-handoff-check`` passed: release 1.2's abstract pins, outline and
pin order equal release 1.1's after the bad copy's six planted faults were
reported; the spare map marks ``spare_07_0``, ``spare_106_1``,
``spare_106_2`` and ``spare_72_2`` used and the tie cells of groups 7 and
68 in use (424 free cells left); every planted fault of the views' bad copy
was reported; and every signal port's model is within 5 ps of the block at
every corner, since the output tables are now rebuilt at every index point
(worst: vec -4.19, dma -1.68, ring -3.97, scan -3.60 ps). ``make
handoff-check`` on release 1.1's views made with the same model writing
also passed.

What failed on the way
----------------------

- laypnr refused to disconnect a pin of a spare gate, which placement sets
  dont_touch (ODB-0370). The script clears it on each spare that it takes.
- The first script took the same spare inverter for D and Q, because a
  spare counted as free until its pins moved. Taken spares are now listed.
- No second spare inverter lies within 150 um of ``u_ring.steal_age[4]``.
  A spare NOR2 with B low or an A21OI with A1 and A2 low now serves as an
  inverter.
- The reset check's and the supply simulation's benches expect ID
  0x564D0106. Release 1.2 patches both (``eco/tests.patch``).
- The floorplan check traced scan chains through buffers only, which stops
  at the delay cells and inverter pairs of routed repair: on the changed
  routed DEF it found 3,761 of 5,399 flops in chains. It now follows those
  cells too and finds all ten chains.
- The patched bench read STEAL_AGE 0 at power-up in the sign-off's
  two-state simulator (review row E5).
- A ``make -n signoff`` executed the recipes that call make, as make does
  with -n, and started a sign-off in the working build. An equivalence run
  with another thread count rebuilt layout stages in a scratch build,
  because the stamps hold ``THREADS``; it was stopped and rebuilt at 8.

Not run: the kit's extra DRC rules, LVS of the netlist with supply pins,
and a chip-level router on the abstract.
