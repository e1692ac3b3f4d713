route-12: compact nets above the leaves
=======================================

Route-11's routed clock missed its skew target by 0.225 ns, with the
placement estimates' error largest on the long top nets (run route-11).
This run limits the span of the mid nets to 400 um and of the top nets to
1,200 um (raised by a quarter at a time while a root would drive more than
seven tops), keeps the upper levels at ``sg13g2_buf_8`` and ``buf_16``
(commit 1066949), and routes the result: ``make finish NUM_CORES=8`` in
route-11's build, the stages to placement kept by their input hashes.

Tree stage
----------

The trees: lanes 150 to 165 leaves, 32 to 37 mid and 4 to 7 top buffers
each, the RLS engine 333, 42 and 6, the ungated tree 109, 32 and 7, the cfg
tree 76, 10 and 2; 1,468 cells in the clock network, 11 of them root delay
cells. On placement estimates at the slow corner: core_clk insertion
2.322 ns, skew 0.554 ns, cfg_clk 2.057 ns, every SRAM ahead of its region's
earliest flop; 17.28 mW with every gate open at the typical corner. Timing
repair after the tree added 12 buffers for setup and 939 for hold.

Global route
------------

No overflow; WNS -0.634 ns, TNS -9.63 ns, hold +0.034 ns on global-route
estimates, after 646 buffers for setup and 6 for hold in its repair.

The clock report on the global-route database with global-route estimates
(``BGE_PARASITICS=global_routing``) already misses: core_clk insertion
2.840 ns and skew 1.020 ns, from one top net of lane 0
(``core_gate_0_drive_top_1_out``: seven mid buffers over 575 x 778 um,
0.50 pF of wire on one ``sg13g2_buf_16``, 0.84 ns of slew at its far load
``core_gate_0_drive_mid_12``, whose leaves reach 2.84 ns). Counted over all
tree buffers' inputs at the slow corner:

.. code-block:: text

   placement estimates                                   global-route estimates
   top        inputs   36, slew over 0.3 ns 17, worst 0.532 ns      16, worst 0.693 ns
   mid        inputs  224, slew over 0.3 ns  0, worst 0.263 ns      11, worst 0.849 ns
   leaf       inputs 1149, slew over 0.3 ns  0, worst 0.112 ns       0, worst 0.154 ns

The root nets (a root driver to its tops, across a lane's 2.4 mm band) and
the top nets are too long for one buffer each: their far loads see 0.5 to
0.85 ns of slew, and the estimates' error grows with it. The balance judges
arrivals and never looked at these slews. A tree that holds once routed
needs every net above the leaves short enough for its driver, with a
repeater level where a region's extent asks for it, as release 1.4.1's
half drivers and spine taps did.

Detailed route and the routed clock
-----------------------------------

Detailed routing ended with 0 violations. With the sign-off extraction
(``make final-timing``): setup -0.138 ns at the slow corner (the same path
as route-11's, ``u_slot_tracker/group_index[8]`` to
``u_lane2/obs_pilot[12]``), hold -0.131 ns at the slow corner
(``u_lane1/charge_b_wdata[4]`` to its charge bank's ``B_DIN[4]``) and
-0.322 ns at the fast corner (the scan path
``u_lane0/charge_word_s4[28]`` to ``u_lane0/u_normalizer/seed_carry_s3[6]/SCD``).
No ECO and no sign-off run were made on it.

The clock report with the sign-off extraction, slow corner:

.. code-block:: text

   region         sinks  flops srams  flop_min  flop_max   skew_ns  sram_min  sram_max   trunk  leaf_min  leaf_max
   ungated          384    384     0     1.929     2.185     0.256         -         -   1.044     0.886     1.142
   cfg              488    488     0     1.879     2.030     0.151         -         -   1.186     0.692     0.843
   u_lane0          813    809     4     1.857     2.716     1.014     1.702     1.706   0.666     1.035     2.049
   u_lane1          813    809     4     1.779     2.241     0.462     1.779     1.784   0.666     1.113     1.575
   u_lane2          813    809     4     1.910     2.175     0.266     1.943     1.945   0.698     1.212     1.477
   u_lane3          813    809     4     1.913     2.199     0.335     1.864     1.867   0.698     1.166     1.501
   u_rls           2472   2471     1     1.842     2.156     0.395     1.761     1.761   0.629     1.133     1.528
   core_clk insertion 2.716 ns (target 2.70), skew 1.014 ns
   FAIL: core_clk insertion 2.716 ns over 2.70 ns
   FAIL: core_clk skew 1.014 ns over 0.60 ns

At the fast corner the skew was 0.734 ns. Lane 0's late flops hang on the
top net that global route had flagged (``core_gate_0_drive_top_1_out``);
without it the regions' flops span 1.779 to 2.241 ns, and the ungated
tree, whose first top net had put the worst error on route-11, spreads
0.256 ns (route-11: 0.682 ns). So the compact nets hold where they are
compact, and one long net is enough to miss. The clock network's power on
this routed database with the sign-off extraction, typical corner, every
gate open: 16.12 mW.

.. image:: route-12.png
   :width: 450

Route-12's routed database (before an ECO): cells coloured by unit, the SRAMs in grey, and the 1,432 planned clock tree buffers in black, drawn 3 um larger than they are.
