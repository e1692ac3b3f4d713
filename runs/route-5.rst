route-5: first routed database of the budgeted clock tree
=========================================================

The RTL of commit 1817542 with the flow of commit 3467d5e, from an empty
build through synthesis, the floorplan, placement, the scripted trunk and
spines of cts-2 with the tree builder's local trees, global route with
incremental repair, detailed routing and GDS (``make finish``, 8 threads,
84 minutes). The flow's final-timing step then read the database with the
sign-off extraction, and a sign-off run of the parasitics, corners, slack,
clocks and electrical checks was made on it.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - cells, without ABC's buffers
     - 69,714
     - 69,444
   * - placed WNS, TNS (ns)
     - -0.101, -0.88
     - -0.136, -0.71
   * - global route overflow, wire
     - 0, 6.06 m
     - 0, 6.27 m
   * - repair at global route: WNS at the end (flow's estimate)
     - -0.398
     - -0.002
   * - detailed route
     - 0 violations after 21 iterations
     - 0 violations, and 0 after each of two antenna rounds (57 minutes)
   * - diodes
     - 308 and 167
     - 209 and 92
   * - core_clk insertion, sign-off extraction, slow (ns)
     - 3.24
     - 2.38
   * - setup, sign-off (ns)
     - -1.358
     - -0.692, 26 endpoints
   * - hold, sign-off (ns)
     - small misses at fast
     - -0.002 at slow, one endpoint
   * - clock-pin slew at typical (ps)
     - 264 on 3 pins
     - 266 on 40 pins over 150

The clock tree met its budget once routed. The per-region report with the
sign-off extraction at the slow corner:

.. code-block:: text

   region         sinks  flops srams  flop_min  flop_max   skew_ns   trunk  leaf_min  leaf_max
   cfg              486    486     0     2.180     2.252     0.072   0.707     1.473     1.546
   ungated          383    383     0     2.040     2.343     0.303   0.768     1.272     1.575
   u_lane0          809    805     4     1.979     2.380     0.437   0.670     1.274     1.710
   u_lane1          809    805     4     2.089     2.355     0.427   0.669     1.260     1.686
   u_lane2          809    805     4     2.186     2.293     0.242   0.690     1.361     1.603
   u_lane3          809    805     4     2.133     2.289     0.258   0.690     1.341     1.599
   u_rls           2472   2471     1     2.133     2.254     0.218   0.619     1.417     1.634

.. image:: route-5.png

What sign-off found
-------------------

.. code-block:: text

   FAIL  parasitics   1 of 90111 loaded nets have no or partial parasitics (unrouted or open?): core_trunk_root
   OPEN  slack        setup/func/slow_1p08V_125C: -0.69151 ns, u_cfg_reset_sync/stage2$_DFF_P_/Q to
                      u_lane0/gain_b_enable$_SDFF_PN0_/D; 26 of 13939 endpoints miss, by 4.62 ns in all
                      hold/func/slow_1p08V_125C: -0.001706 ns, u_lane1/gain_b_wdata[30]$_DFF_P_/Q to
                      u_lane1/u_gain_bank/u_macro/B_DIN[30]
   OPEN  clocks       slew/func/typ_1p20V_25C: 266.32 ps (at most 150), u_lane1/sum_s1[11]$_DFF_P_/CLK;
                      40 of 6560 pins over
   OPEN  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst u_lane1/_1506_/B 2.756 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 7 pins over; worst
                      u_slot_tracker/inject_group[8]$_SDFF_PN0_/Q 325.8 fF (at most 300),
                      u_lane2/u_gain_bank/u_macro/A_DOUT[0] 76.38 fF (at most 64)

**Parasitics.** The trunk script named the core clock mux's output net
``core_trunk_root``, the name of the root buffer. The SPEF reader took the
net's inner nodes (``core_trunk_root:15``) for pins of that instance and left
the net unannotated. The mux net is now ``core_clk_muxed``, and the script
stops if a new clock net or trunk buffer would take a name already used by
the other kind.

**Setup and the electrical misses.** The worst paths run through nets that
cross a bank row. Lane 0's cells lie west of its charge bank, in the central
column and east of the lane 1 banks, so a net from y = 745 um down to the
lane's gain bank at y = 330 um goes round lane 1's gain bank and is 967 um
long against 411 um of half perimeter. The global route makes the same
detour (1,015 um), so its length was right, but its capacitance was not. We
compared the wire capacitance of 4,000 sampled signal nets in the
global-route estimate with the sign-off extraction of the routed database:

.. list-table::
   :header-rows: 1

   * - estimated wire capacitance
     - nets
     - sign-off over estimate (sum)
   * - under 5 fF
     - 2,640
     - 0.46
   * - 5 to 20 fF
     - 659
     - 0.70
   * - 20 to 50 fF
     - 453
     - 0.95
   * - 50 to 100 fF
     - 123
     - 1.11
   * - 100 to 200 fF
     - 102
     - 1.30
   * - over 200 fF
     - 23
     - 1.16

On the worst path, ``u_lane0/place33454`` (``sg13g2_buf_1``) drove 166 fF in
the estimate and 212 fF once routed, and the ``sg13g2_nand2_1`` after it
154 fF and 213 fF, which put 1.7 ns into two stages. Repair therefore saw
this path with 0.27 ns of slack where sign-off read -0.68 ns. The same
underestimate let long flop outputs and an SRAM's DOUT pass the 20% margin
of the cap and slew repair and miss the limits once routed. The estimates
now carry 1.2 times the layer capacitance (flow/set_rc.tcl). With that
factor, the estimate of this routed database puts the path at -0.729 ns
where sign-off reads -0.68 ns. It is pessimistic for short nets, so the
estimate's TNS (-213 ns) is far above sign-off's (-4.6 ns). Clock nets, on
Metal4 and Metal5 with the trunk's wider spacing, came out at 0.8 to 0.99
times their estimate, so the clock wire figure that the tree is built with
is unchanged. Repair also keeps 0.1 ns of setup and hold in hand now.

**Clock-pin slew.** Eight leaf nets of the tree builder had sinks over
150 ps at the typical corner. The worst, below the ungated tap's spine tap 3,
carried five RLS flops near the centre and one flop of lane 1's input stage
(``u_lane1/sum_s1[11]``) 600 um south of them. Others carried lane 0's
charge write-data flops, which lie along the bank's 685 um pin edge. The
balance step now halves every leaf whose estimated slew passes 0.08 ns at
the slow corner, for up to three rounds. Where the parent has room, one half
moves to a sibling buffer on the same parent and each buffer goes to its
half, and otherwise each half gets its own buffer below the leaf driver. On
this run's tree database the step halved 68 leaves (38 with a full parent)
and left no leaf over 0.08 ns in the estimate, at a latest leaf of 2.595 ns
against 2.462 ns before.

Not judged on this run: drc, lvs, antenna and the rest of the sign-off
checks, which need the corrected database, and the ECO stage, which reads
the sign-off SPEF and so could not run on it.
