Clock plan
==========

The core clock enters through an ``sg13g2_buf_8`` below its port and the
functional clock mux, and runs on a trunk of ``sg13g2_buf_16`` stages that
``flow/cts_trunk.tcl`` places by script. The trunk goes down the central
column to the die centre, where it splits into a north and a south branch,
each ending on the midline of its channel. The four lane gates
(``sg13g2_slgcp_1``) hang on the branch ends, each in the middle of its own
lane's half of the channel with its enable flop 16 um to the west. The RLS
gate sits at the centre behind a chain of pad stages that matches a branch,
and the ungated tap hangs on the end of that same chain, so that the ungated
tree leaves the trunk together with the gates. Each gate drives its leaf net
through an ``sg13g2_buf_16`` beside it, and the tree builder builds only the
leaf trees below the gates, the ungated tap and the cfg root. In route-4 the
trunk has three stages down the column and two on each branch, and the pad
chain three.

Gate enable budget
------------------

Each enable flop is clocked from the ungated tree, whose leaves the balance
brings to within 0.3 ns of the latest gated leaf. The flop therefore sees an
edge about one subtree delay after its gate does. The gate's latch is open
while its clock is low and closes on the rising edge, so the enable launched
on one edge must be at the ``GATE`` pin a setup time before the next edge
reaches the gate. That leaves
the enable a budget of::

    B = T - U - D_sub - D_ocv

Here T is the core_clk period (8.4 ns) and U the setup uncertainty (3%,
0.252 ns). D_sub is the late delay from the gate's clock pin to the latest
sink below it, with the 5% late derate. D_ocv is the spread between the late
and early delay of the part of the gate's clock path that it does not share
with its enable flop, which clock reconvergence pessimism removal does not
give back. With 5% derates both ways it is 10% of that part's delay. For the
lane gates the part starts after ``core_trunk_2`` and runs through the two
branch stages, so D_ocv is 0.036 to 0.041 ns at the slow corner. The RLS
gate's clock pin is on the last pad stage's net, which also leads to the
ungated tap, so D_ocv is 0 for it. The enable's clock-to-output delay, its
wire and the gate's setup time must fit in B.

As an example, lane 1 at the slow corner has D_sub = 1.982 ns and D_ocv =
0.036 ns, so B = 8.400 - 0.252 - 1.982 - 0.036 = 6.130 ns. Its enable flop
(``sg13g2_sdfrbpq_1`` into 0.17 pF) reaches the ``GATE`` pin in 1.12 ns with
a 1.05 ns slew, and at that slew the gate's setup time is 0.41 ns. That uses
1.53 ns and leaves 4.60 ns. The flop's own clock arrives 0.27 ns before the
latest leaf, which adds to the slack, so the measured slack is 4.87 ns.

The enables therefore do not limit the leaf trees. Lane 1's subtree could
grow by about 4.6 ns before its enable misses. Hold is safe for the same reason,
because the enable changes a subtree delay and a clock-to-output delay after
the gate has seen the edge. Hold slack is smallest at the fast corner, where
the subtrees are shortest (0.80 to 0.91 ns) and the hold slacks are 0.80 to
1.01 ns.

``make gate-enable-report`` measures these figures on the final database with
the sign-off extraction, in one session per corner, and fails on a negative
setup or hold slack and on any gate or enable path it cannot find. It covers
the functional mode at the slow and fast corners. The typical corner and the
shift mode, in which ``test_mode`` opens every gate, are not reported.

Route-4's final database gives these figures (ns). D_sub and B are at the slow
corner.

.. list-table::
   :header-rows: 1

   * - gate
     - enable flop
     - D_sub
     - B
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - ``u_lane0/u_gate/u_cell``
     - ``u_lane0/gate_enable_q``
     - 1.873
     - 6.238
     - 4.882
     - 2.684
     - 6.921
     - 0.960
   * - ``u_lane1/u_gate/u_cell``
     - ``u_lane1/gate_enable_q``
     - 1.982
     - 6.130
     - 4.871
     - 2.693
     - 6.915
     - 0.965
   * - ``u_lane2/u_gate/u_cell``
     - ``u_lane2/gate_enable_q``
     - 1.841
     - 6.266
     - 4.783
     - 2.776
     - 6.867
     - 1.005
   * - ``u_lane3/u_gate/u_cell``
     - ``u_lane3/gate_enable_q``
     - 1.918
     - 6.189
     - 5.069
     - 2.559
     - 6.942
     - 0.950
   * - ``u_rls/u_gate/u_cell``
     - ``u_rls/gate_enable_q``
     - 1.822
     - 6.326
     - 5.718
     - 2.015
     - 7.141
     - 0.802
