route-13: the compact-net plan routed
=====================================

Run cts-4's plan (every net above the leaves within 1,300 um of estimated
wire) through detailed routing: ``make finish NUM_CORES=6`` in a fresh
clone of commit 186c70b whose build folder held route-12's stages up to
placement (the same synthesis, floorplan and placement, kept by their
input hashes), so the tree stage and everything after it ran anew. The
head's flow files equal 186c70b's but for the layout picture scripts.
No ECO stage and no sign-off run were made on it.

- Tree stage (placement estimates, slow corner): insertion 2.487 ns, skew
  0.503 ns; 21 setup and 960 hold buffers in the repair after the tree.
- Global route: no overflow; WNS -0.579 ns, TNS -25.21 ns, hold +0.222 ns
  on global-route estimates, 228 buffers in its repair.
- Detailed route: 0 violations.
- Final timing with the sign-off extraction (``make final-timing``), before
  any ECO: setup +0.180 ns at the slow corner (lane 0's charge bank
  ``A_DOUT[4]`` to its capture flop), +1.445 ns typical, +1.889 ns fast;
  hold +0.080 ns slow, +0.065 ns typical, +0.031 ns fast (a lane's charge
  bank ``B_DIN`` path); shift mode hold +0.075 ns at the fast corner.
  Route-11 and route-12 read -0.360 and -0.138 ns of setup and -0.176 and
  -0.322 ns of hold the same way.

The clock report with the sign-off extraction passes at both corners:

.. code-block:: text

   slow_1p08V_125C
   region         sinks  flops srams  flop_min  flop_max   skew_ns  sram_min  sram_max   trunk  leaf_min  leaf_max
   ungated          384    384     0     2.152     2.425     0.273         -         -   1.149     1.004     1.277
   cfg              488    488     0     2.256     2.325     0.069         -         -   1.573     0.683     0.752
   u_lane0          813    809     4     2.129     2.368     0.378     1.990     1.999   0.668     1.322     1.700
   u_lane1          813    809     4     2.100     2.429     0.411     2.018     2.020   0.668     1.350     1.761
   u_lane2          813    809     4     2.065     2.428     0.402     2.025     2.047   0.698     1.328     1.730
   u_lane3          813    809     4     2.089     2.384     0.390     1.994     1.995   0.698     1.296     1.686
   u_rls           2472   2471     1     2.017     2.406     0.483     1.922     1.922   0.629     1.293     1.776
   core_clk insertion 2.429 ns (target 2.70), skew 0.507 ns
   cfg_clk  insertion 2.325 ns (target 2.70), skew 0.069 ns
   core and cfg together: skew 0.507 ns
   CLOCK REPORT PASS

   fast_1p32V_m40C
   core_clk insertion 1.139 ns (target 2.70), skew 0.314 ns
   cfg_clk  insertion 1.024 ns (target 2.70), skew 0.035 ns
   core and cfg together: skew 0.314 ns
   CLOCK REPORT PASS

Every SRAM clock pin leads the earliest flop that captures its DOUT, by
0.074 ns or more at the slow corner; gate inputs and the gated share are as
at the tree stage (the trunk is unchanged). The routed skew, 0.507 ns,
lies within 0.004 ns of the tree stage's estimate (route-11: 0.334 ns
above it). The clock network's power on this database with the sign-off
extraction, typical corner, every gate open: 16.20 mW (release 1.4.1's
database the same way: 44.76 mW).

This is the plan to carry on: the ECO stage, the spares stage and the full
sign-off run (with its workload power against the goals) follow from this
point, and then the release run from an empty ``build/``.

.. image:: route-13.png
   :width: 450

Route-13's routed database: cells coloured by unit, the SRAMs in grey, and
the 1,473 planned clock tree buffers in black, drawn 3 um larger than they
are (``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``).
