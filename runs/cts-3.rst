cts-3: planned trees by region, for the clock's power
=====================================================

Release 1.4.1 measured 31.30 mW in its clock network on the bench workload
(run release-1.4.1), 28.61 mW of it in the trees below the regional gates,
where every buffer was an ``sg13g2_buf_16`` that the tree builder chose with
no buffer list, and 2.42 mW in 424 ``sg13g2_buf_4`` balance pads. The trials
below replace the spine taps, the tree builder and the pads with a planned
tree of three levels below each region root (``flow/clock_tree.tcl``) and a
balance by root delays and sizing (``flow/clock_balance.tcl``), and keep the
trunk and the five gates. Each was made on the placed database of commit
d641463's RTL (release 1.4's change folded in), built from its synthesis in
the same build, with ``flow/cts.tcl`` run without timing repair, and judged
by the clock report (``scripts/clock_report.tcl``) on placement estimates at
the slow corner and by the clock network's power (``scripts/clock_power.tcl``)
at the typical corner with every regional gate counted open. The trials' own
scripts were not committed; trial 5 is commit d641463's but for the SRAM
branches' sizing, which had six rounds there and has ten at d641463.

The power figure with the gates open reads high against the sign-off's,
which takes its activity from the bench workload, where the gates shut part
of the time: on release 1.4.1's final database with its sign-off extraction
the same script gives 44.76 mW where the sign-off gave 31.30 mW.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion (ns)
     - skew (ns)
     - clock power, gates open (mW)
     - verdict
   * - 1
     - three levels by count (leaves of 8), buffers by load, SRAM pins two
       levels below the root; leaves sized to their region's mean, then root
       delays
     - 2.467
     - 0.803
     - 16.85
     - SRAMs 0.35 to 0.45 ns before the flops
   * - 2
     - root delays first, then the top, mid and leaf levels sized to the mean
       of all flops
     - 2.460
     - 0.586
     - 16.59
     - met, with SRAMs 0.25 ns early and 14 ps of skew in hand
   * - 3
     - SRAM branches three levels deep, sized towards 0.15 ns before a goal
       that stays fixed at the mean after the root delays
     - 2.471
     - 0.621
     - 17.58
     - upsized leaves: 394 ``buf_8``; leaves of scattered ungated flops with
       up to 1.5 mm of wire took 0.45 to 0.56 ns
   * - 4
     - leaves halved until their sinks span at most 120 um, ``buf_1`` in the
       leaf list
     - 2.343
     - 0.509
     - 17.89
     - an SRAM 0.045 ns after a capture flop
   * - 5
     - goal at the arrival that 80% of flops reach, so that most buffers size
       down; each SRAM branch sized for a lead of 0.08 to 0.22 ns on its
       region's earliest flop
     - 2.331
     - 0.517
     - 17.30
     - met; routed as route-11

Trial 5's tree: 1,374 cells in the clock network (release 1.4.1: 2,643), of
them 291 ``sg13g2_buf_1``, 214 ``buf_2``, 468 ``buf_4``, 338 ``buf_8`` and 55
``buf_16``, with 9 root delay cells in all; the leaf delay below the mid
level spreads 0.15 to 0.28 ns (trial 3: up to 0.56 ns). Regions (ns):

.. code-block:: text

   region         sinks  flops srams  flop_min  flop_max   skew_ns  sram_min  sram_max   trunk  leaf_min  leaf_max
   ungated          384    384     0     2.089     2.331     0.242         -         -   1.074     1.015     1.257
   cfg              488    488     0     2.129     2.236     0.107         -         -   1.378     0.750     0.857
   u_lane0          813    809     4     2.035     2.236     0.201     2.078     2.080   0.717     1.317     1.518
   u_lane1          813    809     4     2.060     2.327     0.267     2.064     2.065   0.717     1.343     1.610
   u_lane2          813    809     4     2.063     2.315     0.447     1.868     1.879   0.702     1.166     1.614
   u_lane3          813    809     4     2.063     2.322     0.458     1.864     1.867   0.702     1.163     1.620
   u_rls           2472   2471     1     2.105     2.270     0.456     1.814     1.814   0.647     1.167     1.622
   core_clk insertion 2.331 ns (target 2.70), skew 0.517 ns
   cfg_clk  insertion 2.236 ns (target 2.70), skew 0.107 ns
   gate inputs spread 0.070 ns (target 0.15)
   core_clk flops behind the regional gates: 5707 of 6091 (93.7%, target 90%)
   CLOCK REPORT PASS

The skew is the SRAMs' lead: the flops of every region lie within 2.035 to
2.331 ns, and the SRAM branches of lanes 2 and 3 and of the RLS engine could
not be sized later within six rounds of one step each.

.. image:: cts-3.png
   :width: 450

Trial 5's tree stage database: cells coloured by unit, the SRAMs in grey, and the planned clock tree buffers in black, drawn 3 um larger than they are.
