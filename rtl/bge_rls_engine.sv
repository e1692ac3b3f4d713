// RLS engine: fits each channel's front-end gain against charge as a cubic
// and rewrites the gain half of the lane's gain bank. The ungated turn counter
// starts a round, which checks the channel's state, runs the update microcode
// on the multiply-add pipeline once the observation arrives, and sweeps the
// gain bank from the charge tap with several buckets in flight. Everything but
// the round control runs on the engine's own gated clock.
module bge_rls_engine
    import bge_rls_pkg::*;
#(
    parameter int RLS_MULTIPLIERS = 1
) (
    input  logic             core_clk,
    input  logic             rst_n,
    input  logic             handshake_rst_n,
    input  logic             test_mode,

    input  logic             rls_enable,
    input  logic [3:0]       lambda_shift,
    input  logic [7:0]       update_interval,
    input  logic [4:0]       x_shift,
    input  logic [10:0]      x_ref,
    input  logic [20:0]      mean_scale,
    input  logic [30:0]      pilot_gain,
    input  logic [15:0]      pilot_min,
    input  logic [31:0]      p_max,
    input  logic [31:0]      p0,
    input  logic [31:0]      g_min,

    input  logic             group_marker,
    input  logic             locked,
    input  logic [3:0]       lane_running,

    input  logic [3:0]       tap_valid,
    input  logic [3:0][8:0]  tap_group,
    input  logic [3:0][18:0] tap_q,

    input  logic [3:0]       obs_valid,
    input  logic [3:0]       obs_ok,
    input  logic [3:0][27:0] obs_qsum,
    input  logic [3:0][15:0] obs_pilot,

    output logic [3:0]       gain_wr_req,
    output logic [8:0]       gain_wr_group,
    output logic [15:0]      gain_wr_gain,
    input  logic [3:0]       gain_wr_ack,

    input  logic             state_req_toggle,
    input  logic             state_req_write,
    input  logic             state_req_high_only,
    input  logic [5:0]       state_req_addr,
    input  logic [63:0]      state_req_wdata,
    output logic             state_ack_toggle,
    output logic [63:0]      state_ack_rdata,

    output logic             busy,
    output logic [1:0]       channel,
    output logic             round_done,
    output logic             round_skipped,
    output logic             channel_restarted,
    output logic [15:0]      rounds_done_count,
    output logic [15:0]      rounds_skipped_count
);

    localparam int PASSES = (RLS_MULTIPLIERS == 2) ? 3 : 6;

    localparam logic [31:0] ONE       = 32'h0100_0000;
    localparam logic [31:0] SIGNATURE = 32'hC3A5_5A3C;
    localparam logic [31:0] MAX32     = 32'h7FFF_FFFF;

    // Sweep schedule: cycle of each step after a bucket's first multiply.
    // The multiplies of one bucket fall on distinct phases of the slot, so
    // one multiplier serves a bucket every six cycles (two every three).
    // A multiply's result is read five cycles after its issue. The normalizer
    // and the reciprocal scaling register that result first and run a cycle
    // later. The seed is registered at OFFSET_SEED and waits for the free
    // phase at OFFSET_OP3, and G is rounded a cycle after OFFSET_RECIP.
    localparam int OFFSET_OP0   = 0;
    localparam int OFFSET_OP1   = 5;
    localparam int OFFSET_OP2   = 10;
    localparam int OFFSET_NORM  = 16;
    localparam int OFFSET_SEED  = 17;
    localparam int OFFSET_OP3   = 20;
    localparam int OFFSET_OP4   = 25;
    localparam int OFFSET_RECIP = 31;
    localparam int OFFSET_FINAL = 32;

    localparam int HISTORY     = OFFSET_FINAL / PASSES + 1;
    localparam int XB_DEPTH    = (PASSES == 6) ? 2 : 4;
    localparam int LZ_DEPTH    = (PASSES == 6) ? 2 : 4;
    localparam int SEED_DEPTH  = 2;
    localparam int QUEUE_DEPTH = HISTORY + 4;
    localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH + 1);
    localparam int QUEUE_INDEX = $clog2(QUEUE_DEPTH);

    // The tap pattern alone brings the intake to 4 buckets with six passes and
    // to 3 with three, for every TURN_GROUPS and alignment. A bucket is held
    // in the intake beyond that only while the gain queue is full.
    localparam int INTAKE_DEPTH = 4;
    localparam int INTAKE_BITS  = $clog2(INTAKE_DEPTH + 1);
    localparam int INTAKE_INDEX = $clog2(INTAKE_DEPTH);

    // ------------------------------------------------------------------
    // Round control and gate enable (ungated)

    logic       round_active;
    logic [7:0] markers_seen;
    logic       gate_enable_q;
    logic [7:0] markers_passed;
    logic       round_start;
    logic       engine_done;
    logic       engine_awake;
    logic       access_pending;

    // Markers since the last round started, this one included
    assign markers_passed = (markers_seen == 8'hFF) ? 8'hFF : markers_seen + 8'd1;

    assign round_start = group_marker
                       & locked
                       & rls_enable
                       & ~round_active
                       & ~engine_done
                       & (markers_passed >= update_interval);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            round_active <= 1'b0;
            markers_seen <= 8'hFF;
        end else begin
            if (round_start)
                round_active <= 1'b1;
            else if (engine_done)
                round_active <= 1'b0;

            if (group_marker && locked) begin
                if (round_start)
                    markers_seen <= 8'd0;
                else
                    markers_seen <= markers_passed;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!handshake_rst_n)
            gate_enable_q <= 1'b1;
        else
            gate_enable_q <= round_start | round_active | access_pending | engine_done | engine_awake;
    end

    logic clk;

    bge_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (gate_enable_q),
        .test_enable (test_mode),
        .gated_clk   (clk)
    );

    assign busy = round_active;

    // ------------------------------------------------------------------
    // Round parameters

    // Every step of a round reads the RLS registers through these copies.
    // They load at the engine's first edge of a round, one core cycle after
    // the start marker, and hold through the round, so a register write or a
    // cfg reset during a round applies from the next one. The gate opens a
    // cycle after the round-start edge, so the copies cannot load on it and
    // stay behind the gate.
    logic        round_first;
    logic [3:0]  round_lambda_shift;
    logic [4:0]  round_x_shift;
    logic [10:0] round_x_ref;
    logic [20:0] round_mean_scale;
    logic [30:0] round_pilot_gain;
    logic [15:0] round_pilot_min;
    logic [31:0] round_p_max;
    logic [31:0] round_p0;
    logic [31:0] clamp_floor;

    always_ff @(posedge core_clk) begin
        if (!rst_n)
            round_first <= 1'b0;
        else
            round_first <= round_start;
    end

    always_ff @(posedge clk) begin
        if (round_first) begin
            round_lambda_shift <= lambda_shift;
            round_x_shift      <= x_shift;
            round_x_ref        <= x_ref;
            round_mean_scale   <= mean_scale;
            round_pilot_gain   <= pilot_gain;
            round_pilot_min    <= pilot_min;
            round_p_max        <= p_max;
            round_p0           <= p0;
            clamp_floor        <= ($signed(g_min) < 1) ? 32'd1 : g_min;
        end
    end

    // ------------------------------------------------------------------
    // Round sequencer

    typedef enum logic [3:0] {
        S_IDLE,
        S_CHECK,
        S_RESTART,
        S_WAIT_OBS,
        S_OBSERVE,
        S_UPDATE,
        S_SWEEP,
        S_FINISH,
        S_FINISH_HOLD
    } state_t;

    state_t     state;
    logic       restart_ends_round;
    logic       finish_done;
    logic [1:0] done_pulse;
    logic [1:0] skip_pulse;
    logic [1:0] restart_pulse;

    // Microcode status, driven further down
    logic       program_running;
    logic       program_idle;
    logic       launch;
    logic [1:0] launch_entry;
    logic       committed;
    logic        den_nonpositive;
    logic        den_settled;
    logic [1:0] access_phase;

    // Observation capture
    logic        obs_armed;
    logic        obs_seen;
    logic        obs_judged;
    logic        obs_good;
    logic        obs_ok_q;
    logic        lane_lost;
    logic [27:0] obs_qsum_q;
    logic [15:0] obs_pilot_q;

    // Sweep status, driven further down
    logic sweep_start;
    logic sweep_finished;

    logic phase_free;
    logic observe_ready;

    assign phase_free = program_idle & (access_phase == 2'd0) & ~access_pending;

    // The sign of den comes from a flop, so S_OBSERVE waits one idle cycle for it
    assign observe_ready = phase_free & den_settled;

    always_comb begin
        launch       = 1'b0;
        launch_entry = ENTRY_CHECK;
        sweep_start  = 1'b0;
        if (phase_free) begin
            case (state)
                S_IDLE: begin
                    launch = round_active & ~engine_done;
                end
                S_CHECK: begin
                    launch       = ~committed;
                    launch_entry = ENTRY_RESTART;
                end
                S_WAIT_OBS: begin
                    launch       = obs_judged & obs_good & ~lane_lost;
                    launch_entry = ENTRY_OBSERVE;
                end
                S_OBSERVE: begin
                    launch       = den_settled;
                    launch_entry = den_nonpositive ? ENTRY_RESTART : ENTRY_UPDATE;
                end
                S_UPDATE: begin
                    sweep_start = 1'b1;
                end
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state                <= S_IDLE;
            restart_ends_round   <= 1'b0;
            finish_done          <= 1'b0;
            engine_done          <= 1'b0;
            channel              <= 2'd0;
            done_pulse           <= 2'b00;
            skip_pulse           <= 2'b00;
            restart_pulse        <= 2'b00;
            rounds_done_count    <= 16'd0;
            rounds_skipped_count <= 16'd0;
        end else begin
            done_pulse    <= {done_pulse[0], 1'b0};
            skip_pulse    <= {skip_pulse[0], 1'b0};
            restart_pulse <= {restart_pulse[0], 1'b0};

            case (state)
                S_IDLE: begin
                    if (!round_active)
                        engine_done <= 1'b0;
                    if (launch) begin
                        state              <= S_CHECK;
                        restart_ends_round <= 1'b0;
                    end
                end
                S_CHECK: begin
                    if (phase_free) begin
                        if (committed) begin
                            state <= S_WAIT_OBS;
                        end else begin
                            state            <= S_RESTART;
                            restart_pulse[0] <= 1'b1;
                        end
                    end
                end
                S_RESTART: begin
                    if (phase_free) begin
                        if (restart_ends_round) begin
                            state       <= S_FINISH;
                            finish_done <= 1'b0;
                        end else begin
                            state <= S_WAIT_OBS;
                        end
                    end
                end
                S_WAIT_OBS: begin
                    if (phase_free) begin
                        if (lane_lost || (obs_judged && !obs_good)) begin
                            state       <= S_FINISH;
                            finish_done <= 1'b0;
                        end else if (obs_judged) begin
                            state <= S_OBSERVE;
                        end
                    end
                end
                S_OBSERVE: begin
                    if (observe_ready) begin
                        if (den_nonpositive) begin
                            state              <= S_RESTART;
                            restart_ends_round <= 1'b1;
                            restart_pulse[0]   <= 1'b1;
                        end else begin
                            state <= S_UPDATE;
                        end
                    end
                end
                S_UPDATE: begin
                    if (phase_free)
                        state <= S_SWEEP;
                end
                S_SWEEP: begin
                    if (sweep_finished) begin
                        state       <= S_FINISH;
                        finish_done <= 1'b1;
                    end
                end
                S_FINISH: begin
                    state   <= S_FINISH_HOLD;
                    channel <= channel + 2'd1;
                    if (finish_done) begin
                        done_pulse[0]     <= 1'b1;
                        rounds_done_count <= rounds_done_count + 16'd1;
                    end else begin
                        skip_pulse[0]        <= 1'b1;
                        rounds_skipped_count <= rounds_skipped_count + 16'd1;
                    end
                end
                S_FINISH_HOLD: begin
                    // Stay one more cycle so the two-cycle event pulse ends on a running clock
                    state       <= S_IDLE;
                    engine_done <= 1'b1;
                end
                default: state <= S_IDLE;
            endcase
        end
    end

    assign round_done        = |done_pulse;
    assign round_skipped     = |skip_pulse;
    assign channel_restarted = |restart_pulse;

    // Observation of the round's channel, first one after the round starts. The
    // pilot is compared with PILOT_MIN a cycle after its capture, so the lane's
    // pilot mux and the compare fall in different cycles.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            obs_armed  <= 1'b0;
            obs_seen   <= 1'b0;
            obs_judged <= 1'b0;
            obs_good   <= 1'b0;
            lane_lost  <= 1'b0;
        end else if (state == S_IDLE && !(round_active && !engine_done)) begin
            obs_armed  <= 1'b0;
            obs_seen   <= 1'b0;
            obs_judged <= 1'b0;
            obs_good   <= 1'b0;
            lane_lost  <= 1'b0;
        end else begin
            // Armed from the round's first cycle, not from its launch, because a state
            // access can hold the launch past the observation formed at the start marker
            if (state == S_IDLE)
                obs_armed <= 1'b1;
            if (obs_armed && !obs_seen && !lane_lost) begin
                if (obs_valid[channel])
                    obs_seen <= 1'b1;
                else if (!lane_running[channel])
                    lane_lost <= 1'b1;
            end
            if (obs_seen && !obs_judged) begin
                obs_judged <= 1'b1;
                obs_good   <= obs_ok_q & (obs_pilot_q >= round_pilot_min);
            end
        end
    end

    // Data flops here and below carry no reset where every round writes them before reading them.
    // The observation registers follow the channel until obs_seen rises, which
    // leaves them holding the observation taken, and keeps the take decision
    // off their enables.
    always_ff @(posedge clk) begin
        if (!obs_seen) begin
            obs_qsum_q  <= obs_qsum[channel];
            obs_pilot_q <= obs_pilot[channel];
            obs_ok_q    <= obs_ok[channel];
        end
    end

    // ------------------------------------------------------------------
    // Register file

    logic [31:0] regs [1:20];
    logic        forget_active;
    logic [31:0] count;
    logic [31:0] mn_q;
    logic [15:0] seed_q;
    logic [4:0]  lz_q;

    logic [31:0] lambda_value;
    logic [31:0] forget_scale;

    assign lambda_value = forget_active ? (ONE - (ONE >> round_lambda_shift)) : ONE;
    assign forget_scale = 32'd1 << (5'd24 - {1'b0, round_lambda_shift});

    // Codes each operand port can read; any other code reads zero
    localparam logic [31:0] PORT_A = (32'd1 << R_X) | (32'd1 << R_X2) | (32'd1 << R_T0) | (32'd1 << R_T1)
                                   | (32'd1 << R_T2) | (32'd1 << R_T3) | (32'd1 << R_V0) | (32'd1 << R_V1)
                                   | (32'd1 << R_V2) | (32'd1 << R_V3) | (32'd1 << R_K0) | (32'd1 << R_K1)
                                   | (32'd1 << R_K2) | (32'd1 << R_K3) | (32'd1 << R_ACC) | (32'd1 << R_PA)
                                   | (32'd1 << R_PB) | (32'd1 << R_ONE) | (32'd1 << R_MN) | (32'd1 << R_SEED)
                                   | (32'd1 << R_QSUM) | (32'd1 << R_PILOT) | (32'd1 << R_P0);
    localparam logic [31:0] PORT_B = (32'd1 << R_X) | (32'd1 << R_X2) | (32'd1 << R_X3) | (32'd1 << R_INV)
                                   | (32'd1 << R_ACC) | (32'd1 << R_V0) | (32'd1 << R_V1) | (32'd1 << R_V2)
                                   | (32'd1 << R_V3) | (32'd1 << R_ONE) | (32'd1 << R_SEED)
                                   | (32'd1 << R_MSCALE) | (32'd1 << R_PGAIN) | (32'd1 << R_FSCALE);
    localparam logic [31:0] PORT_C = (32'd1 << R_Y) | (32'd1 << R_T0) | (32'd1 << R_T1) | (32'd1 << R_T2)
                                   | (32'd1 << R_T3) | (32'd1 << R_V0) | (32'd1 << R_V1) | (32'd1 << R_V2)
                                   | (32'd1 << R_V3) | (32'd1 << R_ACC) | (32'd1 << R_PA) | (32'd1 << R_PB)
                                   | (32'd1 << R_SEED) | (32'd1 << R_LAMBDA);

    logic [31:0] sources [32];
    logic [31:0] source_a;
    logic [31:0] source_b;
    logic [31:0] source_c;
    logic [31:0] a_select;
    logic [31:0] b_select;
    logic [31:0] c_select;

    instr_t instr;

    always_comb begin
        sources[R_ZERO] = 32'd0;
        for (int index = 1; index <= 20; index++)
            sources[index] = regs[index];
        sources[R_ONE]    = ONE;
        sources[R_MN]     = mn_q;
        sources[R_SEED]   = {16'd0, seed_q};
        sources[R_LAMBDA] = lambda_value;
        sources[R_FSCALE] = forget_scale;
        sources[R_QSUM]   = {4'd0, obs_qsum_q};
        sources[R_PILOT]  = {16'd0, obs_pilot_q};
        sources[R_MSCALE] = {11'd0, round_mean_scale};
        sources[R_PGAIN]  = {1'b0, round_pilot_gain};
        sources[R_P0]     = round_p0;
        sources[R_COUNT]  = 32'd0;
    end

    // One-hot selects from the fetch stage make each read an AND-OR tree
    always_comb begin
        source_a = 32'd0;
        source_b = 32'd0;
        source_c = 32'd0;
        for (int code = 0; code < 32; code++) begin
            source_a = source_a | (sources[code] & {32{a_select[code]}});
            source_b = source_b | (sources[code] & {32{b_select[code]}});
            source_c = source_c | (sources[code] & {32{c_select[code]}});
        end
    end

    // ------------------------------------------------------------------
    // Microcode issue

    logic [7:0]  pc;
    logic [31:0] pending;
    logic        hazard;
    logic        issue;
    logic        skip_forget;
    logic        advance;
    instr_t      fetched;
    instr_t      entry_word;
    instr_t      next_word;
    logic [31:0] next_a;
    logic [31:0] next_b;
    logic [31:0] next_c;
    logic [31:0] next_uses;
    logic [31:0] instr_uses;

    // The word after pc and the entry words are read from flops, so the hazard
    // check only picks the next word, which is then decoded for the selects.
    bge_rls_microcode u_microcode (
        .pc          (pc + 8'd1),
        .entry       (launch_entry),
        .instr       (fetched),
        .entry_instr (entry_word)
    );

    assign skip_forget = instr.forget_only & ~forget_active;
    assign hazard      = |(pending & instr_uses);
    assign issue       = program_running & ~hazard & ~skip_forget & (instr.op != OP_END);
    assign advance     = program_running & ~hazard & (instr.op != OP_END);

    assign program_idle = ~program_running & (pending == 32'd0);

    always_comb begin
        if (launch)
            next_word = entry_word;
        else if (advance)
            next_word = fetched;
        else
            next_word = instr;
    end

    // Registers named by the next word, for the hazard check and the operand selects
    always_comb begin
        next_a                   = 32'd0;
        next_b                   = 32'd0;
        next_c                   = 32'd0;
        next_uses                = 32'd0;
        next_a[next_word.a]      = 1'b1;
        next_b[next_word.b]      = 1'b1;
        next_c[next_word.c]      = 1'b1;
        next_uses[next_word.dst] = 1'b1;
        next_uses                = next_uses | next_a | next_b | next_c;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            program_running <= 1'b0;
            pc              <= 8'd0;
            instr           <= '0;
            instr_uses      <= 32'd0;
            a_select        <= 32'd0;
            b_select        <= 32'd0;
            c_select        <= 32'd0;
        end else begin
            if (launch)
                pc <= entry_pc(launch_entry);
            else if (advance)
                pc <= pc + 8'd1;
            instr      <= next_word;
            instr_uses <= next_uses;
            a_select   <= next_a & PORT_A;
            b_select   <= next_b & PORT_B;
            c_select   <= next_c & PORT_C;
            if (launch)
                program_running <= 1'b1;
            else if (program_running && !hazard && instr.op == OP_END)
                program_running <= 1'b0;
        end
    end

    // Writeback tags
    logic       mac_issue;
    logic [4:0] mac_tag [5];
    logic       mac_tag_valid [5];
    logic [4:0] load_tag [3];
    logic       load_tag_valid [3];
    logic       norm_issued;
    logic       norm_busy;
    logic [31:0] pending_set;
    logic [31:0] pending_clear;
    logic        imm_write;
    logic [4:0]  imm_dst;
    logic [31:0] imm_value;

    assign mac_issue = issue & (instr.op == OP_MAC);

    always_comb begin
        pending_set = 32'd0;
        if (issue) begin
            case (instr.op)
                OP_MAC, OP_LOAD, OP_READ_STATUS, OP_XMAP, OP_RECIP: pending_set[instr.dst] = 1'b1;
                OP_NORM: begin
                    pending_set[R_MN]   = 1'b1;
                    pending_set[R_SEED] = 1'b1;
                end
                default: ;
            endcase
        end
        pending_clear = 32'd0;
        if (mac_tag_valid[4])
            pending_clear[mac_tag[4]] = 1'b1;
        if (load_tag_valid[2])
            pending_clear[load_tag[2]] = 1'b1;
        if (imm_write)
            pending_clear[imm_dst] = 1'b1;
        if (norm_busy) begin
            pending_clear[R_MN]   = 1'b1;
            pending_clear[R_SEED] = 1'b1;
        end
        pending_set[0]   = 1'b0;
        pending_clear[0] = 1'b0;
    end

    logic load_issue;

    assign load_issue = issue & (instr.op == OP_LOAD || instr.op == OP_READ_STATUS);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending        <= 32'd0;
            mac_tag_valid  <= '{default: 1'b0};
            load_tag_valid <= '{default: 1'b0};
            norm_issued    <= 1'b0;
            norm_busy      <= 1'b0;
        end else begin
            pending           <= (pending & ~pending_clear) | pending_set;
            mac_tag_valid[0]  <= mac_issue;
            mac_tag_valid[1]  <= mac_tag_valid[0];
            mac_tag_valid[2]  <= mac_tag_valid[1];
            mac_tag_valid[3]  <= mac_tag_valid[2];
            mac_tag_valid[4]  <= mac_tag_valid[3];
            load_tag_valid[0] <= load_issue;
            load_tag_valid[1] <= load_tag_valid[0];
            load_tag_valid[2] <= load_tag_valid[1];
            norm_issued       <= issue & (instr.op == OP_NORM);
            norm_busy         <= norm_issued;
        end
    end

    always_ff @(posedge clk) begin
        mac_tag[0]  <= instr.dst;
        mac_tag[1]  <= mac_tag[0];
        mac_tag[2]  <= mac_tag[1];
        mac_tag[3]  <= mac_tag[2];
        mac_tag[4]  <= mac_tag[3];
        load_tag[0] <= instr.dst;
        load_tag[1] <= load_tag[0];
        load_tag[2] <= load_tag[1];
    end

    // ------------------------------------------------------------------
    // Shared arithmetic: regressor map, normalizer, reciprocal scaling

    // x(qq) = saturate32((qq - (X_REF << 8)) << X_SHIFT), as the offset from
    // the reference and then its scaling, a cycle apart
    function automatic logic [32:0] charge_offset(input logic [31:0] charge, input logic [10:0] reference);
        return $signed({charge[31], charge}) - $signed({14'd0, reference, 8'd0});
    endfunction

    function automatic logic [31:0] offset_scale(input logic [32:0] offset, input logic [4:0] shift);
        logic signed [63:0] shifted;
        shifted = 64'($signed(offset)) <<< shift;
        if (shifted[63:31] == {33{shifted[63]}})
            return shifted[31:0];
        else
            return shifted[63] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    endfunction

    // saturate32(y1 << (lz + 1))
    function automatic logic [31:0] recip_scale(input logic [31:0] y1, input logic [4:0] lz);
        logic [63:0] shifted;
        shifted = {32'd0, y1} << ({1'b0, lz} + 6'd1);
        return (shifted[63:31] != '0) ? MAX32 : shifted[31:0];
    endfunction

    // {lz, m >> 14} for m = v << (lz - 1), shifting v[30:0] up in halving steps
    // until bit 30 is set. v[30:0] = 0 gives lz = 31 and m = 0.
    function automatic logic [21:0] normalize(input logic [30:0] value);
        logic [30:0] bits;
        logic [4:0]  shift;
        bits  = value;
        shift = 5'd0;
        for (int step = 16; step >= 1; step = step / 2) begin
            if ((bits >> (31 - step)) == '0) begin
                bits  = bits << step;
                shift = shift + 5'(step);
            end
        end
        return {(shift == 5'd31) ? 5'd31 : shift + 5'd1, bits[30:14]};
    endfunction

    logic        sweeping;
    logic        sweep_arithmetic;
    logic [18:0] tap_q_q;
    logic [31:0] result_a;
    logic [31:0] result_b;

    // The sweep takes the offset of each tap into the intake and scales it as
    // the bucket leaves the intake. XMAP takes the offset of ACC at its issue
    // and scales it a cycle later. The selects here sit at the ends of their
    // paths.
    logic [19:0] intake_head_offset;
    logic [32:0] imm_first_value;
    logic        imm_first_scale;
    logic [19:0] tap_offset_value;
    logic [32:0] acc_offset_value;
    logic [31:0] first_scaled;
    logic [31:0] sweep_scaled;
    logic [31:0] scale_value;

    // The shared arithmetic takes its sweep selects from a flop of its own, which
    // rises with sweeping and falls only at the next launch, so that it is no
    // duplicate of sweeping and splits that net's fanout.
    always_ff @(posedge clk) begin
        if (!rst_n || launch)
            sweep_arithmetic <= 1'b0;
        else if (sweep_start)
            sweep_arithmetic <= 1'b1;
    end

    assign tap_offset_value = 20'(charge_offset({13'd0, tap_q_q}, round_x_ref));
    assign acc_offset_value = charge_offset(regs[R_ACC], round_x_ref);

    // One shifter for each input, picked after the shift: the select's
    // fanout in front of a shared shifter missed 8.4 ns after placement
    assign first_scaled     = offset_scale(imm_first_value, round_x_shift);
    assign sweep_scaled     = offset_scale(33'($signed(intake_head_offset)), round_x_shift);
    assign scale_value      = imm_first_scale ? first_scaled : sweep_scaled;

    logic step_seed;

    // Normalizer input: the value and, in the sweep, its compare with the clamp
    // bound max(G_MIN, 1). A bound at or below zero is taken as 1, so G
    // saturates to 0x7FFF.
    logic        norm_start;
    logic [31:0] norm_input_q;
    logic        clamp_taken_q;

    // The sweep takes each step's input from the multiplier's result register, in
    // the one cycle that it holds it, and writes no register of the file.
    always_ff @(posedge clk) begin
        norm_input_q  <= sweep_arithmetic ? result_a : regs[R_ACC];
        clamp_taken_q <= sweep_arithmetic & ($signed(result_a) <= $signed(clamp_floor));
    end

    // Normalizer stage A: clamp and normalize
    logic [31:0] norm_value;
    logic [16:0] mantissa_q;
    logic [4:0]  norm_lz_q;

    assign norm_value = clamp_taken_q ? clamp_floor : norm_input_q;

    always_ff @(posedge clk) begin
        if (norm_start)
            {norm_lz_q, mantissa_q} <= normalize(norm_value[30:0]);
    end

    // Normalizer stage B: look up the seed
    logic [31:0] mn_next;
    logic [15:0] seed_next;

    assign mn_next = {15'd0, mantissa_q};

    bge_rls_seed_table u_seed_table (
        .index (mantissa_q[15:8]),
        .seed  (seed_next)
    );

    always_ff @(posedge clk) begin
        if (norm_busy || step_seed) begin
            mn_q   <= mn_next;
            seed_q <= seed_next;
            lz_q   <= norm_lz_q;
        end
    end

    // Reciprocal scaling of the value registered in the first immediate stage,
    // by a shift registered beside it
    logic [4:0]  recip_lz_q;
    logic [31:0] recip_value;
    logic [4:0]  sweep_lz;

    always_ff @(posedge clk) begin
        recip_lz_q <= sweep_arithmetic ? sweep_lz : lz_q;
    end

    assign recip_value = recip_scale(imm_first_value[31:0], recip_lz_q);

    // ------------------------------------------------------------------
    // Multipliers

    logic step_op0;
    logic step_op1;
    logic step_op2;
    logic step_norm;
    logic step_op3;
    logic step_op4;
    logic step_final;
    logic [15:0] seed_op4;

    logic        sweep_issue_a;
    logic [31:0] sweep_a_a;
    logic [31:0] sweep_a_b;
    logic [31:0] sweep_a_c;
    logic [1:0]  sweep_a_shift;
    logic        sweep_a_sub;

    bge_rls_multiplier u_multiplier_a (
        .clk    (clk),
        .issue  (sweeping ? sweep_issue_a : mac_issue),
        .a      (sweeping ? sweep_a_a : source_a),
        .b      (sweeping ? sweep_a_b : source_b),
        .c      (sweeping ? sweep_a_c : source_c),
        .shift  (sweeping ? sweep_a_shift : instr.shift),
        .round  (sweeping ? 1'b1 : instr.round),
        .sub    (sweeping ? sweep_a_sub : instr.sub),
        .result (result_a)
    );

    if (RLS_MULTIPLIERS == 2) begin : g_second
        logic        issue_b;
        logic [31:0] operand_a;
        logic [31:0] operand_b;
        logic [31:0] operand_c;
        logic [1:0]  shift_b;
        logic        sub_b;

        // Reciprocal steps of the sweep
        always_comb begin
            issue_b   = step_op3 | step_op4;
            operand_a = mn_q;
            operand_b = {16'd0, seed_q};
            operand_c = 32'd0;
            shift_b   = SH_RAW;
            sub_b     = 1'b0;
            if (step_op4) begin
                operand_a = {16'd0, seed_op4};
                operand_b = result_b;
                operand_c = {16'd0, seed_op4};
                shift_b   = SH_32;
                sub_b     = 1'b1;
            end
        end

        bge_rls_multiplier u_multiplier_b (
            .clk    (clk),
            .issue  (issue_b),
            .a      (operand_a),
            .b      (operand_b),
            .c      (operand_c),
            .shift  (shift_b),
            .round  (1'b1),
            .sub    (sub_b),
            .result (result_b)
        );
    end else begin : g_single
        assign result_b = 32'd0;
    end

    // ------------------------------------------------------------------
    // Register writes

    logic [63:0] sram_rdata;
    logic [63:0] sram_rdata_q;

    // Regressor and reciprocal results are written two cycles after the issue.
    // In the sweep the first stage takes every result and the second holds the
    // reciprocal for the gain step.
    logic       imm_first_write;
    logic       imm_first_xmap;
    logic [4:0] imm_first_dst;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            imm_first_write <= 1'b0;
            imm_first_scale <= 1'b0;
            imm_write       <= 1'b0;
        end else begin
            imm_first_write <= issue & (instr.op == OP_XMAP || instr.op == OP_RECIP);
            imm_first_scale <= issue & (instr.op == OP_XMAP);
            imm_write       <= imm_first_write;
        end
    end

    always_ff @(posedge clk) begin
        imm_first_dst  <= instr.dst;
        imm_first_xmap <= (instr.op == OP_XMAP);
        imm_dst        <= imm_first_dst;
        if (sweep_arithmetic)
            imm_first_value <= {1'b0, (RLS_MULTIPLIERS == 2) ? result_b : result_a};
        else if (instr.op == OP_XMAP)
            imm_first_value <= acc_offset_value;
        else
            imm_first_value <= {1'b0, regs[R_ACC]};
        // The instruction register holds END through the sweep, so this picks the reciprocal
        if (imm_first_xmap)
            imm_value <= scale_value;
        else
            imm_value <= recip_value;
    end

    always_ff @(posedge clk) begin
        for (int index = 1; index <= 20; index++) begin
            if (mac_tag_valid[4] && mac_tag[4] == 5'(index))
                regs[index] <= result_a;
            else if (load_tag_valid[2] && load_tag[2] == 5'(index))
                regs[index] <= sram_rdata_q[31:0];
            else if (imm_write && imm_dst == 5'(index))
                regs[index] <= imm_value;
        end
    end

    // Status word, forgetting flag and update count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count         <= 32'd0;
            committed     <= 1'b0;
            forget_active <= 1'b0;
        end else begin
            if (load_tag_valid[2] && load_tag[2] == R_COUNT) begin
                count     <= sram_rdata_q[31:0];
                committed <= (sram_rdata_q[63:32] == SIGNATURE);
            end else if (issue && instr.op == OP_COUNT_UP) begin
                count <= count + 32'd1;
            end else if (issue && instr.op == OP_COUNT_CLEAR) begin
                count <= 32'd0;
            end
            // FORGET compares ACC, its operand in the program, straight from the
            // register file to keep the operand selects out of the compare
            if (issue && instr.op == OP_FORGET)
                forget_active <= ($signed(regs[R_ACC]) <= $signed(round_p_max));
        end
    end

    // den is ACC after the observation program. The flag is fresh one cycle after
    // the program goes idle, because nothing writes ACC while it is idle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            den_nonpositive <= 1'b0;
            den_settled     <= 1'b0;
        end else begin
            den_nonpositive <= ($signed(regs[R_ACC]) <= 0);
            den_settled     <= program_idle;
        end
    end

    // ------------------------------------------------------------------
    // State store, shared by the microcode and AXI

    logic        sram_enable;
    logic        sram_write;
    logic [5:0]  sram_addr;
    logic [63:0] sram_wdata;
    logic        sram_mask_high;
    logic        sram_mask_low;
    logic        access_start;

    // Masked by the handshake reset, as in the lanes: on a cfg reset alone the
    // acknowledge clears one edge before the request.
    assign access_pending = (state_req_toggle ^ state_ack_toggle) & handshake_rst_n;
    assign access_start   = access_pending & (access_phase == 2'd0) & program_idle & ~launch;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sram_enable    <= 1'b0;
            sram_write     <= 1'b0;
            sram_addr      <= 6'd0;
            sram_wdata     <= 64'd0;
            sram_mask_high <= 1'b0;
            sram_mask_low  <= 1'b0;
        end else begin
            sram_enable    <= 1'b0;
            sram_write     <= 1'b0;
            sram_mask_high <= 1'b1;
            sram_mask_low  <= 1'b1;
            if (access_start) begin
                sram_enable    <= 1'b1;
                sram_write     <= state_req_write;
                sram_addr      <= state_req_addr;
                sram_wdata     <= state_req_wdata;
                sram_mask_low  <= ~state_req_high_only;
            end else if (issue) begin
                case (instr.op)
                    OP_LOAD, OP_READ_STATUS: begin
                        sram_enable <= 1'b1;
                        sram_addr   <= {channel, instr.word};
                    end
                    OP_STORE: begin
                        sram_enable <= 1'b1;
                        sram_write  <= 1'b1;
                        sram_addr   <= {channel, instr.word};
                        sram_wdata  <= {{32{source_a[31]}}, source_a};
                    end
                    OP_DIRTY: begin
                        sram_enable <= 1'b1;
                        sram_write  <= 1'b1;
                        sram_addr   <= {channel, 4'd15};
                        sram_wdata  <= {32'd0, count};
                    end
                    OP_COMMIT: begin
                        sram_enable <= 1'b1;
                        sram_write  <= 1'b1;
                        sram_addr   <= {channel, 4'd15};
                        sram_wdata  <= {SIGNATURE, count};
                    end
                    OP_STORE_OBS: begin
                        sram_enable <= 1'b1;
                        sram_write  <= 1'b1;
                        sram_addr   <= {channel, 4'd14};
                        sram_wdata  <= {{8{regs[R_X][31]}}, regs[R_X][31:8], regs[R_Y]};
                    end
                    default: ;
                endcase
            end
        end
    end

    bge_sram_1p64x64 u_state (
        .clk       (clk),
        .enable    (sram_enable),
        .write     (sram_write),
        .addr      (sram_addr),
        .wdata     (sram_wdata),
        .wmask     ({{32{sram_mask_high}}, {32{sram_mask_low}}}),
        .rdata     (sram_rdata),
        .test_mode (test_mode)
    );

    always_ff @(posedge clk) begin
        sram_rdata_q <= sram_rdata;
    end

    // AXI access: pins, macro edge, capture, then data and acknowledge
    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            access_phase     <= 2'd0;
            state_ack_toggle <= 1'b0;
            state_ack_rdata  <= 64'd0;
        end else begin
            case (access_phase)
                2'd0: begin
                    if (access_start)
                        access_phase <= 2'd1;
                end
                2'd1: begin
                    access_phase <= 2'd2;
                end
                2'd2: begin
                    access_phase <= 2'd3;
                end
                default: begin
                    access_phase     <= 2'd0;
                    state_ack_toggle <= state_req_toggle;
                    if (!state_req_write)
                        state_ack_rdata <= sram_rdata_q;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Gain sweep

    // Charge tap of the round's lane
    logic        tap_valid_q;
    logic [8:0]  tap_group_q;

    always_ff @(posedge clk) begin
        if (!rst_n)
            tap_valid_q <= 1'b0;
        else
            tap_valid_q <= tap_valid[channel];
    end

    always_ff @(posedge clk) begin
        tap_group_q <= tap_group[channel];
        tap_q_q     <= tap_q[channel];
    end

    // Pass tracking: a pass ends when the tap wraps past the first group
    logic       sweep_waiting_first;
    logic       intake_closed;
    logic [8:0] first_group;
    logic [8:0] last_offset;
    logic [2:0] pass;
    logic [8:0] tap_offset;
    logic       tap_wrapped;
    logic [2:0] tap_pass;
    logic       tap_take;
    logic       intake_push;

    assign tap_offset  = tap_group_q - first_group;
    assign tap_wrapped = ~sweep_waiting_first & (tap_offset < last_offset);
    assign tap_pass    = tap_wrapped ? pass + 3'd1 : pass;
    assign tap_take    = sweeping & tap_valid_q & ~intake_closed & (tap_pass != 3'(PASSES));
    assign intake_push = tap_take & (32'(tap_group_q) % PASSES == 32'(tap_pass));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweeping            <= 1'b0;
            sweep_waiting_first <= 1'b0;
            intake_closed       <= 1'b0;
            first_group         <= 9'd0;
            last_offset         <= 9'd0;
            pass                <= 3'd0;
        end else if (sweep_start) begin
            sweeping            <= 1'b1;
            sweep_waiting_first <= 1'b1;
            intake_closed       <= 1'b0;
            pass                <= 3'd0;
        end else if (sweeping) begin
            if (sweep_finished)
                sweeping <= 1'b0;
            if (!lane_running[channel])
                intake_closed <= 1'b1;
            if (sweeping && tap_valid_q && !intake_closed) begin
                if (tap_pass == 3'(PASSES)) begin
                    intake_closed <= 1'b1;
                end else begin
                    pass        <= tap_pass;
                    last_offset <= sweep_waiting_first ? 9'd0 : tap_offset;
                    if (sweep_waiting_first) begin
                        sweep_waiting_first <= 1'b0;
                        first_group         <= tap_group_q;
                    end
                end
            end
        end
    end

    // Intake queue of buckets waiting for a slot
    logic [8:0]  intake_group [INTAKE_DEPTH];
    logic [19:0] intake_offset [INTAKE_DEPTH];
    logic [INTAKE_INDEX-1:0] intake_read;
    logic [INTAKE_INDEX-1:0] intake_write;
    logic [INTAKE_BITS-1:0]  intake_count;
    logic        intake_pop;
    logic [8:0]  intake_head_group;
    logic        intake_accept;

    assign intake_accept      = intake_push & (intake_count != INTAKE_BITS'(INTAKE_DEPTH));
    assign intake_head_group  = intake_group[intake_read];
    assign intake_head_offset = intake_offset[intake_read];

    always_ff @(posedge clk) begin
        if (!rst_n || sweep_start) begin
            intake_read  <= '0;
            intake_write <= '0;
            intake_count <= '0;
        end else begin
            if (intake_accept)
                intake_write <= intake_write + 1'b1;
            if (intake_pop)
                intake_read <= intake_read + 1'b1;
            intake_count <= intake_count + INTAKE_BITS'(intake_accept) - INTAKE_BITS'(intake_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (intake_accept) begin
            intake_group[intake_write]  <= tap_group_q;
            intake_offset[intake_write] <= tap_offset_value;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(intake_push && intake_count == INTAKE_BITS'(INTAKE_DEPTH)));

    // Slot phase and history of the buckets in flight
    logic [2:0] slot_phase;
    logic [2:0] sequence_number;
    logic       history_valid [HISTORY];
    logic [2:0] history_sequence [HISTORY];
    logic       slot_end;
    logic       bucket_enter;

    // Gain queue, filled in bucket order
    logic [8:0]            queue_group [QUEUE_DEPTH];
    logic [15:0]           queue_gain [QUEUE_DEPTH];
    logic                  queue_ready [QUEUE_DEPTH];
    logic [QUEUE_INDEX-1:0] queue_head;
    logic [QUEUE_INDEX-1:0] queue_tail;
    logic [QUEUE_INDEX-1:0] queue_fill;
    logic [QUEUE_BITS-1:0] queue_count;
    logic                  queue_pop;
    logic                  bucket_final;
    logic [15:0]           bucket_gain;
    logic                  write_pending;

    function automatic logic [QUEUE_INDEX-1:0] queue_next(input logic [QUEUE_INDEX-1:0] index);
        return (index == QUEUE_INDEX'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
    endfunction

    assign slot_end     = (slot_phase == 3'(PASSES - 1));
    assign bucket_enter = slot_end & (intake_count != '0) & (queue_count != QUEUE_BITS'(QUEUE_DEPTH));
    assign intake_pop   = sweeping & bucket_enter;

    always_ff @(posedge clk) begin
        if (!rst_n || sweep_start) begin
            slot_phase       <= 3'd0;
            sequence_number  <= 3'd0;
            history_valid    <= '{default: 1'b0};
            history_sequence <= '{default: 3'd0};
        end else if (sweeping) begin
            slot_phase <= slot_end ? 3'd0 : slot_phase + 3'd1;
            if (slot_end) begin
                history_valid[0]    <= bucket_enter;
                history_sequence[0] <= sequence_number;
                for (int index = 1; index < HISTORY; index++) begin
                    history_valid[index]    <= history_valid[index-1];
                    history_sequence[index] <= history_sequence[index-1];
                end
                if (bucket_enter)
                    sequence_number <= sequence_number + 3'd1;
            end
        end
    end

    // Per-bucket values, indexed by sequence number
    logic [31:0] xb_ring [XB_DEPTH];
    logic [4:0]  lz_ring [LZ_DEPTH];
    logic [15:0] seed_ring [SEED_DEPTH];

    function automatic logic step_active(input int offset, input logic [2:0] phase, input logic valid [HISTORY]);
        return (phase == 3'(offset % PASSES)) && valid[offset / PASSES];
    endfunction

    function automatic logic [2:0] step_sequence(input int offset, input logic [2:0] sequence_table [HISTORY]);
        return sequence_table[offset / PASSES];
    endfunction

    assign step_op0   = sweeping & step_active(OFFSET_OP0, slot_phase, history_valid);
    assign step_op1   = sweeping & step_active(OFFSET_OP1, slot_phase, history_valid);
    assign step_op2   = sweeping & step_active(OFFSET_OP2, slot_phase, history_valid);
    assign step_norm  = sweeping & step_active(OFFSET_NORM, slot_phase, history_valid);
    assign step_seed  = sweeping & step_active(OFFSET_SEED, slot_phase, history_valid);
    assign step_op3   = sweeping & step_active(OFFSET_OP3, slot_phase, history_valid);
    assign step_op4   = sweeping & step_active(OFFSET_OP4, slot_phase, history_valid);
    assign step_final = sweeping & step_active(OFFSET_FINAL, slot_phase, history_valid);

    logic [31:0] xb_op0;
    logic [31:0] xb_op1;
    logic [31:0] xb_op2;

    assign xb_op0   = xb_ring[32'(step_sequence(OFFSET_OP0, history_sequence)) % XB_DEPTH];
    assign xb_op1   = xb_ring[32'(step_sequence(OFFSET_OP1, history_sequence)) % XB_DEPTH];
    assign xb_op2   = xb_ring[32'(step_sequence(OFFSET_OP2, history_sequence)) % XB_DEPTH];
    assign seed_op4 = seed_ring[32'(step_sequence(OFFSET_OP4, history_sequence)) % SEED_DEPTH];
    assign sweep_lz = lz_ring[32'(step_sequence(OFFSET_RECIP - 1, history_sequence)) % LZ_DEPTH];

    always_ff @(posedge clk) begin
        if (intake_pop)
            xb_ring[32'(sequence_number) % XB_DEPTH] <= scale_value;
        if (step_op3) begin
            lz_ring[32'(step_sequence(OFFSET_OP3, history_sequence)) % LZ_DEPTH]     <= lz_q;
            seed_ring[32'(step_sequence(OFFSET_OP3, history_sequence)) % SEED_DEPTH] <= seed_q;
        end
    end

    // Outside the sweep the stage loads a cycle after NORM issues, from ACC
    assign norm_start = sweeping ? step_norm : norm_issued;

    // Horner steps, and with one multiplier the reciprocal steps too
    always_comb begin
        sweep_issue_a = 1'b0;
        sweep_a_a     = result_a;
        sweep_a_b     = xb_op0;
        sweep_a_c     = 32'd0;
        sweep_a_shift = SH_24;
        sweep_a_sub   = 1'b0;
        if (step_op0) begin
            sweep_issue_a = 1'b1;
            sweep_a_a     = regs[R_T3];
            sweep_a_b     = xb_op0;
            sweep_a_c     = regs[R_T2];
        end else if (step_op1) begin
            sweep_issue_a = 1'b1;
            sweep_a_b     = xb_op1;
            sweep_a_c     = regs[R_T1];
        end else if (step_op2) begin
            sweep_issue_a = 1'b1;
            sweep_a_b     = xb_op2;
            sweep_a_c     = regs[R_T0];
        end else if (RLS_MULTIPLIERS == 1 && step_op3) begin
            sweep_issue_a = 1'b1;
            sweep_a_a     = mn_q;
            sweep_a_b     = {16'd0, seed_q};
            sweep_a_shift = SH_RAW;
        end else if (RLS_MULTIPLIERS == 1 && step_op4) begin
            sweep_issue_a = 1'b1;
            sweep_a_a     = {16'd0, seed_op4};
            sweep_a_b     = result_a;
            sweep_a_c     = {16'd0, seed_op4};
            sweep_a_shift = SH_32;
            sweep_a_sub   = 1'b1;
        end
    end

    // G = min((inv + 2^9) >> 10, 0x7FFF)
    logic [32:0] gain_rounded;

    assign gain_rounded = ({1'b0, imm_value} + 33'd512) >> 10;
    assign bucket_gain  = (gain_rounded > 33'h7FFF) ? 16'h7FFF : gain_rounded[15:0];
    assign bucket_final = step_final;

    // Gain queue and the write request to the lane
    assign queue_pop = write_pending & gain_wr_ack[channel];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_ready   <= '{default: 1'b0};
            queue_head    <= '0;
            queue_tail    <= '0;
            queue_fill    <= '0;
            queue_count   <= '0;
            write_pending <= 1'b0;
            gain_wr_req   <= 4'd0;
            gain_wr_group <= 9'd0;
            gain_wr_gain  <= 16'd0;
        end else begin
            if (intake_pop) begin
                queue_ready[queue_tail] <= 1'b0;
                queue_tail              <= queue_next(queue_tail);
            end
            if (bucket_final) begin
                queue_ready[queue_fill] <= 1'b1;
                queue_fill              <= queue_next(queue_fill);
            end
            // The next request follows an acknowledge at once when its gain is ready
            if (queue_pop) begin
                queue_head <= queue_next(queue_head);
                if (queue_count > QUEUE_BITS'(1) && queue_ready[queue_next(queue_head)]) begin
                    gain_wr_group <= queue_group[queue_next(queue_head)];
                    gain_wr_gain  <= queue_gain[queue_next(queue_head)];
                end else begin
                    write_pending <= 1'b0;
                    gain_wr_req   <= 4'd0;
                end
            end else if (!write_pending && queue_count != '0 && queue_ready[queue_head]) begin
                write_pending <= 1'b1;
                gain_wr_req   <= 4'b0001 << channel;
                gain_wr_group <= queue_group[queue_head];
                gain_wr_gain  <= queue_gain[queue_head];
            end
            queue_count <= queue_count + QUEUE_BITS'(intake_pop) - QUEUE_BITS'(queue_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (intake_pop)
            queue_group[queue_tail] <= intake_head_group;
        if (bucket_final)
            queue_gain[queue_fill] <= bucket_gain;
    end

    logic pipeline_empty;

    always_comb begin
        pipeline_empty = 1'b1;
        for (int index = 0; index < HISTORY; index++) begin
            if (history_valid[index])
                pipeline_empty = 1'b0;
        end
    end

    assign sweep_finished = sweeping & intake_closed & (intake_count == '0) & pipeline_empty
                          & (queue_count == '0) & ~write_pending;

    assign engine_awake = (state != S_IDLE) | (access_phase != 2'd0) | program_running;

endmodule
