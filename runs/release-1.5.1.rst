release-1.5.1: release 1.5's database with a clock trim in the ECO stage
========================================================================

Release 1.5's database missed two of the specification's clock targets in
the project's clock report with the sign-off extraction: core_clk skew
0.663 ns against 0.6, and scan_clk insertion 2.708 ns against 2.7. Both ends
of the skew were single branches. The latest sink was one ungated flop
(``u_lane0/u_charge_tracker/pending_group[8]``), alone on a ``buf_2`` leaf
290 um from its mid buffer, 0.057 ns after the next sink. It was 2.625 ns or
earlier at the tree stage. The earliest were lane 0's four SRAM clock pins
(1.969 and 1.994 ns), which the balance sets 0.15 ns ahead of lane 0's
earliest flop, itself 0.35 ns ahead of lane 0's latest. scan_clk reaches
every core flop 0.076 ns after core_clk, so the same flop set both misses.

Sizing the ungated leaf could not help: a ``buf_8`` there made the flop
0.005 ns later, since its input sits on the long wire. The fix is a trim on
the routed database, where the extraction is exact, ahead of the ECO's other
repairs (``flow/clock_trim.tcl``, commit 8cfda84; Clock plan, Trim on the
routed database). It resizes tree buffers and root delay cells on the paths
of the latest and earliest sinks, one at a time, until the skew is at most
0.54 ns and the latest core_clk sink at most 2.60 ns.

.. image:: release-1.5.1.png
   :width: 450

The stages from synthesis to the routed base database ran in a fresh clone
of e48819a from an empty ``build/`` (``make finish NUM_CORES=6``, 13:59 to
15:08 at the latest), whose stage files are 8cfda84's. The base ``6_final.def`` has
release-1.5's MD5 (``e5040d2d...``), so the trim started from release 1.5's
routed database. At 8cfda84: ``make spares FLOW_VARIANT=eco NUM_CORES=6``
(15:09 to 15:20), then ``make signoff NUM_CORES=8`` (15:21 to 15:57).

ECO log:

.. code-block:: text

   Clock trim: start: latest core_clk sink 2.632 ns, skew 0.663 ns, least SRAM lead 0.062 ns, 2 slew or capacitance violations, excess 0.155
   Clock trim: step 1: core_ungated_tap_delay43256 sg13g2_dlygate4sd1_1 to sg13g2_buf_4; latest core_clk sink 2.532 ns, skew 0.563 ns, least SRAM lead 0.062 ns, excess 0.023
   Clock trim: step 2: core_gate_0_drive_sram_top sg13g2_buf_16 to sg13g2_buf_8; latest core_clk sink 2.532 ns, skew 0.485 ns, least SRAM lead 0.062 ns, excess 0.000
   ECO: setup 0.159 ns, hold -0.036 ns, 2 electrical violations before repair
   ECO: driver buffer at u_lane2/_1836_/Y on u_lane2/_0185_
   ECO: 19 nets touched, 11 wires removed
   ECO: 0 antenna violations on the routed nets
   ECO: 0 untouched nets rerouted, 0 of them clock nets
   ECO: 0 router violations left, 0 held nets in them:

The project's clock report with the new sign-off extraction (``make
clock-check``), slow corner:

.. code-block:: text

   region         sinks  flops srams  flop_min  flop_max   skew_ns  sram_min  sram_max   trunk  leaf_min  leaf_max
   ungated          425    425     0     2.165     2.533     0.368         -         -   1.189     0.976     1.344
   cfg              488    488     0     2.343     2.457     0.114         -         -   1.595     0.748     0.862
   u_lane0          806    802     4     2.108     2.457     0.406     2.051     2.082   0.685     1.366     1.772
   u_lane1          806    802     4     2.265     2.524     0.372     2.151     2.155   0.684     1.468     1.840
   u_lane2          806    802     4     2.160     2.509     0.368     2.141     2.147   0.694     1.447     1.815
   u_lane3          806    802     4     2.139     2.392     0.313     2.078     2.085   0.694     1.384     1.697
   u_rls           2624   2623     1     2.184     2.436     0.344     2.092     2.092   0.629     1.463     1.807
   core_clk insertion 2.533 ns (target 2.70), skew 0.482 ns
   cfg_clk  insertion 2.457 ns (target 2.70), skew 0.114 ns
   core and cfg together: skew 0.482 ns
   gate inputs spread 0.065 ns (target 0.15)
   core_clk flops behind the regional gates: 5831 of 6256 (93.2%, target 90%)
   CLOCK REPORT PASS

.. list-table::
   :header-rows: 1

   * - figure (sign-off extraction)
     - release-1.5
     - release-1.5.1
   * - core_clk insertion, slow (ns)
     - 2.632
     - 2.533
   * - core_clk skew, slow (ns)
     - 0.663
     - 0.482
   * - core_clk skew, fast (ns)
     - 0.343
     - 0.294
   * - scan_clk insertion, slow, shift mode (ns)
     - 2.708
     - 2.609
   * - least SRAM lead on its DOUT capture flops, slow / fast (ns)
     - 0.062 / 0.046
     - 0.062 / 0.046
   * - setup, slow (ns)
     - +0.173
     - +0.173
   * - hold, fast (ns)
     - +0.064
     - +0.057
   * - crossing hold, core to cfg / cfg to core, fast (ns)
     - 0.143 / 0.186
     - 0.109 / 0.186
   * - crossing setup, core to cfg / cfg to core, slow (ns)
     - 1.821 / 0.982
     - 1.919 / 0.982
   * - power, typical, workload (mW)
     - 93.32 (clock network 13.23)
     - 93.32 (clock network 13.23)
   * - clock pin slew, typical (ps)
     - 128.36
     - 128.36

The worst core-to-cfg hold path at the fast corner is release-1.5's
(``u_lane0/stopped_event``, an ungated flop, to ``u_regs/irq_status[8]``).
The trim moved the ungated region earlier, so its hold slack fell from
0.143 to 0.109 ns, and the chip may bring cfg_clk that much less late
(integration notes, Clocks).

``make signoff NUM_CORES=8`` with ``--record``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
         slew/func/typ_1p20V_25C: 128.36 ps (at most 150), u_rls/regs[6][1]$_DFFE_PP_/CLK; 0 of 6744 pins over
   PASS  goals        6 of 6 items passed
   figures: bench_rls_update_cycles=258 synth_cells=75816 die_area_um2=4.163e+06 power_mw=93.321
            setup_slack_ns=0.172844 hold_slack_ns=0.057218 timed_endpoints=28091
   SIGNOFF PASS dordogne_bge: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks that follow it all passed: scan flush (8 chains, 2,688 shift
cycles), reset simulation, clock report (func at the slow and fast corners,
shift at the slow corner), crossing paths, gate enables at both corners,
floorplan rules. ``make signoff`` exited 0.

Before this run the same trim ran in a scratch build on release-1.5's
routed base database, copied from that run's build (NUM_CORES=4 for the
ECO). Its ECO took the same two steps, its final ``6_final.def`` is this
run's byte for byte, and a full ``signoff run`` on it (no ``--record``)
gave SIGNOFF PASS, 31 passed. Its first ECO, with the trials in the order
of their object handles, chose ``core_gate_0_drive_sram_top2`` (``buf_8``
to ``buf_4``) for the second step instead; 8cfda84 orders the trials by
name and breaks ties by the lower skew, so that the choice repeats.

On the same database, ``make handoff FLOW_VARIANT=eco HANDOFF_THREADS=4``
wrote the views, and each corner's Liberty abstract passed its check
against the flat timing (largest differences 0.1 ps for setup and hold,
5.0 ps for clock to output, 0.1 ps for insertion). ``make power-breakdown
FLOW_VARIANT=eco NUM_CORES=6`` ran both power-only runs (58.37 mW with lane
1 masked and lane 2 empty, 78.18 mW with the RLS engine never enabled) and
then failed in ``scripts/power_regions.py``:

.. code-block:: text

   power_regions: 2 instances of build/signoff/full_eco in no region, first ['clip_seen$_DFF_P_', 'clip_seen$_DFF_P__2069']

The top-level ``clip_seen`` register, new in release 1.5, matched no
region. Top-level registers named after their RTL signal now count as
top-level logic, and the script's step, run again by hand on the three
runs, gave the tables of the integration notes (Power).

Confirmation from empty in one go: a fresh clone of aa9a68f (stage files
as 8cfda84), ``make spares FLOW_VARIANT=eco NUM_CORES=6`` then ``make
signoff NUM_CORES=8``, 16:25 to 18:16, exit 0. Base and ECO
``6_final.def`` have this run's MD5 (``e5040d2d...`` and ``d508fe57...``),
the trim took the same two steps, the sign-off gave SIGNOFF PASS, 30 passed,
and wrote ``runs/signoff.csv`` unchanged; the clock report, crossing paths,
scan flush, reset simulation, gate enables and floorplan rules passed with
the same figures.

Not checked in this run: the trim's goals were not tried on a database
other than release 1.5's.
