Dordogne-BGE interface
======================

Dordogne-BGE takes a group of four bunches in every core_clk cycle on the
sample bus at the west edge of the die, and sends their equalized positions
and loop-gain scales to the feedback filter on the feedback stream at the east
edge, ten cycles later. Neither stream can be stalled. Software reaches the
registers, the per-lane charge and gain banks and the RLS state through an
AXI4-Lite slave on cfg_clk at the north edge. This document gives what is seen
at the ports and registers. The arithmetic, the slot tracker and the RLS
update are defined in the Dordogne-BGE specification and are not repeated
here.

Ports
-----

Bucket b of a turn travels in group b / 4 on lane b mod 4, and lane k serves
ADC channel k. In the table, lane k of a wide port is the slice shown, so lane
2 of ``smp_diff`` is ``smp_diff[35:24]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge
     - meaning
   * - smp_valid
     - in
     - 1
     - core_clk
     - west
     - a group is on the bus
   * - smp_turn
     - in
     - 1
     - core_clk
     - west
     - turn marker, read only with smp_valid
   * - smp_diff
     - in
     - 48
     - core_clk
     - west
     - difference of lane k in [12k+11:12k], signed
   * - smp_sum
     - in
     - 48
     - core_clk
     - west
     - sum of lane k in [12k+11:12k], signed; zero or below marks an empty
       bucket
   * - smp_pilot
     - in
     - 64
     - core_clk
     - west
     - pilot amplitude of channel k in [16k+15:16k], unsigned, read with the
       next valid group after a turn's last, which has index 0, marker or not
   * - fb_valid
     - out
     - 1
     - core_clk
     - east
     - the group on the stream is valid
   * - fb_turn
     - out
     - 1
     - core_clk
     - east
     - the group is group 0 of a turn
   * - fb_pos
     - out
     - 64
     - core_clk
     - east
     - position of lane k in [16k+15:16k], signed Q1.15
   * - fb_scale
     - out
     - 32
     - core_clk
     - east
     - loop-gain scale of lane k in [8k+7:8k], 255 is full loop gain
   * - tmg_inject
     - in
     - 1
     - core_clk
     - north
     - top-up event, one event for each cycle it is high
   * - tmg_bucket
     - in
     - 11
     - core_clk
     - north
     - bucket of the event (lane [1:0], group [10:2])
   * - s_axi_awaddr, s_axi_araddr
     - in
     - 16 each
     - cfg_clk
     - north
     - byte address, bits [1:0] ignored
   * - s_axi_awprot, s_axi_arprot
     - in
     - 3 each
     - cfg_clk
     - north
     - protection type, not read
   * - s_axi_awvalid, s_axi_wvalid, s_axi_arvalid
     - in
     - 1 each
     - cfg_clk
     - north
     - AXI4-Lite request valids
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - out
     - 1 each
     - cfg_clk
     - north
     - AXI4-Lite request readies
   * - s_axi_wdata, s_axi_wstrb
     - in
     - 32, 4
     - cfg_clk
     - north
     - write data and byte strobes
   * - s_axi_bresp, s_axi_bvalid
     - out
     - 2, 1
     - cfg_clk
     - north
     - write response, OKAY (00) or SLVERR (10)
   * - s_axi_bready
     - in
     - 1
     - cfg_clk
     - north
     -
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid
     - out
     - 32, 2, 1
     - cfg_clk
     - north
     - read data and response, OKAY (00) or SLVERR (10)
   * - s_axi_rready
     - in
     - 1
     - cfg_clk
     - north
     -
   * - cfg_irq
     - out
     - 1
     - cfg_clk
     - north
     - level interrupt, high while IRQ_STATUS & IRQ_ENABLE is not zero
   * - core_clk
     - in
     - 1
     -
     - north, middle
     - 8.4 ns (119.0 MHz)
   * - cfg_clk
     - in
     - 1
     -
     - north, middle
     - 16.8 ns, from the same divider, rising edges on core_clk rising edges
   * - scan_clk
     - in
     - 1
     -
     - north, middle
     - 40 ns, shift mode only, asynchronous to both
   * - core_rst_n, cfg_rst_n
     - in
     - 1 each
     - asynchronous
     - north
     - active-low resets, see Resets
   * - test_mode, scan_en
     - in
     - 1 each
     - constant in each mode
     - south
     - 0 in functional mode, 1 in shift mode
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan_clk
     - south
     - one bit per scan chain; scan_out is tied low in the RTL and driven by
       the chains after scan insertion

The block makes no distinction by protection type, so ``s_axi_awprot`` and
``s_axi_arprot`` are not read. The AXI4-Lite port's reset is cfg_rst_n.

The external timing that the block is built for is the specification's port
budget, measured from the rising edge of the clock in the table.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ns)
     - output delay (ns)
   * - smp_*
     - 0 to 5.46
     -
   * - tmg_*
     - 0 to 4.2
     -
   * - fb_*
     -
     - 0 to 3.8
   * - s_axi_*, cfg_irq
     - 0 to 7.6
     - 0 to 7.6
   * - every other port
     - 0 to 40% of its clock period
     - 0 to 40% of its clock period

Clock ports are assumed to be driven by a sg13g2_buf_8, every other input by
a sg13g2_buf_2, and every output sees 20 fF.

Sample bus and feedback stream
------------------------------

Group n is driven on the west pins in cycle n - 1 and captured at core_clk
edge n. Its result is launched at edge n + 9 and is on the east pins in cycle
n + 9. A group driven in cycle c therefore appears on the feedback stream in
cycle c + 10, for every group. The sample bus can carry a valid group in every
cycle (476 Mbunch/s).

``fb_valid`` is high in cycle c + 10 when the group driven in cycle c was
valid and the slot tracker was LOCKED after processing it. ``fb_turn`` is high
with fb_valid for the group whose index is 0, which is the group whose
positions belong to buckets 0 to 3. While LOCKED the tracker flywheels, so
fb_turn keeps the turn period through a missed or misplaced marker. Both flags
follow the slot tracker alone. A stopped lane leaves fb_valid as it is and
only zeroes its own slices.

A lane's ``fb_pos`` and ``fb_scale`` slices are zero from the second cycle
after the lane stops, and stay zero until the lane has started and the next
marker group reaches the outputs. A lane runs while the tracker is LOCKED, its
LANE_ENABLE bit is set and it has stored beam (specification, Lane control).
Its result for group n can be nonzero only when the lane was unmasked when
group n entered and is still running when the result leaves. STATUS
[7:4] shows which lanes run. When fb_valid is low, the slices of a running
lane carry no meaning and must be ignored.

A register write is stored at a cfg_clk edge no later than the one that
raises BVALID, and the core uses the new value from the next core_clk edge.
TURN_GROUPS is the exception, because the tracker takes it only at a marker:
the first marker after the write has landed, which can come before BVALID.

Top-up events
~~~~~~~~~~~~~

Every cycle with ``tmg_inject`` high is one event for bucket ``tmg_bucket``.
It marks that bucket as pending in lane tmg_bucket[1:0], so that the bucket's
next charge update is a load, and it sets that lane's beam flag. A lane holds
one pending event, and a later event for the same lane replaces it. An event
for a group at or beyond TURN_GROUPS is never consumed.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each passes a two-flop
synchronizer in its own domain for both assertion and release, so a pin
change takes effect inside the block at the second edge of that domain's clock
and reaches the outputs at the third. Both clocks must run during either
reset, because every flop is reset synchronously and every clock gate is held
open while either reset is active.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - core_rst_n
     - 16 core_clk cycles (134.4 ns)
   * - cfg_rst_n
     - 8 cfg_clk cycles (134.4 ns)

A shorter reset may leave flops behind a closed gate or in a lane pipeline
with old values.

.. list-table::
   :header-rows: 1

   * - port
     - during core reset
     - during cfg reset
   * - smp_*, tmg_*
     - ignored, events are lost
     - used as normal
   * - fb_valid, fb_turn
     - low
     - as normal (the tracker keeps its lock, unless TURN_GROUPS returning to
       512 causes a relock)
   * - fb_pos, fb_scale
     - zero
     - every lane stops because LANE_ENABLE returns to 0, so zero from the
       second cycle after that
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - low for a transfer to 0x0400 and above, normal for registers
     - low
   * - s_axi_bvalid, s_axi_rvalid
     - a core-backed transfer cut short is answered with SLVERR
     - low, a transfer in progress is abandoned without a response
   * - cfg_irq
     - as normal
     - low (IRQ_ENABLE returns to 0)

After a core reset the tracker starts in HUNT, so fb_valid stays low until it
locks, at the second valid marker at the earliest. The charge and gain banks
and the RLS state store keep their contents through either reset. LOCK_LOSSES
and RLS_ROUNDS are cleared by core reset, and a reset sets no IRQ bit by
itself. Top-up events still pending in the lanes are cleared by core reset.

Transfers are not accepted while the logic behind them is in reset. A
transfer that waits through the end of a reset is accepted normally, no later
than the fourth cfg_clk edge after the reset pin rises.

AXI4-Lite
---------

Transfers
~~~~~~~~~

The slave serves one transfer at a time. A write is presented once AWVALID and
WVALID are both high, and AWREADY and WREADY are then raised together for one
cycle. A read is presented when ARVALID is high, and ARREADY is then raised
for one cycle. A transfer takes place only at the edge at which its valids and
readies are all high, so a write or read whose valids have fallen by then (a
master in reset) is neither performed nor answered. When a write and a read
are both presented to an idle slave, the write is accepted first. The next
transfer is accepted only after the BVALID or RVALID handshake of the current
one. A write that waits is never passed by a read, so a core-backed write
waiting through a core reset also holds back register reads.

The response is OKAY or SLVERR. A read answered with SLVERR returns 0, and a
write answered with SLVERR changes nothing, except for the core reset case
below.

.. list-table::
   :header-rows: 1

   * - request
     - response
   * - address in no range of the map, or a register address not in the
       register table
     - SLVERR
   * - register write with WSTRB other than 0xF, read-only registers included
     - SLVERR
   * - write to a read-only register (ID, STATUS, LOCK_LOSSES, RLS_ROUNDS)
     - OKAY, ignored
   * - charge-word write while the lane runs
     - SLVERR
   * - charge-word read of a group at or beyond the active TURN_GROUPS while
       the lane runs
     - SLVERR
   * - accepted core-backed transfer cut short by a core reset
     - SLVERR, and a write may or may not have taken place

Whether a lane runs is decided when the request reaches the lane, and the
active TURN_GROUPS is the one in STATUS [25:16].

Response time
~~~~~~~~~~~~~

Each bound runs from the cfg_clk edge that accepts the transfer to the edge at
which BVALID or RVALID rises. It is the specification's bound at the bank or
engine plus 8 core cycles for the request and acknowledge crossings and the
response register.

.. list-table::
   :header-rows: 1

   * - access
     - bound (core_clk cycles)
   * - register, staged low-half write of a state word, latched high-half read
     - 4
   * - gain word, lane running or stopped
     - 16
   * - charge word, lane stopped
     - 16
   * - charge word refused with SLVERR
     - 16
   * - charge-word read below TURN_GROUPS, lane running
     - TURN_GROUPS + 24, with a valid group in every cycle; each cycle with
       smp_valid low adds one
   * - RLS state word in the SRAM
     - 264

Address map
~~~~~~~~~~~

Addresses are 16-bit byte addresses of 32-bit words.

.. list-table::
   :header-rows: 1

   * - address
     - content
   * - 0x0000 - 0x03FF
     - registers
   * - 0x0400 - 0x05FF
     - RLS state, 64-bit word w at 0x0400 + 8w (bits [31:0]) and 0x0404 + 8w
       (bits [63:32])
   * - 0x4000 + 0x800 k + 4 g
     - charge word of group g in lane k (bucket 4g + k)
   * - 0x8000 + 0x800 k + 4 g
     - gain word of group g in lane k
   * - any other address
     - none, SLVERR

A charge word holds the raw sum in [31:20], the filtered charge q (Q11.8) in
[19:1] and the step flag in [0]. A gain word holds the gain G (Q2.14) in
[31:16] and the offset O (Q1.15) in [15:0], so 0x4000_0000 is unity gain with
no offset. WSTRB is honoured byte by byte for bank words and state halves.

The gain banks hold random data at power-up and must be written before a
lane is enabled. The charge banks need no setup, because a lane's load turn
loads every charge word. The RLS state needs none either, since a channel
without a committed status word restarts from its initial state.

Registers
---------

All registers are 32 bits wide. Fields not listed read as 0 and ignore
writes. The RW fields are cfg flops and keep their values through a core
reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x0000
     - ID
     - RO
     - [31:8] 0x42_4745 ("BGE" in ASCII), [7:0] revision 0x03, so the
       register reads 0x4247_4503
   * - 0x0004
     - CONTROL
     - RW
     - [3:0] LANE_ENABLE (0), [4] RLS_ENABLE (0)
   * - 0x0008
     - TURN_GROUPS
     - RW
     - [9:0] TURN_GROUPS (512); a field value below 16 stores 16, above 512
       stores 512, and bits [31:10] are ignored like every unlisted bit
   * - 0x000C
     - CHARGE_FILTER
     - RW
     - [3:0] FILTER_SHIFT (4), [26:16] STEP_THRESHOLD (256)
   * - 0x0010
     - BEAM_MIN
     - RW
     - [20:0] BEAM_MIN (256)
   * - 0x0014
     - SCALE_LIMITS
     - RW
     - [10:0] Q_LO (16), [26:16] Q_HI (256)
   * - 0x0018
     - SCALE_SLOPE
     - RW
     - [15:0] SLOPE (272)
   * - 0x0020
     - RLS_CONTROL
     - RW
     - [3:0] LAMBDA_SHIFT (8; a write of 0 stores 1), [15:8] UPDATE_INTERVAL (4), [20:16] X_SHIFT (6)
   * - 0x0024
     - RLS_X_REF
     - RW
     - [10:0] X_REF (1024)
   * - 0x0028
     - RLS_MEAN_SCALE
     - RW
     - [20:0] MEAN_SCALE (32768, which is right for 512 groups)
   * - 0x002C
     - RLS_PILOT_GAIN
     - RW
     - [30:0] PILOT_GAIN (262144, for a PILOT_REF of 16384)
   * - 0x0030
     - RLS_PILOT_MIN
     - RW
     - [15:0] PILOT_MIN (1024)
   * - 0x0034
     - RLS_P_MAX
     - RW
     - [31:0] P_MAX, Q8.24 (0x1000_0000, 16.0)
   * - 0x0038
     - RLS_P0
     - RW
     - [31:0] P0, Q8.24 (0x0400_0000, 4.0)
   * - 0x003C
     - RLS_G_MIN
     - RW
     - [30:0] G_MIN, Q8.24 (0x0080_0000, 0.5); a write of 0 stores 1, so recip() always sees a positive value
   * - 0x0040
     - STATUS
     - RO
     - [0] LOCKED, [7:4] LANE_RUNNING, [8] RLS_BUSY, [10:9] RLS_CHANNEL (the
       channel of the running round, or the next one while none runs),
       [25:16] active TURN_GROUPS
   * - 0x0044
     - IRQ_STATUS
     - W1C
     - [0] LOCK_LOST (a relock after a TURN_GROUPS change counts),
       [1] LOCK_ACQUIRED, [2] RLS_ROUND_DONE (a round with an update ended),
       [3] RLS_SKIP (a round was skipped), [4] RLS_RESTART, [5] POS_CLIP,
       [11:8] LANE_STOPPED (one bit for each lane); all 0 at reset
   * - 0x0048
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS (0)
   * - 0x004C
     - LOCK_LOSSES
     - RO
     - [15:0] lock losses since core reset, saturating; a relock after a
       TURN_GROUPS change counts
   * - 0x0050
     - RLS_ROUNDS
     - RO
     - [15:0] rounds with an update, [31:16] rounds skipped, both wrapping,
       cleared by core reset

Software sets MEAN_SCALE to round(2^24 / TURN_GROUPS) whenever it changes
TURN_GROUPS. Each event sets its IRQ_STATUS bit exactly once, because every
event pulse is sampled at exactly one cfg_clk edge. Two events of the same
bit before software clears it leave one set bit.

The revision in ID [7:0] is raised with every functional change, so that
software can tell the parts apart. Revision 0x02 adds POS_CLIP. Revision
0x03 (ID 0x4247_4503) blanks the groups that a stopped lane had in flight,
applies a top-up event from the next group on, takes AXI transfers only on a
full handshake, and holds the RLS parameters for a round.

POS_CLIP is one bit for all four lanes. A clip event happens in every core_clk
cycle in which a running lane with its output open shows the result of a
clipped bucket on its ``fb_pos`` slice (specification, Position and Gain and
offset). A stopped lane, whose slice is zero, and a lane in core reset give no
event, and an empty bucket is never clipped. Each event is held for two
core_clk cycles, so it is sampled at exactly one cfg_clk edge, as for the other
bits. Clips in consecutive cycles leave one set bit, like any two events of one
bit.

RLS state words
~~~~~~~~~~~~~~~

The state of channel c is 64-bit words 16c to 16c + 15, laid out as in the
specification (RLS engine, State). The register block stages the two 32-bit
halves so that the engine never sees a half-written word.

- A write of a low half is held in the register block and does not reach the
  SRAM. One low half is held at a time, and a later low-half write replaces
  it.
- A write of the high half of the word whose low half is held writes both
  halves in one SRAM write, with the bytes enabled by either write, and
  empties the holding register.
- A write of a high half with no low half held for that word writes the high
  half alone.
- A read of a low half reads the whole word, returns [31:0] and latches
  [63:32]. The next state access, if it is a read of that word's high half,
  returns the latched value. Every other high-half read reads the SRAM.
- Reads never return a held low half. Either reset empties the holding
  register and the latch.

A channel is loaded by writing its coefficients and P entries and then its
status word with 0xC3A5_5A3C in [63:32]. A status word without that signature
makes the next round of the channel restart it (IRQ bit RLS_RESTART).

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address
or resource, as the RTL resolves it. Where it says the order is free, either
outcome may be seen and a testbench must accept both. Cycles are core_clk
cycles at the lane or the engine, counted from the cycle in which the request
is there.

Gain bank, port B
~~~~~~~~~~~~~~~~~

Port B of a gain bank serves AXI gain-word accesses and the RLS sweep's gain
writes. The sweep writes bits [31:16] only, with the bit mask, and never
changes an offset.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI access and sweep write in the same cycle, any words
     - AXI is issued and the sweep write waits. It goes in the next cycle,
       after a read as after a write, so each AXI access delays the sweep by
       one cycle.
   * - the same, on one word
     - An AXI read returns the word before the sweep's write. After an AXI
       write the word holds the sweep's G in [31:16] and the AXI bytes of
       [15:0].
   * - AXI access and sweep write on one word in different cycles
     - In the order in which they reach port B. Because the sweep's requests
       are not visible at the ports, a write whose WSTRB covers [31:16] while
       the lane's channel is being swept leaves either its own G or the
       sweep's, and a later read tells which (order free). The sweep computes
       G from the bucket's charge and the fitted cubic, never from the word in
       the bank.
   * - port-A read of the gain multiply and a port-B access of the same word
       at the same edge
     - The port-B access, AXI or sweep, is held one cycle, so port A reads
       the word before the access. A held AXI access still blocks the sweep.
       The hold lies inside the 8-cycle bound of a gain-word access.
   * - port-A read and port-B access of different words at the same edge
     - both go ahead

To keep gains of its own, software clears RLS_ENABLE, waits for STATUS
RLS_BUSY to fall and then writes them. A round already running finishes
first, including its sweep, and no new one starts.

Charge bank
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI charge-word read of a running lane, group below TURN_GROUPS
     - Answered from the lane's own port-A read when the bucket next passes,
       with OKAY. It returns the word as stored before this turn's update of
       the bucket, which is the word that the bucket's previous update wrote.
   * - the same, group at or beyond the active TURN_GROUPS, or any charge-word
       write of a running lane
     - SLVERR, nothing written
   * - AXI charge-word read waiting for its bucket when the lane stops
     - Completed through port A as a stopped-lane read with OKAY. The lane's
       charge writes stop in the cycle it stops, so the read returns the word
       as the last update left it.
   * - AXI charge-word access of a stopped lane and the lane starting
     - Whether the lane runs is decided in the cycle the request reaches it.
       An access decided as stopped completes as such with OKAY, even if the
       lane starts before the answer. A word written this way is overwritten
       in the load turn, which loads every bucket below TURN_GROUPS.
   * - charge tracker read (port A) and write (port B) of one charge word
     - cannot meet, because a bucket is visited once a turn and a turn is at
       least 16 groups

RLS state store
~~~~~~~~~~~~~~~

The engine runs four microcode programs: the status check, the restart, the
observation (which reads t and P and forms den) and the update (which marks
the status word uncommitted, writes t, P and the last observation, and then
commits). A program always runs to its end. An AXI access to the state store
waits for the running program to end and goes ahead of the next one.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI read and a program's writes
     - The read returns the word as it stands between programs, so no read
       sees a half-written word. A read of several words can straddle an
       update (order free), for example t0 from before it and t1 from after.
   * - AXI low-half read and high-half read of one word with an engine write
       between them
     - The high half comes from the latch, so the two halves form the word as
       it was at the low-half read.
   * - AXI write between a round's observation and its update
     - A write to t0 to t3, to the last observation (word 16c + 14) or to the
       status word is overwritten by the update. A write to a P entry is read
       again by the update and used, with v and k from the P before the
       write, and stays in the updated P.
   * - AXI write between a round's status check and the restart it calls for
     - overwritten by the restart
   * - AXI write at any other time
     - The next program that reads the word uses it. A status word written
       after the round's status check is overwritten if the round goes on to
       an update.
   * - core reset during the update or the restart program
     - The status word is left without the signature, so the channel's next
       round restarts it from its initial state (IRQ bit RLS_RESTART). A core
       reset before the update program starts leaves the channel as it was.

For a consistent set of words, software clears RLS_ENABLE and waits for
STATUS RLS_BUSY to fall before it reads or loads a channel.

Resets against transfers
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - core reset and a core-backed transfer not yet accepted
     - Not accepted while the core reset lasts (AWREADY, WREADY or ARREADY
       stays low), and accepted normally afterwards. A waiting write also
       holds back reads.
   * - core reset and an accepted core-backed transfer
     - SLVERR as soon as the register block sees the core reset, also when
       the lane or engine acknowledged in that same cycle. A transfer
       acknowledged in an earlier cycle is answered OKAY. Which of the two a
       transfer at the boundary gets is free, and a write answered SLVERR may
       or may not have taken place.
   * - core reset and a staged low half of a state word
     - The held low half is dropped, with the OKAY already given. A later
       high-half write of that word writes the high half alone.
   * - core reset during a sweep
     - The gain queue is cleared. Buckets written so far keep their new G and
       the others their old one. The channel's state is committed, so its
       next round starts normally.
   * - cfg reset and any transfer
     - Abandoned without a response. A bank or state write already sent to
       the core may or may not take place, and the core-side handshake flops
       are cleared so that no access is repeated.
   * - register transfer during a core reset
     - served normally

Other meetings
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - IRQ event and a W1C write of the same bit in one cfg_clk cycle
     - the bit stays set
   * - top-up event and the lane's load turn
     - Both ask for a load. The bucket is loaded once and the pending mark is
       cleared. An event that arrives after its bucket has passed waits for
       the bucket's next update.
   * - top-up event and the update of its bucket in the same cycle
     - The event loads that update or the next one (order free) and is never
       lost. A later event for the same lane replaces a pending one.
   * - top-up event for a stopped lane
     - It sets the lane's beam flag. Since a lane always starts with a load
       turn, the bucket's next update is a load in any case.
   * - TURN_GROUPS write and a running turn
     - Taken at the next marker. A change causes a relock, and the lanes stop
       until the tracker is LOCKED again.
   * - LANE_ENABLE cleared, or the beam flag lost, during the lane's RLS round
     - While the round waits for its observation, it ends as skipped. Once
       the observation is taken, the update is completed and written back and
       the round counts as an update. The sweep then takes no further bucket
       from the charge tap. Buckets already taken are finished and written to
       the gain bank, whose clock runs for them, and the round then ends. The
       next channel follows.
   * - write of an RLS parameter (LAMBDA_SHIFT, X_SHIFT, X_REF, MEAN_SCALE,
       PILOT_GAIN, PILOT_MIN, P0, P_MAX, G_MIN) during a round
     - The round keeps the values that the registers held one core cycle
       after the marker that started it, through its update and sweep, and
       the write applies from the next round. RLS_ENABLE and UPDATE_INTERVAL act at once, since they
       only decide whether a round starts.
   * - counter or STATUS read and a change of the same value
     - order free, the value from before or after the change

Test mode
---------

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are
1, both clock muxes pass scan_clk, every clock gate is open, the reset
synchronizers pass the reset pins and every SRAM enable is held off. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]``.
