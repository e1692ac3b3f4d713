route-10: release 1.3 from an empty build, with spare cells and decap
=====================================================================

``make signoff NUM_CORES=8`` from an empty ``build/`` at commit 71b89ff, in
a fresh clone, with nothing else changing its inputs. It started at 13:06
and ended at 15:52 without an error. RTL of commit 1817542, the placement, tree and routes of
route-9's flow, the ECO reading the sign-off extraction before its
constraints, and the spares stage of spares-1. All stages ran at 8 threads.

Stages
------

Synthesis to placement took 9 minutes, the tree 6, global route 16,
detailed route 58, the finish 6, the ECO (two passes, with its finish) 11
and the spares stage (with its finish and both modes' timing at three
corners) 13, so the flow was done at 15:04. The base variant's databases came out
byte for byte as route-9's: ``3_place.odb``, ``4_cts.odb``,
``5_route.odb`` and ``6_final.odb`` have the same SHA-256 as route-9's
(``5_1_grt.odb`` differs, the routed database after it does not). The ECO's
database ``6_eco.odb`` is the same as the one made from route-9's base
database with the same ECO in the development checkout.

The ECO
-------

The ECO now reads the sign-off extraction first and the flow's constraints
after it, so the port budgets count from the routed clock arrival. Before
repair it read setup -0.351 ns and hold -0.143 ns with 11 slew and
capacitance misses, as on route-9. Hold repair then found 13 endpoints where
route-9's ECO had found 11; with route-9's reading, scan input paths such as
``scan_in[3]`` were timed against a budget that the tree stage's SDC had
placed 0.088 ns off. It ran in two passes as on route-9 (a diode at the
hold cell on ``tap_q[22]``, two held nets routed again), 35 nets touched, no
router or antenna violation, none of the other 92,610 routed nets changed.
The worst hold at the fast corner is now lane 1's charge bank address
(+0.077 ns); ``scan_in[3]`` has more (route-9: +0.069 ns, the worst).

Spares and decap
----------------

The stage ran in one pass, as in spares-1's last trial:

.. code-block:: text

   spare coverage: largest distance from a row point to a cluster 189.7 um at (1885.1, 376.1), limit 200 um
   region     clusters  cells
   lane0            12    168
   lane1             8    112
   lane2            11    154
   lane3            11    154
   rls              18    252
   regs              1     14
   column            6     84
   ungated           1     14
   total            68    952
   Start: 147071 fill cells removed; 107242 decap cells added
   Tie nets: 272, unrouted 0; router violations 0; antenna violations 0
   Start cells moved 0, removed 0; start nets rerouted or reconnected 0

The 952 cells are 136 ``sg13g2_sdfrbpq_1``, 68 each of the mux, XOR, NAND,
NOR, AOI21, OAI21, inverter and ``sg13g2_buf_4``, and 272 ``sg13g2_tielo``,
1.0% of the 92,733 instances of the ECO's database (fill aside). Decap:

.. list-table::
   :header-rows: 1

   * - region or zone
     - decap cells
     - area (um2)
   * - lane 0
     - 18,217
     - 223,919
   * - lane 1
     - 15,126
     - 184,617
   * - lane 2
     - 13,839
     - 167,536
   * - lane 3
     - 19,491
     - 238,995
   * - RLS engine
     - 24,536
     - 285,287
   * - register block and slot tracker
     - 2,674
     - 31,371
   * - central column
     - 9,331
     - 104,756
   * - ungated logic
     - 4,028
     - 49,461
   * - total (93,258 ``sg13g2_decap_8``, 13,984 ``sg13g2_decap_4``)
     - 107,242
     - 1,285,942
   * - of which beside the trunk, gates and clock muxes
     - 9,092
     - 109,194
   * - beside the SRAMs
     - 28,559
     - 358,368
   * - beside the lanes' first stages
     - 2,001
     - 24,304

Every gap that a decap fits and whose Metal1 keeps clear of the routed nets
took one, so the zones set only the order. The sign-off's power on the
workload is 110.97 mW (route-9: 110.89 mW; leakage 0.099 mW), and its static
drop 0.162% on VDD and 0.160% on VSS (route-9: 0.136% and 0.155%).

Timing, flow against sign-off
-----------------------------

The flow's final timing (``make final-timing``: the platform's cell views,
the sign-off extraction, then the mode's SDC, one session a mode and
corner) against the sign-off run's slack items on the same database, in ns.
Start and end points are the same in every line; the sign-off prints five
significant digits, so the differences, at most 0.4 ps, are its rounding:

.. code-block:: text

   setup/func/fast_1p32V_m40C         flow   +1.897027  sign-off   +1.897000   +0.027 ps  smp_turn to u_slot_tracker/turn_in$_SDFF_PN0_/D
   output_setup/func/fast_1p32V_m40C  flow   +3.638304  sign-off   +3.638300   +0.004 ps  u_lane0/output_open$_SDFF_PN0_/Q to fb_pos[5]
   hold/func/fast_1p32V_m40C          flow   +0.077453  sign-off   +0.077453   +0.000 ps  u_lane1/charge_a_addr[0]$_DFF_P_/Q to u_lane1/u_charge_bank/u_macro/A_ADDR[0]
   output_hold/func/fast_1p32V_m40C   flow   +0.152863  sign-off   +0.152860   +0.003 ps  u_lane0/position_s9[9]$_SDFF_PN0_/Q to fb_pos[9]
   setup/func/slow_1p08V_125C         flow   +0.068908  sign-off   +0.068908   +0.000 ps  u_lane1/u_charge_bank/u_macro/A_DOUT[2] to u_lane1/charge_word_s4[2]$_DFF_P_/D
   output_setup/func/slow_1p08V_125C  flow   +2.556408  sign-off   +2.556400   +0.008 ps  u_rls/state_ack_rdata[23]$_SDFFE_PN0P_/Q to scan_out[2]
   hold/func/slow_1p08V_125C          flow   +0.109869  sign-off   +0.109870   -0.001 ps  u_lane0/charge_b_wdata[29]$_DFF_P_/Q to u_lane0/u_charge_bank/u_macro/B_DIN[29]
   output_hold/func/slow_1p08V_125C   flow   +0.395497  sign-off   +0.395500   -0.003 ps  u_lane0/position_s9[14]$_SDFF_PN0_/Q to fb_pos[14]
   setup/func/typ_1p20V_25C           flow   +1.474325  sign-off   +1.474300   +0.025 ps  smp_turn to u_slot_tracker/turn_in$_SDFF_PN0_/D
   output_setup/func/typ_1p20V_25C    flow   +3.251301  sign-off   +3.251300   +0.001 ps  u_lane0/output_open$_SDFF_PN0_/Q to fb_pos[5]
   hold/func/typ_1p20V_25C            flow   +0.099027  sign-off   +0.099027   +0.000 ps  u_lane0/charge_b_wdata[29]$_DFF_P_/Q to u_lane0/u_charge_bank/u_macro/B_DIN[29]
   output_hold/func/typ_1p20V_25C     flow   +0.246341  sign-off   +0.246340   +0.001 ps  u_lane0/position_s9[14]$_SDFF_PN0_/Q to fb_pos[14]
   setup/shift/fast_1p32V_m40C        flow  +20.013065  sign-off  +20.013000   +0.065 ps  cfg_rst_n to u_lane3/charge_b_enable$_SDFF_PN0_/D
   output_setup/shift/fast_1p32V_m40C flow  +22.008818  sign-off  +22.009000   -0.182 ps  u_rls/state_ack_rdata[23]$_SDFFE_PN0P_/Q to scan_out[2]
   hold/shift/fast_1p32V_m40C         flow   +0.086511  sign-off   +0.086511   +0.000 ps  u_lane1/gain_word_s6[23]$_DFF_P_/Q to u_lane1/gain_b_word[22]$_DFF_P_/SCD
   output_hold/shift/fast_1p32V_m40C  flow   +0.149690  sign-off   +0.149690   +0.000 ps  u_lane0/position_s9[9]$_SDFF_PN0_/Q to fb_pos[9]
   setup/shift/slow_1p08V_125C        flow  +15.225981  sign-off  +15.226000   -0.019 ps  cfg_rst_n to u_lane3/charge_b_enable$_SDFF_PN0_/D
   output_setup/shift/slow_1p08V_125C flow  +20.574772  sign-off  +20.575000   -0.228 ps  u_rls/state_ack_rdata[23]$_SDFFE_PN0P_/Q to scan_out[2]
   hold/shift/slow_1p08V_125C         flow   +0.269178  sign-off   +0.269180   -0.002 ps  u_lane0/active_s7$_SDFF_PN0_/Q to u_rls/u_multiplier_a/sum_q[44]$_DFF_P_/SCD
   output_hold/shift/slow_1p08V_125C  flow   +0.389678  sign-off   +0.389680   -0.002 ps  u_lane0/position_s9[14]$_SDFF_PN0_/Q to fb_pos[14]
   setup/shift/typ_1p20V_25C          flow  +18.266361  sign-off  +18.266000   +0.361 ps  cfg_rst_n to u_lane3/charge_b_enable$_SDFF_PN0_/D
   output_setup/shift/typ_1p20V_25C   flow  +21.485102  sign-off  +21.485000   +0.102 ps  u_rls/state_ack_rdata[23]$_SDFFE_PN0P_/Q to scan_out[2]
   hold/shift/typ_1p20V_25C           flow   +0.168828  sign-off   +0.168830   -0.002 ps  u_lane0/active_s7$_SDFF_PN0_/Q to u_rls/u_multiplier_a/sum_q[44]$_DFF_P_/SCD
   output_hold/shift/typ_1p20V_25C    flow   +0.242192  sign-off   +0.242190   +0.002 ps  u_lane0/position_s9[14]$_SDFF_PN0_/Q to fb_pos[14]

Sign-off
--------

``signoff run signoff/dordogne_bge.toml -D variant=eco --record`` (run by
``make signoff``): SIGNOFF PASS, 30 passed, frozen among them; not
applicable: rebuilt, levels, faults, record. Setup +0.068908 ns and hold
+0.077453 ns (fast corner, ``u_lane1/charge_a_addr[0]`` to lane 1's charge
bank ``A_ADDR[0]``), clock-pin slew at most 47.152 ps at the typical corner,
drc 3 of 3 (2,595 s), lvs 11 of 11 (247,477 instances compared), structure 7
of 7 with no entry for the spares, equiv 6 of 6 (6,565 registers, the spare
flops among them), gatesim 24 of 24, power 110.97 mW, ir 0.162% and 0.160%.
The frozen check against ``6_eco.odb`` passed all eight items, with
``cells_added`` 952, ``cells_moved`` 0, ``cells_removed`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 272, which are the new tie nets;
the spares stage's own comparison found no net of the ECO's database with
other wiring or pins. ``runs/signoff.csv`` holds the figures.

The project's own checks in the same run: scan flush PASS (8 chains of
6,558 flops, 2,607 shift cycles; the two synchronizer first stages and 136
spare flops tied low off the chains), reset simulation PASS, clock report
PASS (core_clk insertion 2.623 ns, skew 0.569 ns, gate inputs 0.631 to
0.700 ns, 93.7% gated, every SRAM ahead of its DOUT capture flops by
0.079 ns at the slow corner and 0.053 ns at the fast corner, all as on
route-9), gate enable report PASS, floorplan check PASS.

``signoff run signoff/dordogne_bge.toml -D variant=eco --release`` on the
same database at commit 1b4dbf2, which records the figures, at 12 threads
(15:53 to 16:17): SIGNOFF PASS, 31 passed; record passed (17 of 17 items).

The scan flush and the floorplan check take a flop off the chains as a spare
only when its name starts with ``spare_`` and its clock, reset and scan
enable are driven by tie-low cells. On a copy of route-10's database with
``spare_c00_sdfrbpq_1_0``'s clock moved to a leaf net of the tree, both
failed: ``FAIL: scan flop spare_c00_sdfrbpq_1_0 is on no chain`` (floorplan
check) and ``FAIL: flop spare_c00_sdfrbpq_1_0 (sg13g2_sdfrbpq_1) is on no
chain`` (scan flush).

A second checkout
-----------------

A clone of commit 71b89ff at another path (``/work/rel13b``), given a
``build/`` with a copy of route-10's stage stamps and nothing else, kept
every stage:

.. code-block:: text

   $ make spares FLOW_VARIANT=eco NUM_CORES=8
   synth: inputs unchanged, kept
   floorplan: inputs unchanged, kept
   global_place: inputs unchanged, kept
   place: inputs unchanged, kept
   cts: inputs unchanged, kept
   grt: inputs unchanged, kept
   route: inputs unchanged, kept
   finish: inputs unchanged, kept
   eco: inputs unchanged, kept
   spares: inputs unchanged, kept

With one line appended to ``flow/spares.tcl`` in that clone, the same
command kept every stage up to the ECO and started the spares stage again
(which then stopped, since that ``build/`` held no databases).

Not checked
-----------

The flow's own final report (ORFS, with its own feed points) reads the worst
VDD drop as 17.89% (route-9: 7.26%), at the west core edge near
(12, 1572 um), with the average drop unchanged; the sign-off's ir check
reads 0.162%. The cause of the flow's figure was not traced. The
``first_stage`` zone and the decap's Metal1 margin were judged by the
sign-off's drc alone, with no separate check. ``flow/spares.tcl`` opens
with a comment that still describes the first placement rule (each cell
alone, tied pins reachable); the rules are those of its ``spare_place``
procedure and of doc/implementation.rst. The comment is left as it is,
because the file is an input of the release's stages.

Traces made after the release
-----------------------------

The IR figures were traced on copies of route-9's and route-10's final
databases, with analyze_power_grid run as the flow's final report runs it
(slow corner, the pins as sources, each run's own SPEF). The reruns repeat
the logged figures exactly:

.. list-table::
   :header-rows: 1

   * - database
     - VDD worst
     - at
   * - route-9
     - 87.1 mV, 7.26%
     - FILLER_386_854 (420.48, 1474.20 um), a rail fed by one strap
   * - route-10
     - 215 mV, 17.89%
     - decap_105360 (11.77, 1571.88 um)
   * - route-10 with every decap cell deleted in memory
     - 87.1 mV, 7.25%
     - as route-9

Both databases have the same 66,491 VDD and VSS shapes and vias and the same
supply pins, every decap and spare cell has VDD on VDD and VSS on VSS, PSM
reports every shape of both nets connected, and the stub's current is
0.26 mA in both. What differs is PSM's model of the rail. It merges each
Metal1 rail with the Metal1 supply pins of the cells on it and slices the
polygon at every pin edge. Where a decap_8 pin stub overlaps a neighbour's
stub by 5 nm, the slice is 5 nm wide, and PSM puts a 387 ohm resistor in
series with the rail there (``R=386.95`` between decap_105369 and
``_3830_`` beside the via at 61.48 um). The west 51 um of the rail at
y = 1572.48 um then reads 1,018 ohm to its via stack instead of 235 ohm,
while the real rail is an unbroken 0.44 um Metal1 line with the pin metal in
parallel. VDD Metal1 resistors over 200 ohm number 428 on route-9 and 1,951
on route-10. The report also takes Metal1 at 1.367 ohm a square, the
platform's estimate, against the technology LEF's 0.135; with the LEF's
values it reads 1.54% and 2.20%.

The sign-off's ir rise from 0.136% to 0.162% on VDD has the same cause: with
the decap deleted it reads 0.13% again. Its netlist has a 38 ohm slice
between decap_17419 and spare_c53_nand2_1_0 beside the worst point's west
via stack (core_gate_1_drive_east), and the spare cells add 0.19 uW. Neither
figure is a fault of the design, and no metal change is needed: a change on
Metal1 to Metal5 would only move the slices. The flow's report is not used
for sign-off, and its IR figure is not quoted as one.

The opening comment of ``flow/spares.tcl`` was corrected to the placement
rules that the stage uses (commit a11b2ec). The spares stage then ran again
from route-10's ECO database in a clone whose ``build/`` held route-10's
stamps, base and ECO stages kept, at 8 threads. Its ``6_1_fill.odb``,
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``spares.tsv`` are
route-10's byte for byte. ``6_final.gds`` differs in 2,040 bytes, all in the
creation and modification dates of its library and cell records; KLayout's
layout comparison of the two files finds the same 339 cells with the same
geometry.
