release-1.4: the release run of release 1.4 from an empty build
================================================================

Release 1.4 was built and signed off at commit 8746723 in a fresh clone
whose ``build/`` was a link to an empty folder. ``make signoff
NUM_CORES=8`` ran from 04:18 to 07:09 (2 h 51 min) and exited with 0. It
built release 1.3's stages from its RTL, made the change in metal on that
database, and ran the full sign-off with ``--record`` and the project's own
checks. ``--release`` followed on the same database at the same commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - note
   * - synthesis to placement
     - 04:25
     - release 1.3's RTL (``rtl/``)
   * - clock tree, global route
     - 04:42
     -
   * - detailed route, fill and GDS
     - 05:47
     - detailed routing 59 min
   * - ECO
     - 05:58
     - two passes, as in release 1.3's run: the first left 3 router
       violations and 1 antenna violation and named the held nets, the
       second routed clean
   * - spares
     - 06:11
     - 952 spare cells
   * - synthesis of the changed RTL, metal stage
     - 06:26
     - one pass, 0 router and 0 antenna violations
   * - sign-off with ``--record``
     - 07:05
     - SIGNOFF PASS, 30 passed
   * - scan flush, reset simulation, clock report, gate enables, floorplan
     - 07:09
     - all pass

The ECO variant's ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
``spares.tsv`` have route-10's SHA-256 (release 1.3's run). The GDS differs
in 2,720 bytes, all of them inside the 340 BGNLIB and BGNSTR records, which
hold the write dates (a one-off comparison of the two files by record, its
script not kept). The metal stage gave:

.. code-block:: text

   Edits: 87 new nets, 331 pins connected, 296 nets routed, 8 tie nets left without loads
   Cells moved or added 0, removed 0; untouched nets rerouted 0; supply wiring unchanged
   Router violations 0; antenna violations 0; edited nets without wires 0

Its DEF differs from that of the run at fd69992 only in the 8 tie nets,
which are now kept with their tie cells and have no wire. Every routed
shape is the same, and the layout picture drawn from this database
(``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``) is
``runs/metal-1.png`` byte for byte.

.. image:: metal-1.png
   :width: 450

Cells of this run's database coloured by unit, the spare cells in use in
yellow and those in reserve in magenta (the picture of run metal-1, which
this database draws byte for byte).

Sign-off
--------

``signoff run signoff/dordogne_bge_metal.toml -D variant=metal -j 8
--record``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  bench        17 of 17 items passed, 198 s
   PASS  slack        30 of 30 items passed, 202 s
   PASS  frozen       4 of 4 items passed, 277 s
   PASS  coverage     8 of 8 items passed, 338 s
   PASS  lvs          11 of 11 items passed, 806 s
   PASS  routing      6 of 6 items passed, 1149 s
   PASS  gatesim      24 of 24 items passed, 1173 s
   PASS  mutants      2 of 2 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 2380 s
   SIGNOFF PASS dordogne_bge_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures are now those of a metal-only change:

.. list-table::
   :header-rows: 1

   * - figure
     - run at fd69992
     - this run
   * - cells_added
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_removed
     - 8
     - 0
   * - nets_rerouted
     - 300
     - 300

The other figures equal those of the run at fd69992, and ``runs/signoff.csv``
was written again with the same 15 values: setup +0.069 ns (slow corner,
release 1.3's SRAM path), hold +0.062 ns (fast corner, shift mode, the scan
input after ``spare_c53_sdfrbpq_1_1``), 111.16 mW, IR drop 0.162% (1.94 mV),
27,429 timed endpoints, 0 DRC violations. The project's own checks gave the
same figures too. The scan flush shifted chains of 875, 871, 866, 869, 867,
871, 871 and 487 flops in 2,625 cycles with 117 spare flops tied low. The
clock report read core_clk 2.626 ns with 0.570 ns of skew, cfg_clk 2.396 ns
with 0.061 ns, gate inputs within 0.069 ns, and every SRAM ahead of its DOUT
capture by 0.079 ns or more (0.053 ns at the fast corner). The reset
simulation, the gate enable report and the floorplan check passed.

``signoff run signoff/dordogne_bge_metal.toml -D variant=metal -j 8
--release`` at the same commit, on the same database:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 820 s
   PASS  gatesim      24 of 24 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1230 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  rtl          7 of 7 items passed, 1395 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dordogne_bge_metal: 31 passed; not applicable: rebuilt, levels, faults

It ran from 07:14 to 07:38. The record check found the 17 recorded figures
of ``runs/signoff.csv`` unchanged, so no new row had to be committed.

Afterwards
----------

At commit d9ec553 the bench gained the run both_resets (Test plan, Resets).
``signoff run signoff/dordogne_bge_metal.toml -D variant=metal -j 4 --only
lock,design,bench,gatesim`` on this run's database with that bench passed
the four checks, gatesim 24 of 24 (451 s), so the new run also passes on
both netlists of release 1.4. The full sign-off has not been run again with
that bench.
