Dordogne-BGE clock plan
=======================

The block has two clocks. core_clk (119 MHz, 8.4 ns) clocks the lanes, the
RLS engine, the slot tracker and the core side of the register file, and
cfg_clk (59.5 MHz, 16.8 ns, in phase with every other core_clk edge) clocks
the AXI side. From release 1.5 the clock stage is the project's own script,
``flow/cts.tcl``: ``flow/cts_trunk.tcl`` builds and places the trunk and the
regional gates, ``flow/clock_tree.tcl`` builds a planned tree below each
region root, and ``flow/clock_balance.tcl`` balances the trees by root
delays and sizing on placement estimates. On the routed database the ECO
stage resizes tree buffers where the sign-off extraction puts the clock
sinks beyond its goals (``flow/clock_trim.tcl``). The stock tree builder is
not run, and no pad cell is put in a leaf. This document describes the trunk and the trees as built, why they are
built so, the insertion budget and the figures measured on the database of
record. Releases 1.4.1 and earlier had spine taps, the stock tree builder
below them and pads after it (release notes).

Structure
---------

Each clock enters through an ``sg13g2_buf_8`` 2 um below its port on the
north edge and the functional clock mux (``sg13g2_mux2_2``) 4 um below that,
the core cells east of the ports and the cfg cells west of them. Every other
trunk cell is an ``sg13g2_buf_16``.

The core trunk root sits in the central column (x = 1,242 um, between the
west banks' east edges at 1,117 um and the east banks' west edges at
1,367 um), 12 um below the core's top edge. It drives three runs side by side:

.. list-table::
   :header-rows: 1

   * - run
     - path
     - what hangs on it
   * - north, ``core_trunk_0``
     - down the column to ``core_north`` on the midline of the lanes 2 and 3
       channel
     - the gates of lanes 2 and 3
   * - centre, ``core_trunk_1``
     - down the column to the die centre (y = 833 um)
     - the RLS gate, and ``core_ungated_pad`` to the ungated tap
   * - south, ``core_trunk_2``
     - down the column to the lanes 0 and 1 channel
     - the gates of lanes 0 and 1

The north gates lie close to the root, so the north run gets a buffer
(``core_north``) that stands for the wire delay of the long south run. In
route-4 the trunk went to the centre first and back up to the north channel,
five stages in all.

Each lane gate (``sg13g2_slgcp_1``) lies in the column, in the middle of its
lane's half of the channel, with its enable flop 16 um to the west. The RLS
gate lies 20 um east of the column centre. A gate cannot drive a spine, so an
``sg13g2_buf_16`` 12 um east of it (``core_gate_<region>_drive``) drives its
region. The ungated tap (``core_ungated_tap``) takes the place of a gate and
its driver for the 383 flops that run on every edge, among them the slot
tracker, the lanes' input stages and the enable flops.

The cfg tree has its own root pad of three stages beside its mux and a root
(``cfg_root``), which counts as its region root.

The trunk cells are held in place (FIRM) once legalized; the tree buffers
stay PLACED, so that legalization after their sizing can move them. Every
trunk net (from the muxes to the region roots' outputs) and every tree net
above the leaves carries the non-default rule ``clock_trunk``, twice the
width and twice the spacing on Metal4 and Metal5, and every clock net is routed on Metal4 and Metal5 only
(``flow/pre_grt.tcl``). The rule stays on through detailed routing and the
ECO. The ECO stage edits no clock net or clock cell and fails if the router
changed the wiring of a clock net that it did not edit.

Planned trees
-------------

Below each region root the tree is built from the flops up, by recursive
bisection of the region's flop clock pins along the wider side of their
bounding box:

#. leaves of at most ``leaf_size`` sinks, each halved again until its sinks
   span at most ``leaf_span`` um of half perimeter (or it has one sink);
#. mid buffers over at most eight leaves, halved again until their leaves
   span at most ``mid_span`` um;
#. top levels over at most eight buffers of the level below, each group
   halved again until its estimated net, from the middle of its loads, is
   at most ``net_wire`` um (mid levels too), added until the region root
   can drive what is left, seven loads at most, within the same limit.
   Where a level would split its loads into as many groups as it has, the
   limit grows by a tenth, at most eight times, for that level and the ones
   above it. A region as wide as the die can have halves whose middles lie
   further apart than 1,300 um, and no number of levels then closes it.

A region thus gets as many top levels as its extent needs: on route-12's
placement, two for lanes 2 and 3 and the RLS engine, three for the ungated
tree, four for lanes 0 and 1 and one for the cfg tree (run cts-4). Each
buffer stands at the middle of its loads' bounding box (moved off a macro
where that falls on one) and takes the smallest cell of its level's list
that drives its estimated load: its loads' pin capacitance and a Steiner
estimate of the net at 0.20 fF/um, against 40, 80, 160 and 320 fF for
``buf_2``, ``buf_4``, ``buf_8`` and ``buf_16``. A region's SRAM
clock pins get a branch as deep as its flops: a leaf at each SRAM's two
clock pins, a buffer above it, one buffer at the middle of the region's
SRAMs and one ``buf_8`` for each top level past the first, which the root
drives beside the top level.

The plan is the same for every region (``::clock_plan`` in
``flow/clock_tree.tcl``):

.. list-table::
   :header-rows: 1

   * - level
     - cluster
     - cells
   * - leaf
     - at most 8 sinks, at most 120 um of half perimeter
     - ``buf_2``, ``buf_4``, ``buf_8``
   * - mid
     - at most 8 leaves, at most 400 um of half perimeter, a net of at most
       1,300 um
     - ``buf_8``, ``buf_16``
   * - top levels
     - at most 8 buffers of the level below, a net of at most 1,300 um
     - ``buf_16``
   * - SRAM leaf and the buffer above it
     - one SRAM's two clock pins
     - ``buf_2``, ``buf_4``, ``buf_8``
   * - SRAM top
     - the region's SRAMs
     - ``buf_2``, ``buf_4``, ``buf_8``, ``buf_16``

The reasons:

- Fanout: the kit's fanout limit of 8 holds on clocks too, so no buffer
  drives more than eight.
- Power: each buffer's internal energy and input capacitance grow with its
  size (``buf_16`` against ``buf_4`` in the typical Liberty: 4.0 times the
  internal energy at the middle entry of its table, 4.6 times the input
  capacitance), and a leaf drives at most eight clock
  pins of about 3 fF and a short net. Leaves of ``buf_16`` (release 1.4.1)
  made its trees draw 28.61 mW. The large cells stay where the long nets are:
  the top and mid levels and the trunk, a few per region.
- Slew: ``buf_1`` is in no list. Its leaves gave the clock pins up to
  240 ps of slew at the typical corner, 3,135 of 6,579 pins over the 150 ps
  target, where ``buf_2`` leaves gave 105 ps at most (route-14).
- Span: count alone put scattered sinks, such as the ungated flops spread
  over the die, on leaves with up to 1.5 mm of wire, whose delay was 0.45 to
  0.56 ns against 0.22 ns for the median leaf (run cts-3, trial 3). A leaf
  spans at most 120 um, which also keeps a leaf from reaching round a bank.
- Net length: one ``buf_16`` driving seven loads across half a lane's band
  gave its far loads 0.5 to 0.85 ns of slew (route-12), and the estimates'
  error grows with such nets. 1,300 um of wire, about 0.26 pF, kept every
  tree buffer's input under 0.3 ns on global-route estimates (cts-4).
- Depth: regions of other extents get other depths, and the root delays
  even them out (0.4 ns ahead of most roots on cts-4, where lanes 0 and 1
  are two levels deeper than the rest).
- Compact upper nets: on the first routed plan (route-11) the placement
  estimates missed the routed arrivals by 0.14 ns (standard deviation) at
  the sinks, most of it on the top nets (the ungated tree's first, nine pins
  over 2.2 mm, put -0.29 to +0.10 ns on its mid buffers) and least on the
  leaf nets, at most 120 um across. Mid and top nets are therefore limited
  in span too, and the upper levels keep strong cells, whose delay follows
  their load less.
- SRAMs: each SRAM must be clocked before the flops that capture its DOUT,
  and the SRAM read path is the block's longest, so an SRAM branch needs a
  lead, sized for it, not its own root as the flops' trees have.

Balance
-------

``flow/clock_balance.tcl`` runs on placement estimates at the slow corner,
before timing repair:

#. each region whose mean flop arrival is more than 0.05 ns before the
   latest region's gets root delay cells ahead of its root (0.6, 0.3 and
   0.1 ns cells), named after the root; cfg_clk aims 0.15 ns earlier than
   core_clk, because the register block's static settings feed the lanes'
   datapath in one core cycle, while the paths from core_clk into the
   register block have more slack;
#. the top, mid and leaf buffers, level by level from the top, are sized one
   step at a time within their level's list against a goal that stays fixed:
   the arrival that 80% of all flops reach after the root delays. A buffer
   whose flops come more than 0.04 ns late is sized up, one whose flops come
   more than 0.04 ns early is sized down. A goal late in the spread sizes
   most buffers down, which the power follows, and spends insertion that the
   plan leaves;
#. each level of the SRAM branches is searched from the top down: every size
   of the level's list is tried on all its buffers at once, and each keeps
   the size whose SRAMs come nearest to 0.15 ns before the earliest flop of
   their region. One step at a time overshot (lanes 0 and 1 went from 0.04 ns
   after that flop to 0.27 ns before it and back). An SRAM still more than
   0.25 ns ahead with the smallest sizes gets one ``buf_2`` ahead of its leaf.

Trim on the routed database
---------------------------

The balance reads placement estimates, whose error at a single sink reached
0.07 ns once routed (release-1.5). The ECO stage therefore trims the trees
on the sign-off extraction before its other repairs
(``flow/clock_trim.tcl``, sourced by ``flow/eco.tcl``). Its goals, at the
slow corner, leave room under the specification's targets for the ECO's new
routes of the resized cells' nets:

- the skew over every core_clk and cfg_clk sink, flop and SRAM clock pins
  alike, at most 0.54 ns (target 0.6 ns);
- the latest core_clk sink at most 2.60 ns, since scan_clk reaches the same
  sinks through the clock muxes' test inputs about 0.08 ns later (target
  2.7 ns for both);
- every SRAM at least 0.05 ns ahead of the earliest flop that captures its
  DOUT, and no new slew or capacitance miss.

Each step tries every resizable cell on the clock paths of the latest and
the earliest sink, one size up and one down within its level's list (leaf
``buf_2`` to ``buf_8``, mid ``buf_8`` and ``buf_16``, SRAM branch ``buf_2``
to ``buf_16``, root delay cells ``dlygate4sd3_1``, ``dlygate4sd1_1``,
``buf_4``, ``buf_8``), and keeps the change that lowers the excess over the
goals most; between equal ones, the one with the lower skew. Trials go in
order of name, so that a run repeats. The trunk, the regional gates, the
root drivers and the clock muxes are not resized. Resized cells are
legalized with the ECO's other new and resized cells, and their nets are
routed again with the other edits; every other clock net keeps its wiring.

On release 1.5's routed base database (run release-1.5.1) the trim took two steps:
the ungated tree's root delay cell ``dlygate4sd1_1`` became a ``buf_4``
(the ungated region 0.10 ns earlier), and lane 0's SRAM top buffer a
``buf_8`` in place of a ``buf_16`` (lane 0's SRAMs about 0.08 ns later).

The plan on routed databases
----------------------------

Release 1.5's plan has not yet held once routed. On route-11 (top nets
without a span limit) the clock report with the sign-off extraction read
core_clk insertion 2.560 ns and skew 0.825 ns, and the RLS state SRAM
0.115 ns after a flop that captures its DOUT, where the tree stage's
placement estimates had read 2.339 ns, 0.491 ns and every SRAM ahead. The
estimates' error at the sinks had a spread of 0.14 ns, most of it put on by
the long nets above the leaves, and sizing alone on the routed database
could not take the skew back (route-11). On route-12's global route (top
nets at most about 1,200 um across) the root and top nets' far loads saw
0.5 to 0.85 ns of slew at the slow corner: one ``sg13g2_buf_16`` cannot
drive a net across half a lane's band, and the balance, which judges
arrivals only, did not see it (route-12). The present plan keeps every net
above the leaves within 1,300 um of wire, with as many top levels as a
region's extent needs (cts-4). Routed (route-13), it passes the clock
report with the sign-off extraction: core_clk insertion 2.429 ns and skew
0.507 ns at the slow corner (0.314 ns at the fast), cfg_clk 2.325 ns, every
SRAM ahead of its capture flops by 0.074 ns or more, the routed skew within
0.004 ns of the tree stage's estimate. Through its ECO, spares and the full
sign-off (route-14) it failed only on clock pin slew at the typical corner,
behind its ``buf_1`` leaves, which the plan has dropped since.

On release 1.5's database (run release-1.5, the mended RTL, no ``buf_1``)
the plan missed two targets once routed: core_clk skew 0.663 ns, from lane
0's SRAMs at 1.969 ns to the ungated tree's latest flop at 2.632 ns, and
scan_clk insertion 2.708 ns in shift mode. The tree stage had read 0.593 ns
and 2.701 ns. The ungated tree spreads 0.368 ns from leaf to leaf once
routed, against 0.279 ns at the tree stage, and the balance's goal (the
arrival that 80% of the flops reach) came 0.08 ns later than route-13's
(2.493 against 2.410 ns). Lanes 0 and 1 needed the grown bound, 1,430 um,
for their upper levels. The trim on the routed database closes both
(release-1.5.1): core_clk insertion 2.533 ns and skew 0.482 ns at the slow
corner (0.294 ns at the fast), scan_clk 2.609 ns, every SRAM still ahead of
its capture flops by 0.062 ns or more (slow) and 0.046 ns or more (fast).

Insertion budget
----------------

The budget and the measured figures in this section are those of release
1.4.1's tree (route-7 and route-9), with its spine taps and pads; they were
not measured again on the planned trees. Measured figures gives release
1.5.1's.

Insertion is the specification's target at the slow corner, from each clock
port to every flop and SRAM clock pin, at most 2.7 ns. The budget below
follows the latest core_clk path stage by stage. Each stage's figure is its
delay in the slow Liberty with the 5% late derate, for the load and the wire
that this floorplan gives it, as the tree stage estimates them
(``scripts/clock_stages.tcl`` on the tree stage's database). The same script
on a final database with the sign-off extraction gives the measured figures
below the table.

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - delay (ns)
     - arrival (ns)
   * - port and input buffer
     - ``core_clk_input``, ``sg13g2_buf_8``
     - 0.104
     - 0.104
   * - clock mux
     - ``u_core_clock_mux``, ``sg13g2_mux2_2``
     - 0.199
     - 0.303
   * - trunk root
     - ``core_trunk_root``
     - 0.148
     - 0.451
   * - south run down the column
     - ``core_trunk_2``
     - 0.156
     - 0.607
   * - regional gate of lane 0
     - ``sg13g2_slgcp_1``
     - 0.417
     - 1.024
   * - gate driver
     - ``core_gate_0_drive``
     - 0.226
     - 1.250
   * - root pad from the balance
     - ``sg13g2_buf_4``
     - 0.241
     - 1.491
   * - half driver, eight taps
     - ``core_gate_0_drive_east``
     - 0.235
     - 1.726
   * - spine tap and its spine wire
     - ``core_gate_0_drive_tap_11``
     - 0.298
     - 2.024
   * - local tree, first level
     - tree builder's root below the tap
     - 0.183
     - 2.207
   * - local tree, leaf level
     - cluster buffer
     - 0.207
     - 2.414
   * - leaf halved for slew
     - ``sg13g2_buf_16``
     - 0.153
     - 2.567
   * - leaf wire to the clock pin
     - 
     - 0.015
     - 2.582

The budget is the tree stage's estimate on route-7, whose latest core_clk pin
was ``u_lane0/expect_start`` at 2.581 ns. On route-9's final database after its ECO, with the
sign-off extraction, the latest core_clk pin is ``u_lane2/gain_wr_ack$_SDFF_PN0_/CLK`` at
2.623 ns. The latest pin below each region root is at 2.553 ns (core_gate_0_drive), 2.480 ns (core_gate_1_drive), 2.623 ns (core_gate_2_drive), 2.501 ns (core_gate_3_drive), 2.388 ns (core_gate_rls_drive), 2.556 ns (core_ungated_tap), 2.394 ns (cfg_root).

The budget leaves 0.12 ns to the target for routing and for the spread of
the extraction. The balance pads every tree up to its latest leaf, so the
insertion of every region lands within its skew of this figure. The cfg tree
has three pad stages, its root, a half driver, a tap and two local levels,
and was estimated at 2.36 ns.

Regional gates and their enables
--------------------------------

Each enable flop is clocked from the ungated tree, whose leaves the balance
brings to within 0.3 ns of the latest gated leaf. The flop therefore sees an
edge about one subtree delay after its gate does. The gate's latch is open
while its clock is low and closes on the rising edge, so the enable launched
on one edge must be at the ``GATE`` pin a setup time before the next edge
reaches the gate. That leaves the enable a budget of::

    B = T - U - D_sub - D_ocv

Here T is the core_clk period (8.4 ns) and U the setup uncertainty (3%,
0.252 ns). D_sub is the late delay from the gate's clock pin to the latest
sink below it, with the 5% late derate. D_ocv is the spread between the late
and early delay of the part of the gate's clock path that it does not share
with its enable flop, which clock reconvergence pessimism removal does not
give back. With 5% derates both ways it is 10% of that part's delay. The
enable flops and the gates share the path up to the trunk root's output net.
For the lane gates the unshared part is their run (``core_trunk_0`` and
``core_north`` for lanes 2 and 3, ``core_trunk_2`` for lanes 0 and 1) and its
wire, about 0.15 to 0.35 ns, so D_ocv is 0.015 to 0.035 ns. The RLS gate
shares the centre run with the ungated tap, so only its own wire from the
centre run's net is unshared and D_ocv is under 0.01 ns. The enable's
clock-to-output delay, its wire and the gate's setup time must fit in B.

As an example, lane 1 at the slow corner on route-9 has D_sub = 1.796 ns and
D_ocv of about 0.02 ns, so B = 8.400 - 0.252 - 1.796 - 0.02 = 6.33 ns. The
measured setup slack of its enable is 4.927 ns, so the enable's own delay and
the gate's setup time take 1.41 ns of it.

The enables therefore do not limit the local trees. Hold is safe for the same
reason, because the enable changes a subtree delay and a clock-to-output
delay after the gate has seen the edge. Hold slack is smallest at the fast
corner, where the subtrees are shortest.

``make gate-enable-report`` measures these figures on the final database with
the sign-off extraction, in one session per corner, and fails on a negative
setup or hold slack and on any gate or enable path that it cannot find. It
covers the functional mode at the slow and fast corners. The typical corner
and the shift mode, in which ``test_mode`` opens every gate, are not reported.
No timing exception applies to any enable path.

route-9's final database after its ECO, with the sign-off extraction, gives these figures (ns).

.. list-table::
   :header-rows: 1

   * - gate
     - enable flop
     - D_sub slow
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - ``u_lane0/u_gate/u_cell``
     - ``u_lane0/gate_enable_q$_SDFF_PN1_``
     - 1.868
     - 5.058
     - 2.505
     - 6.957
     - 0.916
   * - ``u_lane1/u_gate/u_cell``
     - ``u_lane1/gate_enable_q$_SDFF_PN1_``
     - 1.796
     - 4.927
     - 2.607
     - 6.914
     - 0.950
   * - ``u_lane2/u_gate/u_cell``
     - ``u_lane2/gate_enable_q$_SDFF_PN1_``
     - 1.923
     - 4.856
     - 2.700
     - 6.878
     - 1.001
   * - ``u_lane3/u_gate/u_cell``
     - ``u_lane3/gate_enable_q$_SDFF_PN1_``
     - 1.800
     - 5.251
     - 2.397
     - 6.990
     - 0.919
   * - ``u_rls/u_gate/u_cell``
     - ``u_rls/gate_enable_q$_SDFF_PN1_``
     - 1.758
     - 5.900
     - 1.840
     - 7.190
     - 0.750


Measured figures
----------------

``make clock-check`` runs ``scripts/clock_report.tcl`` on the final database
with the sign-off extraction at the slow and fast corners, and in shift mode
at the slow corner, and fails on any target that is missed. Trunk is the
arrival at the region root's input and leaf the delay from there to the
region's sinks.

Each of the 13 SRAM clock pins whose DOUT is read leads the earliest flop
that captures it, on release-1.5.1 by 0.062 ns or more at the slow corner
(lane 2's gain bank A_CLK the least) and by 0.046 ns or more at the fast
corner (the same pin). The report lists every pin. In shift mode scan_clk
reaches every sink 0.076 ns after core_clk does in the functional mode:
2.609 ns at the latest, the ungated tree's latest flop.

release-1.5.1, slow corner (ns):

.. code-block:: text

   region         sinks  flops srams  flop_min  flop_max   skew_ns  sram_min  sram_max   trunk  leaf_min  leaf_max
   ungated          425    425     0     2.165     2.533     0.368         -         -   1.189     0.976     1.344
   cfg              488    488     0     2.343     2.457     0.114         -         -   1.595     0.748     0.862
   u_lane0          806    802     4     2.108     2.457     0.406     2.051     2.082   0.685     1.366     1.772
   u_lane1          806    802     4     2.265     2.524     0.372     2.151     2.155   0.684     1.468     1.840
   u_lane2          806    802     4     2.160     2.509     0.368     2.141     2.147   0.694     1.447     1.815
   u_lane3          806    802     4     2.139     2.392     0.313     2.078     2.085   0.694     1.384     1.697
   u_rls           2624   2623     1     2.184     2.436     0.344     2.092     2.092   0.629     1.463     1.807
   Regional gate clock inputs:
     u_lane0/u_gate/u_cell                        0.685
     u_lane1/u_gate/u_cell                        0.684
     u_lane2/u_gate/u_cell                        0.694
     u_lane3/u_gate/u_cell                        0.694
     u_rls/u_gate/u_cell                          0.629
   core_clk insertion 2.533 ns (target 2.70), skew 0.482 ns
   cfg_clk  insertion 2.457 ns (target 2.70), skew 0.114 ns
   core and cfg together: skew 0.482 ns
   gate inputs spread 0.065 ns (target 0.15)
   core_clk flops behind the regional gates: 5831 of 6256 (93.2%, target 90%)
   CLOCK REPORT PASS

release-1.5.1, fast corner (ns):

.. code-block:: text

   region         sinks  flops srams  flop_min  flop_max   skew_ns  sram_min  sram_max   trunk  leaf_min  leaf_max
   ungated          425    425     0     0.955     1.170     0.215         -         -   0.528     0.427     0.642
   cfg              488    488     0     1.024     1.096     0.071         -         -   0.682     0.342     0.413
   u_lane0          806    802     4     0.955     1.142     0.256     0.886     0.913   0.319     0.567     0.824
   u_lane1          806    802     4     1.004     1.155     0.221     0.935     0.936   0.317     0.617     0.838
   u_lane2          806    802     4     0.936     1.118     0.210     0.908     0.912   0.302     0.605     0.815
   u_lane3          806    802     4     0.931     1.034     0.158     0.876     0.880   0.303     0.573     0.731
   u_rls           2624   2623     1     0.927     1.060     0.146     0.914     0.914   0.283     0.631     0.777
   Regional gate clock inputs:
     u_lane0/u_gate/u_cell                        0.319
     u_lane1/u_gate/u_cell                        0.317
     u_lane2/u_gate/u_cell                        0.302
     u_lane3/u_gate/u_cell                        0.303
     u_rls/u_gate/u_cell                          0.283
   core_clk insertion 1.170 ns (target 2.70), skew 0.294 ns
   cfg_clk  insertion 1.096 ns (target 2.70), skew 0.071 ns
   core and cfg together: skew 0.294 ns
   gate inputs spread 0.036 ns (target 0.15)
   core_clk flops behind the regional gates: 5831 of 6256 (93.2%, target 90%)
   CLOCK REPORT PASS
