Dordogne-BGE specification
==========================

Dordogne-BGE equalizes the gain of the bunch-by-bunch position signal in a
storage ring's feedback processor. Every core_clk cycle it takes a group of
four bunches from the capture block, divides each difference sample by its
sum, corrects the quotient with a per-bucket gain and offset, and sends the
position with a loop-gain scale to the feedback filter. An RLS engine fits
each ADC channel's front-end gain against charge as a cubic and rewrites the
per-bucket gains in the background.

The per-bucket gain and offset are the two-point correction of the
infrared-imaging thesis (Real-time image processing for medical infrared
imaging, chapter 2.1) with a bucket in place of a pixel, and the turn-long
charge bank plays the part of the line buffer in the 2-D convolution thread
(line buffers for 2-D convolution, EDAboard forum).

The block is implemented in IHP SG13G2 at 119 MHz and hardened flat as one
level, ``dordogne_bge``. The physical plan (floorplan, clock tree, power grid,
scan and constraints) is in Dordogne-BGE implementation. Ports and registers are
specified for verification in Dordogne-BGE interface.

Buckets, groups and lanes
-------------------------

A turn has ``TURN_GROUPS`` groups, set by register from 16 to 512, which covers
harmonic numbers 64 to 2,048 in steps of four. Bucket b of a turn is carried in
group g = b / 4 on lane k = b mod 4, and lane k serves ADC channel k. Group 0
of a turn carries the turn marker (``smp_turn``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - core_clk
     - 8.4 ns (119.0 MHz, RF/4)
     - sample bus, lanes, slot tracker, RLS engine, feedback stream
   * - cfg_clk
     - 16.8 ns, rising edges on core_clk rising edges
     - AXI4-Lite and configuration registers
   * - scan_clk
     - 40 ns
     - scan shift only, asynchronous to both

core_clk and cfg_clk come from the chip's divider and are synchronous. Every
transfer between them is timed as a single-cycle path of one core period, with
no synchronizer and no timing exception. A core signal that cfg flops read is
a level held for at least two core cycles, and a cfg signal is seen by the core
as a level held for two core cycles.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each passes a two-flop
synchronizer in its own domain for both assertion and release, and every
control flop in the block is reset synchronously from the synchronized reset.
Data-path flops are not reset, because their values are used only together
with a reset flag or are overwritten before use. Assertion
therefore takes effect at the second clock edge after the pin falls. This
avoids an asynchronous clear inside the setup window of an SRAM pin register
or of a flop read across the clock boundary.

While either reset is active, all five regional clock gates are held open, so
that the synchronous resets reach every flop behind them. Both sides of every
handshake between the clocks are cleared by either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - core_rst_n
     - 16 core_clk cycles (134.4 ns)
     - 2 synchronizer cycles, 2 cycles for the gate enables and gate latches
       to open, 12 cycles to clear the lane pipelines and RLS engine
   * - cfg_rst_n
     - 8 cfg_clk cycles (134.4 ns)
     - 2 synchronizer cycles and the same gate opening and clearing as above,
       seen through the cfg reset level in the core

Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - event
     - behaviour
   * - core reset alone
     - slot tracker unlocked, lanes stopped and their pipelines cleared, RLS
       engine idle; SRAM contents are kept; configuration registers keep their
       values; an AXI transfer to a core-backed address that was accepted and
       is cut short answers SLVERR
   * - cfg reset alone
     - registers return to their reset values, so every lane is masked and
       stops; an AXI transfer in progress is abandoned without a response (the
       AXI master is in reset with it); the core-side handshake flops are
       cleared; an RLS round in progress completes with the parameters that
       it started with and commits, and its sweep ends early because the
       lanes stop
   * - both
     - as both rows above

No port accepts a transfer while the logic behind it is in reset. During a
cfg reset AWREADY, WREADY and ARREADY are low. During a core reset they are
low for core-backed addresses (0x0400 and above). During a core reset the
sample bus is ignored and ``fb_valid`` is low.

Lane data path
--------------

Each lane processes one group a cycle. Group n is on the west pins in cycle
n - 1 and is captured at edge n. Its result is launched at edge n + 9, so it
is on the east pins in cycle n + 9. The pin-to-pin latency is 10 cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - n
     - input registers at the west edge, no logic in front of them
   * - n+1
     - slot tracker assigns the group index; sum normalized (leading-zero
       count); reciprocal seed looked up
   * - n+2
     - charge-bank address flop loaded from the group index; m x Y0 and D
   * - n+3
     - charge bank clocked (port A); Y0 x D registered; d x Y0 formed in two
       halves of d
   * - n+4
     - charge word captured at the DOUT pins; d x Y0 summed and d x C formed,
       where R = Y0 - C; gain-bank address flop loaded
   * - n+5
     - gain bank clocked (port A); difference times reciprocal as
       d x Y0 - d x C; charge filter result, charge-bank write flops loaded
   * - n+6
     - gain word captured at the DOUT pins; denormalize, round, saturate to
       Q1.15; charge word written on port B; scaler compare
   * - n+7
     - times gain; scaler product and clamp
   * - n+8
     - round, plus offset, saturate
   * - n+9
     - output registers; the ungated output mask of a stopped lane gates them
       on the way to the pins

Every SRAM pin is driven from a lane flop, and port A of the charge bank is
shared with the bank access port, so the charge bank is clocked one edge after
the index arrives. The gain bank is read two edges later, just in time for the
gain multiply.


Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - value
     - format
   * - difference d, sum s
     - signed 12-bit integers
   * - position fb_pos
     - signed Q1.15, 16 bits
   * - gain G (gain word [31:16])
     - signed Q2.14
   * - offset O (gain word [15:0])
     - signed Q1.15
   * - loop-gain scale fb_scale
     - unsigned 8 bits, 255 is full loop gain
   * - filtered charge q
     - unsigned Q11.8, 19 bits
   * - RLS values (coefficients, P, x, y)
     - signed Q8.24, 32 bits

Reciprocal
~~~~~~~~~~

A sum s of zero or below marks an empty bucket. For 1 <= s <= 2047, let lz be
the number of leading zeros of s as an 11-bit number and m = s << lz, so that
1024 <= m <= 2047. The seed index is i = m[9:2] and the seed table holds

   Y0[i] = round(2^26 / (1026 + 4 i)),   i = 0 .. 255

(17-bit values, round half up). One Newton-Raphson step gives

   P = m * Y0[i],   D = P - 2^26,   R = Y0[i] - ((Y0[i] * D + 2^25) >> 26)

with ``>>`` an arithmetic shift (floor). R approximates 2^26 / m and lies
within one LSB of it for every sum from 1 to 2,047. The model checks this
exhaustively.

Position
~~~~~~~~

   X = d * R   (signed)
   p = (X + 2^(10 - lz)) >> (11 - lz)
   pos = saturate(p, -32768, 32767)

so that pos approximates 2^15 d / s. For an empty bucket, pos = 0 and the
gain and offset are not applied. A non-empty bucket whose p lies outside
-32768 to 32767 is clipped.

Gain and offset
~~~~~~~~~~~~~~~

   Y = pos * G
   Z = (Y + 2^13) >> 14
   out = saturate(Z + O, -32768, 32767)

For an empty bucket out = 0. ``fb_pos`` of the lane is out. A non-empty
bucket whose Z + O lies outside -32768 to 32767 is clipped as well, and an
empty bucket is never clipped. When a running lane shows a clipped bucket's
result at its open output, it sets IRQ bit POS_CLIP (Dordogne-BGE interface,
Registers).

Loop-gain scaler
~~~~~~~~~~~~~~~~

With qi = q >> 8, the integer part of the bucket's filtered charge after this
turn's update:

- scale = 0 if qi < Q_LO,
- scale = 255 if qi >= Q_HI,
- otherwise scale = min(255, ((qi - Q_LO) * SLOPE) >> 8).

Q_LO is checked first, so Q_HI <= Q_LO gives 0 below Q_LO and 255 from it.
The scale of an empty bucket follows the same rule. ``fb_scale`` of the lane
is the scale.

Charge tracker
~~~~~~~~~~~~~~

The charge word of a bucket holds the raw sum, the filtered charge and the
step flag.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:20]
     - raw sum s of the last update, signed as received
   * - [19:1]
     - filtered charge q, Q11.8
   * - [0]
     - step flag: 1 when the last update loaded q

With S = max(s, 0) << 8 and the stored q, the update is

- a load, q' = S, flag 1, when the lane is in its load turn, when a top-up
  event is pending for this bucket, or when abs(S - q) > STEP_THRESHOLD << 8;
- otherwise q' = q + ((S - q) >> FILTER_SHIFT), flag 0, with an arithmetic
  shift. FILTER_SHIFT values above 8 act as 8.

The charge tracker reads bucket b on port A at edge n + 3 and writes its word
on port B at edge n + 6. Every bucket is visited once a turn and a turn is at
least 16 groups, so a read never meets the write of the same bucket and no
forwarding is needed.

A top-up event (``tmg_inject`` with ``tmg_bucket``) marks bucket tmg_bucket of
lane tmg_bucket mod 4, group tmg_bucket / 4, as pending. The next update of
that bucket is a load and clears the pending mark. Each lane holds one pending
event; a later event for the same lane replaces it. An event for a group at or
beyond TURN_GROUPS is never consumed and is replaced by the next one. An event
for a stopped lane is not held as pending. It sets the lane's beam flag, and
the lane starts with a load turn, which loads every bucket.

Slot tracking and lock
----------------------

The slot tracker follows the turn marker and gives every valid group an
index. It works on the groups as registered at edge n, and its result for
group n is registered at edge n + 1. Groups with ``smp_valid`` low are ignored
(``smp_turn`` is read only with ``smp_valid``). Let T be the active turn length
and let the predicted index of a valid group be the previous valid group's
index plus one, wrapped to 0 at T.

.. list-table::
   :header-rows: 1

   * - state
     - valid group with marker
     - valid group without marker
   * - HUNT
     - index 0, go to CHECK
     - no index, stay
   * - CHECK
     - predicted index 0: index 0, go to LOCKED; otherwise index 0, stay in
       CHECK
     - predicted index 0 (marker missed): go to HUNT; otherwise index as
       predicted
   * - LOCKED
     - index as predicted; predicted index 0 clears the error count,
       otherwise it counts an error
     - index as predicted; predicted index 0 counts an error

In LOCKED the index keeps its predicted value (the tracker flywheels). The
second error in a row drops the lock: to CHECK with index 0 when the second
error is a misplaced marker, to HUNT when it is a missed marker.

T is taken from ``TURN_GROUPS`` at every marker. A marker is judged with the
T taken at the marker before it. When it changes while
LOCKED, the tracker goes to CHECK with index 0 at that marker, so a turn
length change has the same relock sequence as a lost marker.

A group is emitted (``fb_valid`` high for its result) when it is valid and
the tracker is LOCKED after processing it. ``fb_turn`` is high with
``fb_valid`` for the emitted group of index 0, so it keeps the turn period
through a marker that the tracker flywheels over. After a loss of lock, the first
marker starts CHECK and the second one, one clean turn later, is the first
emitted group again.

Bank writes of every lane stop while the tracker is not LOCKED.

Lane control
------------

A lane has stored beam while its turn charge sum, measured by an ungated
monitor on its input registers, is at least BEAM_MIN. The monitor adds max(s,
0) over the valid groups of a turn. At each valid marker it sets the beam flag
to (sum >= BEAM_MIN) and restarts the sum with the marker group's own
contribution. A top-up event for one of the lane's buckets also sets the beam
flag. The flag is cleared by core reset.

A lane runs while the tracker is LOCKED, its ``LANE_ENABLE`` bit is set and its
beam flag is set. Otherwise it is stopped.

Stopping:

1. the output mask closes, so the lane's ``fb_pos`` and ``fb_scale`` are zero
   from the second cycle after the lane stops;
2. charge writes stop at once, and a pending charge read is completed through
   port A;
3. the pipeline drains for 12 cycles and then the lane's clock gate closes.

Starting:

1. the clock gate opens in the next cycle; the lane's pipeline takes the
   group index from the slot tracker, which is ungated, so the index is never
   stale;
2. the load turn begins with the first group of index 0 that enters the
   lane's pipeline after its gate has clocked once with the lane running. For
   a lane that starts on the group of slot t, that is the first locked group
   with index 0 after slot t + 1; a group with index 0 in slot t + 1 may begin
   it or not, as the lane's gate was still open or not. Its charge words are loaded with the raw sums, and the RLS charge tap opens.
   When a lane starts at the marker that locks the tracker, the load turn is
   therefore the next turn;
3. outputs are unmasked from that same group, which is the first group of the
   lane with nonzero outputs.

A lane's outputs for group n are nonzero only when the lane was unmasked when
group n entered and has not stopped before the result leaves, even if it has
started again. A group whose charge write falls after a stop is not written,
even if the lane has started again.

Banks and their schedules
-------------------------

Each lane has a charge bank and a gain bank, both two-port 512x32. The RLS
engine has a single-port 64x64 state store.

.. list-table::
   :header-rows: 1

   * - bank
     - port A
     - port B
   * - charge bank
     - lane read, every cycle while the lane runs; AXI while the lane is
       stopped
     - charge tracker write, every cycle while the lane runs, from its load
       turn on; AXI writes while the lane is stopped
   * - gain bank
     - lane read, every cycle while the lane runs
     - AXI reads and writes, RLS sweep writes of the gain half (bit mask)
   * - RLS state
     - RLS engine, and AXI between microcode steps
     -

Every access has a stated bound.

- A gain word is read or written on port B in the first cycle that the RLS
  sweep leaves free, within 8 core cycles of the request reaching the lane.
  AXI goes ahead of the RLS, which retries.
- A port-B access to the word that port A reads in that cycle is held one
  cycle, since the macro does not define a read and write of one address in
  one cycle.
- While a lane runs, a charge-word read of a group below TURN_GROUPS is
  answered from the lane's own port-A read of that bucket, within TURN_GROUPS
  + 16 core cycles. A charge-word read at or beyond TURN_GROUPS, and any
  charge-word write, is refused with SLVERR.
- When a lane stops with a charge read waiting, the read is completed through
  port A during the drain, so it never waits for a bucket that will not pass.
- While a lane is stopped, an access turns the lane's clock on for itself and
  uses the ports directly.
- SRAM pins are driven from flops, so no SRAM pin changes between clock
  edges. The enable and write-enable flops are reset synchronously, so a reset
  never corrupts a word. Address, data and mask flops are not reset, since the
  macro ignores them while its enable is low.
- Every DOUT pin goes straight into a plain capture flop, with no reset, enable
  or mux in front of it, because the read path has under 1 ns after the
  macro's access time at the slow corner. BIST pins are
  tied off, A_DLY and B_DLY are tied high, and in test_mode every SRAM enable is
  held off.

RLS engine
----------

Model
~~~~~

Each channel's front-end gain is modelled as g(x) = t0 + t1 x + t2 x^2 + t3
x^3. The regressor x of a charge value qq (Q11.8) is

   x(qq) = saturate32((qq - (X_REF << 8)) << X_SHIFT)

in Q8.24, so that x = 1.0 for a charge 2^(16 - X_SHIFT) LSB above X_REF. The
observation of a turn pairs the channel's mean filtered charge with its pilot
amplitude:

   mean = (Qsum * MEAN_SCALE + 2^23) >> 24
   x_obs = x(mean)
   y = saturate32((pilot * PILOT_GAIN + 2^7) >> 8)

where Qsum is the sum of the new q (Q11.8) over the groups of the turn,
MEAN_SCALE is set by software to round(2^24 / TURN_GROUPS) and PILOT_GAIN to
round(2^32 / PILOT_REF), so that y = 1.0 at the reference pilot.

An observation belongs to the turn whose last group it sums. The pilot is the
one on the bus with the next valid group, which has index 0, whether or not it
carries the marker, since the capture block measures the tone over a turn and
delivers it at the end. An observation is dropped when
the lane was not running with charge writes for every group of the turn, when
that turn was its load turn, or when the pilot is below PILOT_MIN.

Arithmetic
~~~~~~~~~~

ONE = 2^24. fmul(a, b) = saturate32((a * b + 2^23) >> 24). Additions and
subtractions saturate to 32 bits. recip(v) for v > 0 normalizes v with lz
leading zeros (as a 32-bit number with bit 31 clear, so 1 <= lz <= 31) to
m = v << (lz - 1), which has bit 30 set, and then

   mn = m >> 14,  i = mn[15:8],  Y0 = Y0[i] (the lane's seed table)
   D = mn * Y0 - 2^32,  Y1 = Y0 - ((Y0 * D + 2^31) >> 32)
   recip(v) = saturate32(Y1 << (lz + 1))

so that recip(v) approximates 2^48 / v, which is 1/v in Q8.24.

Update of channel c, with P symmetric and stored as its upper triangle:

1. x2 = fmul(x, x), x3 = fmul(x2, x), phi = (ONE, x, x2, x3).
2. trace = P00 + P11 + P22 + P33; forgetting is active while trace <= P_MAX.
3. v_i = P_i0 + fmul(P_i1, x) + fmul(P_i2, x2) + fmul(P_i3, x3), i = 0..3,
   summed left to right.
4. s = v_0 + fmul(x, v_1) + fmul(x2, v_2) + fmul(x3, v_3).
5. lambda = ONE - (ONE >> LAMBDA_SHIFT) when forgetting is active, else ONE;
   den = lambda + s. When den <= 0 the channel's state is corrupt and it
   restarts from its initial state without an update. Such a round counts as
   skipped (RLS_SKIP and RLS_RESTART) and sweeps nothing.
6. inv = recip(den); k_i = fmul(v_i, inv).
7. e = y - (t0 + fmul(t1, x) + fmul(t2, x2) + fmul(t3, x3)).
8. t_i = t_i + fmul(k_i, e).
9. P_ij = P_ij - fmul(k_i, v_j) for i <= j.
10. When forgetting is active, P_ij = P_ij + (P_ij >> LAMBDA_SHIFT), which is
    1/lambda to first order.

Forgetting is suspended while trace(P) exceeds P_MAX because steady top-up
keeps x nearly constant, and P would otherwise grow without bound in the
directions that x does not excite.

State
~~~~~

The state of channel c is 64-bit words 16c to 16c+15 of the 64x64. Values are
Q8.24 in bits [31:0], and the engine writes bits [63:32] as their sign
extension and ignores them when it reads.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 16c + 0 .. 3
     - t0 .. t3
   * - 16c + 4 .. 13
     - P00, P01, P02, P03, P11, P12, P13, P22, P23, P33
   * - 16c + 14
     - last observation: [31:0] y, [63:32] x_obs >> 8 (Q8.16 in 32 bits)
   * - 16c + 15
     - status: [63:32] 0xC3A5_5A3C when committed, [31:0] update count

An update writes the status word with 0 in [63:32] first, then the other
words, then the status word with the committed signature last. After any
reset, and at power-up with random SRAM contents, a channel whose status is
not exactly committed restarts from t = (ONE, 0, 0, 0) and P = P0 I. With a
32-bit signature, random contents pass as committed with probability 2^-32.

Rounds
~~~~~~

The engine works in rounds, one channel per round, round robin from channel 0
after reset. An ungated turn counter starts a round at a marker when RLS_ENABLE
is set, no round is running, and the marker is at least the
UPDATE_INTERVAL-th marker seen while LOCKED after the one that started the
last round (0 and 1 both allow the next one). Every step of a round, its
sweep included, uses the RLS parameters as the registers hold them one core
cycle after the round's start marker.

1. The round checks the channel's status word and restarts an uncommitted
   channel (IRQ bit RLS_RESTART).
2. It waits for the channel's next observation, the first one formed at or
   after the marker that started the round. When the lane is stopped at
   the start, stops while the round waits, or the observation is dropped, the
   round ends as skipped (RLS_SKIPS counts it) and the next channel is next.
   A stopped lane thus never blocks the other channels.
3. It runs the update and writes the state back.
4. It sweeps the lane's gain bank in PASSES passes, 6 with one multiplier and
   3 with two. Pass 0 starts with the first group that the charge tap presents
   after the write-back, and each pass lasts TURN_GROUPS tap groups; pass p
   serves every bucket whose group g has g mod PASSES = p, taking its q from
   the lane's charge tap as the bucket passes. For each bucket it computes

      h = t3; h = fmul(h, xb) + t2; h = fmul(h, xb) + t1; h = fmul(h, xb) + t0
      hc = max(h, G_MIN);  inv = recip(hc)
      G = min((inv + 2^9) >> 10, 0x7FFF)

   with xb = x(q), and writes G to bits [31:16] of the bucket's gain word with
   the bit mask, leaving the offset. When the lane stops during the sweep,
   the sweep takes no further bucket from the charge tap, finishes and
   writes the buckets it has already taken, and the round then ends.

The engine's clock runs only during a round or an AXI state access. It never
reads a charge bank.

A round takes one turn at most to wait for its observation, about 250 cycles
for the update and six turns for the sweep, and the next round starts at the
following marker. With TURN_GROUPS 512 and a committed channel, the update
commits 258 cycles after the marker that starts the round, with one multiplier
or two, because the microcode issues one multiply-add at a time and the second
multiplier serves only the sweep. With TURN_GROUPS = 512, one multiplier and
UPDATE_INTERVAL 0, every channel is refreshed every 4 x 7 = 28 turns, about
120 us.

AXI access to the state
~~~~~~~~~~~~~~~~~~~~~~~

AXI reaches the state between microcode steps, within 256 core cycles. The
32-bit halves of a 64-bit word are staged in the register block: a write of a
low half is held, and a write of the high half of the same word then writes
both halves in one SRAM write. A write of a high half without a held low half
for that word writes the high half alone, by bit mask. A read of a low half
reads the whole word and latches its high half, and a following read of that
word's high half returns the latched value; any other high-half read reads
the SRAM.

Registers
---------

The register block is an AXI4-Lite slave on cfg_clk with 16-bit byte
addresses and 32-bit data. Configuration registers stay in the cfg domain and
are read there by the core. The map and every field are in Dordogne-BGE
interface, section Registers.

.. list-table::
   :header-rows: 1

   * - range
     - content
   * - 0x0000 - 0x03FF
     - registers
   * - 0x0400 - 0x05FF
     - RLS state, 128 words of 32 bits (64-bit word w at 0x0400 + 8w, low half
       first)
   * - 0x4000 + 0x800 k
     - charge bank of lane k, 512 words
   * - 0x8000 + 0x800 k
     - gain bank of lane k, 512 words

Test
----

In shift mode ``test_mode`` and ``scan_en`` are 1, both clock muxes pass
scan_clk, the gates' test enables open them, the reset synchronizers pass the
reset pins and every SRAM enable is held off. Every flop except the first
stage of a reset synchronizer is on one of eight scan chains. ``scan_out`` is
tied low in the RTL and driven by the chains after scan insertion.

Floorplan and clocking
----------------------

The block is one flat level with a die of 2,484.00 x 1,666.98 um
(4.141 mm2). The core is sized from the synthesized cell area without ABC's
buffers (888,800 um2) and the nine SRAMs (1,255,700 um2) at 53% utilization
and an aspect of 1.5:1, which gives 4.05 mm2 and a core of
2,463.84 x 1,644.30 um. Its edges sit on whole sites and rows, which leaves a
margin of 10.08 um in x and 11.34 um in y to the die edge. The standard
cells, tap cells and fill take the core rows from Metal1 to Metal5, and
TopMetal1 carries the supply straps. TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1

   * - region
     - position (um)
     - size and reason
   * - charge banks C0 to C3
     - x 431.5 to 1,117.0
     - 685.5 x 219.8 each, west of the column
   * - gain banks G0 to G3
     - x 1,367.0 to 2,052.5
     - 685.5 x 219.8 each, east of the column
   * - central column
     - x 1,117.0 to 1,367.0
     - 250 um, the only vertical way past the bank rows on Metal2 to Metal4,
       which carries the clock trunk and the north pins' nets
   * - lanes 0 and 1 channel
     - y 231.1 to 381.1
     - 150 um between the pin edges of lanes 0 and 1, for the DOUT capture
       flops and the lane logic
   * - middle row
     - y 600.9 to 1,066.1
     - 465.2 um for the RLS engine (about 330,000 um2 of cells), the slot
       tracker and the registers, with the state store at y 620.9, pins up
   * - lanes 2 and 3 channel
     - y 1,285.9 to 1,435.9
     - 150 um, as for lanes 0 and 1
   * - side strips
     - x under 431.5 and over 2,052.5
     - 421.4 um of rows each side for the lanes' input and output logic

The bank rows are flush with the south and north core edges, and each pair
faces its channel with its pin edge (lanes 0 and 2 mirrored, lanes 1 and 3
as drawn). Each SRAM has a keep-out of 5 um on its pin edge and 10 um on the
others. With these sizes the lane logic and the RLS engine fill their regions
to about 60% (61% of the core area after routing, route-5), below the 70%
placement density.

The clock trunk, gates and spines are placed by script. The main figures
are:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - core_clk insertion, slow corner
     - budget 2.58 ns
     - at most 2.7 ns
   * - gate clock inputs
     - within 0.07 ns of each other
     - within 0.15 ns
   * - core flops behind a regional gate
     - 93.7%
     - at least 90%
   * - clock-pin slew, typical corner
     - leaves halved above 0.08 ns estimated at slow
     - at most 150 ps

The trunk's wide rule (twice the width and spacing on Metal4 and Metal5) is
kept through routing and the ECO. Dordogne-BGE clock plan gives the
structure, the budget stage by stage and the measured figures, and
Dordogne-BGE implementation the flow that builds them.
