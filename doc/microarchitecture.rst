Dordogne-BGE microarchitecture
==============================

This is how the RTL in ``rtl/`` is divided, and what passes between the
modules. The behaviour itself is in the Dordogne-BGE specification. Every signal
below is active high unless its name ends in ``_n``. Every control flop is reset
synchronously, and data-path flops are not reset.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - clock
     - contents
   * - dordogne_bge
     - top
     - all
     - clock muxes, reset synchronizers, handshake reset, scan ports
   * - bge_slot_tracker
     - u_slot_tracker
     - core, ungated
     - valid and marker input flops, lock state, group index, top-up events,
       fb_valid and fb_turn pipeline
   * - bge_lane
     - u_lane0 .. u_lane3
     - core, own gate
     - input registers and beam monitor (ungated), lane control and gate
       enable (ungated), output mask (ungated), normalizer, reciprocal,
       charge tracker, gain scaler, banks and bank access port (gated)
   * - bge_normalizer
     - one per lane
     - lane
     - leading-zero count, reciprocal, position, gain and offset
   * - bge_reciprocal
     - one per lane
     - lane
     - seed table and Newton-Raphson step
   * - bge_charge_tracker
     - one per lane
     - lane
     - charge filter, step flag, turn charge sum, charge tap
   * - bge_gain_scaler
     - one per lane
     - lane
     - loop-gain scale
   * - bge_rls_engine
     - u_rls
     - core, own gate
     - round control and turn counter (ungated), gate enable (ungated),
       the round's copies of the RLS parameters, microcode, multipliers,
       state store
   * - bge_axi_regs
     - u_regs
     - cfg
     - AXI4-Lite slave, registers, handshakes to the lanes and the engine,
       64-bit staging of the state words

Resets
------

``core_rst_n`` and ``cfg_rst_n`` each pass a ``bge_reset_sync``. The top
forms:

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - meaning
   * - core_rst_n_sync
     - core
     - core reset, for every core flop
   * - cfg_rst_n_sync
     - cfg
     - cfg reset, for every cfg flop
   * - handshake_rst_n
     - core
     - core_rst_n_sync & cfg_rst_n_sync, for the core side of every handshake
       and for the gate-open rule (a cfg flop output read by core flops is a
       single-cycle path)
   * - core_in_reset
     - read by cfg
     - ~core_rst_n_sync, so the register block can refuse and abort
       core-backed transfers

While handshake_rst_n is low every gate enable flop is set to 1.

Slot tracker outputs
--------------------

Registered at edge n + 1 for the group captured at edge n.

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - meaning
   * - group_valid
     - 1
     - the group was valid
   * - group_marker
     - 1
     - valid and smp_turn
   * - group_index
     - 9
     - the group's index (meaningful when locked)
   * - group_locked
     - 1
     - tracker LOCKED after this group; a group is emitted when
       group_valid & group_locked
   * - locked
     - 1
     - level, equal to group_locked of the last valid group
   * - turn_groups
     - 10
     - active turn length T
   * - inject_valid[k]
     - 4
     - one-cycle pulse, a top-up event for lane k
   * - inject_group
     - 9
     - tmg_bucket[10:2] of that event
   * - fb_valid, fb_turn
     - 1 each
     - the output flags at edge n + 9 for group n
   * - lock_lost, lock_acquired
     - 1 each
     - one-cycle pulses for the IRQ bits

The tmg input flops sit in the tracker. The tracker's data-path flags reach
the lanes as flops, so the lanes' port-A address register is loaded from
group_index at edge n + 1 and clocks the bank at edge n + 2.

bge_lane ports
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - core_clk
     - in
     - 1
     - ungated core clock
   * - rst_n
     - in
     - 1
     - core_rst_n_sync
   * - handshake_rst_n
     - in
     - 1
     - see above
   * - test_mode
     - in
     - 1
     - opens the gate, holds SRAM enables off
   * - smp_diff, smp_sum
     - in
     - 12 each
     - this lane's slices of the pins
   * - smp_pilot
     - in
     - 16
     - this channel's slice of the pins
   * - group_valid, group_marker, group_index, group_locked, turn_groups
     - in
     -
     - from the tracker
   * - inject_valid, inject_group
     - in
     - 1, 9
     - this lane's top-up events
   * - lane_enable
     - in
     - 1
     - CONTROL.LANE_ENABLE bit, cfg flop
   * - beam_min, filter_shift, step_threshold, q_lo, q_hi, slope
     - in
     - 21, 4, 11, 11, 11, 16
     - cfg flops
   * - fb_pos, fb_scale
     - out
     - 16, 8
     - output registers after the output mask
   * - clip_event
     - out
     - 1
     - fb_pos shows a clipped bucket at an open output (POS_CLIP)
   * - running
     - out
     - 1
     - the lane runs
   * - stopped_event
     - out
     - 1
     - one-cycle pulse when the lane stops
   * - tap_valid, tap_group, tap_q
     - out
     - 1, 9, 19
     - charge tap: new q of a bucket that was written this cycle
   * - obs_valid, obs_ok, obs_qsum, obs_pilot
     - out
     - 1, 1, 28, 16
     - turn observation, a one-cycle pulse after the last group of a turn is
       written; obs_ok per the drop rules
   * - gain_wr_req, gain_wr_group, gain_wr_gain
     - in
     - 1, 9, 16
     - RLS sweep write, held until gain_wr_ack
   * - gain_wr_ack
     - out
     - 1
     - the write took place this cycle
   * - bank_req_toggle
     - in
     - 1
     - cfg flop; a change starts an access
   * - bank_req_write, bank_req_gain, bank_req_addr, bank_req_wdata, bank_req_wstrb
     - in
     - 1, 1, 9, 32, 4
     - cfg flops, stable while the access is pending
   * - bank_ack_toggle, bank_ack_error, bank_ack_rdata
     - out
     - 1, 1, 32
     - core flops; ack_toggle equal to req_toggle ends the access

The lane's gate is open while the lane runs, during the 12-cycle drain, while
a bank access or a gain write is pending, in test_mode, and while
handshake_rst_n is low.

A stop clears the group tags active_s2 to active_s8, so a group that was in
flight at a stop is neither shown nor written when the lane starts again
before it leaves. The charge tracker compares a pending top-up mark with a
group's index as the group enters, and the match travels with the group to
its update at n + 4. An event that is on the pins while a group enters
therefore reaches only the groups after it.

bge_rls_engine ports
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - core_clk, rst_n, handshake_rst_n, test_mode
     - in
     - 1 each
     - as for the lane
   * - rls_enable
     - in
     - 1
     - CONTROL.RLS_ENABLE
   * - lambda_shift, update_interval, x_shift, x_ref, mean_scale, pilot_gain, pilot_min, p_max, p0, g_min
     - in
     - 4, 8, 5, 11, 21, 31, 16, 32, 32, 32
     - cfg flops
   * - group_marker, locked
     - in
     - 1 each
     - from the tracker, for the turn counter
   * - lane_running
     - in
     - 4
     - from the lanes
   * - tap_valid, tap_group, tap_q
     - in
     - 4 x (1, 9, 19)
     - charge taps
   * - obs_valid, obs_ok, obs_qsum, obs_pilot
     - in
     - 4 x (1, 1, 28, 16)
     - observations
   * - gain_wr_req
     - out
     - 4
     - one lane at a time
   * - gain_wr_group, gain_wr_gain
     - out
     - 9, 16
     - shared
   * - gain_wr_ack
     - in
     - 4
     -
   * - state_req_toggle, state_req_write, state_req_high_only, state_req_addr, state_req_wdata
     - in
     - 1, 1, 1, 6, 64
     - cfg flops, stable while pending
   * - state_ack_toggle, state_ack_rdata
     - out
     - 1, 64
     - core flops
   * - busy, channel
     - out
     - 1, 2
     - a round runs, and for which channel
   * - round_done, round_skipped, channel_restarted
     - out
     - 1 each
     - one-cycle pulses for IRQ bits and counters

A state write with state_req_high_only writes bits [63:32] alone (bit mask).

The engine reads LAMBDA_SHIFT, X_SHIFT, X_REF, MEAN_SCALE, PILOT_GAIN,
PILOT_MIN, P0, P_MAX and G_MIN through copies that load at the engine's
first edge of a round, one core cycle after the start marker, because the
gate opens a cycle after the round-start edge. They hold through the round.

RLS engine pipeline
-------------------

The engine's multiply-add has four stages and a result register. Loading the
operand registers issues an operation, and the result register holds its
result in the fifth cycle after the issue, for that cycle only. The first
stage compresses the Booth rows to carry-save form, the second and third add
them in 32-bit halves and pick the scaled window, and the fourth adds c. The
fourth stage also tests the window for overflow and forms the results of a
product saturated to either bound, so the test only picks one of three values.

The microcode waits on a pending bit for each register until its write-back.
A dependent instruction can issue this many cycles after the one it waits for:

.. list-table::
   :header-rows: 1

   * - instruction
     - cycles
     - path
   * - MAC
     - 6
     - multiplier, result register, register file
   * - LOAD, READ_STATUS
     - 4
     - SRAM pins, macro edge, DOUT capture flop, register file
   * - XMAP, RECIP
     - 3
     - offset or input register, scaling, register file
   * - NORM
     - 3
     - input register, normalizer stage A, stage B

The longest program runs for 151 cycles, and an AXI state access waits for
it to end, which keeps the access inside its 256-cycle bound. The state
store's DOUT goes into a plain capture flop, like every other DOUT pin, so an
AXI state access takes four engine cycles: pins, macro edge, capture and
acknowledge. The regressor is formed in two steps, the offset
from X_REF << 8 and then its shift and saturation, a cycle apart. FORGET
compares ACC with P_MAX straight from the register file.

In the sweep each bucket enters a slot of PASSES cycles, and its steps run at
fixed offsets from its first multiply. The steps that read a multiply take
the result register in the one cycle that it holds the result, and the sweep
writes no register of the file.

.. list-table::
   :header-rows: 1

   * - offset
     - step
   * - 0, 5, 10
     - Horner multiplies OP0 to OP2
   * - 16
     - normalizer stage A on h, clamped, with the result registered at 15
   * - 17
     - normalizer stage B, seed and mantissa registered
   * - 20, 25
     - reciprocal multiplies OP3 and OP4
   * - 31
     - reciprocal scaling, with the result registered at 30
   * - 32
     - G rounded into the gain queue

With one multiplier the five multiplies fall on phases 0, 5, 4, 2 and 1 of the
six-cycle slot. With two, multiplier A takes OP0 to OP2 on phases 0, 2 and 1
of the three-cycle slot and multiplier B takes OP3 and OP4 on phases 2 and 1.

The intake queue holds the buckets that the tap presents before their slot,
and the gain queue holds every bucket from its slot until its gain write is
acknowledged: the buckets in flight and 4 more. The tap pattern alone fills
the intake to 4 buckets with six passes and 3 with three, for every
TURN_GROUPS from 16 to 512, every first group and every slot alignment, so
the intake is 4 deep. A bucket waits in the intake beyond that only while the
gain queue is full. AXI holds a sweep write for at most a cycle per transfer,
and transfers are at least 10 core cycles apart, so in operation the gain
queue never fills. When every gain write of a run is held for the full 8
cycles of the interface bound, the sweep absorbs 6 such writes in a row with
one multiplier and 1 with two, at the worst alignment, before a tap is lost.

Counters and events read by cfg
-------------------------------

The tracker gives ``lock_losses`` (16 bits, saturating) and the engine
``rounds_done_count`` and ``rounds_skipped_count`` (16 bits each, wrapping);
all three are core flops cleared by core reset. Every event pulse that the
register block reads (lock_lost, lock_acquired, stopped_event, round_done,
round_skipped, channel_restarted) lasts exactly two core cycles, so that each
is sampled at exactly one cfg edge.

The POS_CLIP event follows the bucket through the lane. The normalizer flags a
saturated position at edge n + 6 (position_clip_s6) and carries the flag to
n + 7. Its output saturation, ahead of edge n + 8, joins the flag there, and
the lane registers the result with the group tag at n + 8 (clip_s8). At
n + 9, beside the output registers, clip_s9 takes clip_s8 under the output
mask's next value (core reset released and running_q), so clip_event, which
is clip_s9, is high exactly while fb_pos shows a clipped bucket at an open
output. The top ORs the four lanes' events and stretches them by one core
cycle with the ungated flop clip_seen, so that pos_clip reaches the register
block for two core cycles, like the other event pulses. None of these flops
is reset, because active_s7 and running_q are, and a reset outlasts the
pipeline.

Release 1.4 added POS_CLIP and the revision byte in metal, on release 1.3's
layout, and its RTL set ID's bits 1:0 at the read data register, where the
metal change made them. From release 1.5, which builds the change from its
RTL, ID's read data comes from the register mux like every other register's.

bge_axi_regs
------------

The register block holds the configuration registers, the IRQ logic and the
status capture, decodes the AXI address, and runs the toggle handshakes: one to
each lane's bank access port and one to the RLS engine. A transfer is accepted
only when the logic behind it is out of reset; when ``core_in_reset`` rises
while a core-backed transfer is pending, the block answers SLVERR and clears its
request toggle, which the core reset has cleared on the other side too.
