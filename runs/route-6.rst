route-6: scaled estimates, halved leaves and the ECO's reroute
=============================================================

The RTL of commit 1817542 from an empty build, with the flow of commit
9c49778 up to placement and of commit 2befb0c from the tree on (the two
differ only in ``flow/cts_balance.tcl``). This was route-5 with the fixes of
its record: the mux net renamed, 1.2 times the layer capacitance in the
estimates, 0.1 ns of setup and hold margin in repair, and leaves halved for
clock-pin slew. All stages ran at 8 threads. After the flow's final timing,
``make signoff`` went on to the ECO stage, which failed, so the sign-off run
of record did not start. A sign-off run of the parasitics, slack, clocks and
electrical checks was made on the base database instead.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - placed WNS (flow's estimate)
     - -0.136
     - -1.162 (lane 0's reciprocal, with the scaled estimate)
   * - leaves halved, latest leaf after the tree (estimate)
     - none, 2.423 ns
     - 72, 2.528 ns
   * - repair at global route, WNS at the end (estimate)
     - -0.002
     - -0.199, 21 endpoints
   * - diodes after detailed route
     - 92
     - 126
   * - setup, sign-off (ns)
     - -0.692, 26 endpoints
     - -0.017, 1 endpoint
   * - hold, sign-off (ns)
     - -0.002 (slow)
     - -0.177 (slow), -0.054 (typical)
   * - clock-pin slew at typical over 150 ps
     - 40 pins, 266 ps
     - 2 pins, 203 ps
   * - electrical
     - 8 slew and 7 capacitance misses
     - 2 slew, 2 capacitance
   * - core_clk insertion and skew, sign-off extraction (slow)
     - 2.380 ns, 0.437 ns in a lane
     - 2.669 ns, 0.625 ns over core_clk

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  slack        setup/func/slow_1p08V_125C: -0.016589 ns, u_rls/sweeping$_SDFF_PN0_/Q to
                      u_rls/u_multiplier_a/a_q[16]$_DFFE_PP_/D; 1 of 13939 endpoints miss
                      hold/func/slow_1p08V_125C: -0.17745 ns, u_lane0/charge_b_wdata[1]$_DFF_P_/Q to
                      u_lane0/u_charge_bank/u_macro/B_DIN[1]
   OPEN  clocks       slew/func/typ_1p20V_25C: 203.07 ps (at most 150), u_lane3/bank_ack_toggle$_SDFFE_PN0P_/CLK;
                      2 of 6560 pins over
   OPEN  electrical   slew/func/slow_1p08V_125C: u_rls/gate_enable_q$_SDFF_PN1_/D 2.83 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: u_lane2/u_gain_bank/u_macro/A_DOUT[3] 69.62 fF (at most 64)

.. image:: route-6.png

The scaled estimates did what route-5's record asked of them: setup came
from -0.692 ns to -0.017 ns with the sign-off extraction, on one endpoint.
Their pessimism on short nets made placement and repair work harder, and
they read the routed database 0.1 to 0.6 ns worse than sign-off.

Buffer chains
-------------

The flow's timing after global route put a scan link at -0.639 ns, from
``u_lane0/u_gain_scaler/excess_s6[2]`` to ``u_rls/queue_gain[1][3]/SCD``.
The two flops are 4 um apart. Setup repair had put 51 ``rebuffer`` cells in
series on that link, one on each of its passes over the gain scaler's
critical net, whose other loads it was trying to unload, until the link's
7 ns of slack were gone. The tree stage's database had 4 rebuffer cells in
all and the global route stage's 103. A repair of that database outside the
flow, with the same margins but setup and hold in separate calls, put 57
rebuffer cells in the design and no chain, so the chain depends on the order
of the stuck passes. Sign-off read the chain faster than the estimate and the
link passed, but it is no design to keep.

``flow/grt_cleanup.tcl`` now runs after the global route stage. It removes
every series of four or more single-load rebuffer cells, routes the design
afresh and repairs it again without rebuffering. On this run's database it
removed the 51 cells, and the link came back to 7.06 ns of setup and
0.14 ns of hold.

The last misses
---------------

The hold miss is into a charge bank's write data at the slow corner, 0.28 ns
below the estimate. The cleanup now gives every SRAM input with under 0.3 ns
of estimated hold slack at any corner, and over 1 ns of setup slack, a delay
cell beside its pin (423 on this database). The slew and capacitance misses
are a weak gate driving 530 um to the RLS gate's enable flop and two DOUT
pins of lane 2's gain bank, both inside the 20% repair margin in the
estimate. The cleanup repairs slew and capacitance again at a 40% margin
(244 buffers on this database). A repeater every 400 um was tried first on
the same database: it added 3,147 buffers and cost 0.4 ns of setup in the
estimate, so it was dropped.

The two clock pins over 150 ps hang on a leaf whose third sink lies 250 um
away, across lane 2's gain bank, and is reached round the bank. The balance
step now also halves every leaf with a sink across a bank row from its
driver.

The tree's insertion met the 2.7 ns target by 0.03 ns, but the latency
spread over core_clk grew from route-5's 0.44 ns to 0.625 ns, over the
0.6 ns target, and lane 0's charge bank was clocked 0.06 ns after one of its
DOUT capture flops. The halving adds a level below 38 full parents, and the
balance window of 0.3 ns is judged on estimates. This is not fixed on this
run.

The ECO
-------

The ECO stage read setup at -0.133 ns and hold at -0.205 ns on its own timing
with the sign-off SPEF, resized two cells for setup and met hold. The
detailed router then rerouted every one of the 92,441 nets that the ECO did
not edit, 1,943 of them clock nets, and the stage failed on its clock check
as it should. The router does not keep the wiring of untouched nets on this
database, so an ECO with any edit cannot hold the clock routing. The ECO
stage now keeps a database that meets setup and hold as it is, and the
remaining misses have to be closed before routing.

Full sign-off run (release 1.0)
-------------------------------

Route-6 stayed the best routed database after route-7, so the full sign-off
run with ``--record`` and a run with ``--release`` were made on it (47
minutes each, at 8 and 5 threads side by side).

.. code-block:: text

   FAIL  structure    fail loop: 2 combinational loops not listed under [[allow]] what = "loop":
                      (port_s_axi_bresp_0__output), (port_s_axi_rresp_0__output)
   FAIL  equiv        fail outputs: 2 of 140 outputs differ from the synthesised netlist: s_axi_bresp[0], s_axi_rresp[0]
   FAIL  rtl          fail outputs: 2 of 140 outputs differ from the RTL: s_axi_bresp[0], s_axi_rresp[0]
   PASS  drc          3 of 3 items passed, 2740 s
   PASS  ir           drop/VDD 0.13342 %, drop/VSS 0.15408 % (at most 3)
   PASS  power        110.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
   SIGNOFF FAIL dordogne_bge (not signed off): 23 passed; failed: equiv, rtl, structure;
   open: slack, clocks, electrical
   (--release) SIGNOFF FAIL dordogne_bge (not signed off): 23 passed; failed: equiv, rtl,
   structure, slack, clocks, electrical, record

The port buffer script (``flow/port_buffers.tcl``, since route-5) moved the
tied outputs ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` behind buffers and
left each tie cell's net with the port's name. The netlist writer then joined
that net to the port again (``assign s_axi_bresp[0] =
port_s_axi_bresp_0__output_net``), so each port has two drivers and a loop
through its buffer. The scan flush cannot compile the netlist for the same
reason. The script now leaves tied outputs unbuffered, since they never
switch, and renames the net that a buffered output leaves. No flow run has
used the fix.
