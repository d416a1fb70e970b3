Release run of release 1.6
==========================

Run 043 is release 1.6's release run: commit ``55ef811`` from a clean
clone, ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff`` and
``make handoff-check``, at 8 threads (34 minutes for the sign-off, 41 in
all). It repeats run 042 (``f465f19``) with the corrected spare map, the
one change between the two commits that reaches the build, and release
1.6 is made from this run.

Against run 042:

- The repaired database and the final DEF are run 042's byte for byte.
  The GDS differs only in the dates of its library and structure records
  (402 of 11,090,792 records, compared record by record).
- The sign-off ends as run 042's: SIGNOFF OPEN, 27 passed, open on the
  TM2.c tool row alone, with every figure equal but the simulator's run
  time; the recorded figures in ``runs/signoff.csv`` are unchanged. Every
  project check gives run 042's result, the physical check's
  ``route_overflow`` (268 areas, 299 tracks) failing as the pending row
  says, and the clock report is run 042's line for line.
- Of the hand-off views, the abstract, both netlists, the pin order, the
  timing models and the constraint views are run 042's byte for byte. The
  spare map now lists all 545 spare cells free (run 042: the 68 spare
  flops used, as each reads a tie cell of its own), and
  ``make handoff-check`` passed every item, the models within 2.62 ps of
  the block.

.. code-block:: text

   spare map: 545 spare cells in 109 groups written to build/handoff/spare_cells.csv, 0 used
   spare map: 545 free cells in 109 groups written to build/handoff/spare_groups.csv
   SIGNOFF OPEN vmem (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record
   handoff check: PASS
   abstract check: PASS

The figures of release 1.6 are run 042's record, which this run repeats.

Not run in this run: LVS of the netlist with supply pins, the kit's extra
DRC rules, flat timing of the block in a chip, and the exit from scan test
with delays. The last was run afterwards on this run's views with ``make
scan-exit-timed`` (commit ``8616b5f``, now the last step of ``make
handoff-check``): the bad timing report fails; at the slow and the fast
corner every cell is annotated, both bad exits fail and the full exit
passes, with 0 timing check violations at the slow corner and 81 at the
fast one, all in shift (79 on ``u_mbist.u_ports_held``'s first stage, 2
setup misses on the scan flop ``u_mbist.bist_fail_macro[1]``).
