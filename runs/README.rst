Runs
====

Every run that decided something, newest last. ``signoff.csv`` holds the
figures of the last full sign-off run made with ``--record``; the command
writes it. Timing is at the slow corner
(slow_1p08V_125C) in the functional mode with scan flops, clock gates, 5%
derates and the 3% setup uncertainty, with placement parasitics and ideal
clocks unless the row says otherwise. Cell counts leave out the buffers that
ABC inserts, which the flow removes at the floorplan.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - syn-1
     - earlier than cb9c3f8, not committed
     - synthesis
     -
     -
     -
     -
     -
     - 74,441
     -
     - :doc:`syn-1`
   * - place-1
     - earlier than cb9c3f8, not committed
     - placement, trial tree
     - -4.295
     - -3,095
     - not judged
     - not run
     - not run
     - 76,683
     - 921,100 cells, 4.11 mm2 core
     - :doc:`place-1`
   * - place-2
     - cb9c3f8
     - placement
     - -2.878
     - -2,097
     - -0.689 (before the tree)
     - not run
     - not run
     - 66,970
     - 893,850 cells, 3.95 mm2 core
     - :doc:`place-2`
   * - place-3
     - 3c5cd20
     - placement
     - -2.329
     - -608
     - -0.688 (before the tree)
     - not run
     - not run
     - 63,966
     - 881,000 cells, 3.94 mm2 core
     - :doc:`place-3`
   * - place-4a
     - e997796
     - global placement, failed
     -
     -
     -
     -
     -
     -
     -
     - :doc:`place-4a`
   * - place-4
     - e997796
     - placement
     - -2.306
     - -1,149
     - -0.659 (before the tree)
     - not run
     - not run
     - 64,045
     - 881,450 cells, 3.94 mm2 core
     - :doc:`place-4`
   * - cts-1
     - cb9c3f8
     - scripted trunk and leaf trees on place-2, setup and hold repair
     - -1.51 (after repair)
     -
     - met (891 hold buffers)
     - not run
     - not run
     -
     -
     - :doc:`cts-1`
   * - route-1
     - e997796
     - global route, stopped (overflow rising)
     - -0.754 (after the tree and repair)
     -
     - met (716 hold buffers)
     - 52,443 at iteration 15
     - not run
     - 64,045
     -
     - :doc:`route-1`
   * - place-5a
     - e997796
     - global placement, stopped (regions)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`place-5a`
   * - place-5
     - e997796
     - placement, trial global route
     - -1.158
     - -224
     -
     - 26,649 (trial, no tree)
     - not run
     - 64,045
     -
     - :doc:`place-5`
   * - route-2
     - 9aa54d9
     - global route, stopped (restarting rounds)
     - -0.939 placed, 0.000 after the tree and repair
     - -54 placed
     - met (643 hold buffers)
     - 14,551 in round 2
     - not run
     - 64,734
     - core 2,436 x 1,625 um
     - :doc:`route-2`
   * - route-3
     - 464ee95
     - GDS, first full sign-off run (see the record)
     - -1.272 placed, -0.005 after the tree, -4.100 at global route
     - -83 placed, -879 at global route
     - met after the tree, -1.855 at global route
     - 27,215
     - 64,849 router violations after two passes
     - 64,734
     - core 2,436.00 x 1,625.40 um
     - :doc:`route-3`
   * - place-6
     - e6ea451
     - placement (scratch global route on the frozen RTL, see the record)
     - -0.101 (cfg_clk to core_clk), +0.217 worst core_clk path
     - -0.88
     - -0.700 (before the tree)
     - 0 in 5 iterations (frozen RTL, no tree)
     - not run
     - 69,714
     - core 2,464.80 x 1,644.30 um
     - :doc:`place-6`
   * - route-4
     - e6ea451
     - GDS, full sign-off run with --record: SIGNOFF OPEN, 26 passed
     - -0.101 placed, +0.033 after the tree, -0.398 at global route, -1.358 signed off (slow)
     - -0.88 placed, -3.2 at global route
     - met (+0.019 at the fast corner, signed off)
     - 0
     - 0 router violations, drc and lvs pass
     - 69,714
     - core 2,464.80 x 1,644.30 um
     - :doc:`route-4`
   * - cts-2
     - e6ea451
     - tree trials on the placed database, placement estimates
     - +0.006 after the tree (trial 6)
     - not judged
     - met after the tree
     - not run
     - not run
     - 69,714
     - core 2,464.80 x 1,644.30 um
     - :doc:`cts-2`
   * - route-5
     - 1817542
     - GDS; sign-off of parasitics, slack, clocks and electrical only: parasitics failed (one net unannotated)
     - -0.136 placed, -0.002 at global route (flow's estimate), -0.692 signed off (slow)
     - -0.71 placed, -4.6 signed off
     - -0.002 at the slow corner, signed off
     - 0
     - 0 router violations, drc and lvs not run
     - 69,444
     - core 2,463.84 x 1,644.30 um
     - :doc:`route-5`
   * - route-6
     - 1817542
     - GDS; the ECO stage failed on its clock check; full sign-off run with --record (release 1.0): SIGNOFF FAIL, 23 passed
     - -1.162 placed, -0.199 at global route (flow's estimate), -0.017 signed off (slow)
     - -0.017 signed off
     - -0.177 at the slow corner, signed off
     - 0
     - 0 router violations, drc and lvs not run
     - 69,444
     - core 2,463.84 x 1,644.30 um
     - :doc:`route-6`
   * - route-7
     - 1817542
     - GDS from a clean checkout; the ECO stage was ended; no sign-off run
     - -0.689 at global route (flow's estimate), -0.357 with the sign-off extraction (flow's final timing)
     - -0.357
     - -0.344 at the fast corner (flow's final timing)
     - 0
     - 0 router violations, drc and lvs not run
     - 69,444
     - core 2,463.84 x 1,644.30 um
     - :doc:`route-7`
   * - route-8
     - 1817542
     - GDS from a clean checkout, ECO holding every unedited net, full sign-off run with --record: SIGNOFF OPEN, 28 passed, clocks open
     - -1.162 placed, -0.639 at global route (flow's estimate), +0.109 before and +0.020 after the ECO (flow's final timing), +0.129 signed off
     - 0 signed off
     - +0.060 signed off (-0.157 at the slow corner before the ECO)
     - 0
     - 0 router violations before and after the ECO; drc and lvs pass
     - 69,444
     - core 2,463.84 x 1,644.30 um
     - :doc:`route-8`
   * - route-9
     - 1817542
     - GDS from route-8's placement with the tree split by bank side and read capture flops behind their SRAMs, ECO in two passes (diode, held nets freed), full sign-off run with --record: SIGNOFF PASS, 29 passed
     - -1.162 placed, -0.602 at global route (flow's estimate), -0.351 before and +0.049 after the ECO (flow's final timing), +0.069 signed off
     - 0 signed off
     - +0.069 signed off (-0.143 at the slow corner before the ECO)
     - 0
     - 0 router violations before and after the ECO; drc and lvs pass
     - 69,444
     - core 2,463.84 x 1,644.30 um
     - :doc:`route-9`
   * - spares-1
     - 1817542
     - spares stage on route-9's ECO database: 68 clusters, 952 spare cells, 272 tie nets routed clean in the sixth trial, 107,244 decap cells; every sign-off check run with --only passes
     - +0.069 signed off
     - 0 signed off
     - +0.069 signed off
     - 0
     - 0 router violations; drc and lvs pass
     - 69,444
     - core 2,463.84 x 1,644.30 um
     - :doc:`spares-1`
   * - route-10
     - 1817542
     - release 1.3: make signoff from an empty build at 71b89ff (base databases byte for byte route-9's), ECO on the sign-off's constraints in two passes, spares stage (952 spare cells, 107,242 decap), full sign-off run with --record: SIGNOFF PASS, 30 passed, frozen among them
     - -1.162 placed, -0.351 before the ECO, +0.069 after it (flow's final timing, the same as sign-off), +0.069 signed off
     - 0 signed off
     - +0.077 signed off (fast corner)
     - 0
     - 0 router violations before and after the ECO and spares; drc and lvs pass
     - 69,444
     - core 2,463.84 x 1,644.30 um
     - :doc:`route-10`
   * - spares-2
     - 71b89ff (RTL); flow at a11b2ec
     - the spares stage again from route-10's ECO database after its opening comment was corrected, base and ECO stages kept: 6_1_fill.odb, 6_final.odb, .def, .v and spares.tsv route-10's byte for byte, the GDS the same geometry with other record dates
     - as route-10
     - as route-10
     - as route-10
     - 0
     - as route-10
     - 69,444
     - core 2,463.84 x 1,644.30 um
     - :doc:`route-10` (section Traces made after the release)
   * - metal-1
     - a11b2ec (passes 1 to 17), 8dbb498 (pass 22), fd69992 (pass 25), with eco/pos_clip/rtl_bench.patch
     - release 1.4: POS_CLIP and the revision byte in metal on route-10's database, 25 passes of the metal stage; pass 25's plan (88 spare cells chosen by place, 23 pins moved, no cell added or moved) routes clean, and the release run signs it off (SIGNOFF PASS with --record at fd69992 and --release at 77c2091; stages to the spares stage kept from a build made from empty at 2c637e7)
     - +0.069 (sign-off, release run; cfg_irq +0.399 in the flow's final timing); pass 15: -1.932
     - 0 (release run); pass 15: -3.591
     - +0.062 (sign-off, fast corner)
     - 0
     - 0 (release run: drc, antenna, routing and lvs pass); pass 15: 1 router and 14 antenna violations
     - 69,444 (no cell added)
     - core 2,463.84 x 1,644.30 um
     - :doc:`metal-1`
   * - release-1.4
     - 8746723, with eco/pos_clip/rtl_bench.patch
     - release 1.4 from an empty build/: release 1.3's stages byte for byte route-10's, the metal stage in one pass (8 tie nets kept), full sign-off SIGNOFF PASS with --record (frozen: cells added, moved, resized and removed 0) and with --release at the same commit; own checks pass
     - +0.069 (sign-off)
     - 0
     - +0.062 (sign-off, fast corner)
     - 0
     - 0 (drc, antenna, routing and lvs pass)
     - 69,444 (no cell added)
     - core 2,463.84 x 1,644.30 um
     - :doc:`release-1.4`
   * - power-1
     - b926f4e, with eco/pos_clip/rtl_bench.patch
     - power only on release 1.4's database, with lane 1 masked and lane 2 empty (71.10 mW) and with the RLS engine never enabled (90.13 mW), against 111.16 mW on the workload; power by region in power-1.tsv
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 69,444
     - core 2,463.84 x 1,644.30 um
     - :doc:`power-1`
   * - prerelease-1.4.1
     - 228b479, with eco/pos_clip/rtl_bench.patch
     - make signoff from an empty build/ with the new bench less the banks run's phase reads: release 1.4's database byte for byte, full sign-off SIGNOFF PASS with --record (30 passed, goals cells added, moved, resized and removed 0; mutants with survivor 98 as well); own checks pass; --release not recorded
     - +0.069 (sign-off)
     - 0
     - +0.062 (sign-off, fast corner)
     - 0
     - 0 (drc, antenna, routing and lvs pass)
     - 69,444 (no cell added)
     - core 2,463.84 x 1,644.30 um
     - :doc:`prerelease-1.4.1`
   * - release-1.4.1
     - 066c28c, with eco/pos_clip/rtl_bench.patch
     - release 1.4.1 from an empty build/: release 1.4's DEF, netlist and base and ECO databases byte for byte (metal 6_final.odb in another wire-table order; the metal stage's sort fixed after it at be0c0f1), full sign-off SIGNOFF PASS with --record (30 passed, goals cells added, moved, resized and removed 0; mutant survivors 31 and 106) and with --release at the same commit (31 passed); own checks pass; power-breakdown gives power-1's table line for line (111.16, 71.10 and 90.13 mW)
     - +0.069 (sign-off)
     - 0
     - +0.062 (sign-off, fast corner)
     - 0
     - 0 (drc, antenna, routing and lvs pass)
     - 69,444 (no cell added)
     - core 2,463.84 x 1,644.30 um
     - :doc:`release-1.4.1`
   * - cts-3
     - d641463 (release 1.4's change in the RTL)
     - tree stage without repair, five trials of the planned trees; trial 5 met insertion (2.331 ns) and skew (0.517 ns) at 17.30 mW with every gate open (release 1.4.1's tree: 44.76 mW the same way)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 1,374 clock cells
     -
     - :doc:`cts-3`
   * - route-11
     - d641463 (RTL), e8e4987 (clock stage)
     - detailed route (0 violations), then stopped in the ECO stage (router at 50 violations after 56 iterations); no sign-off run
     - -0.360 (sign-off extraction, before the ECO)
     - -9.86 at global route
     - -0.176 (fast, sign-off extraction, before the ECO)
     - 0 at global route
     - 0
     - 1,375 clock cells
     -
     - :doc:`route-11`
   * - route-12
     - d641463 (RTL), 1066949 (clock stage)
     - detailed route (0 violations), no ECO or sign-off run; root and top nets with 0.5 to 0.85 ns of slew at their far loads at global route; routed clock report FAIL: insertion 2.716, skew 1.014 (one long top net of lane 0), the ungated tree 0.256 (route-11: 0.682)
     - -0.138 (sign-off extraction, before an ECO)
     - -9.63 at global route
     - -0.322 (fast, sign-off extraction, before an ECO)
     - 0
     - 0
     - 1,468 clock cells
     -
     - :doc:`route-12`
   * - cts-4
     - d641463 (RTL), the head's clock stage
     - tree stage and a global route without repair: every net above the leaves within 1,300 um; insertion 2.631, skew 0.576 on global-route estimates, no tree buffer input over 0.3 ns of slew; not routed
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - 1,509 clock cells
     -
     - :doc:`cts-4`
   * - route-13
     - d641463 (RTL), 186c70b (clock stage, cts-4's plan)
     - detailed route (0 violations), no ECO or sign-off run; routed clock report PASS at slow and fast (insertion 2.429, skew 0.507, every SRAM ahead by 0.074 or more); 16.20 mW clock network with every gate open
     - +0.180 (sign-off extraction, before an ECO)
     - -25.21 at global route
     - +0.031 (fast, sign-off extraction, before an ECO)
     - 0
     - 0
     - 1,509 clock cells
     -
     - :doc:`route-13`
   * - route-14
     - d641463 (RTL), 39fc941 (flow), from an empty build
     - ECO, spares and full sign-off: SIGNOFF FAIL on clock pin slew at the typical corner (239.7 ps behind buf_1 leaves) and on two electrical limits; goals met (90.50 mW, clock network 11.67 mW)
     - +0.157 (sign-off)
     - -25.21 at global route
     - +0.061 (sign-off, fast)
     - 0
     - 0
     - 75,384 synthesized
     - 4.14 mm2 die
     - :doc:`route-14`
   * - release-1.5
     - e93e839 (RTL), 20264c3 (flow), from an empty build; sign-off at 8ef19b0
     - SIGNOFF PASS with --record (30 passed; power 93.32 mW, clock network 13.23 mW); own clock report FAIL: core_clk skew 0.663, scan_clk insertion 2.708
     - +0.173 (sign-off)
     - -12.12 at global route
     - +0.064 (sign-off, fast)
     - 0
     - 0
     - 70,240 (75,816 synthesized)
     - 4.16 mm2 die
     - :doc:`release-1.5`
   * - release-1.5.1
     - e93e839 (RTL, as release-1.5), stages from an empty build at e48819a; ECO, spares and sign-off at 8cfda84
     - SIGNOFF PASS with --record (30 passed) and --release (31); every own check PASS: core_clk skew 0.482, scan_clk insertion 2.609 after the ECO's clock trim
     - +0.173 (sign-off)
     - 0 (sign-off)
     - +0.057 (sign-off, fast)
     - 0
     - 0
     - 70,240 (75,816 synthesized)
     - 4.16 mm2 die
     - :doc:`release-1.5.1`
