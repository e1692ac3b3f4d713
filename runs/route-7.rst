route-7: the global route cleanup, from a clean checkout
=======================================================

``make signoff NUM_CORES=8`` in a fresh clone with an empty build, RTL of
commit 1817542. Synthesis to placement ran at commit 481b0f8 and the tree at
commit 9098efa, whose inputs to those stages are the same as the later
commits'. The global route stage failed twice in the cleanup, first when 417
SRAM hold delay cells beside the pins overflowed the incremental route
(commit 9098efa), then when 109 of them beside their drivers still did
(commit 361d812). With commit 69b7621 the cleanup routes the design afresh
after its repairs. It was run on its own on the stage's database, since the
stock part of the stage is unchanged, and the stage's stamp was written by
hand with the hash that ``make`` computes (``make`` then kept it). Detailed
routing and the finish followed with ``make signoff``, which stopped in the
ECO stage. We ended the ECO's reroute, since route-6 had shown what it does.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-7
   * - leaves halved, insertion and skew after the tree (estimate)
     - 72, 2.528 ns latest leaf
     - 73 (bank crossings included), 2.581 ns, 0.416 ns
   * - cleanup
     - none
     - 51-cell chain removed, 243 buffers for slew and capacitance at 40%,
       109 SRAM hold delay cells, two fresh global routes
   * - flow's estimate after global route
     - -0.639 ns setup (the chain)
     - -0.689 ns setup, -0.159 ns hold at the fast corner
   * - detailed route
     - 0 violations
     - 0 violations, 15 diodes after it
   * - setup, sign-off extraction, slow
     - -0.133 ns (flow's final timing), -0.017 ns (sign-off)
     - -0.357 ns (flow's final timing), ``u_rls/sweeping`` to
       ``u_rls/u_multiplier_a/a_q[16]``
   * - hold, sign-off extraction
     - -0.205 ns slow, -0.019 ns fast (flow's final timing)
     - -0.309 ns slow, -0.344 ns fast (flow's final timing), lane 1's
       ``diff_s0`` to ``u_normalizer/diff_s1`` and scan links into lane 1
   * - electrical (flow's final timing, slow)
     - 2 slew, 2 capacitance
     - SRAM input slews up to 4.35 ns against 0.60 ns behind the hold delay
       cells

.. image:: route-7.png

What went wrong
---------------

The SRAM hold delay cells, placed beside the cell that drives each SRAM
input, are ``sg13g2_dlygate4sd1_1``, a weak driver. Each then drove the whole
net to the bank's pin, and the SRAM inputs, whose Liberty limit is 0.60 ns,
saw up to 4.35 ns of slew (``u_rls/u_state/u_macro/A_DIN[41]``). Beside the
pin the cells crowded the bank edges and the global route overflowed. A
delay cell beside the pin, behind a buffer that drives the net, would need
neither, and was not tried.

The second fresh global route came after the hold repair, so hold was
repaired on parasitics that no longer held. Lane 1's input stage
(``diff_s0`` to ``u_normalizer/diff_s1``) lost 0.3 ns of hold. Setup moved
to the RLS multiplier's operand select (``u_rls/sweeping`` into ``a_q``),
the same endpoint that missed by 0.017 ns on route-6.

Route-6 therefore stays the best routed database. Its full sign-off run with
``--record`` and a run with ``--release`` were made on it, and their verdicts
are in the README.

The clock report with the sign-off extraction fails too. The south run of
the trunk, which feeds the gates of lanes 0 and 1, reached them at 1.084 ns
against 0.674 ns on route-6, so core_clk insertion came to 3.350 ns, the
skew to 1.222 ns and the gate inputs 0.459 ns apart. The other regions match
route-6 within 0.05 ns. The cause was not traced. Every cell on that run is
held in place, so the first suspect is its wiring after the cleanup's two
fresh global routes.

.. code-block:: text

   region         sinks  flops srams  flop_min  flop_max   skew_ns  sram_min  sram_max   trunk  leaf_min  leaf_max
   u_lane0          809    805     4     2.641     3.350     0.709     2.676     2.692   1.084     1.557     2.266
   u_lane1          809    805     4     2.686     3.050     0.365     2.692     2.703   1.084     1.602     1.967
   u_lane2          809    805     4     2.268     2.723     0.540     2.183     2.198   0.698     1.485     2.025
