place-6: scan order, state store off the column, lane arithmetic
================================================================

Two causes of route-3's overflow and most of its placed misses turned out to
be in the flow, not the RTL.

The serpentine sort in ``flow/scan_stitch.tcl`` nested its two keys the wrong
way round, so every chain was ordered by x and ran up and down the whole die
height, flop after flop. On route-3's placement 1,380 of the 1,677 nets that
cross the lane 1 bank row did so only for a scan link, and 1,521 of 1,776 at
lane 2; the scan links came to 2.10 m of route-3's 8.87 m of wire. The long
scan nets also loaded the functional flop outputs (0.2 pF on a drive-1 scan
flop, 1.1 to 1.4 ns of clock-to-output), which is where many of the placed
misses of place-5 and route-3 began. With the strip as the primary key the
scan links total 0.16 m, and none crosses a bank row.

The state store, centred on the central column, closed the middle row's only
short way to the lanes 0 and 1 channel. An SRAM leaves no vertical track on
Metal2 to Metal4 (every overflowed gcell over the banks in route-3 had a
capacity of 0), so the store now sits back to back with C1, flush with the
column. This also keeps the RLS engine in its row: 97.5% of its cell area,
against 82.7%.

Scratch global route on the placed database, no clock tree, 30 iterations
allowed, on the frozen RTL of commit 464ee95:

.. list-table::
   :header-rows: 1

   * - variant
     - state store
     - scan order
     - overflow (iterations)
     - wire (m)
     - placed WNS, TNS (ns)
   * - base
     - on the column
     - by x
     - 34,447 (30, stopped)
     - 12.0
     - -1.219, -79.6
   * - westscan
     - west of the column
     - by x
     - 15,982 (30)
     - 11.1
     - -0.854, -66.7
   * - scanfix
     - on the column
     - by strip
     - 0 (14)
     - 6.16
     - -0.245, -1.17
   * - ssw
     - west of the column
     - by strip
     - 0 (5)
     - 5.40
     - -0.114, -0.55

``scripts/check_floorplan.py`` now fails when a macro lies across the central
column, and when a scan link crosses a bank row (base: 2,491 links across,
ssw: 0); its chain trace also follows the buffers that placement repair puts
on scan nets, which had stopped it on every ``3_place.odb``.

Lane and engine arithmetic
--------------------------

With the scan wires gone, the remaining placed misses were carry chains. ABC
maps each module against that module's longest path, so inside a lane's
normalizer it relaxed the mapped multipliers' adders, and the prefix trees
that we wrote in their place, into ripple chains (a 26-stage a21oi/o21ai chain
on ``product_s5[28]``). The RTL changes, each checked against the previous
RTL:

- the normalizer forms d * R as d * Y0 - d * C over n + 3 to n + 5 in
  carry-save form, so the reciprocal hands out Y0 and C (R lies in
  [32784, 65536] for every mantissa, so no bit is lost);
- the gain product and the reciprocal's two products are Booth rows in
  carry-save form, each ended by ``bge_prefix_adder``, a module of its own
  that ABC maps against its own carry path;
- the charge filter compares q with target - T and target + T instead of
  negating the difference, with prefix adders behind the DOUT capture;
- the RLS engine scales the XMAP and sweep offsets in two shifters and picks
  after the shift, and carries the further engine pipeline of the rls-timing
  work (five-cycle multiply-add, 151-cycle longest program).

A Verilator run of the old and new normalizer over all 4096 x 4096 sum and
difference pairs, with five gain words, gave no mismatch (a sign slip in the
new one gave 11 million). Yosys ``equiv_induct`` proves the new charge tracker
equal to the old one (178 of 178 cells; a wrong carry-in leaves one unproven).
The bench's ten runs pass.

Result
------

The RTL of this run on the new floorplan, outline recomputed from its
synthesis at 53%: core 2,464.80 x 1,644.30 um, die 2,484.96 x 1,666.98 um.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (RTL 464ee95)
     - place-6
   * - cells without ABC buffers
     - 64,734
     - 69,714
   * - flops
     - 6,141
     - 6,560
   * - placed WNS (ns)
     - -1.272
     - -0.101
   * - placed TNS (ns)
     - -82.7
     - -0.88
   * - worst core_clk to core_clk (ns)
     - -1.272
     - +0.217
   * - engine cell area in the middle row (by cell centre)
     - 81.4%
     - 99.9%

.. image:: place-6.png

.. code-block:: text

   wns max -0.101
   tns max -0.880
   -0.101  u_regs/slope[3]  -> u_lane3/u_gain_scaler/scale_s7[7]    (cfg_clk to core_clk)
    0.217  u_rls/_29777_/Q  -> u_rls/imm_value[2]                   (core_clk to core_clk)
    0.289  u_lane1/u_charge_bank/u_macro/A_DOUT[0] -> u_lane1/charge_word_s4[0]

The only endpoints below zero are the gain scalers' product registers, read
from the slope register in the cfg domain. The cell count rose by 4,980: the
hand-written Booth rows and prefix adders are larger than ABC's area-mapped
ripple forms, and the engine's pipeline adds 340 flops. The worst hold slack
before the tree is -0.700 ns, which the tree and hold repair take up.
