Release notes
=============

The releases of Dordogne-BGE, each with what it changed, its database and
its sign-off runs. The README names the current release and gives release
1.5.1's figures.
Releases are named by commit, since tags do not travel with the repository.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - database
     - verdict
   * - 1.5.1
     - 8cfda84
     - release-1.5.1: release 1.5's RTL and routed database, with the ECO
       stage's clock trim, from an empty build
     - SIGNOFF PASS (--record and --release), from an empty build; the
       project's own checks pass
   * - 1.5
     - 8ef19b0
     - release-1.5: the mended RTL (revision 0x03) on planned clock trees,
       from an empty build
     - SIGNOFF PASS (--record and --release), from an empty build; the
       project's clock report fails on skew (0.663 ns) and scan_clk
       insertion (2.708 ns)
   * - 1.4.1
     - 066c28c
     - release 1.4's: the same cells, places and wires (release-1.4.1)
     - SIGNOFF PASS (--record and --release), from an empty build
   * - 1.4
     - 8746723
     - route-10 with POS_CLIP and the revision byte in metal (metal-1,
       release-1.4)
     - SIGNOFF PASS (--record and --release), from an empty build
   * - 1.3
     - 71b89ff
     - route-10: route-9's flow from an empty build, the ECO on the
       sign-off's constraints, spare cells and decap
     - SIGNOFF PASS (--record and --release)
   * - 1.2
     - 8c7c59e
     - route-9
     - SIGNOFF PASS; its stages to placement were kept from route-8's build
   * - 1.1
     - 7ffde92
     - route-8
     - SIGNOFF OPEN with --record, SIGNOFF FAIL with --release (clocks, one
       pin)
   * - 1.0
     - 3d3e9db
     - route-6
     - SIGNOFF FAIL


Each builds at its own commit; releases 1.3, 1.4 and 1.4.1 were built from
an empty ``build/`` at theirs (runs route-10, release-1.4 and
release-1.4.1). At those commits ``signoff lock`` now compares the bench
with release 1.5's locked bench (README, Status).

What each release changed
-------------------------

Release 1.5.1 (commit 8cfda84) keeps release 1.5's RTL and layout stages and
adds a clock trim to the ECO stage (``flow/clock_trim.tcl``; Clock plan,
Trim on the routed database). On the sign-off extraction it resized the
ungated tree's root delay cell ``dlygate4sd1_1`` to a ``buf_4`` and lane 0's
SRAM top buffer from ``buf_16`` to ``buf_8``, which took the core_clk skew
from 0.663 to 0.482 ns and scan_clk's insertion from 2.708 to 2.609 ns, both
within the specification's targets that release 1.5 missed. The ECO's other
edits are release 1.5's: one driver buffer for a slew miss and the hold
repairs.

Release 1.5 (commit 8ef19b0) builds release 1.4's change (IRQ bit POS_CLIP)
from the RTL, mends four defects with ID revision 0x03, and replaces the
stock clock tree below the regional gates with planned trees (Clock plan).
Its database passed the sign-off but not the project's clock report
(runs/release-1.5.rst).

Release 1.4.1 changes only the bench and the configurations of release 1.4,
not its RTL or its layout: the reset tests from a random start and in every
cycle of each transfer between the clocks, and the banks run's gain reads at
every phase (Verification); goals of the metal configuration that hold cells
added, moved, resized and removed at 0, so that a base-layer change fails by
name; and two power-only configurations for the power breakdown (integration
notes, Power). Its files are those of commit b926f4e; the commits up to
066c28c add documents and run records only. Every recorded figure of its run
equals release 1.4's. Its database is release 1.4's in every cell, place,
wire and connection (``6_final.def``, ``6_final.v`` and the base and ECO
databases the same byte for byte; the GDS the same but for its dates), but
the metal variant's ``6_final.odb`` is not the same byte for byte: the metal
stage wrote the wires of 43 nets at other places in the file's wire table,
because it sorted those nets by their object handles, which follow memory
addresses. Commit be0c0f1, after the release, sorts them by name, and two
metal stages with it gave the same ``6_final.odb`` byte for byte
(runs/release-1.4.1.rst).

Release 1.4 (commit 8746723) is release 1.4.1's RTL and layout. It adds IRQ
bit POS_CLIP and raises the revision byte of ID to 0x02, made in metal alone
on release 1.3's layout: 88 spare cells rewired and 23 pins of existing cells
moved (runs/metal-1.rst, pass 25; integration notes, "Spare cells and
metal-only changes"). Its release run, ``make signoff NUM_CORES=8`` from an
empty ``build/`` at 8746723, gave SIGNOFF PASS, 30 passed, with the same
figures, and ``--release`` on it SIGNOFF PASS, 31 passed (run release-1.4).
``make handoff FLOW_VARIANT=metal`` wrote the views from release 1.4's
database at commit d9ec553 (integration notes).

The commits after 066c28c: 9068868 corrects a comment of the Makefile, and
be0c0f1 changes the order in which the metal stage routes held nets again,
as above; the rest are documents.

Release 1.4 was first signed off at commit fd69992 in a build whose stages
up to the spares stage had been made from empty at 2c637e7. That run counted
8 cells removed, the tie cells whose nets the metal stage took away once the
change had taken all their loads. From commit 1f5c72e the stage keeps those
nets with their cells. The run at 8746723 gives the same databases up to the
spares stage (route-10's, byte for byte) and the same routing, and differs
from fd69992's only in the 8 kept tie nets, which have no wire.

Release 1.3 (commit 71b89ff) stays buildable at its commit, and from
fd69992 on ``make signoff SIGNOFF_VARIANT=eco`` signs off its database. Its
run: ``make signoff NUM_CORES=8`` from an empty ``build/`` at 71b89ff ran
every stage (synthesis to the ECO in two passes, then the spares stage) and
the full sign-off with ``--record``: SIGNOFF PASS, 30 checks passed, among
them slack (setup +0.069 ns, hold +0.077 ns) and frozen (the spares stage
against the ECO's database: 952 cells added, none moved, no net of the ECO's
database routed again), with the project's own checks passing; a sign-off
run with ``--release`` on the same database, at commit 1b4dbf2, gave SIGNOFF
PASS, 31 passed, record passed.

The flow's own final report reads route-10's worst VDD drop as 17.89%
(route-9: 7.26%). That figure and the sign-off's rise from 0.136% to 0.162%
come from how the power-grid solver slices the Metal1 rails at the decap
cells' pin edges, not from the grid, which is the same in both databases;
with the decap deleted both read route-9's values again (runs/route-10.rst).
The spares stage, run again after its opening comment was corrected
(commit a11b2ec), gives route-10's databases byte for byte (run spares-2,
recorded in runs/route-10.rst).


Sign-off runs
-------------

Release 1.5.1 (runs/release-1.5.1.rst). In a fresh clone of commit e48819a,
with ``build/`` a link to an empty folder, ``make finish NUM_CORES=6`` ran
from 13:59 and had ended by 15:08; its stage files are those of 8cfda84, and its base
variant's ``6_final.def`` is release 1.5's byte for byte. At 8cfda84 in the
same clone, ``make spares FLOW_VARIANT=eco NUM_CORES=6`` (15:09 to 15:20:
one ECO pass, 0 router and 0 antenna violations, 0 untouched nets rerouted)
and ``make signoff NUM_CORES=8`` (15:21 to 15:57): SIGNOFF PASS, 30 passed
with ``--record``, and the project's own checks all passed. ``signoff run
signoff/dordogne_bge.toml -D variant=eco -j 8 --release`` on the same
database at the same commit: SIGNOFF PASS, 31 passed. ``make handoff
FLOW_VARIANT=eco`` and ``make power-breakdown FLOW_VARIANT=eco`` ran on the
same database (integration notes, What was checked and Power). In a fresh
clone of aa9a68f (the same stage files), ``make spares FLOW_VARIANT=eco
NUM_CORES=6`` and ``make signoff NUM_CORES=8`` from an empty ``build/`` ran
from 16:25 to 18:16 and exited 0: the same base and ECO ``6_final.def``
byte for byte, SIGNOFF PASS, 30 passed, ``runs/signoff.csv`` written
unchanged, every own check passed.

Release 1.4.1 (runs/release-1.4.1.rst). In a fresh clone of commit 066c28c,
with ``build/`` a link to an empty folder, ``make signoff NUM_CORES=8`` ran
from 14:33 to 17:32 and exited with 0. It built release 1.3's stages from
synthesis to the ECO (two passes) and the spares stage, whose
``6_final.odb``, ``spares.tsv`` and the base variant's ``6_final.odb`` have
route-10's SHA-256, then the metal stage (one pass: 0 router and 0 antenna
violations, no cell added, moved or removed), whose ``6_final.def`` and
``6_final.v`` are run release-1.4's byte for byte and whose ``6_final.odb``
differs from it only in the order of its wire table (Status). ``signoff run
signoff/dordogne_bge_metal.toml -D variant=metal --record`` (46 minutes at 8
threads, drc alone 2,751 s): SIGNOFF PASS, 30 passed, the checks of release
1.4's run and goals with its four new items at 0; every recorded figure as
release 1.4's, so ``runs/signoff.csv`` was written again unchanged. The
pending list was empty. The project's own checks in the same ``make
signoff`` passed with release 1.4's figures. ``signoff run
signoff/dordogne_bge_metal.toml -D variant=metal -j 8 --release`` on the
same database at the same commit (28 minutes): SIGNOFF PASS, 31 passed;
record passed (17 of 17 items).

Release 1.4 (runs/release-1.4.rst). In a fresh clone of commit 8746723,
with ``build/`` a link to an empty folder, ``make signoff NUM_CORES=8`` ran
from 04:18 to 07:09 and ended without an error. It built release 1.3's stages
from synthesis to the ECO (two passes) and the spares stage, whose
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``spares.tsv`` have
route-10's SHA-256 (the GDS differs only in its record dates). It then
synthesized the changed RTL, ran the metal stage (one pass: 0 router and 0
antenna violations, no cell added, moved or removed, 296 nets routed, 8 tie
nets kept without loads), finished the database and timed it, and ran
``signoff run signoff/dordogne_bge_metal.toml -D variant=metal --record``
(40 minutes at 8 threads, drc alone 2,380 s): SIGNOFF PASS, 30 passed: lock,
design, size, structure, antenna, placement, crossings, grid, equiv, bench,
parasitics, electrical, slack, corners, frozen (base layers, pins, pin order
and outline unchanged; cells added, moved, removed and resized 0; 300 nets
routed again), constrained, exceptions, clocks, sdc, coverage, macros, power
(111.2 mW), lvs, routing, gatesim, mutants, ir (0.162% on VDD and VSS), rtl,
drc and goals. Not applicable: rebuilt, levels, faults, record. The pending
list was empty. The project's own checks in the same ``make signoff``
passed: scan flush (8 chains, 2,625 shift cycles, 117 spare flops tied low
off the chains), reset simulation of the changed RTL, clock report at the
slow and fast corners, gate enable report at both corners, floorplan check.
``signoff run signoff/dordogne_bge_metal.toml -D variant=metal -j 8
--release`` on the same database at the same commit (24 minutes at 8
threads): SIGNOFF PASS, 31 passed; record passed (17 of 17 items, the
figures of ``runs/signoff.csv``, which the ``--record`` run wrote again
unchanged). The first sign-off of release 1.4, at commit fd69992 on stages
kept from a build made from empty at 2c637e7, gave the same figures but 8
cells removed (runs/metal-1.rst).

Release 1.3: ``make signoff NUM_CORES=8`` ran from an empty ``build/`` at commit 71b89ff
in a fresh clone (route-10, runs/route-10.rst): every stage from synthesis
to the ECO (two passes) and the spares stage in 1 h 58 min, then
``signoff run signoff/dordogne_bge.toml -D variant=eco --record`` on the
database, in both modes at the slow, typical and fast corners, which wrote
its figures to ``runs/signoff.csv``. Verdict: SIGNOFF PASS, 30 passed (45
minutes at 8 threads, drc alone 2,595 s): lock, design, size, placement,
structure, antenna, equiv, grid, bench, parasitics, electrical, slack,
corners, crossings, coverage, frozen, macros, clocks, constrained,
exceptions, sdc, power (111.0 mW on the workload at the typical corner),
routing, gatesim, lvs, ir (0.162% on VDD, 0.160% on VSS), mutants, rtl, drc
(3 of 3 items; density not checked, the SRAMs black boxes) and goals. Not
applicable: rebuilt, levels, faults, record. The pending list was empty. The
whole command took 2 h 46 min, from 13:06 to 15:52.
The base variant's placed, clocked, routed and final databases are byte for
byte route-9's, and the ECO's database is the same as the one the same ECO
made from route-9's base database.

The project's own checks in the same ``make signoff``: scan flush PASS (8
chains, 2,607 shift cycles, 136 spare flops tied low off the chains), reset
simulation PASS, clock report PASS at the slow and fast corners, gate enable
report PASS at both corners, floorplan check PASS. ``make signoff`` ended
without an error.

``signoff run signoff/dordogne_bge.toml -D variant=eco --release`` on the
same database at commit 1b4dbf2, at 12 threads (24 minutes): SIGNOFF PASS,
31 passed; record passed (17 of 17 items, the figures of
``runs/signoff.csv``).

Route-9's runs (release 1.2): ``--record`` and ``--release`` both SIGNOFF
PASS, with the stages to placement kept from route-8's build
(runs/route-9.rst). Route-8's (release 1.1): ``--record`` SIGNOFF OPEN, 28
passed, clocks open on one pin at 150.35 ps, and ``--release`` SIGNOFF FAIL
(runs/route-8.rst). Route-6's (release 1.0): SIGNOFF FAIL both
(runs/route-6.rst).
