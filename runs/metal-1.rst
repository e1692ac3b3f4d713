metal-1: POS_CLIP and the revision byte in metal on route-10's database
=======================================================================

Release 1.4's change was developed on a copy of route-10's final database
(release 1.3, the spares stage's ``6_final.odb``) in the metal variant, at 8
threads (passes 1 to 17) and 4 threads (passes 18 to 23; passes 24 and 25 at 8). The stage's inputs are the committed plan in ``eco/pos_clip`` and
``flow/metal_eco.tcl``. Each trial ran the whole stage from route-10's
database. This record covers the development passes and the first release
run; the release run from an empty ``build/`` is run release-1.4.

The first plan
--------------

This section is the plan of passes 1 to 17; the plan by place that replaced
it is further down. ``eco/pos_clip/find_nets.py`` found every function that the change needs in
route-10's netlist (``eco/pos_clip/nets.json``). ``eco/pos_clip/plan.py``
then took 66 of the 680 spare logic cells and flops and moved 23 pins of
existing cells (the D pins of ``cfg_irq`` and ``s_axi_rdata[0]``, ``[1]``
and ``[5]``, and the scan inputs of the chain flops that now follow a new
flop). No spare in the RLS engine's region was needed apart from three in
its central clusters, and none in lane 1's own clusters.

.. list-table::
   :header-rows: 1

   * - cluster
     - cells used
     - function
   * - spare_c04, spare_c11, spare_c45, spare_c44
     - inverter (not lane 2), AOI21, two flops
     - lanes 0, 1, 2, 3: position clip at n + 6 and n + 7
   * - spare_c07, spare_c06, spare_c39, spare_c47
     - mux, OAI21, inverter, two flops
     - lanes 0, 1, 2, 3: output clip joined with the tag at n + 8, and
       clip_s9
   * - spare_c08, spare_c65, spare_c40, spare_c41
     - mux
     - lanes 0, 1, 2, 3: clip under the output mask's next value
   * - spare_c14, spare_c39
     - NOR2
     - lanes 0 and 1, lanes 2 and 3
   * - spare_c59
     - NAND2, flop, mux
     - any lane, clip_seen, the two-cycle stretch
   * - spare_c37
     - NAND2, AOI21, NOR2, flop
     - IRQ_STATUS[5] with its W1C clear and the cfg reset
   * - spare_c28
     - mux, AOI21, inverter, flop
     - IRQ_ENABLE[5]
   * - spare_c61
     - AOI21, inverter
     - cfg_irq with bit 5
   * - spare_c43
     - mux, OAI21, NAND2, NOR2, AOI21, inverter
     - read data bit 5
   * - spare_c36, spare_c60
     - NAND2, NOR2, inverter; NOR2, AOI21, inverter
     - the ID read, read data bits 0 and 1

Spare cells left after the change (tie cells not counted):

.. list-table::
   :header-rows: 1

   * - region
     - before
     - used
     - left
   * - lane0
     - 120
     - 17
     - 103
   * - lane1
     - 80
     - 0
     - 80
   * - lane2
     - 110
     - 10
     - 100
   * - lane3
     - 110
     - 18
     - 92
   * - rls
     - 180
     - 3
     - 177
   * - regs
     - 10
     - 0
     - 10
   * - column
     - 60
     - 18
     - 42
   * - ungated
     - 10
     - 0
     - 10
   * - total
     - 680
     - 66
     - 614

Every new flop joined a chain: the 16 lane flops join chains 0, 1, 5 and 6
in front of a flop of their own lane's gated tree, clip_seen chain 3 and the
two register flops chain 7.

Equivalence before routing
--------------------------

The edits were first made without routing and the result run through
``signoff run signoff/dordogne_bge_metal.toml --only equiv`` against the
changed RTL, synthesized. The first plan failed three registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 110 s
           fail registers: 3 of 6584 registers' next states differ from the synthesised netlist: u_regs.s_axi_rdata[0], u_regs.s_axi_rdata[1], u_regs.s_axi_rdata[5]

The counterexamples had several bits of the one-hot bus state set at once.
The check compares next states in every state, and the first plan replaced
the read data bits outright on an ID or interrupt register read, where the
synthesized RTL ORs the register mux with the bank and state read paths. Bit
5 now ORs its term into the old D value, which matched the synthesized RTL
on 65,536 random states with mixed bus states. For ID, no net of the
layout gives the other read paths without the ID term, so the RTL of
release 1.4 keeps release 1.3's bits 1:0 in the register mux and sets them
at the read data register, which is what the metal does. The search had
also taken for ``EXECUTE and a read of ID`` a net that is part of another
bit's logic and agreed with it only over one-hot states; with mixed states
drawn it no longer matched, and the ID read is now built from the address
decode, the register-read net and EXECUTE. After that:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  frozen       4 of 4 items passed, 110 s

Routing
-------

.. list-table::
   :header-rows: 1

   * - pass
     - change
     - outcome
   * - 1
     - first plan (cells taken one by one from the nearest cluster)
     - 12 router violations, 8 antenna violations; cells of one circuit up
       to 400 um apart
   * - 2 to 8
     - circuits from one cluster each; antenna repair by jumpers on every
       net (``repair_antennas -jumper_only``)
     - stopped at pin access (DRT-1231) on ``scaled_s7[16]/SCD`` of lane 0
       and then on the output of ``clkbuf_3_7__f_cfg_root_tap_11_out``; routing
       the held nets around them again did not help, and moving off those
       nets (``eco/pos_clip/avoid.txt``) only moved the stop
   * - 9
     - no jumpers
     - pin access passed; 11 router violations, 13 antenna violations at
       Metal3 and Metal4 on long edited nets that ran on Metal5, and the
       held nets named for a second route had no wires, since the
       incremental global route leaves out nets whose pins did not change
   * - 10 to 12
     - jumpers on the edited signal nets only, with the held nets special
       and the edited clock nets kept out; held nets routed again inside
       guides made from their old wires
     - 1 router violation, 8 antenna violations at Metal3 and Metal4
   * - 13, 14
     - edited signal nets routed globally on Metal2 to Metal4
     - stopped: a jumper's Metal5 guide outside the range (DRT-0155), then
       a deprecated router option (DRT-0509)
   * - 15
     - as 13, with the router's layer range set back to Metal5 after the
       global route (the database timed and signed off below)
     - 1 short (Metal5, ``u_regs/irq_status5_hold_n`` with the held
       ``net42234``), 14 antenna violations at Metal3 and Metal4 with
       cumulative ratios of 202 to 369 against 200; keeping the nets off
       Metal5 did not help, and the misses are on long nets on whatever
       layers they ran
   * - 16
     - as 12 (jumpers on the edited signal nets, Metal2 to Metal5), with
       ``eco/pos_clip/free_nets.txt``; the committed flow
     - 0 router violations, 8 antenna violations at Metal3 and Metal4
       (cumulative ratios 236 to 382), on lane 1's and lane 2's position
       clip nets and six register block nets

A seventeenth pass put a spare ``sg13g2_buf_4`` on each edited net of over
250 um (57 of them, 123 spare cells in all). It routed with 0 router
violations but left 11 antenna violations, since the buffers nearest the
nets' middles were themselves far off; it was not kept.

Passes 9 to 16 used the edits committed at a11b2ec. Pass 15 ran
``flow/metal_eco.tcl`` of commit 85baea1 with the Metal2-to-Metal4 setting
that that commit removed again; pass 16 ran the script of 85baea1 itself,
with the held nets of ``eco/pos_clip/free_nets.txt`` and ``net42234``, the
net of pass 15's short. The plan committed at f347531 and later differs
from a11b2ec's in the leaves of six flops, and has not been routed.

Pass 15's report:

.. code-block:: text

   Edits: 66 new nets, 286 pins connected, 238 nets routed, 9 tie nets removed
   Cells moved or added 0, removed 0; untouched nets rerouted 0; supply wiring unchanged
   Router violations 1; antenna violations 14; edited nets without wires 0

Timing of pass 15's database
----------------------------

Pass 15's database was finished (report, GDS) and timed with the sign-off's
extraction (``make final-timing``). Every edge and corner of the shift mode
and the fast and typical corners of the functional mode meet; the slow
functional corner misses on four cfg_clk endpoints fed from core_clk flops:

.. code-block:: text

   wns max -1.932
   tns max -3.591
       -1.932  spare_c47_sdfrbpq_1_1/Q               u_regs/cfg_irq$_SDFF_PN0_/D
       -1.333  u_core_reset_sync/stage2$_DFF_P_/Q    u_regs/s_axi_rdata[0]$_SDFFE_PN0P_/D
       -0.223  u_core_reset_sync/stage2$_DFF_P_/Q    u_regs/s_axi_rdata[1]$_SDFFE_PN0P_/D
       -0.104  u_lane3/bank_ack_error$_SDFFE_PN0P_/Q u_regs/s_axi_rdata[5]$_SDFFE_PN0P_/D
   hold at the fast corner +0.081 ns (functional), +0.086 ns (shift)

The worst path is lane 3's clip_s9 through the four-lane OR and the stretch
into IRQ_STATUS[5]'s next value and on to ``cfg_irq``. It has 8.4 ns, one
core_clk period, and takes 9.2 ns, most of it in two weak cells driving
long wires:

.. code-block:: text

   fanout  cap(pF)  slew   delay   time
        2    0.264  3.373  2.999  16.396 ^ spare_c37_nor2_1_0/Y (sg13g2_nor2_1)
        1    0.109  1.663  2.441  18.836 v spare_c61_a21oi_1_0/Y (sg13g2_a21oi_1)

``spare_c37_nor2_1_0`` sits 270 um from the rest of its cluster, and the
interrupt's AOI21 another 450 um away. The read data misses are the same
kind: release 1.3's D net of ``s_axi_rdata[0]`` now runs 316 um to an
inverter in spare_c36 and on 700 um to a NOR2 in spare_c60 and back.

Sign-off of pass 15's database
------------------------------

``signoff run signoff/dordogne_bge_metal.toml -j 6`` on pass 15's finished
database (changed RTL synthesized as ``files.synth``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 72 s
   FAIL  antenna      0 of 1 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  crossings    4 of 4 items passed, 240 s
   PASS  frozen       4 of 4 items passed, 315 s
   PASS  bench        17 of 17 items passed, 403 s
   FAIL  electrical   9 of 19 items passed, 483 s
           fail slew/func/slow_1p08V_125C: 26 pins over; worst spare_c37_sdfrbpq_1_0/D 3.384 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_regs/place38324/X 302.6 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_3_1__f_core_gate_1_drive_tap_14_out/X 9 (at most 8)
   FAIL  slack        29 of 30 items passed, 484 s
   PASS  power        4 of 4 items passed, 706 s
   FAIL  lvs          10 of 11 items passed, 858 s
           fail shorts: 1 shorts: net42234 [...] with u_regs/irq_status5_hold_n [...]
   PASS  clocks       13 of 13 items passed, 1039 s
   FAIL  routing      4 of 6 items passed, 1724 s
           fail shorts: 1 shorts: net42234 to u_regs/irq_status5_hold_n on Metal5 at 1481.180 1065.540 um
   PASS  ir           2 of 2 items passed, 2123 s
   PASS  gatesim      24 of 24 items passed, 2194 s
   PASS  mutants      2 of 2 items passed, 2398 s
   PASS  rtl          7 of 7 items passed, 2537 s
   PASS  drc          3 of 3 items passed, 2950 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dordogne_bge_metal: run once with --record, and commit it
   SIGNOFF FAIL dordogne_bge_metal (not signed off): 25 passed; failed: routing, antenna, lvs, slack, electrical, record; not applicable: rebuilt, levels, faults

The frozen check's four kept items (base layers, pins, pin order, outline)
pass, so the stage changed no cell and no supply shape. The LVS short is the
router's short of pass 15, which pass 16 no longer has. The fanout misses are
the plan's: it counted a clock leaf's flops and clock gates but not the
tree's dummy loads (``clkload*``), and gave six leaves a ninth load. The
plan now counts every load on a leaf (``eco/pos_clip/edits.tsv`` changed
for six flops); that plan was not routed.

The project's own checks on the same database: the scan flush shifts all
eight chains cleanly (lengths 876, 870, 866, 870, 866, 871, 871 and 487, 2,628
shift cycles, 117 spare flops still tied low off the chains) and matches the
chain list that the plan writes with each new flop in front of its follower.
The clock report with the new flops on their leaves reads core_clk
insertion 2.628 ns (route-10: 2.623) and skew 0.572 ns (0.569), cfg_clk
2.398 ns and 0.062 ns, gate inputs spread 0.070 ns, 93.7% of the core_clk
flops behind the regional gates, and every SRAM ahead of its first DOUT
capture by 0.079 ns or more. The gate enable report, the reset simulation
and the floorplan check were not run on it.

The plan by place (passes 18 to 25)
-----------------------------------

Pass 15 showed that the misses came from the plan's geometry, so the plan
was rewritten to choose each cell by its place (``eco/pos_clip/plan.py``;
the method is in the implementation notes, "Metal-only change (release
1.4)"). Each cell moves to the free spare of its function that makes its
nets shortest, weighted by how weak the driver is and how little slack the
path has; two cells of one function swap places when that helps; an
inverter may also be a NOR2 or AOI21 and a NAND2 an AOI21 or OAI21, with the
other inputs on their ties; read data bits 0, 1 and 5 take one MUX2 each;
loads more than 350 um from the rest of their net are reached through
repeater chains over free spare ``sg13g2_buf_4`` cells (and XOR2 or MUX2
cells off the critical paths). Plans were compared before routing with
``make metal-estimate`` (the edits in memory on route-10's database,
placement parasitics, slow corner), and the promising ones routed. Passes 18
to 20 ran the stage script on the development plans (``run_metal`` with the
edits given directly); passes 21 to 24 ran ``make run-metal`` itself, which
runs the plan again and compares it with the committed edits.

.. list-table::
   :header-rows: 1

   * - pass
     - plan
     - spare cells
     - global route: antenna, jumpers, left
     - after detailed routing
   * - 18
     - by place, a spare buffer after each x1 driver of a long net
     - 87
     - 8, 5, 3
     - 2 router violations; 4 antenna (``net14760``, ``u_regs/net36829``,
       ``u_regs/_0545_``, ``u_regs/irq_enable5_d``)
   * - 19
     - repeater chains, functions on other kinds, swaps, muxes in the read
       data paths
     - 91
     - 8, 3, 5
     - 3 router; 3 antenna (``net14760``, ``u_regs/net36374``,
       ``u_regs/irq_enable[5]``)
   * - 20
     - critical paths weighted, XOR2 and MUX2 repeaters
     - 96
     - 7, 5, 2
     - 4 router; 2 antenna (``net14760`` 220.5, ``u_regs/net36374`` 244.1,
       both existing nets with a long new branch)
   * - 21
     - an existing net's branch weighs 6 (from 2)
     - 90
     - 5, 3, 2
     - 0 router; 2 antenna (``u_regs/irq_read5``, ``u_regs/id_read``, new
       nets of 665 and 574 um across the register block with no repeater in
       reach)
   * - 22
     - those two named ``short`` in ``avoid.txt``: split from 175 um, ahead
       of the other nets
     - 87
     - 2, 2, 0
     - 0 router; 1 antenna: ``u_regs/irq_read_n_r00``, 373 um from a
       repeater into a NOR2 input, cumulative ratio 217.63 against 200 at
       Metal4
   * - 23
     - as 22; the jumper repair given ``-ratio_margin 20``
     - 87
     - 2, 2, 0
     - the same: the margin found no further net at global route, and was
       not kept
   * - 24
     - the interrupt read's term and the ID decode beside the interrupt
       registers, inverting repeater pairs, a shorter last hop in the
       register block
     - 90
     - 2, 1, 1
     - pass 1: 11 router; 3 antenna (``u_regs/_0545_``,
       ``u_regs/bus_state[6]``, ``u_lane0/u_normalizer/position_clip_s6``);
       stopped in pass 2
   * - 25
     - pass 22's plan, and ``u_regs/irq_read_n_r00`` named ``gate`` in
       ``avoid.txt``: the free spare ``sg13g2_buf_4`` 114 um beyond its NOR2
       takes the net on its input as a second gate (commit fd69992)
     - 88
     - 2, 2, 0
     - 0 router, 0 antenna: the stage passes

A pass 20b with 300 um hops took 108 cells and stayed at 18 violations in
the router's stubborn-tile passes, and a trial of pass 22's plan with
``-ratio_margin 60`` found the same two nets at global route; both were
stopped. Passes 24 and 20b were also stopped by hand.

The last violation of passes 22 and 23 is on a net that the register block
cannot shorten: its interrupt and ID logic sit in the clusters on either
side of the block, about 400 um apart, and three nets cross between them
(``u_regs/irq_read_n``, ``u_regs/irq_read5``, ``u_regs/id_read``) over the
two spare buffers in the rows between. Moving the crossings elsewhere (pass
24) moved the misses with them. The charge that a net's metal collects
during etch is shared by every gate on it, so pass 25 hangs the net also on
the input of a free spare next to its far end; that spare's other inputs
stay tied and its output open, like any spare in reserve. The plan of pass
25 is the release's: 88 spare cells, 65 of them logic, 22 repeaters (16
``sg13g2_buf_4``, 3 XOR2, 3 MUX2) and one antenna load, and 23 pins moved.
Spare cells left, tie cells not counted:

.. list-table::
   :header-rows: 1

   * - region
     - before
     - used
     - left
   * - lane0
     - 120
     - 20
     - 100
   * - lane1
     - 80
     - 10
     - 70
   * - lane2
     - 110
     - 12
     - 98
   * - lane3
     - 110
     - 15
     - 95
   * - rls
     - 180
     - 6
     - 174
   * - regs
     - 10
     - 3
     - 7
   * - column
     - 60
     - 22
     - 38
   * - ungated
     - 10
     - 0
     - 10
   * - total
     - 680
     - 88
     - 592

Pass 22's estimate before routing (``make metal-estimate``, slow corner,
placement parasitics): read data bit 5 +0.432 ns, bit 1 +0.515 ns, bit 0
+0.741 ns, ``cfg_irq`` +1.142 ns, every new flop +1.7 ns or more; route-10
itself reads -0.073 ns on one core_clk path under this estimate, which the
sign-off extraction passes. The unrouted edits pass equiv and structure
against the changed RTL.

.. image:: metal-1.png
   :width: 450

The release run's database (pass 25's plan, commit fd69992), cells
coloured by unit as in the README's picture, the
spare cells in use in yellow (drawn 8 um larger than they are) and the
unused ones in magenta (``scripts/layout_dump.tcl`` with
``BGE_SPARES_USED=eco/pos_clip/spares_used.tsv``, and
``scripts/layout_picture.py``).

Sign-off of pass 23's database
------------------------------

Pass 23's database (pass 22's plan; its stage run failed only on the one
antenna violation) was finished (report, GDS) in a development variant and
signed off with ``signoff run signoff/dordogne_bge_metal.toml -j 8``, with
the six pending rows of pass 15 still in ``signoff/pending``:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 155 s
           fail pending/*: nothing fails under the pending row dordogne_bge_metal:slack: remove the row
   FAIL  electrical   19 of 20 items passed, 155 s
           fail pending/*: nothing fails under the pending row dordogne_bge_metal:electrical: remove the row
   FAIL  lvs          11 of 12 items passed, 972 s
           fail pending/*: nothing fails under the pending row dordogne_bge_metal:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 1116 s
           fail pending/*: nothing fails under the pending row dordogne_bge_metal:routing: remove the row
           fail nets: 1 nets break an antenna rule: u_regs/irq_read_n_r00 on Metal4 at spare_c61_nor2_1_0/A (ratio 217.63, at most 200.00)
   PASS  drc          3 of 3 items passed, 2499 s
   SIGNOFF FAIL dordogne_bge_metal (not signed off): 25 passed; failed: routing, lvs, slack, electrical; open: antenna, record; not applicable: rebuilt, levels, faults

Slack, electrical, lvs and routing fail only because their pending rows
found nothing to fail: the plan by place closed them. The antenna check
names the same net as the stage. Equiv, rtl, gatesim (24 of 24), frozen,
clocks, crossings, power, ir, drc, structure, bench, coverage and mutants
pass. The scan flush on the same database shifts all eight chains cleanly
(875, 871, 866, 869, 867, 871, 871 and 487 flops, 2,625 shift cycles)
against the plan's chain list.

Pass 25's database, timed by ``make run-metal`` with the sign-off's
extraction: the slow functional corner's worst setup is route-10's own SRAM
path, +0.069 ns; on cfg_clk the changed endpoints read ``cfg_irq`` +0.399
ns, read data bit 5 +0.543 ns, bit 1 +0.826 ns and bit 0 +1.093 ns (pass
15: -1.932, -0.104, -0.223 and -1.333 ns). Hold at the fast corner is
+0.062 ns in both modes, on the scan input after a new flop
(``spare_c53_sdfrbpq_1_1`` to ``u_lane1/gain_b_enable``); route-10 read
+0.077 ns.

Cause and what changed
----------------------

A cluster's four rows can lie up to 240 um from its centre, so taking a
circuit from one cluster did not keep it short, and the misses of passes 1
to 17 were on edited nets of 300 um and more driven by single spare gates.
The router violations were solved by routing held nets again inside guides
made from their old wires. Choosing every cell by place, with repeaters on
the long nets, closed setup (pass 15's -1.932 ns became +0.399 ns), slew,
capacitance and fanout, and took the antenna misses from 8 to 1; the last
one, in the register block where spares are fewest, took a second gate.

The release run
---------------

In a fresh clone with ``build/`` a link to an empty folder, ``make spares
FLOW_VARIANT=eco NUM_CORES=8`` at commit 2c637e7 built release 1.3's stages
from synthesis to the spares stage (22:51 to 00:29); ``6_final.odb``,
``6_final.def``, ``6_final.v`` and ``spares.tsv`` came out with route-10's
SHA-256; the GDS was not compared again (in run spares-2 it differed only
in its record dates). The
clone was brought to commit fd69992, whose inputs to those stages are the
same files, and ``make signoff NUM_CORES=8`` (01:44 to 02:46) kept them by
content hash, synthesized the changed RTL and ran the metal stage, which
ran the plan again (the same edits as committed) and routed in one pass:

.. code-block:: text

   Edits: 87 new nets, 331 pins connected, 296 nets routed, 8 tie nets removed
   Cells moved or added 0, removed 0; untouched nets rerouted 0; supply wiring unchanged
   Router violations 0; antenna violations 0; edited nets without wires 0

The sign-off, ``signoff run signoff/dordogne_bge_metal.toml -D
variant=metal -j 8 --record``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 212 s
   PASS  slack        30 of 30 items passed, 220 s
   PASS  frozen       4 of 4 items passed, 319 s
   PASS  clocks       13 of 13 items passed, 347 s
   PASS  lvs          11 of 11 items passed, 822 s
   PASS  routing      6 of 6 items passed, 1157 s
   PASS  gatesim      24 of 24 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 2443 s
   SIGNOFF PASS dordogne_bge_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.069 ns (release 1.3's SRAM path), hold +0.062 ns
(fast corner, the scan input after the new flop ``spare_c53_sdfrbpq_1_1``),
111.2 mW, IR drop 0.162%, 27,429 timed endpoints; frozen: cells added 0,
moved 0, resized 0, removed 8, nets routed again 300. The frozen check's own
listings of the start and final databases hold the same 247,477 instances
in the same places; the 8 are taken to be the tie cells whose nets the stage
removed once the change had taken all their loads, and a metal-only change
should read 0 (the run from an empty ``build/`` at 8746723, release-1.4,
reads 0). The project's own checks: the scan flush
(chains of 875, 871, 866, 869, 867, 871, 871 and 487 flops, 2,625 shift
cycles, 117 spare flops tied low), the reset simulation, the clock report
(core_clk 2.626 ns and 0.570 ns, cfg_clk 2.396 ns and 0.061 ns, gate inputs
0.631 to 0.700 ns, 93.7% gated, every SRAM ahead of its DOUT capture by
0.079 ns at the slow corner and 0.053 ns at the fast), the gate enable
report and the floorplan check all pass. The database is therefore not
release 1.4's from an empty ``build/`` at its commit in the strict sense:
its first stages were made from empty at 2c637e7, with the same inputs.

A trial after the release run kept those tie nets with their cells (each
loses its wire and is not routed) and ran the stage on pass 25's plan in a
development variant at 6 threads: 0 router and 0 antenna violations, and
``signoff run ... --only frozen,routing,lvs,structure`` passed all four,
with cells added, moved, removed and resized 0 and 300 nets routed again.
The stage keeps them from commit 1f5c72e on, and its full sign-off is run
release-1.4.

``signoff run signoff/dordogne_bge_metal.toml -D variant=metal -j 8
--release`` on the same database at commit 77c2091, which commits the
``--record`` run's row in ``runs/signoff.csv``: SIGNOFF PASS, 31 passed,
record 17 of 17 items (22 minutes, drc 1,007 s). ``make handoff
FLOW_VARIANT=metal`` then wrote the views from the database (integration
notes, What was checked).

