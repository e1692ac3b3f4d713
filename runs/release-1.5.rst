release-1.5: the mended RTL on the planned trees, from an empty build
====================================================================

Release 1.5's RTL (revision 0x03, commit e93e839) and flow, ``make spares
FLOW_VARIANT=eco NUM_CORES=6`` in a fresh clone from an empty ``build/``,
10:40 to 12:04, then ``make signoff NUM_CORES=8`` at commit 8ef19b0, whose
RTL and flow stage files are those the stages ran with (the ECO stage ran
with 20264c3's ``flow/eco.tcl``, which the clone took before that stage
began; later commits change only the sign-off's power source list, a
script of the own checks and documents).

Three earlier starts of the same build stopped or were dropped, each at
the tree stage, and their causes went into the flow or the RTL before this
one:

- the top-up mark of lanes 0 and 1 (``pending_group``), compared with the
  slot tracker's index, was placed 1,300 um from the rest of those lanes'
  gated flops, and the tree stage stopped ("no root net within 1300 um");
  the mark now runs on the ungated clock (2840695);
- lane 2's flops span 2,390 um, and the middles of its halves lay further
  apart than the bound on nets above the leaves; the bound now grows by a
  tenth where a level would not reduce its loads (7d56c9c, af9cab1);
- with the RLS parameter copies on the ungated clock, the tree stage read
  core_clk insertion 2.644 ns, skew 0.560 ns and scan_clk insertion
  2.708 ns, with 90.3% of core flops behind the gates; the copies moved
  behind the engine's gate (e93e839) and that build was stopped in its ECO
  stage, which had stopped on GRT-0116 (20264c3).

.. image:: release-1.5.png
   :width: 450

Tree stage (placement estimates, slow corner): core_clk insertion 2.634 ns,
skew 0.593 ns, cfg_clk 2.435 ns, scan_clk 2.701 ns (FAIL, exit 1, which the
tree stage leaves to the sign-off); 93.2% of core flops behind the gates;
clock network 19.43 mW at the typical corner with every gate open. Global
route: no overflow, WNS -0.463 ns, TNS -12.12 ns, hold +0.149 ns. Detailed
route: 0 violations. ECO with the sign-off extraction: setup +0.159 ns, hold
-0.036 ns before repair, one driver buffer for a slew miss
(``u_lane2/_0185_``), one pass, 0 router violations. Spares: placed and
routed clean.

The project's clock report with the sign-off extraction (``make
clock-check``):

.. code-block:: text

   slow_1p08V_125C, func
   region         sinks  flops srams  flop_min  flop_max   skew_ns  sram_min  sram_max   trunk  leaf_min  leaf_max
   ungated          425    425     0     2.264     2.632     0.368         -         -   1.288     0.976     1.344
   cfg              488    488     0     2.343     2.457     0.114         -         -   1.595     0.748     0.862
   u_lane0          806    802     4     2.108     2.457     0.489     1.969     1.994   0.685     1.283     1.772
   u_lane1          806    802     4     2.265     2.524     0.372     2.151     2.155   0.684     1.468     1.840
   u_lane2          806    802     4     2.160     2.509     0.368     2.141     2.147   0.694     1.447     1.815
   u_lane3          806    802     4     2.139     2.392     0.313     2.078     2.085   0.694     1.384     1.697
   u_rls           2624   2623     1     2.184     2.436     0.344     2.092     2.092   0.629     1.463     1.807
   core_clk insertion 2.632 ns (target 2.70), skew 0.663 ns
   FAIL: core_clk skew 0.663 ns over 0.60 ns
   FAIL: core-cfg skew 0.663 ns over 0.60 ns
   gate inputs spread 0.065 ns (target 0.15)
   core_clk flops behind the regional gates: 5831 of 6256 (93.2%, target 90%)

   fast_1p32V_m40C, func: core_clk insertion 1.208 ns, skew 0.343 ns; PASS
   slow_1p08V_125C, shift: scan_clk insertion 2.708 ns (target 2.70); FAIL

Every SRAM leads the flops that capture its DOUT, by 0.062 ns or more at the
slow corner and 0.046 ns or more at the fast one. The skew runs from lane
0's SRAMs (1.969 ns), which the balance sets 0.139 ns ahead of their
region's earliest flop, to the ungated tree's latest flop (2.632 ns), whose
region spreads 0.368 ns from leaf to leaf (0.976 to 1.344 ns below its tap)
against 0.279 ns at the tree stage. The routed skew is 0.070 ns over the
tree stage's estimate, where route-13's was within 0.004 ns. scan_clk comes
0.076 ns later than core_clk at the same flop.

Crossing paths (``make crossing-skew``): setup 1.821 ns core to cfg and
0.982 ns cfg to core at the slow corner, hold 0.143 and 0.186 ns at the
fast corner. Clock pin slew at the typical corner (OpenROAD's timer with the
sign-off's typical extraction): 128.4 ps at most behind ``buf_2`` leaves,
64.9 behind ``buf_4``, 40.5 behind ``buf_8``.

``make signoff NUM_CORES=8`` (the sign-off run with ``--record``, which
wrote ``runs/signoff.csv``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
         slew/func/typ_1p20V_25C: 128.36 ps (at most 150), u_rls/regs[6][1]$_DFFE_PP_/CLK; 0 of 6744 pins over
   PASS  power        4 of 4 items passed
   PASS  goals        6 of 6 items passed
   figures: bench_rls_update_cycles=258 synth_cells=75816 die_area_um2=4.163e+06 power_mw=93.324
            setup_slack_ns=0.17284 hold_slack_ns=0.06412 timed_endpoints=28091
   SIGNOFF PASS dordogne_bge: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks that follow it: scan flush PASS (8 chains, 2,688 shift
cycles), reset simulation PASS, clock report FAIL at the slow corner in
both modes (above) and PASS at the fast corner, crossing paths as above,
gate enables PASS at both corners, floorplan rules PASS (chains of 487 to
896 flops, 136 spare flops tied low). ``make signoff`` therefore exits 2.

Power at the typical corner on the bench workload: 93.32 mW, of which the
clock network 13.23 mW, SRAMs 29.52, sequential 28.71, combinational 21.86
(route-14 with ``buf_1`` leaves: 90.50 and 11.67; release 1.4.1: 111.16 and
31.30). Setup +0.173 ns (lane 1's charge bank ``A_DOUT[1]`` to its capture
flop), hold +0.064 ns at the fast corner. ``signoff run signoff/dordogne_bge.toml -D variant=eco -j 8 --release`` on the
same database at the same commit: SIGNOFF PASS, 31 passed (record: 18 of 18
figures compared). Not made on this database: ``make power-breakdown`` and
``make handoff``.
