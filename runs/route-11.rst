route-11: the planned trees routed, and what the estimates missed
===================================================================

The first routing of release 1.5's base layers: release 1.4's change in the
RTL (commit d641463's synthesis, floorplan and placement) and the planned
trees of commit e8e4987 (run cts-3, trial 5, with the SRAM branches searched
for their lead and cfg_clk aimed 0.15 ns early). ``make grt`` and then
``make signoff NUM_CORES=8`` in one build, stages kept by their input
hashes. The run was stopped in the ECO stage (below); no sign-off run was
made on it.

Tree stage and global route
---------------------------

On placement estimates at the slow corner (the tree stage's clock report):
core_clk insertion 2.339 ns, skew 0.475 ns, cfg_clk 2.124 ns, skew across
core and cfg 0.491 ns, gate inputs within 70 ps, 93.7% of core flops
gated; every SRAM 0.13 to 0.20 ns ahead of its region's earliest flop. The
clock network's power with every gate open (``scripts/clock_power.tcl``):
17.61 mW. Timing repair after the tree added 21 buffers for setup and 856
hold buffers. Global route: no overflow, WNS -0.495 ns, TNS -9.86 ns, hold
+0.148 ns on global-route estimates (release 1.3's flow: -0.602, -6.53 and
+0.198 ns), 527 buffers for setup and 93 for hold in its repair.

Detailed route and final timing
-------------------------------

Detailed routing ended with 0 violations. With the sign-off extraction
(``make final-timing``): setup -0.360 ns at the slow corner
(``u_slot_tracker/group_index[8]`` to ``u_lane2/obs_pilot[8]``, through two
gates that drive 0.23 and 0.17 pF with 2.2 and 1.3 ns of slew), hold
-0.176 ns at the fast corner (the scan path ``u_lane1/charge_b_wdata[16]``
to ``u_lane1/sum_s1[6]/SCD``).

The clock report on the routed database with the sign-off extraction
missed three targets at the slow corner:

.. code-block:: text

   region         sinks  flops srams  flop_min  flop_max   skew_ns  sram_min  sram_max   trunk  leaf_min  leaf_max
   ungated          384    384     0     1.879     2.560     0.682         -         -   1.043     0.836     1.517
   cfg              488    488     0     1.777     2.043     0.266         -         -   1.055     0.722     0.988
   u_lane0          813    809     4     1.815     2.291     0.556     1.735     1.738   0.668     1.068     1.624
   u_lane1          813    809     4     1.879     2.116     0.339     1.777     1.785   0.667     1.110     1.449
   u_lane2          813    809     4     1.915     2.250     0.368     1.882     1.900   0.695     1.187     1.555
   u_lane3          813    809     4     1.928     2.182     0.320     1.862     1.880   0.695     1.167     1.488
   u_rls           2472   2471     1     2.032     2.471     0.439     2.164     2.164   0.626     1.406     1.845
   FAIL: u_rls/u_state/u_macro/A_CLK clocked 0.115 ns after a flop that captures its DOUT
   core_clk insertion 2.560 ns (target 2.70), skew 0.825 ns
   FAIL: core_clk skew 0.825 ns over 0.60 ns
   FAIL: core-cfg skew 0.825 ns over 0.60 ns

At the fast corner the skew was 0.563 ns, with the same SRAM after its
capture flop by 0.175 ns. The clock network's power on the routed database
with the sign-off extraction at the typical corner, every gate open, is
16.42 mW (release 1.4.1's database the same way: 44.76 mW).

What the estimates missed
-------------------------

Every clock sink's arrival on the routed database was taken with the
sign-off extraction and with the placement estimates that the balance uses
(the same database, the same script; the scales of the clock wire's
resistance and capacitance tried from 1 to 5 and 1 to 1.5). The estimates'
error against the extraction has a mean of 0.04 ns and a spread (standard
deviation) of 0.14 ns at the sinks, so no scale of the wire values mends it:
doubling the resistance raises the mean error to 0.16 ns and leaves the
spread. Global-route estimates on the global-route database are no closer
(0.06 and 0.15 ns). By stage, the error at the top buffers' inputs (the
trunk, the root delays and the root nets) already spreads by 0.07 ns, each
top net adds 0.06 ns (the ungated tree's first top net, nine pins over a
2.2 mm span, gave its mid buffers -0.29 to +0.10 ns), each mid net less, and
the leaf nets, at most 120 um across, 0.03 ns. The long nets with many
pins, whose routed topology is not the estimate's Steiner tree, carry the
error; the short nets do not.

The ECO stage, which repairs setup, hold, slew and capacitance on the
routed database with clock nets and clock cells held, started from setup
-0.487 ns and hold -0.205 ns on its own timer, edited 578 nets with 98 hold
buffers, and its router was still at 50 violations after 56 iterations of
its first pass, 50 minutes in. The run was stopped there: the clock report
had already failed on this database, and no ECO of data nets can mend it.

A trim by sizing alone was tried on this database with its extraction held:
the balance's sizing steps (the top, mid and leaf passes and the SRAM search
of ``flow/clock_balance.tcl``, with the cell lists of commit 1066949) run in
a session that read the slow extraction, without routing again. They made
1,458 resizes and left the skew at 0.855 ns (the ungated flops 1.859 to
2.523 ns, lane 0's 1.817 to 2.378 ns, its SRAMs at 1.668 ns): the earliest
and latest branches were already at the ends of their cell lists, so the
spread is the wiring's, beyond the reach of sizing. The script was a scratch
copy and is not kept.

What follows
------------

A tree whose routed arrivals stay within the skew target needs either
compact nets above the leaves, so that the estimates hold, or a trim of the
clock on the routed database with the sign-off extraction. Commit e8e4987's
successor limits the span of the mid nets to 400 um and of the top nets to
1,200 um and keeps the upper levels at ``buf_8`` and ``buf_16``
(run route-12).

.. image:: route-11.png
   :width: 450

Route-11's routed database (before its ECO): cells coloured by unit as in the README's picture, the SRAMs in grey, and the 1,340 buffers of the planned clock trees in black, drawn 3 um larger than they are (``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``).
