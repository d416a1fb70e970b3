Trial: the rails' via stacks under the TopMetal1 straps cut to two columns
===========================================================================

Run 040 is a trial, not a release. It asks where release 1.5's global
route overflow (run 039: 268 areas, 299 tracks) comes from, and whether the
power grid causes most of it.

Cause read from run 039
-----------------------

Run 039's ``congestion_repaired.rpt`` was read area by area against the
floorplan and the grid. The core grid joins every Metal1 rail to each
TopMetal1 strap it crosses (6 um wide, one every 37.8 um) with a via stack
as wide as the strap. Those stacks close Metal2 and Metal4 over the
strap's width in every row, so a 7.2 um gcell edge under a strap keeps
only 1 to 3 vertical tracks. 173 of the 268 areas are such edges:

.. list-table::
   :header-rows: 1

   * - Areas (tracks over)
     - Run 039 (release 1.5)
     - Run 040 (trial)
   * - vertical, under a TopMetal1 strap: hub / east / channels
     - 144 (159) / 21 (21) / 8 (8)
     - 4 (4) / 0 / 0
   * - vertical, elsewhere in the channels
     - 8 (11)
     - 7 (8)
   * - vertical, over the banks (TopMetal1 alone, mostly 1 track an edge)
     - 21 (22)
     - 41 (41)
   * - horizontal, in the channels' west mouths (x 530 to 560 um)
     - 62 (74)
     - 90 (162)
   * - horizontal, in the hub
     - 2 (2)
     - 7 (7)
   * - total after the repair at global route
     - 268 (299)
     - 151 (225)
   * - total before that repair
     - 349 (411)
     - 162 (239)

Trial
-----

Commit ``b4a14e9`` from a clean clone, run 039's synthesized netlist (the
same RTL and synthesis), with one line of ``flow/pdn.tcl`` changed: the
core grid's rail connection ``add_pdn_connect -grid core -layers {Metal1
TopMetal1}`` took ``-max_columns 2``. By estimate (the block's 57 mA at
the slow corner over some 7,600 stacks a net) a stack carries about 8 uA
on average; the via current limits were not checked. ``make groute`` and
then ``make signoff`` at 8 threads.

- Global route: the vertical areas under the straps are gone (4 left),
  and the total fell to 151 areas over 225 tracks. The horizontal mouths
  of channels 2 and 3 now carry 90 areas (run 039: 62), and the tracks
  over capacity there more than doubled.
- Slack at global route +0.717 ns setup, +0.090 ns hold (run 039:
  +0.649, +0.081); after detailed routing, before the repair, -0.314 ns
  (run 039: -0.500); after the repair on extracted wires +0.130 ns (run
  039: +0.222).
- Sign-off (signoff 1.6d): FAIL. Setup +0.174 ns, hold +0.060 ns,
  62.01 mW, static drop 0.73% (VDD) and 0.60% (VSS) against run 039's
  0.62% and 0.53%, LVS, antennas and routing clean, DRC open on TM2.c
  alone (the narrower stacks break no rule). ``clocks`` failed:
  ``port_skew`` of core_clk 0.640 ns (at most 0.5) at
  ``u_dma_bridge.u_dma_fifo.u_port_b.dout_q[32]``, with the core clock's
  mean at 2.353 ns (run 039: 2.173). ``record`` failed on the excepted
  endpoint count (3,508 against 3,530 recorded), since this layout was
  not recorded.
- Project checks: every one passed but the physical check's
  ``route_overflow`` (151 areas).

Outcome
-------

The stacks cause most of release 1.5's overflow, and cutting them clears
those areas without a DRC or drop cost. The trial's layout came out worse
on setup and on the core clock tree, which moved with the new placement,
and the channel mouths took more overflow, so the change is not in the
flow and release 1.5 stands. The mouths of channels 2 and 3 and the
TopMetal1 routes over the banks remain. A layout with this change would
need its clock tree and setup brought back to release 1.5's before it
could be released.

The TopMetal2 density row was also run again on run 039's GDS
(``signoff run --only drc``): it fails as before, 1 marker of TM2.c.
