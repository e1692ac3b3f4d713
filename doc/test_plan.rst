Test plan
=========

The chip testbench (``tb/dordogne_bge_tb.sv``) drives Dordogne-BGE from its
pins only and checks every output against a reference written from the
specification. Each bench run has a ``+test=`` name, and one sign-off entry
can join several runs with ``+``, which the bench runs in turn in one
simulation. The sign-off allows twelve entries. The workload has one of its
own, and each of the other eleven begins with a run from a random start
(random_core, random_cfg or random_both), followed by the runs that the
entry held before, as in ``+test=random_core+lanes +verilator+rand+reset+2
+verilator+seed+11``. All entries take part in the bench, coverage, mutant
and gate-level checks. This plan lists each verification requirement with
the run that covers it. A row whose run covers only part of the requirement
says what is left out.

The sign-off's Verilator build gives every flop, SRAM word and 4-state
bench variable a random value at time zero when a simulation is started
with ``+verilator+rand+reset+2``, and otherwise zeros. Each entry with a
random_* run carries that argument and a seed of its own (11 to 21). The
sign-off starts every RTL entry as ``bench +verilator+seed+1 <entry>
+period_ns=8.4``, and Verilator takes the last ``+verilator+seed+`` it is
given, so the entry's own seed is the one used. We ran the bench with the
sign-off's arguments around the entry: seeds 11 and 12 gave different start
states (the feedback stream, the read data register and the first gain word
read back), seed 11 twice gave the same one, and the entry without
``+verilator+rand+reset+2`` started from zeros. The gate-level check
appends its own arguments after the entry and after ``+period_ns``, for
example ``bench +verilator+seed+1 +test=resets +period_ns=8.4
+verilator+rand+reset+2 +verilator+seed+2`` in release 1.4's sign-off run,
and these win there in the same way: with the entry's seed followed by the
gate-level check's ``+verilator+seed+2`` the start state was that of seed 2,
and with ``+verilator+rand+reset+1`` appended it was all ones. On the
netlists the gate-level check's own starts therefore replace the entry's
seed.

A random_* run must be the first of its entry. The bench then drives both
reset pins high from time zero, so that nothing resets the block before the
run's own reset, and the runs after it begin with their own
``both_reset(20)`` as before. The workload runs from zeros in RTL, because
its activity gives the power figures.

Sustained traffic
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - requirement
     - run
     - extent
   * - throughput of at least 476 Mbunch/s and a pin-to-pin latency of 10
       cycles
     - workload
     - in full: a window of 40 turns of 64 groups at full rate, every group
       valid, four lanes and the RLS engine running; FIGURE lines give both
       figures
   * - switching activity for power
     - workload
     - in full: the sign-off's power check takes the workload run's activity
       (groups, lanes, RLS rounds and sweeps, top-up events)
   * - activity with regional clock gates closed
     - workload_masked, workload_no_rls
     - in full for the two cases, in the power configurations only (they
       are not sign-off entries). workload_masked is the workload with lane
       1 masked and lane 2 enabled with every sum at or below zero, so
       neither runs, their outputs must stay zero, their channels' rounds
       are skipped and STATUS must show lanes 0 and 3 running.
       workload_no_rls never sets RLS_ENABLE and reads no state word, and
       no round may run, and it waits where the workload reads the state,
       so that both are the same length. Both print the workload's FIGURE
       lines. In a Verilator build of the bench at 9218bfc they took 12,074
       and 11,694 cycles, against 11,694 for the workload

Resets
------

The minimum lengths are 16 core_clk cycles for core_rst_n and 8 cfg_clk
cycles for cfg_rst_n. The bench's ``core_reset(16)`` and ``cfg_reset(8)``
apply exactly these, and ``both_reset(16)`` applies both together. The runs
other than ``resets``, ``both_resets`` and the random_* runs begin with
``both_reset(20)``, which is longer than the minimum. The runs both_resets,
core_cuts and cfg_cuts cut their transfers with ``cut_reset()``, which holds
core_rst_n for 16 core cycles, cfg_rst_n for 8 cfg cycles, or both from the
same cycle.
Both together may fall next to a marker, because the core reset stops the
tracker and the lanes before the cfg reset can change what they see. A cfg
reset alone may not, since TURN_GROUPS returns to 512 and the bench cannot
tell which marker the tracker compares with it. It must fall at least 2
groups after a marker and 12 before the next, and cfg_cuts runs turns of 48
groups to keep every trial clear of them.

Each of the three runs places the fall in every cycle from two before the
request to one after the response of a gain write, a gain read, a charge
read that waits for its bucket and a state read at an idle engine, all with
every lane running. An uncut transfer of each kind first gives the span. In
rounds of channel 0, started from one committed state, the status step (the
write that clears the signature of the status word) and the commit step (the
write that sets it) are located from the outcome of cut rounds, every fourth
cycle and then every cycle for both resets and by halving for the others.
The engine runs on through a cfg reset alone, so cfg_cuts locates them with
core resets. Each step then takes the run's own reset at every offset from
three cycles before the first cut that finds its write done to four after
it. This covers the reset from two cycles before the access to one after it,
counted from the pins or from the synchronizers. Last, a state read of
channel 3 is requested 10 cycles before the commit step, so that it waits on
the update program, and is cut in every cycle from two before its request to
one after its response. Each run fails with a ``test timing:`` message if an
offset in any of these windows was not applied.

After each cut the run reads back the cut word (the old or the new word
after a write, the word unchanged after a read), a nearby word and a kept
word, the registers against the reference and, after a round, every state
word of the channel and every gain of its lane. The next cut starts only
when every lane runs again, so the traffic after each reset is checked
against the reference as well.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - requirement
     - run
     - extent
   * - core reset alone in mid-traffic
     - resets
     - in full: four core resets at different turn positions with all lanes
       running
   * - cfg reset alone in mid-traffic
     - resets
     - in full: three cfg resets with all lanes running
   * - an access in the first cycle after a core reset ends
     - resets
     - in full: a gain read issued as the pin rises, accepted within 9
       cycles, and a bank write held through the reset
   * - an access in the first cycle after a cfg reset ends
     - resets, cfg_reset_words
     - in full: a register read (resets), a gain read after a cut gain read
       (resets), and a state read while a round's update program runs, with
       the request toggle left odd and even (cfg_reset_words)
   * - each reset at its minimum length alone, from a random start state
     - random_core, random_cfg
     - in full for the ports and registers that the specification defines
       after the reset. Four entries start with random_core (seeds 11, 14,
       17, 20) and four with random_cfg (12, 15, 18, 21). random_core
       applies a core reset of 16 cycles to the random state and then a cfg
       reset of 8 cfg cycles; random_cfg applies them in the other order.
       Nothing of a domain is judged before its own reset has acted. From
       the third edge of its clock after the pin falls to the second after
       it rises, the domain's ports must be in reset: the feedback stream
       zero for the core, and for the cfg domain the AXI readies, BVALID,
       RVALID and cfg_irq low. After the first cfg reset no response may
       leave without a transfer of the bench, and cfg_irq must stay low.
       The cfg registers must read their reset values after the cfg reset,
       in random_cfg while the core is still random, and the core-backed
       ones (STATUS, IRQ_STATUS, LOCK_LOSSES, RLS_ROUNDS) once both resets
       have acted. IRQ_STATUS is cleared first in random_cfg, because the
       random core may send events before its reset. A gain read presented
       during the second reset must be held until the pin rises, accepted
       within 9 cycles and answered OKAY, and it returns the random word
       that the SRAM started with, which a later read must repeat. The run
       then configures the block, writes the gains, runs every lane for
       several turns against the reference and reads registers and words
       back. ID is compared without its revision byte. Not covered: the RLS
       engine is not run after a random start, and SRAM words are known
       only once written, so the random contents are checked for
       consistency alone
   * - both resets at their minimum length together, from a random start
       state
     - random_both, with the gate-level check
     - in full, as the row above, in three entries (seeds 13, 16, 19), with
       both pins low together for 16 core cycles and a gain read held
       through them. The gate-level check runs every entry again from three
       random starts and from all ones on the synthesized and the final
       netlist, and passed on all twelve entries on release 1.4's database
       at commits 228b479 and 65e6b41 (24 of 24 items each)
   * - core reset in each cycle of a core-cfg transfer
     - core_cuts, resets, rls_reset
     - in full (core_cuts) for the transfers and steps listed above. Every
       cut transfer must be answered, with SLVERR if the answer leaves
       between the sixth core cycle after the pin falls and the second after
       it rises, and with the right word if it is a read answered OKAY. No
       core-backed request may see a ready from the third cfg edge after the
       pin falls to the first after it rises, cfg_irq keeps its level to the
       second, and the feedback stream is zero from the third core edge to
       the second after the rise. RLS_ENABLE is cleared during a reset in a
       round, because the core reset leaves it set. The registers read back
       as written and the lanes start again by themselves. The state after a
       cut round is old, new or uncommitted, and each gain old or swept, as
       for both resets. The charge read is of group 26, requested at group
       4. Earlier runs add a gain read at every even and a gain write at
       every odd offset from 0 to 27 cycles (resets) and a core reset every
       fourth cycle of a round over 272 cycles (rls_reset)
   * - cfg reset in each cycle of a core-cfg transfer
     - cfg_cuts, resets, rls_reset
     - in full (cfg_cuts) for the transfers and steps listed above. A cut
       transfer is abandoned or answered OKAY before the reset reaches the
       port, with the right word for a read. Readies, responses and cfg_irq
       are low from the third cfg edge after the pin falls to the second
       after it rises, and no response follows. The registers then read back
       at their reset values with every lane stopped (STATUS), before the run
       writes them again. The engine runs on through the reset, so each cut
       round must end with the new state committed, and each gain old or
       swept. The charge read is of group 20, requested at group 4. Earlier
       runs add every cycle of a gain write and of a gain read at a stopped
       lane (resets) and a state read in flight at several points of a round
       (rls_reset)
   * - both resets in each cycle of a core-cfg transfer
     - both_resets
     - in full for the transfers and steps listed above. The charge read is
       of group 26, requested at group 4. In rounds the pins also fall every
       fourth cycle from the start marker to 296 cycles after it, which spans
       the status check, the update with its write-back and the start of the
       sweep. After each reset the run checks the feedback stream, the AXI
       readies, BVALID, RVALID and cfg_irq from the third edge of each domain
       to the second after the pins rise, and that no response follows once
       the reset has reached the port. A read presented during the reset
       must be accepted by the fourth cfg edge after the pins rise and
       answered within its bound. Every kept word is read back at the end of
       the run. Not covered in every cycle, by any of the three reset kinds,
       are the cycles of a round outside the two steps (the status check at
       the round's start, the stores of the other state words and the
       sweep). Both resets fall there every fourth cycle, a core reset alone
       every fourth cycle over 272 cycles (rls_reset), and a cfg reset alone
       only at the points of rls_reset

Review findings
---------------

The findings are those of Dordogne-BGE design review. DR-9 to DR-11 concern
the physical plan and have no bench run.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - finding
     - run
     - extent
   * - DR-1
     - workload
     - in full: latency of 10 cycles, held by the sign-off goal
   * - DR-2
     - workload, lanes, model tests
     - in full: the model test of every sum from 1 to 2,047 and the bench's
       comparison of fb_pos with the model
   * - DR-3
     - rls, workload
     - in part: state reads during traffic are answered within their bound
       and rounds keep running. The gate-off time and the refresh period at
       512 groups are not measured by a run
   * - DR-4
     - rls, rls_curve, model tests
     - in full: P bounded under a long constant charge (model), zero pilot
       and low pilot dropped (model, rls), G_MIN clamp (rls_curve)
   * - DR-5
     - rls
     - in full: halves written across a marker, high half alone, byte strobes
   * - DR-6
     - banks
     - in full: gain words beyond TURN_GROUPS, charge reads refused with
       SLVERR
   * - DR-7
     - both_resets, core_cuts, cfg_cuts, resets, rls_reset
     - in full for the transfers and the round's status and commit steps, as
       the rows on resets in each cycle of a transfer above
   * - DR-8
     - rls_reset
     - in full: a core reset every fourth cycle of a round, the write-back
       included, and the channel restarted when left uncommitted
   * - DR-9, DR-10
     - none
     - clock report on the trial tree and on every routed run
   * - DR-11
     - none
     - per-unit cell count of the first synthesis
   * - S-1
     - rls
     - in full: a stopped lane's round is skipped and the others go on
   * - S-2
     - banks
     - in full: a charge read waiting when the lock drops completes in the
       drain
   * - S-3
     - rls, rls_reset
     - in full: a status one bit off the signature restarts the channel
   * - S-4
     - lanes
     - in full: a restarted lane writes charge into the right buckets
   * - S-5
     - resets
     - in full: resets at every position, with the outputs and ports checked
       from the third edge after the pin falls
   * - S-6
     - resets, rls_reset, cfg_reset_words
     - in part: in full for a stopped lane and an idle engine through either
       reset. Of the handshakes, the engine's is checked and the lanes' is
       not, see the last section

Position clipping
-----------------

The registers run ends with the POS_CLIP checks, in turns of 32 groups. The
traffic there keeps every difference within half its sum, so that no bucket
clips at any gain word the bench writes, except the buckets that the run plans
with a chosen difference and sum. The reference gives every result a clip flag
from the specification's formulas, turns the flags into events at the cfg_clk
edge after the cycle in which they leave, and follows IRQ_STATUS[5] edge by
edge. While IRQ_ENABLE holds no other bit, cfg_irq is compared with it after
every cfg_clk edge. The edge at which a W1C of bit 5 lands is measured once on
cfg_irq, with the bit set and no clip near, and then used for every later W1C.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - requirement
     - run
     - extent
   * - a clipped position, a clipped output and both set POS_CLIP, in every
       lane
     - registers
     - in full: one planned bucket at a time, each kind in each lane in both
       directions, with the bit cleared before it and read back after it
   * - an event in a core cycle that begins at a cfg_clk edge and in one that
       falls between two
     - registers
     - in full: every kind in every lane in both phases, which the run
       counts and requires
   * - IRQ_ENABLE[5] set and clear, cfg_irq following
     - registers
     - in full: the enable alternates over the trials above
   * - an event and a W1C of bit 5 in one cfg_clk cycle, and one edge apart
       either way
     - registers
     - in full: the W1C lands one edge before, at and one edge after the
       event, in both phases. The bit stays set in the first two cases, with
       a one-cycle dip of cfg_irq in the first, and is clear in the third
   * - no event from an empty bucket
     - registers
     - in full: sums of 0, -1, -1024 and -2048 with differences of 2047 and
       -2048 under a full-scale gain and offset, in every lane and both
       phases, planned and in every turn of the section
   * - no event from a stopped lane
     - registers
     - in full: each lane stopped in turn with planned clips, and clipped
       buckets still in the pipelines when the lock drops
   * - clips in consecutive cycles and in several lanes leave one bit
     - registers
     - in full: clips in all four lanes, two of them in one cycle and one of
       these again in the next, and one W1C clearing the bit for good
   * - a W1C of the other bits leaves POS_CLIP
     - registers
     - in full
   * - core reset and cfg reset
     - registers
     - in full: with every bucket clipping, a W1C during a core reset leaves
       the bit clear until the lanes run again, and a cfg reset clears the
       bit and IRQ_ENABLE[5]
   * - ID reads 0x4247_4503
     - registers, resets, shift
     - in full, also at byte address 0x0003
   * - the clip flag from the formulas
     - model tests
     - in full: position, output, both and empty buckets, and the flag
       against both saturations over a grid of sums and differences

RLS arithmetic and rounds
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - requirement
     - run
     - extent
   * - rounds, update and sweep against the model
     - rls, rls_curve, workload
     - in full: state words and gains after each round
   * - saturation of products, sums, y and the regressor
     - rls_curve, rls_limits
     - in full: coefficients far out of range, full PILOT_GAIN (rls_curve),
       charges far below X_REF with X_SHIFT of 24, so that every x saturates
       to -2^31 (rls_limits)
   * - a round takes the observation of the turn that ends at its start
       marker
     - rls_observe
     - in part: a state read is the only event that holds the round's first
       step. Ten trials place the read from 16 cycles before to 2 cycles
       after the start marker, and the pilot of the next marker is below
       PILOT_MIN, so a round that takes the later observation is skipped.
       With the present latencies one trial (the eighth) brings the request
       to the engine in the marker's own cycle, the case that the engine
       before commit 1817542 got wrong. The run fails on that engine and
       passes on the present one
   * - a lane that stops and starts again within its pipeline shows nothing
       and writes no charge word of the groups caught by the stop
     - lane_restart
     - in part: every lane stopped by BEAM_MIN at a marker, three lanes
       started again by top-up events one to three cycles later; slices zero
       until the load turn, and the charge words of groups 31, 0, 1 and 2
       as before the stop. The writes two and three groups before the stop
       are not judged. A LANE_ENABLE clear and set by two back-to-back
       writes (8 cycles apart) passes on the RTL before the mend too
   * - a top-up event applies from the next group on
     - topup_timing
     - in full: events one and two cycles after their bucket's group leave
       that update filtered and load the next pass; an event one cycle
       before loads it. The same-cycle case is order free and not judged
   * - a transfer takes place only on a full AXI handshake
     - axi_drop, and a bench-wide monitor
     - in part: a register write, a gain-word write, an ID read and a gain
       read whose valids the master's reset drops before the handshake edge
       are neither performed nor answered; the monitor fails any BVALID or
       RVALID that answers no handshake. A valid dropped without a reset is
       not tested, as AXI forbids it
   * - a round uses one set of RLS parameters, taken one cycle after its
       start marker
     - rls_params
     - in part: cfg resets alone at eight points of a round and parameter
       writes in the observation, update and sweep; committed state and swept
       gains must use the round's start values. P0 is never used, because
       the channel is always committed
   * - RLS update time
     - rls_timing, and make rls-timing for RLS_MULTIPLIERS 2
     - in full: 258 cycles from the start marker to the commit, within 3

The trials step the read by two core cycles, which is one cfg_clk cycle, so
every cfg edge in the window is tried once. A change of the AXI or marker
latencies moves the trial that hits, and the window then needs to be checked
again against a probe of the engine.

Handshakes on a cfg reset
-------------------------

Either reset must clear both sides of each core-cfg handshake. The variant
of S-6 in which the core side keeps its state through a cfg reset alone was
tried as two mutations of scratch copies of the RTL, never committed: the
RLS engine's acknowledge and access phase, and a lane's acknowledge and
access flops, each reset by the core reset only. Both were run with
``signoff run --only design,bench`` on the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - mutation
     - run
     - result
   * - engine acknowledge kept through a cfg reset
     - rls_reset, cfg_reset_words
     - caught: after a cfg reset cut a state read, a written word reads back
       wrong (rls_reset, 3 errors), and the first state read after a cfg
       reset in an update program is answered with the word of the read
       before the reset (cfg_reset_words, 2 errors)
   * - lane acknowledge kept through a cfg reset
     - none
     - not caught, and we found no pin-level case for it

With a lane's acknowledge left odd, the lane sees its request toggle, now
cleared, as a new request once the handshake reset ends. The register block's
transfer flops are back at their reset values, so the lane serves a read of
charge word 0. Every lane is stopped by then, because the cfg reset cleared
CONTROL, so the read takes four cycles at port A and its word is dropped. The
register block's first request reaches a lane three cfg_clk edges (six core
cycles) after the handshake reset ends, when that read is already
acknowledged. In a probe simulation of ``cfg_reset_words`` the handshake reset
ended at cycle 1817, the four extra reads ran in cycles 1818 to 1820, and the
first request arrived at cycle 1823. The mutation therefore changes only a
read of a stopped lane's charge bank that nothing uses, and it stays a listed
weakness of the bench.

Gain reads at every phase of the charge pipeline
------------------------------------------------

A running lane answers a charge read from its pipeline when the read's
group is at the pipeline's last stage, and it must never answer a gain read
that way. The banks run therefore reads the gain word of group 5 of every
running lane once at each cycle of a 32-group turn, after the drain, so that
one read of each lane reaches the lane as the group's charge word leaves the
pipeline. Before this sweep only the run's random accesses could meet that
cycle, which they did with the sign-off's seed 1 and no longer did once the
entry started from a random state with its own seed, and a mutant that lets
lane 3's charge path take a gain read (mutant 98) survived. A scratch copy of
the RTL with that mutant in lane 3 alone fails at the sweep with seed 1 and
with seed 12.
