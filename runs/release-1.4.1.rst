release-1.4.1: the release run of release 1.4.1 from an empty build
====================================================================

Release 1.4.1 changes only the bench and the sign-off configurations of
release 1.4, not its RTL or its layout. It was built and signed off at commit
066c28c (the files of commit b926f4e, with documents and run records only
added after it) in a fresh clone whose ``build/`` was a link to an empty
folder. ``make signoff NUM_CORES=8`` ran from 14:33 to 17:32 (3 h 0 min) and
exited with 0. It built release 1.3's stages from its RTL, made release 1.4's
change in metal on that database, and ran the full sign-off with
``--record`` and the project's own checks. ``--release`` followed on the same
database at the same commit, and then ``make power-breakdown``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - note
   * - synthesis to placement
     - 14:42
     - release 1.3's RTL (``rtl/``)
   * - clock tree, global route
     - 15:02
     -
   * - detailed route, fill and GDS
     - 16:03
     - detailed routing 56 min
   * - ECO
     - 16:14
     - two passes, as in runs release-1.4 and prerelease-1.4.1: the first
       left 3 router violations and 1 antenna violation and named the held
       nets, the second routed clean
   * - spares
     - 16:26
     - 952 spare cells
   * - synthesis of the changed RTL, metal stage
     - 16:42
     - one pass, 0 router and 0 antenna violations
   * - sign-off with ``--record``
     - 17:28
     - SIGNOFF PASS, 30 passed
   * - scan flush, reset simulation, clock report, gate enables, floorplan
     - 17:32
     - all pass

The metal stage printed the lines of run release-1.4:

.. code-block:: text

   Edits: 87 new nets, 331 pins connected, 296 nets routed, 8 tie nets left without loads
   Cells moved or added 0, removed 0; untouched nets rerouted 0; supply wiring unchanged
   Router violations 0; antenna violations 0; edited nets without wires 0

Against the build of run release-1.4 (commit 8746723), kept on this machine,
by SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - against release-1.4
   * - base ``6_final.odb``
     - the same (route-10's)
   * - ECO ``6_final.odb``, ``spares.tsv``
     - the same (route-10's)
   * - metal ``6_final.def``, ``6_final.v``
     - the same
   * - metal ``6_final.spef`` (the flow's extraction)
     - the same but for its ``*DATE`` line
   * - metal ``6_final.gds``
     - the same but for the 340 BGNLIB and BGNSTR records, which hold the
       write dates (a one-off comparison of the two files by record, its
       script not kept)
   * - metal ``6_1_fill.odb`` and ``6_final.odb``
     - **not the same**: the same size, and the same instances, placements,
       routing guides, pin access points and wires (the DEF), but the wires
       of 43 nets sit at other places in the wire table

Release 1.4's database is therefore rebuilt in every shape and connection,
but its metal ``6_final.odb`` is not rebuilt byte for byte, as the release
asked. The cause is in the metal stage's own script: it routed the held nets
again in the order of a sort of their object handles, whose text follows
their addresses in memory, which change from run to run. Their wires were
then destroyed and written again in another order. Run prerelease-1.4.1
recorded the same ``6_final.odb`` as release-1.4's; this run drew another
order. The sign-off reads the database's contents, not its layout in the
file, and gave the same figures.

The stage sorts those nets by name from commit be0c0f1, after this run. Two
metal stages with that commit, one after the other at 7 threads on a copy of
run release-1.4's spares database (16:57 to 17:28), gave the same
``6_1_fill.odb`` and ``6_final.odb`` byte for byte, and the DEF and netlist
of this run and of release-1.4. Release 1.4.1 itself is the database of this
run, made at 066c28c.

.. image:: metal-1.png
   :width: 450

The picture is run metal-1's (cells coloured by unit, spare cells in use in
yellow and in reserve in magenta). It was not drawn again from this run's
database, whose cells and places are release 1.4's: its DEF is the same
byte for byte.

Sign-off
--------

``signoff run signoff/dordogne_bge_metal.toml -D variant=metal -j 8
--record``, the last checks to end:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 274 s
   PASS  bench        17 of 17 items passed, 869 s
   PASS  lvs          11 of 11 items passed, 1278 s
   PASS  power        4 of 4 items passed, 1303 s
   PASS  coverage     8 of 8 items passed, 1335 s
   PASS  routing      6 of 6 items passed, 1638 s
   PASS  gatesim      24 of 24 items passed, 1805 s
   PASS  mutants      2 of 2 items passed, 2038 s
   PASS  ir           2 of 2 items passed, 2043 s
   PASS  rtl          7 of 7 items passed, 2113 s
   PASS  drc          3 of 3 items passed, 2751 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_throughput_mbunch_s=476.19 bench_latency_cycles=10 bench_cycles=6183 synth_cells=75535 die_area_um2=4.1408e+06 core_area_um2=4.0513e+06 cell_area_um2=1.2657e+06 wire_length_um=4.9633e+06 power_mw=111.16 period_ns=8.4 setup_slack_ns=0.068908 hold_slack_ns=0.061733 timed_endpoints=27429 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dordogne_bge_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The pending list was empty. The 30 checks: lock, design, size, structure,
placement, antenna, parasitics, electrical, slack, corners, equiv,
crossings, grid, frozen, exceptions, clocks, constrained, sdc, bench,
macros, lvs, power, coverage, routing, gatesim, mutants, ir, rtl, drc and
goals. The bench is release 1.4.1's: 17 of 17 items with the random-start
runs, the reset cuts in every cycle of each transfer and the banks run's
gain reads at every phase. The mutant check passed with survivors 31 and
106 only, the two that release 1.4 had; survivor 98 of run prerelease-1.4.1
is caught. The goals check passed its four new items (cells added, moved,
resized and removed, each 0 with at most 0) and frozen passed (release 1.3's
base layers, pins, pin order and outline unchanged; 300 nets routed again).

Every recorded figure equals run release-1.4's: setup +0.069 ns (slow
corner, release 1.3's SRAM path), hold +0.062 ns (fast corner, shift mode,
the scan input after ``spare_c53_sdfrbpq_1_1``), 111.16 mW on the workload at
the typical corner, IR drop 0.162% on VDD and VSS, clock-pin slew at most
47.2 ps (0 of 6,579 pins over), 27,429 timed endpoints, 0 DRC violations.
``runs/signoff.csv`` was written again with the same values, so git saw no
change.

The project's own checks in the same ``make signoff`` gave run
release-1.4's figures. The scan flush shifted chains of 875, 871, 866, 869,
867, 871, 871 and 487 flops in 2,625 cycles, with 117 spare flops tied low.
The clock report read core_clk 2.626 ns with 0.570 ns of skew, cfg_clk
2.396 ns with 0.061 ns, gate inputs within 0.069 ns, 93.7% of core_clk flops
(5,707 of 6,091) behind the gates, and every SRAM ahead of its DOUT capture
by 0.079 ns or more (0.053 ns at the fast corner). The reset simulation (11
control outputs known), the gate enable report at both corners and the
floorplan check passed.

``signoff run signoff/dordogne_bge_metal.toml -D variant=metal -j 8
--release`` at the same commit, on the same database, from 17:32 to 18:00:

.. code-block:: text

   PASS  coverage     8 of 8 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  routing      6 of 6 items passed, 1307 s
   PASS  gatesim      24 of 24 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1512 s
   PASS  ir           2 of 2 items passed, 1613 s
   PASS  rtl          7 of 7 items passed, 1662 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dordogne_bge_metal: 31 passed; not applicable: rebuilt, levels, faults

The record check found the 17 recorded figures of ``runs/signoff.csv``
unchanged, and the mutant check the same two survivors, 31 and 106.

Power breakdown
---------------

``make power-breakdown FLOW_VARIANT=metal NUM_CORES=4`` on the same database,
from 18:00 to 18:11: the two power-only runs of the masked and no-RLS
configurations each passed power (4 of 4 items, SIGNOFF PARTIAL as a run
with ``--only`` is), and ``scripts/power_regions.py`` summed the three runs'
``power/instances.tsv`` by region. Its table is ``runs/power-1.tsv`` line
for line (all but the generator's comment), and the full run's
``power/instances.tsv`` is release-1.4's byte for byte: 111.16 mW on the
workload, 71.10 mW with lane 1 masked and lane 2 without stored beam,
90.13 mW with the RLS engine never enabled.

.. code-block:: text

   leakage_power_mw	0.099	0.100	0.099
   internal_power_mw	83.363	52.513	67.323
   switching_power_mw	27.696	18.487	22.703
   workload_ns	110850.600	108263.400	103156.200
   workload_energy_nj	12321.984	7697.465	9297.039


Afterwards
----------

``bash .ci/run`` with an empty HOME and an empty ``build/``: on a fresh clone
of 066c28c with ``NUM_CORES=6`` beside this run (14:33 to 14:55), 7 passed,
0 failed, 1,285 s; on a fresh clone of 16f217c, which adds this record, the
README's release 1.4.1 and the two commits after the release (a Makefile
comment and the metal stage's sort by name), alone on the machine (18:12 to
18:30), 7 passed, 0 failed, 1,078 s.
