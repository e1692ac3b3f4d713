cts-4: every net above the leaves within 1,300 um of wire
=========================================================

Route-12's global route showed why the routed trees missed: the root and
top nets, up to seven loads across half a lane's band on one
``sg13g2_buf_16``, gave their far loads 0.5 to 0.85 ns of slew at the slow
corner (run route-12). This plan (commit 186c70b) groups each level
by count and then halves a group until its estimated net, from the middle
of its loads, is at most ``net_wire`` um (1,300 um, about 0.26 pF), and
adds top levels until the root can drive what is left within the same
limit, seven loads at most. A region thus gets as many levels as its extent
needs, and the root delays even the regions out; each SRAM branch gets one
stage for each top level past the first, so that it stays as deep as the
flops. Judged at the tree stage, without timing repair, on route-12's
placed database (``flow/cts.tcl`` on a copy), and then after a global route
of that database without repair (the flow's layer adjustments and clock
layers, ``-congestion_iterations 30``), both at the slow corner. Route-12's
own tree stage database went through the same global route for
comparison. Route-12's tree was routed in detail as run route-12, and this plan as run
route-13; the scripts of the global-route judgement were scratch copies and
are not kept.

Levels below each root: lanes 2 and 3 a mid level and two top levels, lanes
0 and 1 a mid level and four top levels, the RLS engine and the ungated
tree a mid level and two and three top levels, the cfg tree a mid level and
one top level; 1,509 cells in the clock network, 11 of them root delay
cells (0.4 ns ahead of most roots, 0.8 ns ahead of cfg_root, none ahead of
lanes 0 and 1).

.. list-table::
   :header-rows: 1

   * - figure
     - route-12's tree
     - this plan
   * - tree stage, placement estimates: insertion, skew
     - 2.322, 0.554 ns
     - 2.487, 0.506 ns
   * - global route estimates: insertion, skew
     - 2.527, 0.704 ns
     - 2.631, 0.576 ns
   * - worst slew at a tree buffer's input, global route estimates
     - 0.648 ns (top level), 0.453 ns (mid level)
     - 0.283 ns (mid level), 0.229 ns (second top level)
   * - tree buffer inputs over 0.3 ns of slew
     - 31
     - 0
   * - clock network, typical corner, every gate open, placement estimates
     - 17.28 mW
     - 17.47 mW

Every SRAM leads its earliest capture flop by 0.137 ns or more on the
global-route estimates. The plan leaves little in hand once routed: 0.069 ns
of insertion and 0.024 ns of skew on global-route estimates, against an
error of the estimates that was 0.14 ns (spread at the sinks) on route-11's
longer nets. Routed (route-13), it passed the clock report: insertion
2.429 ns and skew 0.507 ns at the slow corner with the sign-off extraction.
Lanes 0 and 1, two levels deeper than the others, set the
insertion, and every other region waits 0.4 ns for them in root delay.

.. image:: cts-4.png
   :width: 450

The plan's tree stage database (the scratch build of commit 186c70b that was then routed further): cells coloured by unit, the SRAMs in grey, and the planned clock tree buffers in black, drawn 3 um larger than they are.
