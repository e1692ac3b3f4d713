prerelease-1.4.1: the new bench on every check of release 1.4's database
=========================================================================

Release 1.4.1 changes only the bench and the configurations, so its full
sign-off must give release 1.4's database again and pass every check with
the new bench. To try this ahead of the release commit, ``make signoff
NUM_CORES=8`` was started at 11:05 in a fresh clone of commit 228b479 with
``build/`` a link to an empty folder. The bench at 228b479 has every new run
except the banks run's gain reads at every phase of the charge pipeline
(commit 65e6b41), so this is not the release run of 1.4.1.

.. image:: metal-1.png
   :width: 450

The database is release 1.4's byte for byte, so its layout picture is run
metal-1's, drawn from that database (cells coloured by unit).

The stages gave release 1.4's database again. The base variant's
``6_final.odb`` has route-10's SHA-256, and the metal variant's
``6_final.odb``, ``6_final.def`` and ``6_final.v`` have those of run
release-1.4, finished at 13:14. The metal stage printed the same lines:

.. code-block:: text

   Edits: 87 new nets, 331 pins connected, 296 nets routed, 8 tie nets left without loads
   Cells moved or added 0, removed 0; untouched nets rerouted 0; supply wiring unchanged
   Router violations 0; antenna violations 0; edited nets without wires 0

The full sign-off with ``--record`` ran from 13:21 to 14:12 and gave SIGNOFF
PASS, 30 passed, with the pending list empty:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 312 s
   PASS  bench        17 of 17 items passed, 982 s
   PASS  coverage     8 of 8 items passed, 1270 s
   PASS  gatesim      24 of 24 items passed, 1738 s
   PASS  mutants      2 of 2 items passed, 1980 s
   PASS  drc          3 of 3 items passed, 2769 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=111.16 period_ns=8.4 setup_slack_ns=0.068908 hold_slack_ns=0.061733 timed_endpoints=27429
   SIGNOFF PASS dordogne_bge_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The goals check read cells_added, cells_moved, cells_resized and
cells_removed as 0 (at most 0) each. Every recorded figure equals run
release-1.4's, and ``runs/signoff.csv`` was written again unchanged. The
mutant check passed with three survivors, 31, 98 and 106. Survivor 98 is the
one that the banks run's gain reads at every phase catch from commit 65e6b41
on, so the bench of this run is one test short of the release's.

Two power-only runs of the same configuration on this database, started at
13:21 beside the full run, gave 71.099 mW with lane 1 masked and lane 2
empty and 90.126 mW with the RLS engine never enabled, the figures of run
power-1.

The project's own checks in the same ``make signoff`` passed: scan flush (8
chains, 2,625 shift cycles, 117 spare flops tied low), reset simulation of
the changed RTL (11 control outputs known), clock report and gate enable
report at both corners, floorplan check. ``make signoff`` exited with 0 at
14:12, 3 h 7 min after it started. The ECO stage's first pass left 3 router
violations and 1 antenna violation and its second routed clean, as in run
release-1.4. Not recorded here: the ``--release`` run that follows on the
same database. Release 1.4.1's own release run is still to be made.
