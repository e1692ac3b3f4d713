cts-2: clock tree to the insertion budget
=========================================

route-4's sign-off measured 3.24 ns of core_clk insertion and 3.23 ns of
cfg_clk insertion against the 2.7 ns target. Its clock report showed where
the time went: the trunk reached the gates at about 1.1 ns, partly because
the north lanes' gates were fed from the die centre and back, and each leaf
tree took 1.9 to 2.1 ns, because the tree builder spread a lane's 1,400
sinks over its 2.5 mm band with 8-sink clusters and a repeater every
400 um. The trials below were made on the placed database of the frozen RTL
(e6ea451) with the flow of commit 2976b38, each judged by the per-region
clock report (scripts/clock_report.tcl) on placement estimates at the slow
corner. The estimates use the sign-off cut resistances and the 1.12
capacitance scale of flow/set_rc.tcl, and the clock wires the Metal4
values. On route-4's own tree the same estimate gave 3.05 ns where sign-off
measured 3.24 ns, so the estimate reads 0.1 to 0.2 ns low.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk insertion (ns)
     - gate input spread (ns)
   * - 1
     - eight spine taps per region straight from the region root
     - 3.45
     - not judged
   * - 2
     - clock wires estimated with Metal4 values, not the platform's Metal2
       default; fanout 16 below the taps
     - 2.55
     - not judged
   * - 3
     - twin spines, 16 taps a region, fanout 8 everywhere
     - 2.755
     - 0.22
   * - 4
     - three trunk runs (north, centre, south), so the north gates are no
       longer fed from the centre and back
     - 2.80
     - 0.071
   * - 5
     - a root buffer at each region and a driver at each half's centroid
     - 2.607
     - 0.071
   * - 6
     - the SRAM clock pins on their own buffer off the region root, not on
       a spine tap
     - 2.439
     - 0.071

Trial 2 was the biggest single gain, and it was an estimate fix rather than
a tree change: the platform estimates every wire with Metal2's resistance,
while the clock is routed on Metal4 and Metal5 only (flow/pre_grt.tcl now
sets that). Trials 3 to 6 are the structure that the flow keeps
(flow/cts_trunk.tcl). Each region root drives two half drivers, each half
driver eight spine taps placed by bisection of its half's sinks, and the
tree builder builds only the tap nets, whose clusters stay within a few
hundred micrometres. The trunk and spine nets carry a rule of twice the
width and spacing on Metal4 and Metal5. The cfg tree has its own root pad
of three stages and meets its own target instead of copying the core
leaves' delay.

Result of trial 6
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - route-4, signed off
     - trial 6, placement estimate
   * - core_clk insertion
     - 2.7 ns
     - 3.24 ns
     - 2.439 ns
   * - cfg_clk insertion
     - 2.7 ns
     - 3.23 ns
     - 2.313 ns
   * - core_clk skew, SRAMs included
     - 0.6 ns
     - 0.578 ns
     - 0.408 ns
   * - spread of the five gate inputs
     - 0.15 ns
     - not measured
     - 0.071 ns (0.647 to 0.718 ns)
   * - SRAM clock ahead of its earliest capture flop
     - 0 ns or more
     - not measured
     - 0.064 to 0.233 ns
   * - core_clk flops behind the gates
     - 90%
     - 92.5%
     - 93.7%

The balance step (flow/cts_balance.tcl) added 110 root pads and split 64
clock buffers that had more than eight loads (the RLS region's taps).
After the tree's setup and hold repair, setup was +0.006 ns with 862 hold
buffers. These are placement estimates only: the routed figures with the
sign-off extraction are in route-5's record. The lane regions were not
redesigned, since the floorplan's bands meet the budget with this tree.
