route-8: route-6's flow from a clean checkout, and an ECO that holds the routing
================================================================================

``make finish NUM_CORES=8`` in a fresh clone with an empty build at commit
005e1b4, RTL of commit 1817542. The flow is route-6's (commit 2befb0c): the
global route cleanup of route-7 and its bank-crossing rule for halved leaves
were taken out again. The one change is the port buffer fix, reduced to a
rename: the net that a buffered output leaves behind gets a name of its own,
so the tie nets of ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` no longer carry
the ports' names and the netlist no longer joins them to the ports again.
Placement came out identical to route-6's (same placed timing report); from
the tree on the run differs, since names enter the tree builder's and the
resizer's order, and global route ended with TNS -7.19 ns against route-6's
-6.31 ns. All stages ran at 8 threads.

The ECO stage was rewritten while the flow ran, on a copy of route-6's
database (variant ``ecodev``, not kept), and then run on route-8 at commits
303eeba and 6be4308 (``make eco FLOW_VARIANT=eco``). ``make signoff
NUM_CORES=8`` at commit c0b3c17 then ran the full sign-off with ``--record``
and the project's own checks on the ECO database.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-8 before the ECO
     - route-8 after the ECO
   * - placed WNS (flow's estimate)
     - -1.162
     - -1.162
     - (unchanged)
   * - WNS at global route (flow's estimate)
     - -0.639
     - -0.639, TNS -7.19
     - (unchanged)
   * - setup, sign-off extraction, flow's final timing (slow)
     - -0.133
     - +0.109
     - +0.020
   * - hold, sign-off extraction, flow's final timing
     - -0.205 slow
     - -0.157 slow, -0.040 fast
     - +0.149 slow, +0.054 fast
   * - setup and hold, sign-off run
     - -0.017 and -0.177
     - not run
     - +0.129 and +0.060
   * - slew and capacitance (sign-off)
     - 2 slew, 2 capacitance
     - 2 slew, 2 capacitance (flow's final timing)
     - none
   * - clock-pin slew at typical over 150 ps (sign-off)
     - 2 pins, 203 ps
     - (clock nets unchanged by the ECO)
     - 1 pin, 150.35 ps
   * - core_clk insertion and skew, clock report (slow)
     - 2.669 ns, 0.625 ns
     - (clock nets unchanged by the ECO)
     - 2.647 ns, 0.593 ns

The ECO
-------

The ECO of route-6's record could not repair anything, because the detailed
router reroutes every regular net that it is given: two resized cells made it
reroute all 92,441 nets. ``flow/eco_hold.tcl`` now holds every routed net
that the ECO does not edit. Its wire is detached and kept, its route guides
and its pins' access points are cleared, and a special wire with the same
segments, vias and patches stands in for it while the edited nets are
routed. The patches (the router's minimum-area rectangles) are read from the
base database's DEF, since OpenDB's path iterator leaves them out. Three
faults were met on the copy of route-6 and fixed:

- with guides left on the held nets the router stopped (DRT-0218, guide not
  connected to design), and with their old access points it stopped on
  writing its own back (DRT-0300);
- ``repair_design`` on the whole design buffered 23 nets whose fanout this
  timer counts over 8 where the sign-off counts 8 or less; it now runs on the
  slew and capacitance misses only, with every other net held;
- new cells legalized under held Metal2 could not reach their pins: 109
  violations after 64 router passes with 92 edited nets, and 27 shorts after
  three passes with 38. The stage now checks each new or resized cell's pins
  against the Metal2 shapes around them and moves a cell that cannot reach a
  pin to the nearest free sites where it can: 8 of 18 cells moved by 0.48 to
  8.52 um, and three passes left 2 spacing violations. The placer keeps its
  own grid, so a legalization with every cell locked follows the moves, or
  the fill overlaps them (DPL-0033).

On route-8 the first ECO (commit 303eeba) added one buffer on the slow net
into the RLS gate's enable flop and 7 hold buffers; the sign-off's electrical
check then still failed on lane 2's gain bank A_DOUT[3] and [2] (70.7 and
70.4 fF against 64), which ``repair_design`` had left, since it reads the
net's estimate. Commit 6be4308 gives such a net, driven by an SRAM pin, a
``sg13g2_buf_4`` beside the pin. Its ECO log:

.. code-block:: text

   ECO: setup 0.109 ns, hold -0.157 ns, 4 electrical violations before repair
   ECO: slew or capacitance misses on 3 nets: net32868 net32869 u_rls/_01528_
   [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
   ECO: buffer at u_lane2/u_gain_bank/u_macro/A_DOUT[3] (1439.2, 1288.9 um)
   ECO: buffer at u_lane2/u_gain_bank/u_macro/A_DOUT[2] (1421.5, 1288.9 um)
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   ECO access: 10 cells checked, 4 moved, 0 out of reach:
   ECO: 20 nets touched, 10 wires removed
   ECO hold: 92458 nets held, 603276 segments and 607796 vias as stand-ins
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 0 antenna violations on the routed nets
   ECO: 0 untouched nets rerouted, 0 of them clock nets

The flow's final timing with the sign-off extraction moved from +0.109 to
+0.020 ns of setup: a hold buffer on lane 1's ``charge_b_wdata[5]`` also
delays its path into ``u_charge_tracker/turn_sum[27]``.

Sign-off
--------

``make signoff NUM_CORES=8`` at commit c0b3c17, on the ECO database:

.. code-block:: text

   SIGNOFF OPEN dordogne_bge (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  clocks       11 of 13 items passed, 390 s
           fail slew/func/typ_1p20V_25C: 150.35 ps (at most 150), u_slot_tracker/inject_group[6]$_SDFF_PN0_/CLK; 1 of 6560 pins over
   PASS  slack        30 of 30 items passed, 216 s
   PASS  electrical   19 of 19 items passed, 215 s
   PASS  drc          3 of 3 items passed, 2731 s
   PASS  lvs          11 of 11 items passed, 774 s
   figures: ... power_mw=110.3 period_ns=8.4 setup_slack_ns=0.12916 hold_slack_ns=0.059715 timed_endpoints=27353
   PASS: 8 chains, 2607 shift cycles                      (scan flush)
   PASS: no control output unknown from 190.0 ns to 4825.8 ns   (reset simulation)
   GATE ENABLES PASS
   FLOORPLAN CHECK PASS
   FAIL: u_lane0/u_charge_bank/u_macro/A_CLK clocked 0.055 ns after a flop that captures its DOUT   (clock report, slow)
   core_clk insertion 2.647 ns (target 2.70), skew 0.593 ns

The one open sign-off item is a leaf of the tree: ``clock_slew_sibling_20``, a
``sg13g2_buf_16`` made by the leaf halving, drives three flops of the slot
tracker at y = 990 and 1,009 um and one at y = 1,414 um, across lane 2's
gain bank, 363 um from the buffer. The halving splits a leaf by count, not by
place. The ECO may not edit clock nets, so it stays open (signoff/pending).
The clock report's one failure, lane 0's charge bank clocked 0.055 ns after
the earliest of its DOUT capture flops, is against the plan's rule; that
read path meets setup by 0.26 ns at the slow corner (flow's timing with the
sign-off extraction).

``signoff run signoff/dordogne_bge.toml -D variant=eco --release`` on the
same database (6 threads):

.. code-block:: text

   SIGNOFF FAIL dordogne_bge (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s

.. image:: route-8.png
