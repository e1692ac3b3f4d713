Test plan
=========

The chip testbench (``tb/dordogne_bge_tb.sv``) drives Dordogne-BGE from its
pins only and checks every output against a reference written from the
specification. Each bench run is one ``+test=`` name, and the sign-off runs
all eleven of them for the bench, coverage, mutant and gate-level checks.
This plan lists each verification requirement with the run that covers it.
A row whose run covers only part of the requirement says what is left out.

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

Resets
------

The minimum lengths are 16 core_clk cycles for core_rst_n and 8 cfg_clk
cycles for cfg_rst_n. The bench's ``core_reset(16)`` and ``cfg_reset(8)``
apply exactly these, and ``both_reset(16)`` applies both together.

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
     - none in full
     - not covered from a random start. Every run begins with both resets
       together from Verilator's random initial state; core and cfg resets
       alone are applied at minimum length only to a block that has already
       been reset
   * - both resets at their minimum length together, from a random start
       state
     - resets
     - in full: the run's first reset, from the random initial state, and
       four more at random points of the traffic
   * - core reset in each cycle of a core-cfg transfer
     - resets, rls_reset
     - in part: every cycle of a gain read and of a gain write, every third
       cycle of a charge read that waits for its bucket, every second cycle
       of a state read (resets), every fourth cycle of a round over 272
       cycles (rls_reset)
   * - cfg reset in each cycle of a core-cfg transfer
     - resets, rls_reset
     - in part: every cycle of a gain write and of a gain read at a stopped
       lane (resets); a state read in flight at several points of a round
       (rls_reset); charge reads are not cut by a cfg reset
   * - both resets in each cycle of a core-cfg transfer
     - none
     - not covered; both resets fall only at random points of the traffic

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
     - resets, rls_reset
     - in part, as the rows on resets in each cycle of a transfer above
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
     - in full for a stopped lane and an idle engine through either reset.
       For the handshakes, see the last section

RLS arithmetic
--------------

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
     - none
     - not covered, and the RTL fails it: a state access that begins in the
       cycle after the round starts holds the launch for four cycles, and the
       round misses that observation and waits for the next one

Handshakes on a cfg reset
-------------------------

Either reset must clear both sides of each core-cfg handshake. The variant
of S-6 in which the core side keeps its state through a cfg reset alone was
tried as two local mutations of the RTL, never committed: the RLS engine's
acknowledge and access phase, and a lane's acknowledge and access flops,
each reset by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - mutation
     - run
     - result
   * - engine acknowledge kept through a cfg reset
     - cfg_reset_words
     - caught: the first state read after the reset, while the update program
       runs, is answered with the word of the read before the reset
   * - lane acknowledge kept through a cfg reset
     - none
     - not caught; see Verification in the README
