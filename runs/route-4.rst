route-4: second full pass, on the floorplan of place-6
======================================================

The RTL of commit e6ea451 (the freeze), with the flow of commit 433adb7,
through placement (place-6), the scripted trunk and leaf trees, repair, the
stock global route stage with incremental repair and antenna repair, detailed
routing to convergence, antenna repair after it, fill cells and GDS. All
stages from the tree on ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - placed WNS, TNS (ns)
     - -1.272, -82.7
     - -0.101, -0.88
   * - after the tree and repair: setup WNS (ns), hold buffers
     - -0.005, 907
     - +0.033, 1,185
   * - core_clk and cfg_clk insertion (ns)
     - 3.33 and 3.27
     - 3.24 and 3.23 (final database)
   * - skew, gate inputs, gated flops
     - 0.428 ns, 27 ps, 93.2%
     - 0.439 ns, 26 ps, 93.7%
   * - global route overflow, wire
     - 27,215 after 15 iterations
     - 0 in the first pass (70 s), 6.06 m
   * - at global route after repair: WNS, TNS, hold (ns)
     - -4.100, -879, -1.855
     - -0.398, -3.23, +0.067
   * - diodes
     - none (repair off)
     - 308 at global route, 167 after detailed route
   * - detailed route
     - 64,849 violations after two passes (capped)
     - 0 after 21 iterations, then 0 after each antenna round

.. code-block:: text

   Metal2          518849        161594           31.14%             0 /  0 /  0
   Metal3          666560        274245           41.14%             0 /  0 /  0
   Metal4          675314         66990            9.92%             0 /  0 /  0
   Metal5          740030        138220           18.68%             0 /  0 /  0

   [INFO DRT-0199]   Number of violations = 37551.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 16545.    (iteration 2, 14,755 on Metal2)
   [INFO DRT-0199]   Number of violations = 41.       (iteration 6)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 21)
   [INFO GRT-0012] Found 76 antenna violations.
   [INFO GRT-0015] Inserted 166 diodes.

Detailed routing took about 75 minutes in all, most of it in the first three
iterations, whose violations were Metal2 shorts and spacing faults. While it
ran we tried stricter global-route adjustments (0.6, 0.45, 0.15, 0.15 in
place of 0.3, 0.25, 0.1, 0.1) on a copy of the tree's database, to take load
off Metal2. That global route still had overflow after 26 extra iterations,
and we stopped it once the main route had converged.

.. image:: route-4.png

Sign-off on the routed database
-------------------------------

The full ``signoff run`` on this GDS and database, both modes, slow, typical
and fast corners (47 minutes at 10 cores). Against route-3, antenna,
crossings, routing, lvs and drc now pass; they failed only on their pending
rows, which named route-3's misses and have been removed. The rtl check could
not pair the RLS engine's merged tag pipelines (1,191 registers left
unmatched) and passes once they are listed under ``[[retimed]]``.

.. code-block:: text

   FAIL  antenna      fail pending/nets: nothing fails under the pending row
   FAIL  crossings    fail pending/unlisted/func: nothing fails under the pending row
   FAIL  routing      fail pending/*: nothing fails under the pending row
   FAIL  lvs          fail pending/*: nothing fails under the pending row
   FAIL  drc          3 of 4 items passed, 2827 s; fail pending/*: nothing fails under the pending row
   FAIL  rtl          1 of 140 outputs differ from the RTL: s_axi_awready; 1192 of 6563 registers' next states differ
   OPEN  slack, clocks, electrical, record
   figures: power_mw=107.7 setup_slack_ns=-1.358 hold_slack_ns=0.019075 wire_length_um=4.7167e+06

With the sign-off extraction the slow-corner setup slack is -1.358 ns on the
core reset into lane 2's bank controls, which ORFS's own extraction put at
-0.746 ns. The electrical misses are the test_mode net (124 loads on the
input port, never buffered because the flow holds it by case analysis,
4.7 ns of slew) and a few long flop outputs over 300 fF. The scan flush
passes on this database (8 chains, 6,558 flops, 2,604 shift cycles), and
the clock report fails on insertion only (3.24 and 3.23 ns).

Timing ECO
----------

``make eco FLOW_VARIANT=eco`` repairs route-4's final database against the
sign-off run's own extraction (slow and fast SPEF) and routes the edited nets
again. Four forms were run; each was judged by the sign-off's parasitics,
slack, clocks, electrical and routing checks on its result.

.. list-table::
   :header-rows: 1

   * - form
     - edits
     - setup, hold after the ECO (sign-off, ns)
     - trunk nets
   * - 1: setup, hold (0.03 ns margins)
     - 42 resized, 42 hold buffers
     - -0.0015, -0.0046
     - core_trunk_0_out and core_trunk_1_out partly routed
   * - 2: as 1 with the routed guides read back, repair_design, 0.05 ns margins
     - 90 buffers, 40 resized, 84 hold buffers
     - -1.373, -0.021
     - four partly routed
   * - 3: as 2 without the guides, wide rule off the clock nets
     - as 2
     - -1.190, -0.027
     - core_south_2_out open at lane 0's gate
   * - 4: as 3, repair_design on test_mode alone
     - 23 buffers on test_mode, 42 resized, 83 hold buffers
     - met at every corner in both modes
     - core_south_2_out open at lane 0's gate

Form 1 met timing all but for a few picoseconds, forms 2 and 3 lost it
again, and form 4, the stage as committed, meets it: the slack check passes
on every item. Form 4 still fails parasitics and routing on the open trunk
net, and electrical on 46 slow-corner slews (the worst a bank's B_DIN at
0.99 ns against 0.595), 67 capacitances (long flop outputs, as on route-4)
and 7 scan ports that meet logic with no buffer.

A fifth form kept new cells 6 um away from the trunk's cells (two test_mode
buffers had been legalized 13 um from lane 0's gate), and left the same net
open, so the cause is not the new cells' places; it was not kept.

The general repair_design of forms 2 and 3 put 90 buffers on long
nets, whose new wires have no extracted parasitics in the ECO session, so the
timing repair took them for ideal, and they missed by 1.2 to 1.4 ns once
routed. In every form the incremental global route, which starts from scratch
in the ECO session, moved clock trunk nets, and the detailed router left one
or more of them partly routed (form 3: ``core_south_2_out (u_lane0/u_gate/
u_cell/CLK on Metal1 ... does not reach core_south_2/X)``). No ECO database
is signed off; route-4's own database is the one of record.
