// Self-checking chip testbench of dordogne_bge
module dordogne_bge_tb;

    import bge_tb_reference::*;

    // Ports
    logic        core_clk;
    logic        cfg_clk;
    logic        scan_clk;
    logic        core_rst_n;
    logic        cfg_rst_n;
    logic        smp_valid;
    logic        smp_turn;
    logic [47:0] smp_diff;
    logic [47:0] smp_sum;
    logic [63:0] smp_pilot;
    logic        tmg_inject;
    logic [10:0] tmg_bucket;
    logic        fb_valid;
    logic        fb_turn;
    logic [63:0] fb_pos;
    logic [31:0] fb_scale;
    logic [15:0] s_axi_awaddr;
    logic [2:0]  s_axi_awprot;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [15:0] s_axi_araddr;
    logic [2:0]  s_axi_arprot;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        cfg_irq;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    dordogne_bge dut (.*);

    // Register addresses
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL = 16'h0004;
    localparam logic [15:0] ADDR_TURN_GROUPS = 16'h0008;
    localparam logic [15:0] ADDR_CHARGE_FILTER = 16'h000C;
    localparam logic [15:0] ADDR_BEAM_MIN = 16'h0010;
    localparam logic [15:0] ADDR_SCALE_LIMITS = 16'h0014;
    localparam logic [15:0] ADDR_SCALE_SLOPE = 16'h0018;
    localparam logic [15:0] ADDR_RLS_CONTROL = 16'h0020;
    localparam logic [15:0] ADDR_RLS_X_REF = 16'h0024;
    localparam logic [15:0] ADDR_RLS_MEAN_SCALE = 16'h0028;
    localparam logic [15:0] ADDR_RLS_PILOT_GAIN = 16'h002C;
    localparam logic [15:0] ADDR_RLS_PILOT_MIN = 16'h0030;
    localparam logic [15:0] ADDR_RLS_P_MAX = 16'h0034;
    localparam logic [15:0] ADDR_RLS_P0 = 16'h0038;
    localparam logic [15:0] ADDR_RLS_G_MIN = 16'h003C;
    localparam logic [15:0] ADDR_STATUS = 16'h0040;
    localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0044;
    localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0048;
    localparam logic [15:0] ADDR_LOCK_LOSSES = 16'h004C;
    localparam logic [15:0] ADDR_RLS_ROUNDS = 16'h0050;

    localparam logic [31:0] ID_VALUE = 32'h4247_4503;
    localparam logic [31:0] POS_CLIP = 32'h0000_0020;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // Response bounds in core cycles, from the accepting cfg edge to the edge that raises the response
    localparam int AXI_OVERHEAD = 8;
    localparam int REGISTER_BOUND = 4;
    localparam int GAIN_BOUND = 8 + AXI_OVERHEAD;
    localparam int STATE_BOUND = 256 + AXI_OVERHEAD;

    localparam int RING = 64;
    localparam int LATENCY = 10;
    localparam int FOREVER = 32'h7FFF_FFFF;

    typedef enum int {HUNT, CHECK, LOCKED} track_t;
    typedef enum int {STOPPED, WAITING, ACTIVE} phase_t;
    typedef enum int {DONT_CARE, ZERO, VALUE, EITHER} mode_t;
    typedef enum int {ABSENT, PRESENT, UNSURE} trit_t;

    string  test_name;
    real    period_ns;
    int     errors;
    int     shown;
    longint cycle;
    int     watchdog_cycles;
    int     show_limit = 40;
    bit     verbose;

    // Gain words left as the SRAM holds them: the lane slices go unchecked, but fb_valid, fb_turn and every
    // stopped lane's zeros are still checked
    bit     gains_unknown = 1'b0;

    // Clocks: cfg_clk rises on every second core_clk rising edge. Both stop low while clocks_held is set.
    bit      clocks_held;
    realtime core_rise_time = -1.0;
    realtime cfg_rise_time = -1.0;
    realtime scan_rise_time = -1.0;
    longint  cfg_edges;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.4;
        core_clk = 1'b0;
        cfg_clk = 1'b0;
        scan_clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            if (!clocks_held) begin
                core_rise_time = $realtime;
                if (!cfg_clk) begin
                    cfg_rise_time = $realtime;
                    cfg_edges++;
                end
                core_clk = 1'b1;
                cfg_clk = ~cfg_clk;
            end
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    // Error reporting
    function automatic void fail(string message);
        errors++;
        if (shown < show_limit) begin
            shown++;
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic void note(string message);
        $display("cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------
    // Configuration as the core sees it
    // ------------------------------------------------------------------
    bit     cfg_enable[4];
    bit     cfg_rls_enable;
    int     cfg_turn_groups;
    int     cfg_filter_shift;
    int     cfg_step_threshold;
    int     cfg_beam_min;
    int     cfg_q_lo;
    int     cfg_q_hi;
    int     cfg_slope;
    int     cfg_lambda_shift;
    int     cfg_update_interval;
    int     cfg_x_shift;
    int     cfg_x_ref;
    longint cfg_mean_scale;
    longint cfg_pilot_gain;
    longint cfg_pilot_min;
    longint cfg_p_max;
    longint cfg_p0;
    longint cfg_g_min;
    logic [31:0] cfg_irq_enable;

    function automatic void config_defaults();
        for (int l = 0; l < 4; l++) cfg_enable[l] = 1'b0;
        cfg_rls_enable = 1'b0;
        cfg_turn_groups = 512;
        cfg_filter_shift = 4;
        cfg_step_threshold = 256;
        cfg_beam_min = 256;
        cfg_q_lo = 16;
        cfg_q_hi = 256;
        cfg_slope = 272;
        cfg_lambda_shift = 8;
        cfg_update_interval = 4;
        cfg_x_shift = 6;
        cfg_x_ref = 1024;
        cfg_mean_scale = 32768;
        cfg_pilot_gain = 262144;
        cfg_pilot_min = 1024;
        cfg_p_max = 64'sh1000_0000;
        cfg_p0 = 64'sh0400_0000;
        cfg_g_min = 64'sh0080_0000;
        cfg_irq_enable = 32'h0;
    endfunction

    // ------------------------------------------------------------------
    // Traffic generator
    // ------------------------------------------------------------------
    bit     traffic_on;
    int     gap_permille;
    int     gen_turn;
    int     gen_turn_next;
    int     gen_pos;
    int     skip_markers;
    int     misplace_markers;
    int     misplace_at;
    int     jitter;
    int     step_permille;
    int     diff_mode;
    int     marker_gap;
    int     gap_left;
    longint base_sum[4][512];
    longint turn_sum[4][512];
    logic [15:0] pilot_level[4];
    bit     inject_request;
    int     inject_target;
    longint last_marker_cycle;
    int     marker_count;

    // Planned buckets: the next time its group is driven, a lane's bucket takes this difference and sum. The
    // driver notes the cfg edge that samples the bucket's clip event, and whether the bucket's output cycle
    // begins at a cfg edge.
    bit     shape_armed[4][512];
    longint shape_diff[4][512];
    longint shape_sum[4][512];
    longint shape_edge[4][512];
    bit     shape_coincide[4][512];
    int     shapes_armed;

    // ------------------------------------------------------------------
    // Reference state
    // ------------------------------------------------------------------
    track_t track;
    int     track_index;
    int     track_turn;
    int     track_errors;
    int     lock_losses;
    int     lock_acquisitions;
    bit     core_in_reset;
    longint core_reset_start;
    longint core_reset_end;

    phase_t phase[4];
    bit     running[4];
    bit     load_turn[4];
    int     turns_active[4];
    bit     beam[4];
    longint beam_sum[4];
    int     pending_group[4];
    longint zero_from[4];
    longint either_from[4];
    longint start_guard[4];
    longint stop_window_from[4];
    int     stops_seen[4];

    longint charge_q[4][512];
    bit     charge_known[4][512];
    logic [31:0] charge_now[4][512];
    logic [31:0] charge_before[4][512];
    logic [31:0] charge_alt[4][512];
    bit     charge_alt_valid[4][512];
    longint charge_written_at[4][512];

    logic [31:0] gain_now[4][512];
    logic [31:0] gain_prev[4][512];
    longint gain_prev_until[4][512];
    logic [31:0] gain_alt[4][512];
    bit     gain_alt_valid[4][512];
    bit     gain_pending[4][512];
    logic [31:0] gain_pending_data[4][512];
    logic [3:0]  gain_pending_strb[4][512];
    bit     gain_sweep_meet[4][512];
    int     rls_sweeps[4];
    logic [15:0] rls_gain_new[4][512];
    bit     rls_alt[4];

    // Expectations by check cycle
    longint r_cycle[RING];
    bit     r_fb_check[RING];
    bit     r_fb_valid[RING];
    bit     r_fb_turn[RING];
    mode_t  r_mode[RING][4];
    logic [15:0] r_pos[RING][4][12];
    bit     r_clip[RING][4][12];
    int     r_pos_count[RING][4];
    logic [7:0]  r_scale[RING][4];
    int     r_index[RING];
    bit     r_marker[RING];

    longint first_emit_marker;
    int     latency_measured;
    longint count_window_from;
    longint count_window_to;
    longint count_valid;

    function automatic void reference_reset();
        track = HUNT;
        track_index = 0;
        track_turn = cfg_turn_groups;
        track_errors = 0;
        lock_losses = 0;
        lock_acquisitions = 0;
        for (int l = 0; l < 4; l++) begin
            phase[l] = STOPPED;
            running[l] = 1'b0;
            load_turn[l] = 1'b0;
            turns_active[l] = 0;
            beam[l] = 1'b0;
            beam_sum[l] = 0;
            pending_group[l] = -1;
            start_guard[l] = 0;
        end
    endfunction

    // Mark the charge words that a stop may have left unwritten
    function automatic void charge_uncertain(int lane, longint since);
        for (int g = 0; g < 512; g++) begin
            if (charge_written_at[lane][g] >= since) begin
                charge_alt[lane][g] = charge_before[lane][g];
                charge_alt_valid[lane][g] = 1'b1;
            end
        end
    endfunction

    // Output window of a stop seen anywhere in [from, to]
    function automatic void lane_stop_outputs(int lane, longint from, longint to);
        if (from + 2 < either_from[lane] || zero_from[lane] == FOREVER) either_from[lane] = from + 2;
        zero_from[lane] = to + 8;
        for (int e = 0; e < RING; e++) begin
            if (r_cycle[e] >= cycle) begin
                if (r_cycle[e] >= zero_from[lane]) r_mode[e][lane] = ZERO;
                else if (r_cycle[e] >= either_from[lane] && r_mode[e][lane] == VALUE) r_mode[e][lane] = EITHER;
            end
        end
    endfunction

    function automatic void lane_stop(int lane);
        longint from;
        from = (stop_window_from[lane] > 0 && stop_window_from[lane] < cycle) ? stop_window_from[lane] : cycle;
        if (verbose) note($sformatf("lane %0d stops (window from %0d)", lane, from));
        lane_stop_outputs(lane, from, cycle);
        charge_uncertain(lane, from - 8);
        phase[lane] = STOPPED;
        load_turn[lane] = 1'b0;
        turns_active[lane] = 0;
        stops_seen[lane]++;
    endfunction

    function automatic void lane_start(int lane);
        if (verbose) note($sformatf("lane %0d starts", lane));
        phase[lane] = WAITING;
        start_guard[lane] = cycle + 6;
    endfunction

    // Core reset seen at the synchronizer input
    function automatic void reference_core_reset_begin();
        core_reset_start = cycle;
        for (int e = 0; e < RING; e++) begin
            if (r_cycle[e] >= cycle + 3) begin
                r_fb_check[e] = 1'b1;
                r_fb_valid[e] = 1'b0;
                for (int l = 0; l < 4; l++) r_mode[e][l] = ZERO;
            end else if (r_cycle[e] >= cycle) begin
                r_fb_check[e] = 1'b0;
                for (int l = 0; l < 4; l++) r_mode[e][l] = DONT_CARE;
            end
        end
        for (int l = 0; l < 4; l++) begin
            if (running[l]) charge_uncertain(l, cycle - 8);
            zero_from[l] = cycle + 3;
            either_from[l] = cycle;
        end
        reference_reset();
    endfunction

    // One group on the pins in this cycle
    function automatic void reference_group(bit valid, bit marker, bit dropped, longint diff[4], longint sum[4],
                                            logic [15:0] pilot[4]);
        int e;
        int predicted;
        bit emitted;
        bit new_running;
        e = int'((cycle + LATENCY) % RING);
        r_cycle[e] = cycle + LATENCY;
        r_fb_check[e] = 1'b1;
        r_fb_valid[e] = 1'b0;
        r_fb_turn[e] = 1'b0;
        for (int l = 0; l < 4; l++) begin
            r_mode[e][l] = ZERO;
            r_pos_count[e][l] = 0;
        end

        if (dropped) return;

        // Slot tracker
        if (valid) begin
            predicted = (track_index + 1 >= track_turn) ? 0 : track_index + 1;
            case (track)
                HUNT: begin
                    if (marker) begin
                        track = CHECK;
                        track_index = 0;
                        track_turn = cfg_turn_groups;
                    end
                end
                CHECK: begin
                    if (marker) begin
                        if (predicted == 0) begin
                            track = LOCKED;
                            track_errors = 0;
                            lock_acquisitions++;
                        end
                        track_index = 0;
                        track_turn = cfg_turn_groups;
                    end else if (predicted == 0) begin
                        track = HUNT;
                    end else begin
                        track_index = predicted;
                    end
                end
                default: begin
                    track_index = predicted;
                    if (marker && cfg_turn_groups != track_turn) begin
                        track = CHECK;
                        track_index = 0;
                        track_turn = cfg_turn_groups;
                        lock_losses++;
                    end else if (marker) begin
                        if (predicted == 0) track_errors = 0;
                        else track_errors++;
                        if (track_errors >= 2) begin
                            track = CHECK;
                            track_index = 0;
                            lock_losses++;
                        end
                    end else if (predicted == 0) begin
                        track_errors++;
                        if (track_errors >= 2) begin
                            track = HUNT;
                            lock_losses++;
                        end
                    end
                end
            endcase
        end
        emitted = valid && track == LOCKED;
        r_index[e] = track_index;
        r_marker[e] = marker;
        r_fb_valid[e] = emitted;
        r_fb_turn[e] = emitted && track_index == 0;
        if (emitted && track_index == 0 && first_emit_marker < 0) first_emit_marker = cycle;
        if (marker && valid) begin
            last_marker_cycle = cycle;
            marker_count++;
        end

        // Lanes
        for (int l = 0; l < 4; l++) begin
            if (valid && marker) begin
                beam[l] = beam_sum[l] >= cfg_beam_min;
                beam_sum[l] = (sum[l] > 0) ? sum[l] : 0;
            end else if (valid) begin
                beam_sum[l] += (sum[l] > 0) ? sum[l] : 0;
            end
            new_running = track == LOCKED && cfg_enable[l] && beam[l];

            if (running[l] && !new_running) begin
                lane_stop(l);
            end else if (!running[l] && new_running) begin
                lane_start(l);
            end else if (running[l] && valid) begin
                if (marker && phase[l] == WAITING) begin
                    if (cycle < start_guard[l]) fail($sformatf("test timing: lane %0d started too close to a marker", l));
                    if (verbose) note($sformatf("lane %0d load turn", l));
                    phase[l] = ACTIVE;
                    load_turn[l] = 1'b1;
                    turns_active[l] = 0;
                    zero_from[l] = FOREVER;
                    either_from[l] = FOREVER;
                    stop_window_from[l] = 0;
                end else if (marker && phase[l] == ACTIVE) begin
                    load_turn[l] = 1'b0;
                    turns_active[l]++;
                end
                lane_group(l, e, diff[l], sum[l]);
            end
            running[l] = new_running;

            if (!valid && phase[l] == ACTIVE) r_mode[e][l] = DONT_CARE;
            if (r_cycle[e] >= zero_from[l]) r_mode[e][l] = ZERO;
            else if (r_cycle[e] >= either_from[l] && r_mode[e][l] == VALUE) r_mode[e][l] = EITHER;
            if (gains_unknown && r_mode[e][l] != ZERO) r_mode[e][l] = DONT_CARE;
        end
    endfunction

    // Charge update and outputs of one bucket
    function automatic void lane_group(int lane, int e, longint diff, longint sum);
        int g;
        bit force_load;
        bit step;
        longint q;
        logic [31:0] words[12];
        int count;
        g = track_index;
        if (phase[lane] == WAITING) begin
            charge_before[lane][g] = charge_now[lane][g];
            charge_known[lane][g] = 1'b0;
            charge_alt_valid[lane][g] = 1'b1;
            charge_alt[lane][g] = 32'hx;
            charge_written_at[lane][g] = cycle;
            return;
        end
        force_load = load_turn[lane] || pending_group[lane] == g;
        if (pending_group[lane] == g) pending_group[lane] = -1;
        if (!charge_known[lane][g] && !force_load) fail($sformatf("reference: lane %0d group %0d charge unknown", lane, g));
        q = charge_update(sum, charge_q[lane][g], force_load, cfg_filter_shift, cfg_step_threshold, step);
        charge_before[lane][g] = charge_now[lane][g];
        charge_now[lane][g] = charge_word(sum, q, step);
        charge_q[lane][g] = q;
        charge_known[lane][g] = 1'b1;
        charge_alt_valid[lane][g] = 1'b0;
        charge_written_at[lane][g] = cycle;

        r_mode[e][lane] = VALUE;
        r_scale[e][lane] = 8'(lane_scale(q, cfg_q_lo, cfg_q_hi, cfg_slope));
        gain_choices(lane, g, words, count);
        for (int i = 0; i < count; i++) begin
            r_pos[e][lane][i] = 16'(lane_output(diff, sum, words[i]));
            r_clip[e][lane][i] = lane_clipped(diff, sum, words[i]);
        end
        r_pos_count[e][lane] = count;
    endfunction

    function automatic logic [31:0] gain_merge(logic [31:0] word, logic [31:0] data, logic [3:0] strb);
        for (int b = 0; b < 4; b++) if (strb[b]) word[8 * b +: 8] = data[8 * b +: 8];
        return word;
    endfunction

    // Gain words the lane may read: the current one, one being replaced, an AXI write in flight, the other order
    // of an AXI write and a sweep that met it, and the RLS sweep's gain over each of these
    function automatic void gain_choices(int lane, int g, output logic [31:0] words[12], output int count);
        bit previous;
        previous = gain_prev_until[lane][g] > cycle;
        words[0] = gain_now[lane][g];
        count = 1;
        if (previous) begin
            words[count] = gain_prev[lane][g];
            count++;
        end
        if (gain_alt_valid[lane][g]) begin
            words[count] = gain_alt[lane][g];
            count++;
        end
        if (gain_pending[lane][g]) begin
            words[count] = gain_merge(gain_now[lane][g], gain_pending_data[lane][g], gain_pending_strb[lane][g]);
            count++;
            if (previous) begin
                words[count] = gain_merge(gain_prev[lane][g], gain_pending_data[lane][g], gain_pending_strb[lane][g]);
                count++;
            end
        end
        if (rls_alt[lane]) begin
            for (int i = 0; i < 6; i++) if (i < count) words[count + i] = {rls_gain_new[lane][g], words[i][15:0]};
            count = 2 * count;
        end
    endfunction

    // Top-up event on the pins in this cycle
    function automatic void reference_topup(int bucket);
        int lane;
        lane = bucket % 4;
        if (verbose) note($sformatf("top-up bucket %0d, lane running %0d, tracker %0d", bucket, running[lane], track));
        if (core_in_reset) return;
        pending_group[lane] = bucket / 4;
        beam[lane] = 1'b1;
        if (!running[lane] && track == LOCKED && cfg_enable[lane]) begin
            running[lane] = 1'b1;
            lane_start(lane);
        end
    endfunction

    // ------------------------------------------------------------------
    // Sample bus driver and reference, one step per core cycle
    // ------------------------------------------------------------------
    always @(posedge core_clk) begin
        bit valid;
        bit marker;
        longint diff[4];
        longint sum[4];
        logic [15:0] pilot[4];
        logic [47:0] diff_bus;
        logic [47:0] sum_bus;
        logic [63:0] pilot_bus;
        bit dropped;
        cycle++;

        // Core reset as the synchronizer samples it; the group of the release cycle is still lost
        if (!core_rst_n && !core_in_reset) begin
            core_in_reset = 1'b1;
            reference_core_reset_begin();
        end
        dropped = core_in_reset;
        if (core_rst_n && core_in_reset) begin
            core_in_reset = 1'b0;
            core_reset_end = cycle;
        end

        valid = traffic_on && (gap_permille == 0 || $urandom_range(999) >= gap_permille);
        if (valid && gen_pos == 0 && gap_left > 0) begin
            valid = 1'b0;
            gap_left--;
        end
        marker = 1'b0;
        if (valid) begin
            if (gen_pos == 0) begin
                gen_turn = gen_turn_next;
                new_turn_sums();
                gap_left = marker_gap;
            end
            marker = gen_pos == 0;
            if (marker && skip_markers > 0) begin
                marker = 1'b0;
                skip_markers--;
            end
            if (gen_pos != 0 && gen_pos >= misplace_at && misplace_markers > 0) begin
                marker = 1'b1;
                misplace_markers--;
            end
            for (int l = 0; l < 4; l++) begin
                sum[l] = turn_sum[l][gen_pos];
                diff[l] = random_diff(sum[l]);
                pilot[l] = (gen_pos == 0) ? pilot_level[l] : 16'($urandom);

                // The result leaves 10 cycles later, and the cfg edge after that cycle's start is the sixth
                // from now, whichever phase this cycle has
                if (shape_armed[l][gen_pos]) begin
                    sum[l] = shape_sum[l][gen_pos];
                    diff[l] = shape_diff[l][gen_pos];
                    shape_edge[l][gen_pos] = cfg_edges + 6;
                    shape_coincide[l][gen_pos] = cfg_rise_time == $realtime;
                    shape_armed[l][gen_pos] = 1'b0;
                    shapes_armed--;
                end
            end
            gen_pos = (gen_pos + 1 >= gen_turn) ? 0 : gen_pos + 1;
        end else begin
            for (int l = 0; l < 4; l++) begin
                sum[l] = longint'($signed(12'($urandom)));
                diff[l] = longint'($signed(12'($urandom)));
                pilot[l] = 16'($urandom);
            end
        end
        for (int l = 0; l < 4; l++) begin
            diff_bus[12 * l +: 12] = diff[l][11:0];
            sum_bus[12 * l +: 12] = sum[l][11:0];
            pilot_bus[16 * l +: 16] = pilot[l];
        end
        smp_valid <= valid;
        smp_turn <= valid ? marker : 1'($urandom);
        smp_diff <= diff_bus;
        smp_sum <= sum_bus;
        smp_pilot <= pilot_bus;

        reference_group(valid, marker, dropped, diff, sum, pilot);

        // Top-up events
        if (inject_request) begin
            tmg_inject <= 1'b1;
            tmg_bucket <= 11'(inject_target);
            inject_request = 1'b0;
            reference_topup(inject_target);
        end else begin
            tmg_inject <= 1'b0;
            tmg_bucket <= 11'($urandom);
        end
    end

    // Mode 2 keeps |d| <= s / 2, so that no random gain word clips, and mode 3 clips every non-empty bucket.
    // Both give empty buckets differences over the whole range.
    function automatic longint random_diff(longint sum);
        int choice;
        longint limit;
        longint over;
        choice = $urandom_range(99);
        limit = (sum > 0) ? sum : 1;
        if (diff_mode >= 2 && sum <= 0) return longint'($signed(12'($urandom)));
        if (diff_mode == 2) return longint'($urandom_range(2 * (sum / 2))) - sum / 2;
        if (diff_mode == 3) begin
            over = sum + 1 + longint'($urandom_range(sum));
            if (over > 2047) over = 2047;
            return (choice < 50) ? over : -over;
        end
        if (diff_mode == 0 || choice < 15) return longint'($signed(12'($urandom)));
        return longint'($urandom_range(2 * limit)) - limit;
    endfunction

    function automatic void new_turn_sums();
        for (int l = 0; l < 4; l++) begin
            for (int g = 0; g < gen_turn; g++) begin
                longint value;
                if (step_permille > 0 && $urandom_range(999) < step_permille) begin
                    base_sum[l][g] = (base_sum[l][g] > 1000) ? base_sum[l][g] - 500 - $urandom_range(400)
                                                           : base_sum[l][g] + 500 + $urandom_range(400);
                end
                value = base_sum[l][g];
                if (jitter > 0) value = value + $urandom_range(2 * jitter) - jitter;
                if (value > 2047) value = 2047;
                if (value < -2048) value = -2048;
                turn_sum[l][g] = value;
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // POS_CLIP reference, by cfg edge
    // ------------------------------------------------------------------
    // A clip event shown in core cycle c is sampled at the first cfg edge after c begins. Each cfg edge k keeps
    // the events sampled there, cfg_irq as it stands after k, and IRQ_STATUS[5] after k. The state is worked
    // out a couple of edges behind the clocks, and not past a W1C of bit 5 in flight, whose landing edge is
    // only known at its response.
    localparam int EDGE_RING = 1024;
    localparam int CLEAR_SLOTS = 8;
    localparam int RESET_SLOTS = 4;

    longint clip_edge_tag[EDGE_RING];
    trit_t  clip_edge_event[EDGE_RING];
    longint irq_pin_tag[EDGE_RING];
    logic   irq_pin[EDGE_RING];
    trit_t  pos_clip_state[EDGE_RING];
    longint pos_clip_edge;
    longint irq_hold_edge;

    // W1C landings: one edge once calibrated, otherwise any edge from the accept to the response
    longint clear_from[CLEAR_SLOTS];
    longint clear_to[CLEAR_SLOTS];
    int     clear_next;
    longint last_clear_edge;
    bit     w1c_calibrated;
    int     w1c_offset;
    int     w1c_start_lead;

    // cfg reset pin, by the last cfg edge before each change
    longint reset_fall[RESET_SLOTS];
    longint reset_rise[RESET_SLOTS];
    int     reset_last;

    // IRQ_ENABLE as written, and the first edge from which cfg_irq is checked against it
    logic [31:0] irq_enable_word;
    logic [31:0] irq_enable_saved;
    longint irq_enable_stable_from;
    longint irq_enable_saved_from;

    // Edges of the transfer in flight: first edge with the request driven, accept, response
    longint axi_start_edge;
    longint axi_accept_edge;
    longint axi_response_edge;

    // The master only notes its writes, at their start and end, and the reference's process applies the notes.
    // Tasks and functions are inlined at every call, so this keeps the bookkeeping out of the master's few
    // hundred call sites.
    typedef struct {
        bit          ended;
        logic [15:0] addr;
        logic [31:0] data;
        logic [3:0]  strb;
        logic [1:0]  resp;
        bit          done;
        longint      start;
        longint      accept;
        longint      response;
        longint      now;
    } write_note_t;

    write_note_t write_notes[$];

    function automatic trit_t trit_or(trit_t a, trit_t b);
        if (a == PRESENT || b == PRESENT) return PRESENT;
        if (a == UNSURE || b == UNSURE) return UNSURE;
        return ABSENT;
    endfunction

    function automatic string trit_name(trit_t value);
        case (value)
            ABSENT: return "clear";
            PRESENT: return "set";
            default: return "unknown";
        endcase
    endfunction

    function automatic trit_t clip_event_at(longint k);
        int i;
        i = int'(k % EDGE_RING);
        return (clip_edge_tag[i] == k) ? clip_edge_event[i] : ABSENT;
    endfunction

    function automatic void clip_event_add(longint k, trit_t value);
        int i;
        i = int'(k % EDGE_RING);
        if (clip_edge_tag[i] != k) begin
            clip_edge_tag[i] = k;
            clip_edge_event[i] = ABSENT;
        end
        clip_edge_event[i] = trit_or(clip_edge_event[i], value);
    endfunction

    function automatic trit_t pos_clip_at(longint k);
        if (k > pos_clip_edge || k < pos_clip_edge - EDGE_RING + 2) return UNSURE;
        return pos_clip_state[int'(k % EDGE_RING)];
    endfunction

    function automatic bit clip_quiet(longint from, longint to);
        for (longint k = from; k <= to; k++) if (clip_event_at(k) != ABSENT) return 1'b0;
        return 1'b1;
    endfunction

    function automatic void clear_add(longint from, longint to);
        clear_from[clear_next] = from;
        clear_to[clear_next] = to;
        clear_next = (clear_next + 1) % CLEAR_SLOTS;
        last_clear_edge = to;
    endfunction

    // Clip event of one lane in this cycle. A result that agrees with a gain choice tells whether the bucket
    // was clipped; a stopping lane that shows zero has its output closed.
    function automatic trit_t lane_clip_event(int e, int lane, logic [15:0] pos, logic [7:0] scale);
        bit matched;
        bit all_clipped;
        bit any_clipped;
        matched = 1'b0;
        all_clipped = 1'b1;
        any_clipped = 1'b0;
        for (int i = 0; i < r_pos_count[e][lane]; i++) begin
            if (pos === r_pos[e][lane][i] && scale === r_scale[e][lane]) begin
                matched = 1'b1;
                all_clipped &= r_clip[e][lane][i];
                any_clipped |= r_clip[e][lane][i];
            end
        end
        case (r_mode[e][lane])
            ZERO: return ABSENT;
            VALUE, EITHER: begin
                if (!matched) return (r_mode[e][lane] == EITHER && pos === 16'h0 && scale === 8'h0) ? ABSENT : UNSURE;
                if (r_mode[e][lane] == EITHER && pos === 16'h0 && scale === 8'h0) return any_clipped ? UNSURE : ABSENT;
                return all_clipped ? PRESENT : any_clipped ? UNSURE : ABSENT;
            end
            default: return UNSURE;
        endcase
    endfunction

    // IRQ_STATUS[5] up to edge upto, with cfg_irq checked wherever IRQ_ENABLE holds no bit but POS_CLIP
    function automatic void pos_clip_advance(longint upto);
        if (upto >= irq_hold_edge) upto = irq_hold_edge - 1;
        while (pos_clip_edge < upto) begin
            longint k;
            trit_t sampled;
            trit_t after;
            trit_t expected;
            k = pos_clip_edge + 1;
            sampled = clip_event_at(k);
            after = trit_or(pos_clip_state[int'((k - 1) % EDGE_RING)], sampled);

            // W1C of bit 5; an event in the landing cycle keeps the bit
            for (int i = 0; i < CLEAR_SLOTS; i++) begin
                if (k < clear_from[i] || k > clear_to[i]) continue;
                if (clear_from[i] == clear_to[i]) after = sampled;
                else if (sampled == PRESENT) after = PRESENT;
                else if (k < clear_to[i]) after = (after == ABSENT) ? ABSENT : UNSURE;
                else after = clip_quiet(clear_from[i], k) ? ABSENT : UNSURE;
            end

            // cfg reset: cleared from the third edge after the pin falls, live again by the third after it rises
            for (int i = 0; i < RESET_SLOTS; i++) begin
                if (k <= reset_fall[i] || k > reset_rise[i] + 3) continue;
                if (k > reset_fall[i] + 3 && k <= reset_rise[i] + 1) after = ABSENT;
                else if (after != ABSENT) after = UNSURE;
            end

            pos_clip_state[int'(k % EDGE_RING)] = after;
            pos_clip_edge = k;

            if (k >= irq_enable_stable_from && (irq_enable_word & ~POS_CLIP) == 0
                && irq_pin_tag[int'(k % EDGE_RING)] == k) begin
                expected = irq_enable_word[5] ? after : ABSENT;
                if (expected != UNSURE && irq_pin[int'(k % EDGE_RING)] !== (expected == PRESENT))
                    fail($sformatf("cfg_irq %b after cfg edge %0d, expected %b (POS_CLIP %s, IRQ_ENABLE %h)",
                                   irq_pin[int'(k % EDGE_RING)], k, expected == PRESENT, trit_name(after),
                                   irq_enable_word));
            end
        end
    endfunction

    // Writes that move bit 5 or IRQ_ENABLE. The state is held before the first edge of a W1C of bit 5 until its
    // end is noted, and cfg_irq goes unchecked while IRQ_ENABLE is written.
    function automatic void write_note_apply(write_note_t note);
        bit clear;
        clear = note.addr == ADDR_IRQ_STATUS && note.data[5] && note.strb == 4'hF;
        if (!note.ended) begin
            if (clear) irq_hold_edge = note.now + 1;
            if (note.addr == ADDR_IRQ_ENABLE) begin
                irq_enable_saved = irq_enable_word;
                irq_enable_saved_from = irq_enable_stable_from;
                irq_enable_stable_from = FOREVER;
            end
            return;
        end
        if (clear) begin
            if (!note.done) clear_add(note.start, note.now);
            else if (note.resp === OKAY && w1c_calibrated)
                clear_add(note.accept + w1c_offset, note.accept + w1c_offset);
            else if (note.resp === OKAY) clear_add(note.accept, note.response);
            irq_hold_edge = FOREVER;
        end
        if (note.addr == ADDR_IRQ_ENABLE && note.done) begin
            if (note.resp === OKAY) begin
                irq_enable_word = note.data & 32'h0000_0F3F;
                irq_enable_stable_from = note.response;
            end else begin
                irq_enable_word = irq_enable_saved;
                irq_enable_stable_from = irq_enable_saved_from;
            end
        end
    endfunction

    // The model reaches edge k within a cycle of k's pin sample, unless a W1C in flight holds it
    task automatic pos_clip_reach(input longint k);
        while (pos_clip_edge < k) @(negedge core_clk);
    endtask

    // The pin is low from time zero, and that slot stays open until it rises
    always @(negedge cfg_rst_n) begin
        if (reset_rise[reset_last] != FOREVER) reset_last = (reset_last + 1) % RESET_SLOTS;
        reset_fall[reset_last] = cfg_edges;
        reset_rise[reset_last] = FOREVER;
        irq_enable_stable_from = FOREVER;
    end

    always @(posedge cfg_rst_n) begin
        reset_rise[reset_last] = cfg_edges;
        irq_enable_word = 32'h0;
        irq_enable_stable_from = cfg_edges + 3;
    end

    // Pin sample after the edge that began this cycle, then the notes, then the state up to the edge before
    always @(negedge core_clk) begin
        if (cfg_clk === 1'b1) begin
            irq_pin_tag[int'(cfg_edges % EDGE_RING)] = cfg_edges;
            irq_pin[int'(cfg_edges % EDGE_RING)] = cfg_irq;
        end
        while (write_notes.size() > 0) write_note_apply(write_notes.pop_front());
        pos_clip_advance(cfg_edges - 1);
    end

    // ------------------------------------------------------------------
    // Output checker, half a cycle after each launch edge
    // ------------------------------------------------------------------
    longint checked_groups;

    always @(negedge core_clk) begin
        int e;
        logic [15:0] pos;
        logic [7:0] scale;
        bit agrees;
        trit_t clip_now;
        e = int'(cycle % RING);
        clip_now = UNSURE;
        if (r_cycle[e] == cycle && cycle > 0) begin
            clip_now = ABSENT;
            if (r_fb_check[e]) begin
                if (fb_valid !== r_fb_valid[e])
                    fail($sformatf("fb_valid %b, expected %b", fb_valid, r_fb_valid[e]));
                else if (r_fb_valid[e] && fb_turn !== r_fb_turn[e])
                    fail($sformatf("fb_turn %b, expected %b", fb_turn, r_fb_turn[e]));
                if (r_fb_valid[e]) checked_groups++;
            end
            for (int l = 0; l < 4; l++) begin
                pos = fb_pos[16 * l +: 16];
                scale = fb_scale[8 * l +: 8];
                agrees = 1'b0;
                for (int i = 0; i < r_pos_count[e][l]; i++) if (pos === r_pos[e][l][i]) agrees = 1'b1;
                agrees = agrees && scale === r_scale[e][l];
                case (r_mode[e][l])
                    ZERO: if (pos !== 16'h0 || scale !== 8'h0)
                        fail($sformatf("lane %0d stopped: fb_pos %h fb_scale %h, expected zero", l, pos, scale));
                    VALUE: if (!agrees)
                        fail($sformatf("lane %0d group %0d marker %0d: fb_pos %h fb_scale %h, expected %h %h (%0d choices)",
                                       l, r_index[e], r_marker[e], pos, scale, r_pos[e][l][0], r_scale[e][l],
                                       r_pos_count[e][l]));
                    EITHER: if (!agrees && (pos !== 16'h0 || scale !== 8'h0))
                        fail($sformatf("lane %0d stopping: fb_pos %h fb_scale %h, expected %h %h or zero", l, pos,
                                       scale, r_pos[e][l][0], r_scale[e][l]));
                    default: ;
                endcase
                clip_now = trit_or(clip_now, lane_clip_event(e, l, pos, scale));
            end
        end
        clip_event_add(cfg_edges + 1, clip_now);
        if (fb_valid === 1'b1 && fb_turn === 1'b1 && first_emit_marker >= 0 && latency_measured < 0)
            latency_measured = int'(cycle - first_emit_marker);
        if (cycle >= count_window_from && cycle < count_window_to && fb_valid === 1'b1) count_valid++;
    end

    // Outputs move only in the time step of a rising edge of their clock: core_clk or cfg_clk in functional
    // mode, scan_clk in shift mode
    always @(fb_valid, fb_turn, fb_pos, fb_scale) begin
        if (cycle > 0 && $realtime != ((test_mode === 1'b1) ? scan_rise_time : core_rise_time))
            fail($sformatf("feedback stream changed at %0.1f ns, away from a rising clock edge", $realtime));
    end

    always @(s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
             s_axi_rdata, cfg_irq) begin
        if (cycle > 0 && $realtime != ((test_mode === 1'b1) ? scan_rise_time : cfg_rise_time))
            fail($sformatf("AXI or cfg_irq output changed at %0.1f ns, away from a rising clock edge", $realtime));
    end

    // Ports during the resets, from the third edge after the pin falls
    int core_pin_low;
    int cfg_pin_low;
    longint core_pin_rise;
    longint cfg_pin_rise;

    always @(negedge core_clk) begin
        if (core_rst_n === 1'b0) core_pin_low++;
        else begin
            if (core_pin_low > 0) core_pin_rise = cycle;
            core_pin_low = 0;
        end
        if (cfg_rst_n === 1'b0) cfg_pin_low++;
        else begin
            if (cfg_pin_low > 0) cfg_pin_rise = cycle;
            cfg_pin_low = 0;
        end
        if (cfg_pin_low >= 7 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
            fail("AXI ready high during a cfg reset");
        if (cfg_pin_low >= 7 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
            fail("AXI response during a cfg reset");
        if (cfg_pin_low >= 7 && cfg_irq !== 1'b0) fail("cfg_irq high during a cfg reset");
        if (core_pin_low >= 7 && s_axi_arvalid === 1'b1 && s_axi_araddr >= 16'h0400 && s_axi_arready === 1'b1)
            fail($sformatf("read of %h accepted during a core reset", s_axi_araddr));
        if (core_pin_low >= 7 && s_axi_awvalid === 1'b1 && s_axi_awaddr >= 16'h0400 && s_axi_awready === 1'b1)
            fail($sformatf("write of %h accepted during a core reset", s_axi_awaddr));
    end

    // ------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------
    bit axi_busy;
    bit axi_abort;
    longint axi_last_accept;
    int axi_max_latency;

    // Outputs are sampled a quarter cfg period before the cfg edge, where nothing moves
    task automatic before_cfg_edge();
        do @(negedge core_clk); while (cfg_clk !== 1'b0);
    endtask

    // One bus for the test and the RLS monitor, served in order of request
    int ticket_next;
    int ticket_served;

    task automatic axi_acquire();
        int ticket;
        ticket = ticket_next;
        ticket_next++;
        while (axi_busy || ticket != ticket_served) @(posedge cfg_clk);
        axi_busy = 1'b1;
        ticket_served++;
    endtask

    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp, output int latency, output bit done);
        axi_acquire();
        axi_write_owned(addr, data, strb, resp, latency, done);
        axi_busy = 1'b0;
    endtask

    // Write on a bus that the caller already holds
    task automatic axi_write_owned(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   output logic [1:0] resp, output int latency, output bit done);
        bit aw_done;
        bit w_done;
        int edge_count;
        int accepted;
        write_notes.push_back('{1'b0, addr, data, strb, 2'b00, 1'b0, 0, 0, 0, cfg_edges});
        @(posedge cfg_clk);
        axi_start_edge = cfg_edges;
        s_axi_awaddr <= addr;
        s_axi_awvalid <= 1'b1;
        s_axi_wdata <= data;
        s_axi_wstrb <= strb;
        s_axi_wvalid <= 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        done = 1'b0;
        resp = 2'bxx;
        latency = 0;
        edge_count = 0;
        accepted = 0;
        forever begin
            bit aw_now;
            bit w_now;
            before_cfg_edge();
            aw_now = !aw_done && s_axi_awready === 1'b1;
            w_now = !w_done && s_axi_wready === 1'b1;
            if (s_axi_bvalid === 1'b1) begin
                if (!aw_done || !w_done) fail($sformatf("AXI write %h: BVALID before the address and data", addr));
                resp = s_axi_bresp;
                done = 1'b1;
                latency = 2 * (edge_count - accepted);
                axi_response_edge = cfg_edges;
            end
            @(posedge cfg_clk);
            edge_count++;
            if (axi_abort) break;
            if (aw_now || w_now) begin
                accepted = edge_count;
                axi_last_accept = cycle;
                axi_accept_edge = cfg_edges;

                // A valid dropped in the time step of the handshake edge can reach the slave's flops before
                // that edge does, through the clock's mux cell, so it is dropped half a cycle later
                @(negedge core_clk);
                if (aw_now) s_axi_awvalid <= 1'b0;
                if (w_now) s_axi_wvalid <= 1'b0;
            end
            if (aw_now) aw_done = 1'b1;
            if (w_now) w_done = 1'b1;
            if (done) break;
            if (edge_count > 1500) begin
                fail($sformatf("AXI write %h: no response after 3000 cycles", addr));
                break;
            end
        end
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        write_notes.push_back('{1'b1, addr, data, strb, resp, done, axi_start_edge, axi_accept_edge, axi_response_edge,
                                cfg_edges});
        if (done && latency > axi_max_latency) axi_max_latency = latency;
    endtask

    task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                            output int latency, output bit done);
        axi_acquire();
        axi_read_owned(addr, data, resp, latency, done);
        axi_busy = 1'b0;
    endtask

    task automatic axi_read_owned(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                                  output int latency, output bit done);
        bit ar_done;
        int edge_count;
        int accepted;
        @(posedge cfg_clk);
        axi_start_edge = cfg_edges;
        s_axi_araddr <= addr;
        s_axi_arvalid <= 1'b1;
        ar_done = 1'b0;
        done = 1'b0;
        resp = 2'bxx;
        data = 32'hx;
        latency = 0;
        edge_count = 0;
        accepted = 0;
        forever begin
            bit ar_now;
            before_cfg_edge();
            ar_now = !ar_done && s_axi_arready === 1'b1;
            if (s_axi_rvalid === 1'b1) begin
                if (!ar_done) fail($sformatf("AXI read %h: RVALID before the address", addr));
                resp = s_axi_rresp;
                data = s_axi_rdata;
                done = 1'b1;
                latency = 2 * (edge_count - accepted);
                axi_response_edge = cfg_edges;
            end
            @(posedge cfg_clk);
            edge_count++;
            if (axi_abort) break;
            if (ar_now) begin
                ar_done = 1'b1;
                accepted = edge_count;
                axi_last_accept = cycle;
                axi_accept_edge = cfg_edges;
                @(negedge core_clk);
                s_axi_arvalid <= 1'b0;
            end
            if (done) break;
            if (edge_count > 1500) begin
                fail($sformatf("AXI read %h: no response after 3000 cycles", addr));
                break;
            end
        end
        s_axi_arvalid <= 1'b0;
        if (done && latency > axi_max_latency) axi_max_latency = latency;
    endtask

    // Checked accesses
    task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input logic [1:0] expected, input int bound);
        logic [1:0] resp;
        int latency;
        bit done;
        axi_write(addr, data, strb, resp, latency, done);
        if (done && resp !== expected) fail($sformatf("AXI write %h: response %b, expected %b", addr, resp, expected));
        if (done && latency > bound) fail($sformatf("AXI write %h: %0d cycles, bound %0d", addr, latency, bound));
    endtask

    task automatic read_value(input logic [15:0] addr, output logic [31:0] data, input int bound);
        logic [1:0] resp;
        int latency;
        bit done;
        axi_read(addr, data, resp, latency, done);
        if (done && resp !== OKAY) fail($sformatf("AXI read %h: response %b, expected OKAY", addr, resp));
        if (done && latency > bound) fail($sformatf("AXI read %h: %0d cycles, bound %0d", addr, latency, bound));
    endtask

    task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                               input int bound);
        logic [31:0] data;
        read_value(addr, data, bound);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("AXI read %h: %h, expected %h (mask %h)", addr, data, expected, mask));
    endtask

    task automatic read_error(input logic [15:0] addr, input int bound);
        logic [31:0] data;
        logic [1:0] resp;
        int latency;
        bit done;
        axi_read(addr, data, resp, latency, done);
        if (done && resp !== SLVERR) fail($sformatf("AXI read %h: response %b, expected SLVERR", addr, resp));
        if (done && latency > bound) fail($sformatf("AXI read %h: %0d cycles, bound %0d", addr, latency, bound));
    endtask

    // IRQ_STATUS read, with POS_CLIP checked against the reference. The word is taken at some edge from the
    // accept to the response, so the bit is known only where the reference holds it over that whole window.
    task automatic irq_status_read(output logic [31:0] data, output trit_t expected);
        bit seen_set;
        bit seen_clear;
        read_value(ADDR_IRQ_STATUS, data, REGISTER_BOUND);
        pos_clip_reach(axi_response_edge);
        seen_set = 1'b0;
        seen_clear = 1'b0;
        for (longint k = axi_accept_edge - 1; k <= axi_response_edge; k++) begin
            case (pos_clip_at(k))
                ABSENT: seen_clear = 1'b1;
                PRESENT: seen_set = 1'b1;
                default: begin
                    seen_set = 1'b1;
                    seen_clear = 1'b1;
                end
            endcase
        end
        expected = (seen_set && seen_clear) ? UNSURE : seen_set ? PRESENT : ABSENT;
        if (expected != UNSURE && data[5] !== (expected == PRESENT))
            fail($sformatf("IRQ_STATUS %h: POS_CLIP %b, expected %s", data, data[5], trit_name(expected)));
    endtask

    // Every bit but POS_CLIP exactly
    task automatic irq_status_expect(input logic [31:0] others);
        logic [31:0] data;
        trit_t expected;
        irq_status_read(data, expected);
        if ((data & ~POS_CLIP) !== (others & ~POS_CLIP))
            fail($sformatf("IRQ_STATUS %h, expected %h apart from POS_CLIP", data, others & ~POS_CLIP));
    endtask

    // POS_CLIP as the test intends it, which the reference must agree with
    task automatic pos_clip_read(input bit intended);
        logic [31:0] data;
        trit_t expected;
        irq_status_read(data, expected);
        if (data[5] !== intended) fail($sformatf("IRQ_STATUS %h: POS_CLIP %b, expected %b", data, data[5], intended));
        if (expected != (intended ? PRESENT : ABSENT))
            fail($sformatf("test timing: the reference holds POS_CLIP %s where the test expects %b",
                           trit_name(expected), intended));
    endtask

    // Register write that the reference follows once the response is back
    task automatic register_write(input logic [15:0] addr, input logic [31:0] value);
        write_expect(addr, value, 4'hF, OKAY, REGISTER_BOUND);
        register_apply(addr, value);
    endtask

    function automatic void register_apply(logic [15:0] addr, logic [31:0] value);
        case (addr)
            ADDR_CONTROL: begin
                for (int l = 0; l < 4; l++) cfg_enable[l] = value[l];
                cfg_rls_enable = value[4];
            end
            ADDR_TURN_GROUPS: cfg_turn_groups = (value[9:0] < 16) ? 16 : (value[9:0] > 512) ? 512 : int'(value[9:0]);
            ADDR_CHARGE_FILTER: begin
                cfg_filter_shift = int'(value[3:0]);
                cfg_step_threshold = int'(value[26:16]);
            end
            ADDR_BEAM_MIN: cfg_beam_min = int'(value[20:0]);
            ADDR_SCALE_LIMITS: begin
                cfg_q_lo = int'(value[10:0]);
                cfg_q_hi = int'(value[26:16]);
            end
            ADDR_SCALE_SLOPE: cfg_slope = int'(value[15:0]);
            ADDR_RLS_CONTROL: begin
                cfg_lambda_shift = (value[3:0] == 0) ? 1 : int'(value[3:0]);
                cfg_update_interval = int'(value[15:8]);
                cfg_x_shift = int'(value[20:16]);
            end
            ADDR_RLS_X_REF: cfg_x_ref = int'(value[10:0]);
            ADDR_RLS_MEAN_SCALE: cfg_mean_scale = longint'(value[20:0]);
            ADDR_RLS_PILOT_GAIN: cfg_pilot_gain = longint'(value[30:0]);
            ADDR_RLS_PILOT_MIN: cfg_pilot_min = longint'(value[15:0]);
            ADDR_RLS_P_MAX: cfg_p_max = longint'($signed(value));
            ADDR_RLS_P0: cfg_p0 = longint'($signed(value));
            ADDR_RLS_G_MIN: cfg_g_min = (value[30:0] == 0) ? 1 : longint'(value[30:0]);
            ADDR_IRQ_ENABLE: cfg_irq_enable = value;
            default: ;
        endcase
    endfunction

    function automatic logic [31:0] control_word();
        logic [31:0] word;
        word = 32'h0;
        for (int l = 0; l < 4; l++) word[l] = cfg_enable[l];
        word[4] = cfg_rls_enable;
        return word;
    endfunction

    // CONTROL write during traffic at a chosen position of the turn; the lanes may change anywhere
    // between request and response, so the bus is held from the wait to the response
    task automatic control_write(input logic [31:0] value, input int position = 4);
        longint from;
        logic [3:0] old_lanes;
        logic [1:0] resp;
        int latency;
        bit done;
        axi_acquire();
        if (traffic_on && position >= 0) wait_position(position);
        from = cycle;
        old_lanes = 4'(control_word());
        for (int l = 0; l < 4; l++) begin
            if (cfg_enable[l] && !value[l]) stop_window_from[l] = from;
        end
        axi_write_owned(ADDR_CONTROL, value, 4'hF, resp, latency, done);
        axi_busy = 1'b0;
        if (!done || resp !== OKAY) fail($sformatf("CONTROL write: response %b", resp));
        register_apply(ADDR_CONTROL, value);
        if ((value[3:0] & ~old_lanes) != 0 && last_marker_cycle >= from - 2)
            fail("test timing: lane enabled across a marker");
    endtask

    function automatic logic [15:0] gain_address(int lane, int group);
        return 16'h8000 + 16'(lane * 16'h800) + 16'(group * 4);
    endfunction

    function automatic logic [15:0] charge_address(int lane, int group);
        return 16'h4000 + 16'(lane * 16'h800) + 16'(group * 4);
    endfunction

    function automatic logic [15:0] state_address(int word, bit high);
        return 16'h0400 + 16'(word * 8) + (high ? 16'd4 : 16'd0);
    endfunction

    // Gain word write. The bytes land on the word as it stands then, which may already carry a sweep's G. When
    // the write carries G bytes and the lane's sweep was open during it, the order of the two is free, so the
    // other outcome is kept as an alternative until a read settles it.
    task automatic gain_write(input int lane, input int group, input logic [31:0] word,
                              input logic [3:0] strb = 4'hF);
        int sweeps;
        bit sweep_open;
        logic [31:0] landed;
        sweeps = rls_sweeps[lane];
        sweep_open = rls_alt[lane];
        gain_pending_data[lane][group] = word;
        gain_pending_strb[lane][group] = strb;
        gain_pending[lane][group] = 1'b1;
        write_expect(gain_address(lane, group), word, strb, OKAY, GAIN_BOUND);
        gain_pending[lane][group] = 1'b0;
        landed = gain_merge(gain_now[lane][group], word, strb);
        if (strb[3:2] != 2'b00 && rls_sweeps[lane] != sweeps) begin
            gain_alt[lane][group] = {gain_now[lane][group][31:16], landed[15:0]};
            gain_alt_valid[lane][group] = gain_alt[lane][group] !== landed;
        end else if (gain_alt_valid[lane][group]) begin
            gain_alt[lane][group] = gain_merge(gain_alt[lane][group], word, strb);
            gain_alt_valid[lane][group] = gain_alt[lane][group] !== landed;
        end
        if (strb[3:2] != 2'b00 && (sweep_open || rls_alt[lane])) gain_sweep_meet[lane][group] = 1'b1;
        gain_prev[lane][group] = gain_now[lane][group];
        gain_prev_until[lane][group] = cycle + 4;
        gain_now[lane][group] = landed;
    endtask

    task automatic gain_check(input int lane, input int group);
        logic [31:0] data;
        logic [31:0] words[12];
        int count;
        bit agrees;
        read_value(gain_address(lane, group), data, GAIN_BOUND);
        gain_choices(lane, group, words, count);
        agrees = 1'b0;
        for (int i = 0; i < count; i++) if (data === words[i]) agrees = 1'b1;
        if (!agrees)
            fail($sformatf("gain word lane %0d group %0d: %h, expected %h", lane, group, data, gain_now[lane][group]));

        // A settled word picks the order of an earlier write and sweep
        if (agrees && gain_alt_valid[lane][group] && !rls_alt[lane] && gain_prev_until[lane][group] <= cycle) begin
            if (data === gain_alt[lane][group]) gain_now[lane][group] = data;
            gain_alt_valid[lane][group] = 1'b0;
        end
    endtask

    // Charge word read while the lane runs: the last word or the one before it
    task automatic charge_check(input int lane, input int group, input int bound);
        logic [31:0] data;
        read_value(charge_address(lane, group), data, bound);
        if (data !== charge_now[lane][group] && data !== charge_before[lane][group]
            && !(charge_alt_valid[lane][group] && data === charge_alt[lane][group]))
            fail($sformatf("charge word lane %0d group %0d: %h, expected %h", lane, group, data,
                           charge_now[lane][group]));
    endtask

    // ------------------------------------------------------------------
    // Waiting on the traffic
    // ------------------------------------------------------------------
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_markers(input int count);
        longint seen;
        repeat (count) begin
            seen = last_marker_cycle;
            while (last_marker_cycle == seen) @(posedge core_clk);
        end
    endtask

    // Wait until the generator is this many groups into a turn
    task automatic wait_position(input int position);
        @(posedge core_clk);
        while (gen_pos != position) @(posedge core_clk);
    endtask

    task automatic topup(input int bucket);
        int group;
        group = bucket / 4;
        @(posedge core_clk);
        while (((gen_pos - group + gen_turn) % gen_turn) < 6 || ((group - gen_pos + gen_turn) % gen_turn) < 6
               || (!running[bucket % 4] && (gen_pos < 4 || gen_pos > gen_turn - 10)))
            @(posedge core_clk);
        inject_target = bucket;
        inject_request = 1'b1;
        while (inject_request) @(posedge core_clk);
        @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------
    bit cfg_in_reset;

    // Reset pins move half a cycle away from the clock edges
    task automatic core_reset(input int length);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (length) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    // cfg reset: the register block and the AXI master both return to reset
    task automatic cfg_reset(input int length);
        @(negedge core_clk);
        cfg_reset_now(length);
    endtask

    // The same from the negedge that the caller is at
    task automatic cfg_reset_now(input int length);
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        axi_abort = 1'b1;
        for (int l = 0; l < 4; l++) if (cfg_enable[l]) stop_window_from[l] = cycle;
        if (traffic_on && (cycle - last_marker_cycle < 2 || (gen_turn - gen_pos) < 12))
            fail("test timing: cfg reset next to a marker");
        config_defaults();
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
        repeat (2 * length) @(negedge core_clk);
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
        axi_abort = 1'b0;
    endtask

    task automatic both_reset(input int length);
        fork
            core_reset(length);
            cfg_reset(length / 2);
        join
    endtask

    // Shift mode entered and left with both functional clocks stopped low and both reset pins low, and one
    // scan_clk pulse in between. The reset pins go straight to the flops in shift mode, so in the RTL every flop
    // is reset at the scan_clk edge; after scan insertion the chains shift instead. The pins stay low when the
    // clocks start again, so the block leaves through an ordinary reset.
    task automatic shift_visit();
        before_cfg_edge();
        clocks_held = 1'b1;
        #(period_ns);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        config_defaults();
        #(period_ns);
        test_mode = 1'b1;
        scan_en = 1'b1;
        #(20.0);
        scan_rise_time = $realtime;
        scan_clk = 1'b1;
        #(20.0);
        scan_clk = 1'b0;
        #(20.0);
        test_mode = 1'b0;
        scan_en = 1'b0;
        #(period_ns);
        traffic_on = 1'b0;
        gen_pos = 0;
        clocks_held = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Bring-up
    // ------------------------------------------------------------------
    task automatic fill_sums(input int pattern, input int empty = -1);
        for (int l = 0; l < 4; l++) begin
            for (int g = 0; g < 512; g++) begin
                case (pattern)
                    0: base_sum[l][g] = (l == empty) ? -((g * 37) % 60) : 40 + ((g * 37 + l * 101) % 900);
                    1: base_sum[l][g] = (g % 9 == 4) ? -5 : (g % 7 == 3) ? 0 : 1 + ((g * 131 + l * 59) % 2047);
                    3: base_sum[l][g] = 32 * (g % 64) + 8 * l + 4;
                    default: base_sum[l][g] = 300 + l * 40 + (g % 5) * 20;
                endcase
            end
        end
        for (int l = 0; l < 4; l++) for (int g = 0; g < 512; g++) turn_sum[l][g] = base_sum[l][g];
    endtask

    function automatic logic [31:0] random_gain_word();
        logic [15:0] gain;
        logic [15:0] offset;
        gain = 16'($urandom_range(0, 32767)) - 16'd8192;
        offset = 16'($urandom_range(0, 4095)) - 16'd2048;
        return {gain, offset};
    endfunction

    // Every gain word a lane reads, written while the lanes are stopped
    task automatic write_gains(input int groups);
        for (int l = 0; l < 4; l++) begin
            for (int g = 0; g < groups; g++) begin
                gain_write(l, g, random_gain_word());
            end
        end
    endtask

    // The tracker takes TURN_GROUPS at a marker, and the write lands up to a few cycles before its response, so
    // during traffic the write is placed early in the turn where no marker can fall between the two
    task automatic configure(input int groups);
        logic [1:0] resp;
        int latency;
        bit done;
        axi_acquire();
        if (traffic_on) wait_position(4);
        axi_write_owned(ADDR_TURN_GROUPS, 32'(groups), 4'hF, resp, latency, done);
        axi_busy = 1'b0;
        if (!done || resp !== OKAY) fail($sformatf("TURN_GROUPS write: response %b", resp));
        else if (latency > REGISTER_BOUND)
            fail($sformatf("TURN_GROUPS write: %0d cycles, bound %0d", latency, REGISTER_BOUND));
        register_apply(ADDR_TURN_GROUPS, 32'(groups));
        register_write(ADDR_RLS_MEAN_SCALE, 32'((64'sd16777216 + groups / 2) / groups));
    endtask

    task automatic start_up(input int groups, input int pattern, input logic [3:0] lanes, input int empty = -1);
        gen_turn_next = groups;
        gen_turn = groups;
        fill_sums(pattern, empty);
        both_reset(20);
        wait_cycles(4);
        configure(groups);
        write_gains(groups);
        register_write(ADDR_CONTROL, {28'h0, lanes});
        gen_pos = groups / 2;
        traffic_on = 1'b1;
        wait_markers(3);
        wait_cycles(2 * groups);
    endtask

    // ------------------------------------------------------------------
    // RLS reference and round monitor
    // ------------------------------------------------------------------
    rls_state_t rls_model[4];
    rls_state_t rls_next[4];
    bit     rls_watch;
    bit     rls_pause;
    int     rls_channel;
    int     rls_seen_done;
    int     rls_seen_skipped;
    int     rls_rounds_done;
    int     rls_rounds_skipped;
    int     rls_restarts;
    bit     rls_expect_restart[4];
    bit     rls_den_restart[4];
    bit     rls_check_state;

    function automatic longint channel_qsum(int lane);
        longint total;
        total = 0;
        for (int g = 0; g < cfg_turn_groups; g++) total += charge_q[lane][g];
        return total;
    endfunction

    function automatic bit rls_predict_update(int channel);
        return phase[channel] == ACTIVE && turns_active[channel] >= 2 && longint'(pilot_level[channel]) >= cfg_pilot_min;
    endfunction

    // RLS parameters as the core sees them now
    function automatic rls_params_t rls_params_now();
        rls_params_t params;
        params.lambda_shift = cfg_lambda_shift;
        params.x_ref = cfg_x_ref;
        params.x_shift = cfg_x_shift;
        params.mean_scale = cfg_mean_scale;
        params.pilot_gain = cfg_pilot_gain;
        params.p_max = cfg_p_max;
        params.p0 = cfg_p0;
        params.g_min = cfg_g_min;
        return params;
    endfunction

    // A round takes every parameter at its start marker and keeps it to its end, sweep included. The monitor
    // takes them when it sees the previous round end, so no run writes them between that and the start marker.
    rls_params_t rls_round_params[4];

    // Next state and sweep gains of one channel
    function automatic void rls_prepare(int channel, rls_params_t params);
        longint x_obs;
        longint y;
        bit restarted;
        rls_state_t start;
        rls_round_params[channel] = params;
        start = rls_model[channel];
        rls_expect_restart[channel] = !start.committed;
        if (!start.committed) start = rls_initial(params.p0);
        rls_observation(channel_qsum(channel), longint'(pilot_level[channel]), params, x_obs, y);
        rls_next[channel] = rls_update(start, x_obs, y, params, restarted);
        rls_den_restart[channel] = restarted;
        if (restarted) return;
        for (int g = 0; g < cfg_turn_groups; g++)
            rls_gain_new[channel][g] = rls_gain(rls_next[channel], charge_q[channel][g], params);
        rls_alt[channel] = 1'b1;
    endfunction

    // Expectation for the round that a channel runs next
    function automatic void rls_next_round(int channel);
        rls_den_restart[channel] = 1'b0;
        rls_alt[channel] = 1'b0;
        rls_round_params[channel] = rls_params_now();
        if (rls_predict_update(channel)) rls_prepare(channel, rls_round_params[channel]);
    endfunction

    // State words of a channel after its round; a partial check gives up when the channel's next round begins
    int rls_checks_running;

    // Both halves of a state word on one bus hold, because any other state access between them drops the latch
    task automatic state_read_pair(input int word, output logic [31:0] low, output logic [31:0] high);
        logic [1:0] resp;
        int latency;
        bit done;
        axi_acquire();
        axi_read_owned(state_address(word, 1'b0), low, resp, latency, done);
        if (done && resp !== OKAY)
            fail($sformatf("AXI read %h: response %b, expected OKAY", state_address(word, 1'b0), resp));
        if (done && latency > STATE_BOUND)
            fail($sformatf("AXI read %h: %0d cycles, bound %0d", state_address(word, 1'b0), latency, STATE_BOUND));
        axi_read_owned(state_address(word, 1'b1), high, resp, latency, done);
        axi_busy = 1'b0;
        if (done && resp !== OKAY)
            fail($sformatf("AXI read %h: response %b, expected OKAY", state_address(word, 1'b1), resp));
        if (done && latency > REGISTER_BOUND)
            fail($sformatf("AXI read %h: %0d cycles, bound %0d", state_address(word, 1'b1), latency, REGISTER_BOUND));
    endtask

    task automatic rls_state_check(input int channel, input bit full);
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] expected;
        rls_state_t state;
        int words[16];
        int count;
        rls_checks_running++;
        state = rls_model[channel];
        count = 0;
        for (int w = 0; w < 16; w++) begin
            if (full || w < 4 || w >= 14 || w == 4 + (rls_rounds_done % 10)) begin
                words[count] = w;
                count++;
            end
        end
        for (int i = 0; i < count; i++) begin
            while (rls_pause) @(posedge core_clk);
            if (!full && rls_channel == channel) break;
            state_read_pair(16 * channel + words[i], low, high);
            if (!full && rls_channel == channel) break;
            expected = rls_word(state, words[i]);
            if ({high, low} !== expected)
                fail($sformatf("RLS channel %0d word %0d: %h, expected %h", channel, words[i], {high, low}, expected));
        end
        rls_checks_running--;
    endtask

    // Stop the rounds, let the last one finish, and check every channel
    task automatic rls_finish();
        logic [31:0] status;
        control_write(control_word() & ~32'h10, -1);
        do begin
            wait_cycles(30);
            read_value(ADDR_STATUS, status, REGISTER_BOUND);
        end while (status[8]);
        wait_cycles(60);
        rls_watch = 1'b0;
        while (rls_checks_running > 0) @(posedge core_clk);
        for (int c = 0; c < 4; c++) rls_state_check(c, 1'b1);
    endtask

    task automatic rls_round_finished(input int channel, input bit updated);
        if (verbose) note($sformatf("RLS round of channel %0d %s", channel, updated ? "updated" : "skipped"));
        if (updated) begin
            rls_model[channel] = rls_next[channel];
            if (rls_expect_restart[channel]) rls_restarts++;
            rls_rounds_done++;
            rls_sweeps[channel]++;
            for (int g = 0; g < cfg_turn_groups; g++) begin
                if (gain_sweep_meet[channel][g]) begin
                    gain_alt[channel][g] = gain_now[channel][g];
                    gain_alt_valid[channel][g] = 1'b1;
                end else if (gain_alt_valid[channel][g]) begin
                    gain_alt[channel][g] = {rls_gain_new[channel][g], gain_alt[channel][g][15:0]};
                end
                gain_prev[channel][g] = gain_now[channel][g];
                gain_prev_until[channel][g] = cycle + 4 * cfg_turn_groups;
                gain_now[channel][g] = {rls_gain_new[channel][g], gain_now[channel][g][15:0]};
            end
        end else begin
            rls_rounds_skipped++;

            // A skipped round still restarted an uncommitted channel, and den <= 0 restarts it without an update
            if (rls_den_restart[channel]) begin
                rls_model[channel] = rls_next[channel];
                rls_restarts++;
            end else if (!rls_model[channel].committed) begin
                rls_model[channel] = rls_initial(rls_round_params[channel].p0);
                rls_restarts++;
            end
        end
        rls_den_restart[channel] = 1'b0;
        for (int g = 0; g < 512; g++) gain_sweep_meet[channel][g] = 1'b0;
        rls_alt[channel] = 1'b0;
    endtask

    task automatic rls_monitor();
        logic [31:0] rounds;
        int done_delta;
        int skipped_delta;
        int updated_channel;
        forever begin
            wait_cycles(12);
            if (!rls_watch || rls_pause) continue;
            read_value(ADDR_RLS_ROUNDS, rounds, REGISTER_BOUND);
            if (!rls_watch || rls_pause) continue;
            done_delta = int'((rounds[15:0] - 16'(rls_seen_done)) & 16'hFFFF);
            skipped_delta = int'((rounds[31:16] - 16'(rls_seen_skipped)) & 16'hFFFF);
            rls_seen_done = int'(rounds[15:0]);
            rls_seen_skipped = int'(rounds[31:16]);
            updated_channel = -1;
            while (done_delta > 0 || skipped_delta > 0) begin
                if ((rls_predict_update(rls_channel) || rls_alt[rls_channel]) && !rls_den_restart[rls_channel]) begin
                    if (done_delta > 0) begin
                        done_delta--;
                        rls_round_finished(rls_channel, 1'b1);
                        updated_channel = rls_channel;
                    end else begin
                        fail($sformatf("RLS round of channel %0d skipped, expected an update", rls_channel));
                        skipped_delta--;
                        rls_round_finished(rls_channel, 1'b0);
                    end
                end else begin
                    if (skipped_delta > 0) begin
                        skipped_delta--;
                    end else begin
                        fail($sformatf("RLS round of channel %0d updated, expected a skip", rls_channel));
                        done_delta--;
                    end
                    rls_round_finished(rls_channel, 1'b0);
                end
                rls_channel = (rls_channel + 1) % 4;
                rls_next_round(rls_channel);
            end
            if (updated_channel >= 0 && rls_check_state) begin
                fork
                    rls_state_check(updated_channel, 1'b0);
                join_none
            end
        end
    endtask

    // Watch rounds from an RLS enable at a known point. The engine starts from channel 0 after a core reset and
    // otherwise carries on with the channel after the last round.
    task automatic rls_resume();
        logic [31:0] rounds;
        read_value(ADDR_RLS_ROUNDS, rounds, REGISTER_BOUND);
        rls_seen_done = int'(rounds[15:0]);
        rls_seen_skipped = int'(rounds[31:16]);
        rls_next_round(rls_channel);
        rls_watch = 1'b1;
        control_write(control_word() | 32'h10, 2);
    endtask

    task automatic rls_start();
        rls_channel = 0;
        rls_resume();
    endtask

    // Whole state of one channel written over AXI, low half first
    task automatic rls_state_write(input int channel, input rls_state_t state);
        logic [63:0] word;
        for (int w = 0; w < 16; w++) begin
            word = rls_word(state, w);
            write_expect(state_address(16 * channel + w, 1'b0), word[31:0], 4'hF, OKAY, REGISTER_BOUND);
            write_expect(state_address(16 * channel + w, 1'b1), word[63:32], 4'hF, OKAY, STATE_BOUND);
        end
        rls_model[channel] = state;
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------
    task automatic run_workload(input logic [3:0] lanes = 4'hF, input int empty = -1, input bit rls_on = 1'b1);
        int groups;
        longint from;
        longint to;
        groups = 64;
        jitter = 0;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(14000 + 1500 * l);
        start_up(groups, 0, lanes, empty);
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008);
        wait_position(groups / 2);
        rls_check_state = 1'b1;
        if (rls_on) rls_start(); else rls_idle_start();

        // Steady window at full rate
        wait_markers(2);
        from = cycle + 20;
        to = from + 40 * groups;
        count_valid = 0;
        count_window_from = from;
        count_window_to = to;
        while (cycle < to + 2) @(posedge core_clk);
        $display("FIGURE throughput_mbunch_s %0.2f", 4.0 * real'(count_valid) * 1000.0 / (real'(to - from) * period_ns));
        $display("FIGURE latency_cycles %0d", latency_measured);
        $display("FIGURE cycles %0d", cycle);

        // Top-up events on running lanes
        for (int i = 0; i < 8; i++) topup(workload_bucket(groups, lanes, empty));
        wait_markers(60);
        if (rls_on) rls_finish(); else rls_idle_finish();
        if (rls_on && rls_rounds_done < 4) fail($sformatf("only %0d RLS updates in the workload", rls_rounds_done));
        note($sformatf("RLS updates %0d, restarts %0d", rls_rounds_done, rls_restarts));
    endtask

    function automatic rls_state_t custom_state(int seed_value);
        rls_state_t state;
        state = rls_initial(64'sh0200_0000);
        state.t[0] = ONE + 64'sd200000 * seed_value;
        state.t[1] = -64'sd150000 * seed_value;
        state.t[2] = 64'sd30000;
        state.t[3] = -64'sd5000;
        state.p[1] = 64'sd40000;
        state.p[5] = -64'sd25000;
        state.count = 41 + seed_value;
        return state;
    endfunction

    task automatic run_rls();
        int groups;
        rls_state_t state;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] irq;
        logic [31:0] rounds;
        int word;
        int channel;
        logic [63:0] expected_word;
        groups = 32;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(15000 + 1000 * l);
        start_up(groups, 2, 4'hF);
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008 | 32'h0000_0000);
        register_write(ADDR_IRQ_ENABLE, 32'h1C);

        // The bus idles just before every marker, so each pilot is taken from the marker group that follows the
        // gap and never from the idle cycles
        marker_gap = 2;

        // Channel 0 random and uncommitted, 1 committed, 2 one bit off the signature, 3 committed
        state = custom_state(1);
        state.committed = 1'b0;
        rls_state_write(0, state);
        write_expect(state_address(15, 1'b1), 32'hC3A5_5A3D, 4'hF, OKAY, STATE_BOUND);
        rls_state_write(1, custom_state(2));
        state = custom_state(3);
        rls_state_write(2, state);
        write_expect(state_address(16 * 2 + 15, 1'b1), 32'h43A5_5A3C, 4'hF, OKAY, STATE_BOUND);
        state.committed = 1'b0;
        rls_model[2] = state;
        rls_state_write(3, custom_state(4));

        rls_check_state = 1'b1;
        rls_start();
        while (rls_rounds_done < 4) @(posedge core_clk);
        read_value(ADDR_IRQ_STATUS, irq, REGISTER_BOUND);
        if (!irq[4]) fail("IRQ RLS_RESTART not set after uncommitted channels");
        if (!irq[2]) fail("IRQ RLS_ROUND_DONE not set");
        if (cfg_irq !== 1'b1) fail("cfg_irq low with enabled IRQ bits set");
        write_expect(ADDR_IRQ_STATUS, 32'h1C, 4'hF, OKAY, REGISTER_BOUND);

        // Halves written across a turn marker, into the channel that has just finished its round
        rls_check_state = 1'b0;
        while (rls_checks_running > 0) @(posedge core_clk);
        channel = rls_channel;
        while (rls_channel == channel) @(posedge core_clk);
        state = rls_model[channel];
        state.t[1] = state.t[1] + 64'sd123457;
        state.t[2] = -64'sd77777;
        for (int w = 1; w < 3; w++) begin
            logic [63:0] value;
            value = rls_word(state, w);
            write_expect(state_address(16 * channel + w, 1'b0), value[31:0], 4'hF, OKAY, STATE_BOUND);
            wait_markers(1);
            wait_cycles(3);
            write_expect(state_address(16 * channel + w, 1'b1), value[63:32], 4'hF, OKAY, STATE_BOUND);
        end
        rls_model[channel] = state;
        for (int w = 1; w < 3; w++) begin
            logic [63:0] value;
            value = rls_word(state, w);
            read_value(state_address(16 * channel + w, 1'b0), low, STATE_BOUND);
            wait_markers(1);
            read_value(state_address(16 * channel + w, 1'b1), high, STATE_BOUND);
            if ({high, low} !== value) fail($sformatf("staged word %0d: %h, expected %h", w, {high, low}, value));
        end

        // High half alone writes only the high half
        word = 16 * channel + 4;
        write_expect(state_address(word, 1'b1), 32'h1234_5678, 4'hF, OKAY, STATE_BOUND);
        read_value(state_address(word, 1'b0), low, STATE_BOUND);
        read_value(state_address(word, 1'b1), high, STATE_BOUND);
        expected_word = rls_word(state, 4);
        if (low !== expected_word[31:0]) fail($sformatf("high-only write changed the low half: %h", low));
        if (high !== 32'h1234_5678) fail($sformatf("high-only write: high half %h, expected 12345678", high));

        // Byte strobes on a held low half, committed with its high half
        word = 16 * channel + 13;
        expected_word = rls_word(state, 13);
        write_expect(state_address(word, 1'b0), 32'hAABB_CCDD, 4'h3, OKAY, STATE_BOUND);
        write_expect(state_address(word, 1'b1), expected_word[63:32], 4'hF, OKAY, STATE_BOUND);
        read_value(state_address(word, 1'b0), low, STATE_BOUND);
        if (low !== {expected_word[31:16], 16'hCCDD})
            fail($sformatf("byte strobes on a state half: %h, expected %h", low, {expected_word[31:16], 16'hCCDD}));
        state.p[9] = longint'($signed({expected_word[31:16], 16'hCCDD}));
        expected_word = rls_word(state, 13);
        write_expect(state_address(word, 1'b0), expected_word[31:0], 4'hF, OKAY, STATE_BOUND);
        write_expect(state_address(word, 1'b1), expected_word[63:32], 4'hF, OKAY, STATE_BOUND);
        rls_model[channel] = state;
        if (rls_channel == channel || rls_alt[channel]) fail("test timing: staged writes ran into the channel's next round");
        rls_check_state = 1'b1;

        // A stopped lane does not block the others
        while (rls_channel != 3) @(posedge core_clk);
        control_write(control_word() & ~32'h4, 4);
        begin
            int skipped_before;
            skipped_before = rls_rounds_skipped;
            while (rls_rounds_skipped == skipped_before) @(posedge core_clk);
            if (rls_channel != 3) fail("the skipped round was not the stopped lane's");
        end
        control_write(control_word() | 32'h4, 4);

        // Pilot below PILOT_MIN drops the observation
        while (rls_channel != 0) @(posedge core_clk);
        pilot_level[1] = 16'd100;
        begin
            int skipped_before;
            skipped_before = rls_rounds_skipped;
            while (rls_channel != 2) @(posedge core_clk);
            if (rls_rounds_skipped != skipped_before + 1) fail("low pilot did not skip the round");
        end
        pilot_level[1] = 16'd16000;
        while (rls_channel != 1) @(posedge core_clk);
        while (rls_channel != 2) @(posedge core_clk);
        rls_finish();
        read_value(ADDR_RLS_ROUNDS, rounds, REGISTER_BOUND);
        if (rounds !== {16'(rls_rounds_skipped), 16'(rls_rounds_done)})
            fail($sformatf("RLS_ROUNDS %h, expected %h", rounds, {16'(rls_rounds_skipped), 16'(rls_rounds_done)}));
        note($sformatf("RLS updates %0d, skips %0d, max AXI latency %0d", rls_rounds_done, rls_rounds_skipped,
                       axi_max_latency));
    endtask

    task automatic run_lanes();
        int groups;
        longint stops_before;
        groups = 32;
        jitter = 24;
        diff_mode = 1;
        start_up(groups, 1, 4'hF);
        step_permille = 30;
        wait_markers(6);

        // Lane 1 stops, its charge pattern changes, and it restarts into the right buckets
        control_write(32'hD, 4);
        wait_markers(2);
        for (int g = 0; g < 512; g++) base_sum[1][g] = 200 + ((g * 53) % 700);
        control_write(32'hF, 4);
        wait_markers(3);
        for (int g = 0; g < groups; g++) charge_check(1, g, groups + 24);

        // Top-up events on running lanes
        for (int i = 0; i < 8; i++) topup(int'($urandom_range(4 * groups - 1)));
        wait_markers(2);

        // One missed marker and one misplaced marker keep the lock
        skip_markers = 1;
        wait_markers(3);
        misplace_at = 11;
        misplace_markers = 1;
        wait_markers(3);
        if (lock_losses != 0) fail("reference lost the lock on a single error");

        // Two missed markers drop the lock, one clean turn relocks
        skip_markers = 2;
        wait_markers(5);

        // A marker missed in CHECK goes back to HUNT
        skip_markers = 2;
        wait_markers(1);
        skip_markers = 1;
        wait_markers(4);

        // Two misplaced markers in a row drop the lock to CHECK
        wait_position(2);
        misplace_at = 9;
        misplace_markers = 2;
        wait_markers(5);

        // Turn length change while locked
        for (int l = 0; l < 4; l++) for (int g = groups; g < 48; g++) gain_write(l, g, random_gain_word());
        wait_position(4);
        register_write(ADDR_TURN_GROUPS, 32'd48);
        gen_turn_next = 48;
        wait_markers(6);
        groups = 48;

        // Beam lost on lane 3, then a top-up starts it again mid-turn
        stops_before = stops_seen[3];
        step_permille = 0;
        for (int g = 0; g < 512; g++) base_sum[3][g] = -100;
        wait_markers(2);
        for (int g = 0; g < 512; g++) base_sum[3][g] = 150 + ((g * 29) % 500);
        if (stops_seen[3] == stops_before) fail("reference: lane 3 did not stop without beam");
        wait_markers(1);
        if (running[3]) fail("reference: lane 3 restarted without a top-up");
        topup(4 * 20 + 3);
        if (!running[3]) fail("reference: top-up did not start lane 3");
        wait_markers(3);
        step_permille = 30;

        // New charge and scale settings with the bus idle
        traffic_on = 1'b0;
        wait_cycles(12);
        register_write(ADDR_CHARGE_FILTER, 32'h0080_000A);
        register_write(ADDR_SCALE_LIMITS, 32'h0100_0180);
        register_write(ADDR_SCALE_SLOPE, 32'd1000);
        traffic_on = 1'b1;
        wait_markers(4);
        traffic_on = 1'b0;
        wait_cycles(12);
        register_write(ADDR_CHARGE_FILTER, 32'h0040_0002);
        register_write(ADDR_SCALE_LIMITS, 32'h0200_0020);
        register_write(ADDR_SCALE_SLOPE, 32'd5000);
        traffic_on = 1'b1;
        wait_markers(4);

        // Gaps on the bus
        gap_permille = 250;
        wait_markers(6);
        gap_permille = 0;
        wait_markers(2);

        // Markers lost for thirty turns of high charge: the beam monitor's sum saturates, and the lanes start
        // again after the relock
        for (int l = 0; l < 4; l++) for (int g = 0; g < 512; g++) base_sum[l][g] = 1900 + 3 * l + (g % 7);
        skip_markers = 30;
        while (skip_markers > 0) @(posedge core_clk);
        wait_markers(4);
        for (int l = 0; l < 4; l++) for (int g = 0; g < 512; g++) base_sum[l][g] = 150 + ((g * 29 + l * 71) % 500);
        wait_markers(3);

        // BEAM_MIN above the turn sum stops every lane at the next marker
        traffic_on = 1'b0;
        wait_cycles(12);
        register_write(ADDR_BEAM_MIN, 32'h001F_FFFF);
        traffic_on = 1'b1;
        wait_markers(3);
        for (int l = 0; l < 4; l++) if (running[l]) fail("reference: lane running below BEAM_MIN");
        traffic_on = 1'b0;
        wait_cycles(12);
        register_write(ADDR_BEAM_MIN, 32'd256);
        traffic_on = 1'b1;
        wait_markers(4);
        read_expect(ADDR_LOCK_LOSSES, 32'(lock_losses), 32'hFFFF_FFFF, REGISTER_BOUND);
        note($sformatf("lock losses %0d, acquisitions %0d", lock_losses, lock_acquisitions));
    endtask

    task automatic run_banks();
        int groups;
        int lane;
        int group;
        logic [31:0] word;
        logic [31:0] data;
        logic [1:0] resp;
        int latency;
        bit done;
        groups = 32;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(15500 + 700 * l);
        start_up(groups, 2, 4'hF);
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008);

        // Stopped lane: both banks reached directly, charge writes allowed
        control_write(32'h7, 4);
        wait_cycles(40);
        for (int g = 0; g < 512; g += 73) begin
            word = $urandom;
            write_expect(charge_address(3, g), word, 4'hF, OKAY, GAIN_BOUND);
            read_expect(charge_address(3, g), word, 32'hFFFF_FFFF, GAIN_BOUND);
            gain_write(3, g, random_gain_word());
            gain_check(3, g);
        end
        control_write(32'hF, 4);
        wait_markers(4);

        // A charge read waiting for its bucket when the lock drops completes during the drain
        wait_position(6);
        fork
            begin
                axi_read(charge_address(2, 5), data, resp, latency, done);
                if (!done || resp !== OKAY) fail($sformatf("charge read at the stop: response %b", resp));
                else if (latency > groups + 24)
                    fail($sformatf("charge read at the stop: %0d cycles", latency));
                else if (data !== charge_now[2][5] && data !== charge_before[2][5]
                         && !(charge_alt_valid[2][5] && data === charge_alt[2][5]))
                    fail($sformatf("charge read at the stop: %h, expected %h", data, charge_now[2][5]));
            end
            begin
                wait_cycles(10);
                misplace_at = gen_pos + 1;
                misplace_markers = 2;
            end
        join
        banks_phase_sweep(groups);

        // Reads and writes below, at and beyond TURN_GROUPS while the RLS sweeps
        rls_check_state = 1'b0;
        rls_start();
        for (int i = 0; i < 240; i++) begin
            lane = int'($urandom_range(3));
            case ($urandom_range(5))
                0: begin
                    group = int'($urandom_range(groups, 511));
                    gain_write(lane, group, random_gain_word());
                    gain_check(lane, group);
                end
                1: gain_check(lane, int'($urandom_range(groups - 1)));
                2: gain_write(lane, int'($urandom_range(groups - 1)), {16'h0, 16'($urandom)}, 4'h3);
                3: charge_check(lane, int'($urandom_range(groups - 1)), groups + 24);
                4: read_error(charge_address(lane, int'($urandom_range(groups, 511))), groups + 24);
                default: write_expect(charge_address(lane, int'($urandom_range(511))), $urandom, 4'hF, SLVERR,
                                      groups + 24);
            endcase
        end
        read_error(charge_address(0, groups), groups + 24);
        charge_check(0, groups - 1, groups + 24);
        gain_write(1, groups, random_gain_word());
        gain_check(1, groups);
        gain_check(1, groups - 1);
        gain_write(2, 511, random_gain_word());
        gain_check(2, 511);
        while (rls_rounds_done < 4) @(posedge core_clk);
        rls_finish();
        note($sformatf("RLS updates %0d, max AXI latency %0d", rls_rounds_done, axi_max_latency));
    endtask

    // Words that no lane and no engine touches, for the reset checks
    logic [31:0] keep_gain[4][8];
    logic [31:0] keep_charge[4][8];
    logic [63:0] keep_state[16];

    task automatic keep_words_write();
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 8; i++) begin
                keep_gain[l][i] = $urandom;
                keep_charge[l][i] = $urandom;
                gain_write(l, 400 + i, keep_gain[l][i]);
                write_expect(charge_address(l, 400 + i), keep_charge[l][i], 4'hF, OKAY, GAIN_BOUND);
            end
        end
        for (int w = 0; w < 16; w++) begin
            keep_state[w] = {$urandom, $urandom};
            write_expect(state_address(48 + w, 1'b0), keep_state[w][31:0], 4'hF, OKAY, STATE_BOUND);
            write_expect(state_address(48 + w, 1'b1), keep_state[w][63:32], 4'hF, OKAY, STATE_BOUND);
        end
    endtask

    task automatic keep_words_check();
        logic [31:0] data;
        logic [31:0] high;
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 8; i++) begin
                read_value(gain_address(l, 400 + i), data, GAIN_BOUND);
                if (data !== keep_gain[l][i]) fail($sformatf("gain word %0d/%0d changed by a reset: %h, expected %h",
                                                             l, 400 + i, data, keep_gain[l][i]));
                if (!running[l]) begin
                    read_value(charge_address(l, 400 + i), data, GAIN_BOUND);
                    if (data !== keep_charge[l][i])
                        fail($sformatf("charge word %0d/%0d changed by a reset: %h, expected %h", l, 400 + i, data,
                                       keep_charge[l][i]));
                end
            end
        end
        for (int w = 0; w < 16; w++) begin
            read_value(state_address(48 + w, 1'b0), data, STATE_BOUND);
            read_value(state_address(48 + w, 1'b1), high, STATE_BOUND);
            if ({high, data} !== keep_state[w])
                fail($sformatf("state word %0d changed by a reset: %h, expected %h", 48 + w, {high, data},
                               keep_state[w]));
        end
    endtask

    // Restore the run's configuration after a cfg reset
    task automatic reconfigure(input int groups, input logic [3:0] lanes);
        configure(groups);
        control_write({28'h0, lanes}, 4);
    endtask

    task automatic run_resets();
        int groups;
        logic [31:0] data;
        logic [31:0] word;
        logic [31:0] old_word;
        logic [1:0] resp;
        int latency;
        bit done;
        int outcome[3] = '{0, 0, 0};
        groups = 64;
        diff_mode = 1;
        gen_turn_next = groups;
        gen_turn = groups;
        fill_sums(0);
        both_reset(16);
        wait_cycles(4);
        configure(groups);
        write_gains(groups);
        keep_words_write();
        for (int l = 0; l < 4; l++) for (int g = 300; g < 352; g++) gain_write(l, g, $urandom);
        register_write(ADDR_CONTROL, 32'hF);
        gen_pos = groups / 2;
        traffic_on = 1'b1;
        wait_markers(4);

        // Core reset alone in mid-traffic, with accesses in the first cycle after it
        for (int i = 0; i < 4; i++) begin
            wait_position(4 + 7 * i);
            fork
                core_reset(16);
                begin
                    wait (core_rst_n === 1'b0);
                    wait (core_rst_n === 1'b1);
                    gain_check(i, 400 + i);
                    if (axi_last_accept > core_pin_rise + 9)
                        fail($sformatf("access after a core reset accepted %0d cycles after the pin rose",
                                       axi_last_accept - core_pin_rise));
                end
            join
            read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, REGISTER_BOUND);
            wait_markers(4);
        end

        // A bank write presented during a core reset waits, and is accepted once the reset has ended
        wait_position(10);
        fork
            core_reset(16);
            begin
                wait (core_rst_n === 1'b0);
                wait_cycles(3);
                gain_write(1, 360, 32'h5A5A_0F0F);
                if (axi_last_accept < core_pin_rise || axi_last_accept > core_pin_rise + 9)
                    fail($sformatf("write held through a core reset accepted at cycle %0d, the pin rose at %0d",
                                   axi_last_accept, core_pin_rise));
            end
        join
        gain_check(1, 360);
        wait_markers(4);

        // cfg reset alone in mid-traffic, with an access in the first cycle after it
        for (int i = 0; i < 3; i++) begin
            wait_position(4 + 9 * i);
            fork
                cfg_reset(8);
                begin
                    wait (cfg_rst_n === 1'b0);
                    wait (cfg_rst_n === 1'b1);
                    read_expect(ADDR_TURN_GROUPS, 32'd512, 32'hFFFF_FFFF, REGISTER_BOUND);
                    if (axi_last_accept > cfg_pin_rise + 9)
                        fail($sformatf("access after a cfg reset accepted %0d cycles after the pin rose",
                                       axi_last_accept - cfg_pin_rise));
                end
            join
            gain_check(1, 3);
            reconfigure(groups, 4'hF);
            wait_markers(4);
        end

        // Core reset in each cycle of a gain read and of a gain write
        for (int d = 0; d < 28; d++) begin
            wait_position(4);
            old_word = gain_now[d % 4][300 + d];
            word = $urandom;
            fork
                begin
                    if (d % 2 == 0) begin
                        axi_read(gain_address(d % 4, 300 + d), data, resp, latency, done);
                        if (!done) fail("gain read cut by a core reset: no response");
                        else if (resp === OKAY && data !== old_word)
                            fail($sformatf("gain read cut by a core reset: %h, expected %h", data, old_word));
                        else if (resp !== OKAY && resp !== SLVERR) fail($sformatf("gain read: response %b", resp));
                        outcome[resp === OKAY ? 0 : 1]++;
                    end else begin
                        axi_write(gain_address(d % 4, 300 + d), word, 4'hF, resp, latency, done);
                        if (!done) fail("gain write cut by a core reset: no response");
                        else if (resp !== OKAY && resp !== SLVERR) fail($sformatf("gain write: response %b", resp));
                        outcome[resp === OKAY ? 0 : 1]++;
                    end
                end
                begin
                    wait_cycles(d);
                    core_reset(16);
                end
            join
            read_value(gain_address(d % 4, 300 + d), data, GAIN_BOUND);
            if (d % 2 == 1 && resp === OKAY && data !== word)
                fail($sformatf("gain write answered OKAY but the word is %h, expected %h", data, word));
            if (data !== word && data !== old_word)
                fail($sformatf("gain word corrupted by a core reset: %h, expected %h or %h", data, old_word, word));
            gain_now[d % 4][300 + d] = data;
            wait_markers(3);
        end

        // Core reset in each cycle of a charge read that waits for its bucket
        wait_markers(2);
        for (int d = 0; d < 24; d += 3) begin
            wait_position(8);
            fork
                begin
                    axi_read(charge_address(1, 4), data, resp, latency, done);
                    if (!done) fail("charge read cut by a core reset: no response");
                    else if (resp !== OKAY && resp !== SLVERR) fail($sformatf("charge read: response %b", resp));
                    outcome[resp === OKAY ? 0 : 1]++;
                end
                begin
                    wait_cycles(d);
                    core_reset(16);
                end
            join
            wait_markers(4);
        end

        // Core reset in each cycle of an RLS state read
        for (int d = 0; d < 24; d += 2) begin
            wait_position(4);
            fork
                begin
                    axi_read(state_address(48 + d % 16, 1'b0), data, resp, latency, done);
                    if (!done) fail("state read cut by a core reset: no response");
                    else if (resp === OKAY && data !== keep_state[d % 16][31:0])
                        fail($sformatf("state read cut by a core reset: %h", data));
                    outcome[resp === OKAY ? 0 : 1]++;
                end
                begin
                    wait_cycles(d);
                    core_reset(16);
                end
            join
            wait_cycles(40);
        end

        // cfg reset in each cycle of a gain write
        for (int d = 0; d < 24; d++) begin
            wait_position(4);
            old_word = gain_now[2][320 + d];
            word = $urandom;
            fork
                begin
                    axi_write(gain_address(2, 320 + d), word, 4'hF, resp, latency, done);
                    outcome[done ? 0 : 2]++;
                end
                begin
                    wait_cycles(d);
                    cfg_reset(8);
                end
            join
            read_value(gain_address(2, 320 + d), data, GAIN_BOUND);
            if (data !== word && data !== old_word)
                fail($sformatf("gain word corrupted by a cfg reset: %h, expected %h or %h", data, old_word, word));
            gain_now[2][320 + d] = data;
            wait_cycles(20);
        end

        // cfg reset in each cycle of a gain read at a stopped lane, then a read of another word and a write. The
        // reset must clear a read left half-way in the lane behind its closed gate, or the next access is answered
        // with the old read's word.
        for (int d = 0; d < 16; d++) begin
            wait_position(4);
            fork
                begin
                    axi_read(gain_address(2, 301 + d), data, resp, latency, done);
                    if (done && (resp !== OKAY || data !== gain_now[2][301 + d]))
                        fail($sformatf("gain read before a cfg reset: %b %h, expected %h", resp, data,
                                       gain_now[2][301 + d]));
                    outcome[done ? 0 : 2]++;
                end
                begin
                    wait_cycles(d);
                    cfg_reset(8);
                end
            join
            gain_check(2, 346 + d % 4);
            gain_write(2, 350, $urandom);
            gain_check(2, 350);
            wait_cycles(20);
        end
        reconfigure(groups, 4'hF);
        wait_markers(4);

        // Both resets together from random points of the traffic
        for (int i = 0; i < 4; i++) begin
            wait_position(4 + int'($urandom_range(20)));
            wait_cycles(int'($urandom_range(1)));
            both_reset(16);
            wait_cycles(2);
            gain_check(3, 2);
            reconfigure(groups, 4'hF);
            wait_markers(4);
        end

        // Handshakes behind a closed gate: odd accesses to a stopped lane, a reset, an access
        control_write(32'hB, 4);
        wait_cycles(60);
        for (int i = 0; i < 3; i++) gain_check(2, 10 + i);
        wait_position(4);
        core_reset(16);
        gain_check(2, 20);
        read_expect(charge_address(2, 401), keep_charge[2][1], 32'hFFFF_FFFF, GAIN_BOUND);
        wait_markers(4);
        gain_check(2, 21);
        wait_position(4);
        cfg_reset(8);
        gain_check(2, 22);
        reconfigure(groups, 4'hB);
        wait_cycles(10);
        gain_check(2, 23);
        wait_markers(3);
        reconfigure(groups, 4'hF);
        wait_markers(4);

        keep_words_check();
        note($sformatf("cut transfers: %0d answered OKAY, %0d SLVERR, %0d abandoned", outcome[0], outcome[1], outcome[2]));
    endtask

    task automatic run_rls_reset();
        int groups;
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] words[16];
        rls_state_t old_state;
        bit old_committed;
        int outcome[3] = '{0, 0, 0};
        groups = 32;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(15000 + 900 * l);
        start_up(groups, 2, 4'hF);
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008);
        rls_state_write(0, custom_state(5));

        for (int d = 0; d < 272; d += 4) begin
            old_state = rls_model[0];
            old_committed = old_state.committed;
            rls_prepare(0, rls_params_now());
            control_write(control_word() | 32'h10, 2);
            wait_markers(1);
            wait_cycles(d);
            fork
                core_reset(16);
                begin
                    wait_cycles(2);
                    register_write(ADDR_CONTROL, control_word() & ~32'h10);
                end
            join
            wait_cycles(4);
            if (verbose) note($sformatf("core reset %0d cycles into a round", d));

            // A reset in the sweep leaves some gains new and the rest old
            for (int g = 0; g < groups; g++) begin
                logic [31:0] data;
                read_value(gain_address(0, g), data, GAIN_BOUND);
                if (data !== gain_now[0][g] && data !== {rls_gain_new[0][g], gain_now[0][g][15:0]})
                    fail($sformatf("gain word 0/%0d after a reset in the sweep: %h, expected %h or %h", g, data,
                                   gain_now[0][g], {rls_gain_new[0][g], gain_now[0][g][15:0]}));
                if (verbose && g == 24) note($sformatf("gain 0/24 read back %h, was %h, sweep %h", data, gain_now[0][g],
                                                       rls_gain_new[0][g]));
                gain_now[0][g] = data;
            end
            for (int w = 0; w < 16; w++) begin
                read_value(state_address(w, 1'b0), low, STATE_BOUND);
                read_value(state_address(w, 1'b1), high, STATE_BOUND);
                words[w] = {high, low};
            end
            if (words[15][63:32] === 32'hC3A5_5A3C) begin
                bit is_old;
                bit is_new;
                bit is_restart;
                rls_state_t restart;
                restart = rls_initial(cfg_p0);
                is_old = old_committed;
                is_new = 1'b1;
                is_restart = !old_committed;
                for (int w = 0; w < 16; w++) begin
                    if (words[w] !== rls_word(old_state, w)) is_old = 1'b0;
                    if (words[w] !== rls_word(rls_next[0], w)) is_new = 1'b0;
                    if (words[w] !== rls_word(restart, w)) is_restart = 1'b0;
                end
                if (is_restart) begin
                    rls_model[0] = restart;
                    outcome[0]++;
                end else if (is_new) begin
                    rls_model[0] = rls_next[0];
                    outcome[1]++;
                end else if (is_old) begin
                    outcome[0]++;
                end else begin
                    fail($sformatf("reset %0d cycles into a round left a committed channel that is neither old nor new", d));
                    for (int w = 0; w < 16; w++)
                        note($sformatf("  word %0d: %h, old %h, new %h", w, words[w], rls_word(old_state, w),
                                       rls_word(rls_next[0], w)));
                    rls_model[0].committed = 1'b0;
                end
            end else begin
                rls_model[0].committed = 1'b0;
                outcome[2]++;
            end

            rls_alt[0] = 1'b0;
            wait_markers(5);

            // No sweep write may land once the reset has put the engine to idle
            for (int g = 0; g < groups; g++) gain_check(0, g);
            wait_cycles(groups);
        end
        note($sformatf("resets in a round: %0d old, %0d new, %0d uncommitted", outcome[0], outcome[1], outcome[2]));
        if (outcome[2] == 0) fail("no reset met the write-back");

        // A state read in flight across a cfg reset alone, from several points of a round. The read is abandoned
        // without a response, and the state accesses after the reset are served for themselves. Every second
        // case makes one more state access first, so the read in flight runs with either value of the request
        // toggle.
        outcome = '{0, 0, 0};
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008);
        wait_markers(4);
        for (int i = 0; i < 12; i++) begin
            logic [31:0] status;
            logic [31:0] data;
            logic [63:0] value;
            logic [1:0] resp;
            int latency;
            bit done;
            int word;
            if (i % 2 == 1) read_value(state_address(5, 1'b0), data, STATE_BOUND);
            control_write(control_word() | 32'h10, 2);
            wait_markers(1 + i / 2);
            wait_position((i % 4 < 2) ? 3 : 9);
            fork
                axi_read(state_address(16 * (i % 4) + 4, 1'b0), data, resp, latency, done);
                begin
                    longint accepted;
                    accepted = axi_last_accept;
                    while (axi_last_accept == accepted) @(posedge core_clk);
                    wait_cycles(2);
                    cfg_reset(8);
                end
            join
            outcome[done ? 0 : 2]++;

            // A word of a channel that the running round leaves alone, written and read back
            read_value(ADDR_STATUS, status, REGISTER_BOUND);
            word = 16 * ((int'(status[10:9]) + 2) % 4) + 9;
            value = {$urandom, $urandom};
            write_expect(state_address(word, 1'b0), value[31:0], 4'hF, OKAY, REGISTER_BOUND);
            write_expect(state_address(word, 1'b1), value[63:32], 4'hF, OKAY, STATE_BOUND);
            state_read_pair(word, low, high);
            if ({high, low} !== value)
                fail($sformatf("state word %0d after a cfg reset cut a read: %h, expected %h", word, {high, low}, value));

            // The cut round may have swept part of a lane before the reset stopped it
            do begin
                wait_cycles(30);
                read_value(ADDR_STATUS, status, REGISTER_BOUND);
            end while (status[8]);
            for (int l = 0; l < 4; l++) begin
                for (int g = 0; g < groups; g++) begin
                    read_value(gain_address(l, g), data, GAIN_BOUND);
                    gain_now[l][g] = data;
                end
            end
            reconfigure(groups, 4'hF);
            register_write(ADDR_RLS_CONTROL, 32'h0006_0008);
            wait_markers(4);
        end
        note($sformatf("state reads at a cfg reset: %0d answered before it, %0d abandoned", outcome[0], outcome[2]));
        if (outcome[2] == 0) fail("no state read was in flight at a cfg reset");

        // Back to a known engine: channel 0 next, and channels 1 to 3 uncommitted
        wait_position(4);
        core_reset(16);
        wait_cycles(4);
        for (int c = 1; c < 4; c++) begin
            write_expect(state_address(16 * c + 15, 1'b1), 32'h0, 4'hF, OKAY, STATE_BOUND);
            rls_model[c].committed = 1'b0;
        end

        // The next round restarts an uncommitted channel and updates it
        rls_model[0].committed = 1'b0;
        rls_state_write(0, rls_model[0]);
        write_expect(ADDR_IRQ_STATUS, 32'hFFF, 4'hF, OKAY, REGISTER_BOUND);
        rls_check_state = 1'b1;
        rls_start();
        while (rls_rounds_done < 2) @(posedge core_clk);
        read_expect(ADDR_IRQ_STATUS, 32'h10, 32'h10, REGISTER_BOUND);
        rls_watch = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Clip events and POS_CLIP
    // ------------------------------------------------------------------
    typedef enum int {CLIP_NONE, CLIP_POSITION, CLIP_OUTPUT, CLIP_BOTH, CLIP_EMPTY} clip_kind_t;

    // Gain words of the planned groups in every lane. Unity at 3 and 4 saturates Z + O only where the position
    // has saturated already, 1.5 plus 1/16 at 5 and 6 saturates it from a position of 0.625, and groups 7 and 8
    // hold full-scale words over buckets that stay empty.
    localparam logic [31:0] GAIN_UNITY = 32'h4000_0000;
    localparam logic [31:0] GAIN_STEEP = 32'h6000_0800;
    localparam logic [31:0] GAIN_FULL = 32'h7FFF_7FFF;

    int clip_phase_seen[4][5][2];
    int meet_seen[3][2];

    function automatic clip_kind_t clip_kind(int lane, int group, longint diff, longint sum);
        bit position_out;
        bit output_out;
        if (sum <= 0) return CLIP_EMPTY;
        position_out = outside_q15(lane_unsaturated_position(diff, sum));
        output_out = outside_q15(lane_unsaturated_output(diff, sum, gain_now[lane][group]));
        if (position_out && output_out) return CLIP_BOTH;
        if (position_out) return CLIP_POSITION;
        if (output_out) return CLIP_OUTPUT;
        return CLIP_NONE;
    endfunction

    task automatic shape(input int lane, input int group, input longint diff, input longint sum);
        shape_diff[lane][group] = diff;
        shape_sum[lane][group] = sum;
        shape_armed[lane][group] = 1'b1;
        shapes_armed++;
    endtask

    task automatic shapes_driven();
        while (shapes_armed > 0) @(posedge core_clk);
    endtask

    task automatic wait_edge(input longint k);
        while (cfg_edges < k) @(posedge cfg_clk);
    endtask

    task automatic pos_clip_clear();
        write_expect(ADDR_IRQ_STATUS, POS_CLIP, 4'hF, OKAY, REGISTER_BOUND);
    endtask

    // One planned bucket after a W1C of POS_CLIP: the bit stays clear up to the bucket's edge, is set there
    // exactly when a running lane shows a clipped bucket, and reads back so
    task automatic clip_trial(input int lane, input int group, input longint diff, input longint sum,
                              input clip_kind_t kind, input bit shown = 1'b1);
        longint k;
        bit clipped;
        if (clip_kind(lane, group, diff, sum) != kind)
            fail($sformatf("test plan: lane %0d group %0d with d %0d and s %0d is not %s", lane, group, diff, sum,
                           kind.name()));
        clipped = shown && kind != CLIP_EMPTY && kind != CLIP_NONE;
        pos_clip_clear();
        shape(lane, group, diff, sum);
        shapes_driven();
        k = shape_edge[lane][group];
        pos_clip_reach(k + 1);
        if (pos_clip_at(k - 1) != ABSENT)
            fail($sformatf("test timing: POS_CLIP %s before the planned bucket of lane %0d", trit_name(pos_clip_at(k - 1)),
                           lane));
        else if (pos_clip_at(k) != (clipped ? PRESENT : ABSENT))
            fail($sformatf("reference: POS_CLIP %s at the edge of lane %0d's planned bucket, expected %b",
                           trit_name(pos_clip_at(k)), lane, clipped));
        pos_clip_read(clipped);
        if (shown) clip_phase_seen[lane][kind][shape_coincide[lane][group]]++;
    endtask

    // Landing edge of a W1C of POS_CLIP: the edge at which cfg_irq falls, with only POS_CLIP enabled and no
    // clip event near the write
    task automatic w1c_calibrate();
        longint landing;
        int i;
        clip_trial(0, 3, 700, 600, CLIP_POSITION);
        wait_cycles(6);
        pos_clip_clear();
        wait_edge(axi_response_edge + 3);
        if (!clip_quiet(axi_start_edge - 2, axi_response_edge + 2))
            fail("test timing: a clip event next to the W1C that finds the landing edge");
        landing = -1;
        for (longint k = axi_accept_edge; k <= axi_response_edge; k++) begin
            i = int'(k % EDGE_RING);
            if (landing < 0 && irq_pin_tag[i] == k && irq_pin[i] === 1'b0) landing = k;
        end
        if (landing < 0) begin
            fail("W1C of POS_CLIP: cfg_irq still high at the edge that raises BVALID");
            return;
        end
        w1c_offset = int'(landing - axi_accept_edge);
        w1c_start_lead = int'(landing - axi_start_edge);
        w1c_calibrated = 1'b1;
        note($sformatf("W1C lands %0d cfg edges after its accept, %0d after the request", w1c_offset,
                       w1c_start_lead));
    endtask

    // A W1C of a set POS_CLIP that lands lead edges after a clip event's edge. The bit stays set when both
    // fall in one cfg cycle, and when the event comes later, after a one-cycle dip of cfg_irq.
    task automatic meeting_trial(input int lane, input int group, input int lead);
        longint k;
        longint start;
        wait_position(6);
        shape(lane, 12, 700, 600);
        shape(lane, group, 700, 600);
        while (shape_armed[lane][group]) @(posedge core_clk);
        k = shape_edge[lane][group];
        start = k + lead - w1c_start_lead;
        if (cfg_edges >= start) begin
            fail($sformatf("test timing: the W1C for cfg edge %0d had to start at %0d", k + lead, start));
            return;
        end
        wait_edge(start - 1);
        pos_clip_clear();
        pos_clip_reach(k + 1);
        if (last_clear_edge != k + lead)
            fail($sformatf("test timing: the W1C landed at cfg edge %0d, planned %0d", last_clear_edge, k + lead));
        wait_edge(k + 2);
        pos_clip_read(lead <= 0);
        meet_seen[lead + 1][shape_coincide[lane][group]]++;
    endtask

    task automatic pos_clip_checks();
        int groups;
        longint empty_sums[4] = '{-1, -1024, 0, -2048};
        groups = 32;

        // Clean traffic in turns of 32 groups, long enough for a lane to start between markers, with the planned
        // groups' words written while every lane runs
        diff_mode = 2;
        for (int l = 0; l < 4; l++) for (int g = 16; g < groups; g++) gain_write(l, g, random_gain_word());
        wait_position(4);
        register_write(ADDR_TURN_GROUPS, 32'(groups));
        gen_turn_next = groups;
        wait_markers(4);
        control_write(32'hF, 4);
        for (int l = 0; l < 4; l++) for (int g = 7; g <= 8; g++) base_sum[l][g] = empty_sums[l];
        wait_markers(2);
        for (int l = 0; l < 4; l++) begin
            for (int g = 3; g <= 4; g++) gain_write(l, g, GAIN_UNITY);
            for (int g = 5; g <= 6; g++) gain_write(l, g, GAIN_STEEP);
            for (int g = 7; g <= 8; g++) gain_write(l, g, GAIN_FULL);
        end
        register_write(ADDR_IRQ_ENABLE, POS_CLIP);
        wait_markers(2);
        pos_clip_clear();
        wait_markers(1);
        pos_clip_read(1'b0);
        w1c_calibrate();

        // Each lane clips its position, its output and both, in either cfg phase and with IRQ_ENABLE[5] set
        // and clear
        for (int lane = 0; lane < 4; lane++) begin
            for (int kind = CLIP_POSITION; kind <= CLIP_BOTH; kind++) begin
                for (int phase = 0; phase < 2; phase++) begin
                    bit enabled;
                    longint sign;
                    enabled = (lane + kind + phase) % 2 == 0;
                    sign = ((lane + phase) % 2 == 0) ? 1 : -1;
                    if (enabled != irq_enable_word[5]) register_write(ADDR_IRQ_ENABLE, enabled ? POS_CLIP : 32'h0);
                    case (kind)
                        CLIP_POSITION: clip_trial(lane, 3 + phase, sign * 700, 600, CLIP_POSITION);
                        CLIP_OUTPUT: clip_trial(lane, 5 + phase, sign * 600, 800, CLIP_OUTPUT);
                        default: clip_trial(lane, 5 + phase, sign * 900, 800, CLIP_BOTH);
                    endcase
                    if (cfg_irq !== enabled)
                        fail($sformatf("cfg_irq %b with POS_CLIP set and IRQ_ENABLE[5] %b", cfg_irq, enabled));
                end
            end
        end

        // Empty buckets never clip, at any difference and under a full-scale gain and offset
        register_write(ADDR_IRQ_ENABLE, POS_CLIP);
        for (int round = 0; round < 2; round++)
            for (int lane = 0; lane < 4; lane++)
                for (int phase = 0; phase < 2; phase++)
                    clip_trial(lane, 7 + phase, ((phase + round) % 2 == 0) ? 2047 : -2048, empty_sums[(lane + round) % 4],
                               CLIP_EMPTY);

        // A stopped lane shows zero and gives no event for buckets that would clip
        for (int lane = 0; lane < 4; lane++) begin
            control_write(32'hF & ~(32'h1 << lane), 4);
            wait_markers(1);
            clip_trial(lane, 3, 700, 600, CLIP_POSITION, 1'b0);
            clip_trial(lane, 6, -900, 800, CLIP_BOTH, 1'b0);
            control_write(32'hF, 4);
            wait_markers(2);
        end

        // Clipped buckets still in the pipeline when the lock drops leave after the output has closed, and give
        // no event. The lock drops at the second missed marker, and the planned groups close the turn before it.
        wait_position(2);
        skip_markers = 2;
        wait_position(groups - 8);
        wait_position(2);
        pos_clip_clear();
        for (int lane = 0; lane < 4; lane++) shape(lane, groups - 5 + lane, 700, 600);
        shapes_driven();
        wait_cycles(24);
        if (track == LOCKED) fail("test timing: the lock did not drop after the planned buckets");
        pos_clip_read(1'b0);
        wait_markers(4);

        // Clips in consecutive cycles and in several lanes at once leave one set bit, which one W1C clears
        write_expect(ADDR_IRQ_STATUS, 32'h0000_0FFF, 4'hF, OKAY, REGISTER_BOUND);
        wait_position(8);
        shape(2, 3, 700, 600);
        shape(2, 4, -700, 600);
        shape(0, 3, -700, 600);
        shape(1, 5, 900, 800);
        shape(3, 5, -600, 800);
        shapes_driven();
        wait_edge(shape_edge[3][5] + 2);
        irq_status_expect(POS_CLIP);
        pos_clip_clear();
        wait_markers(1);
        pos_clip_read(1'b0);

        // A W1C of every other bit leaves POS_CLIP set
        clip_trial(1, 4, 700, 600, CLIP_POSITION);
        write_expect(ADDR_IRQ_STATUS, ~POS_CLIP, 4'hF, OKAY, REGISTER_BOUND);
        irq_status_expect(POS_CLIP);
        pos_clip_read(1'b1);

        // W1C landing one edge before, at and one edge after a clip event, in either cfg phase
        for (int lead = -1; lead <= 1; lead++)
            for (int phase = 0; phase < 2; phase++)
                meeting_trial((2 * (lead + 1) + phase) % 4, 3 + phase, lead);

        // Every bucket clips, and a W1C during a core reset clears the bit until the lanes run again
        diff_mode = 3;
        wait_markers(2);
        pos_clip_read(1'b1);
        fork
            core_reset(40);
            begin
                wait_cycles(8);
                pos_clip_clear();
                wait_cycles(4);
                pos_clip_read(1'b0);
                if (cfg_irq !== 1'b0) fail("cfg_irq high in a core reset after POS_CLIP was cleared");
            end
        join
        wait_markers(4);
        pos_clip_read(1'b1);

        // cfg reset clears POS_CLIP and IRQ_ENABLE[5]
        wait_position(3);
        cfg_reset(8);
        diff_mode = 2;
        wait_cycles(4);
        read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        pos_clip_read(1'b0);
        if (cfg_irq !== 1'b0) fail("cfg_irq high after a cfg reset");
        reconfigure(groups, 4'hF);
        wait_markers(4);
        pos_clip_read(1'b0);
        register_write(ADDR_IRQ_ENABLE, POS_CLIP);
        clip_trial(3, 5, 600, 800, CLIP_OUTPUT);

        for (int lane = 0; lane < 4; lane++) begin
            for (int kind = CLIP_POSITION; kind <= CLIP_EMPTY; kind++) begin
                for (int phase = 0; phase < 2; phase++) begin
                    if (clip_phase_seen[lane][kind][phase] == 0)
                        fail($sformatf("test timing: no %s bucket of lane %0d in cfg phase %0d",
                                       clip_kind_t'(kind), lane, phase));
                end
            end
        end
        for (int lead = 0; lead < 3; lead++)
            for (int phase = 0; phase < 2; phase++)
                if (meet_seen[lead][phase] == 0)
                    fail($sformatf("test timing: no W1C landing %0d edges after a clip in cfg phase %0d", lead - 1,
                                   phase));
    endtask

    task automatic run_registers();
        logic [31:0] data;
        logic [31:0] status;
        both_reset(20);
        wait_cycles(4);

        // Reset values; byte-address bits are not decoded
        read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_ID + 16'd3, ID_VALUE, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_TURN_GROUPS, 32'd512, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_CHARGE_FILTER, 32'h0100_0004, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_BEAM_MIN, 32'd256, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_SCALE_LIMITS, 32'h0100_0010, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_SCALE_SLOPE, 32'd272, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_CONTROL, 32'h0006_0408, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_X_REF, 32'd1024, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_MEAN_SCALE, 32'd32768, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_PILOT_GAIN, 32'd262144, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_PILOT_MIN, 32'd1024, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_P_MAX, 32'h1000_0000, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_P0, 32'h0400_0000, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_G_MIN, 32'h0080_0000, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_LOCK_LOSSES, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_ROUNDS, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_STATUS, 32'h0200_0000, 32'hFFFF_FFFF, REGISTER_BOUND);
        if (cfg_irq !== 1'b0) fail("cfg_irq high after reset");

        // Field masks and clamps
        write_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_CONTROL, 32'h1F, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_CONTROL, 32'h0, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_TURN_GROUPS, 32'd3, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_TURN_GROUPS, 32'd16, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_TURN_GROUPS, 32'd600, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_TURN_GROUPS, 32'd512, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_TURN_GROUPS, 32'd1023, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_TURN_GROUPS, 32'd512, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_TURN_GROUPS, 32'hFFFF_0011, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_TURN_GROUPS, 32'd17, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_CHARGE_FILTER, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_CHARGE_FILTER, 32'h07FF_000F, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_BEAM_MIN, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_BEAM_MIN, 32'h001F_FFFF, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_SCALE_LIMITS, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_SCALE_LIMITS, 32'h07FF_07FF, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_SCALE_SLOPE, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_SCALE_SLOPE, 32'h0000_FFFF, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_CONTROL, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_CONTROL, 32'h001F_FF0F, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_X_REF, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_X_REF, 32'h0000_07FF, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_MEAN_SCALE, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_MEAN_SCALE, 32'h001F_FFFF, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_PILOT_GAIN, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_PILOT_GAIN, 32'h7FFF_FFFF, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_PILOT_MIN, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_PILOT_MIN, 32'h0000_FFFF, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_P_MAX, 32'h8765_4321, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_P_MAX, 32'h8765_4321, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_P0, 32'h1357_9BDF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_P0, 32'h1357_9BDF, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_G_MIN, 32'hFEDC_BA98, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_G_MIN, 32'h7EDC_BA98, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_G_MIN, 32'h8000_0000, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_G_MIN, 32'h0000_0001, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_RLS_CONTROL, 32'h0000_0000, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_RLS_CONTROL, 32'h0000_0001, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_IRQ_ENABLE, 32'h0000_0F3F, 32'hFFFF_FFFF, REGISTER_BOUND);

        // Errors: unmapped addresses and partial strobes on registers
        write_expect(ADDR_SCALE_SLOPE, 32'h0000_1234, 4'h3, SLVERR, REGISTER_BOUND);
        read_expect(ADDR_SCALE_SLOPE, 32'h0000_FFFF, 32'hFFFF_FFFF, REGISTER_BOUND);
        write_expect(ADDR_CONTROL, 32'h1F, 4'h1, SLVERR, REGISTER_BOUND);
        read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_error(16'h001C, REGISTER_BOUND);
        read_error(16'h0054, REGISTER_BOUND);
        read_error(16'h03FC, REGISTER_BOUND);
        write_expect(16'h001C, 32'h1, 4'hF, SLVERR, REGISTER_BOUND);
        read_error(16'h0600, 64);
        read_error(16'h3FFC, 64);
        read_error(16'h6000, 64);
        read_error(16'h7FFC, 64);
        read_error(16'hA000, 64);
        read_error(16'hFFFC, 64);
        write_expect(16'hA000, 32'h1, 4'hF, SLVERR, 64);
        write_expect(16'h6004, 32'h1, 4'hF, SLVERR, 64);
        begin
            logic [1:0] resp;
            int latency;
            bit done;
            axi_read(16'h0058, data, resp, latency, done);
            if (data !== 32'h0) fail($sformatf("unmapped read returned %h, expected 0", data));
        end

        // Read-only registers keep their values
        write_expect(ADDR_ID, 32'h0, 4'hF, OKAY, REGISTER_BOUND);
        read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, REGISTER_BOUND);

        // Back to a working configuration, then lock and IRQ flow
        config_defaults();
        write_expect(ADDR_RLS_P_MAX, 32'h1000_0000, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_RLS_P0, 32'h0400_0000, 4'hF, OKAY, 64);
        write_expect(ADDR_RLS_G_MIN, 32'h0080_0000, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_SCALE_SLOPE, 32'd272, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_SCALE_LIMITS, 32'h0100_0010, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_CHARGE_FILTER, 32'h0100_0004, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_BEAM_MIN, 32'd256, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_RLS_CONTROL, 32'h0006_0408, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_RLS_X_REF, 32'd1024, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_RLS_PILOT_GAIN, 32'd262144, 4'hF, OKAY, REGISTER_BOUND);
        write_expect(ADDR_RLS_PILOT_MIN, 32'd1024, 4'hF, OKAY, REGISTER_BOUND);
        register_write(ADDR_IRQ_ENABLE, 32'h0);
        write_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        gen_turn_next = 16;
        gen_turn = 16;
        fill_sums(0);
        configure(16);
        write_gains(16);

        // Bank byte strobes while the lanes are stopped
        write_expect(gain_address(2, 5), 32'hA1B2_C3D4, 4'hF, OKAY, GAIN_BOUND);
        write_expect(gain_address(2, 5), 32'h1122_3344, 4'h5, OKAY, GAIN_BOUND);
        read_expect(gain_address(2, 5), 32'hA122_C344, 32'hFFFF_FFFF, GAIN_BOUND);
        gain_now[2][5] = 32'hA122_C344;
        write_expect(charge_address(1, 300), 32'h0F0F_F0F0, 4'hF, OKAY, GAIN_BOUND);
        write_expect(charge_address(1, 300), 32'hFFFF_FFFF, 4'h8, OKAY, GAIN_BOUND);
        read_expect(charge_address(1, 300), 32'hFF0F_F0F0, 32'hFFFF_FFFF, GAIN_BOUND);
        read_expect(gain_address(3, 511), 32'h0, 32'h0, GAIN_BOUND);

        register_write(ADDR_IRQ_ENABLE, 32'h0000_0F03);
        register_write(ADDR_CONTROL, 32'hF);
        gen_pos = 8;
        traffic_on = 1'b1;
        wait_markers(4);
        read_value(ADDR_STATUS, status, REGISTER_BOUND);
        if (status !== 32'h0010_00F1) fail($sformatf("STATUS %h, expected 001000F1", status));
        irq_status_expect(32'h2);
        if (cfg_irq !== 1'b1) fail("cfg_irq low with LOCK_ACQUIRED enabled");
        write_expect(ADDR_IRQ_STATUS, 32'h2, 4'hF, OKAY, REGISTER_BOUND);
        irq_status_expect(32'h0);
        wait_cycles(4);
        if (cfg_irq !== 1'b0) fail("cfg_irq high after W1C");

        // Lane 1 disabled: LANE_STOPPED[1] and LANE_RUNNING
        control_write(32'hD, 3);
        wait_cycles(40);
        irq_status_expect(32'h200);
        read_expect(ADDR_STATUS, 32'h0010_00D1, 32'hFFFF_FFFF, REGISTER_BOUND);
        if (cfg_irq !== 1'b1) fail("cfg_irq low with LANE_STOPPED enabled");
        register_write(ADDR_IRQ_ENABLE, 32'h0000_0003);
        wait_cycles(4);
        if (cfg_irq !== 1'b0) fail("cfg_irq high with LANE_STOPPED masked");

        // Two missed markers: LOCK_LOST, LOCK_LOSSES
        skip_markers = 2;
        wait_markers(4);
        irq_status_expect(32'hF03);
        read_expect(ADDR_LOCK_LOSSES, 32'd1, 32'hFFFF_FFFF, REGISTER_BOUND);
        wait_markers(2);
        for (int g = 0; g < 16; g += 5) charge_check(0, g, 16 + 24);
        read_error(charge_address(0, 16), 16 + 24);
        write_expect(charge_address(3, 2), 32'h0, 4'hF, SLVERR, 16 + 24);

        pos_clip_checks();
    endtask

    // Shift mode in the middle of traffic, with the last read data still on RDATA. The edge monitors check that
    // every output moves only at the scan_clk edge; afterwards the block is brought up again from its resets.
    task automatic run_shift();
        int groups;
        groups = 32;
        diff_mode = 1;
        start_up(groups, 0, 4'hF);
        wait_markers(2);
        read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, REGISTER_BOUND);
        wait_position(8);
        shift_visit();
        start_up(groups, 0, 4'hF);
        wait_markers(4);
        for (int l = 0; l < 4; l++) gain_check(l, 3 + 7 * l);
        read_expect(ADDR_STATUS, 32'h0020_00F1, 32'hFFFF_FFFF, REGISTER_BOUND);
    endtask

    // Committed state with P = 0, so an update leaves the coefficients as they are and every sweep writes the
    // gains of the given cubic
    function automatic rls_state_t fixed_curve(longint t0, longint t1, longint t2, longint t3, int count);
        rls_state_t state;
        state = rls_initial(64'sd0);
        state.t[0] = t0;
        state.t[1] = t1;
        state.t[2] = t2;
        state.t[3] = t3;
        state.count = count;
        return state;
    endfunction

    // Gain words of a lane whose sweep was cut: each holds the word from before the round or the sweep's
    task automatic gain_settle(input int lane, input int groups, output int kept, output int swept);
        logic [31:0] data;
        kept = 0;
        swept = 0;
        for (int g = 0; g < groups; g++) begin
            read_value(gain_address(lane, g), data, GAIN_BOUND);
            if (data === gain_now[lane][g]) swept++;
            else if (data === gain_prev[lane][g]) kept++;
            else fail($sformatf("gain word %0d/%0d after a cut sweep: %h, expected %h or %h", lane, g, data,
                                gain_prev[lane][g], gain_now[lane][g]));
            gain_now[lane][g] = data;
            gain_prev_until[lane][g] = 0;
        end
    endtask

    task automatic run_rls_curve();
        int groups;
        int channel;
        int kept;
        int swept;
        int rounds_before;
        rls_state_t state;
        logic [31:0] low;
        logic [31:0] high;
        logic [63:0] expected;
        groups = 64;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(14500 + 800 * l);
        start_up(groups, 3, 4'hF);
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008);

        // h = 1.5 + x / 2 over sums that step by 32 in each lane and by 8 from lane to lane, so the four sweeps
        // between them look up every entry of the reciprocal seed table
        for (int c = 0; c < 4; c++) rls_state_write(c, fixed_curve(ONE + ONE / 2, ONE / 2, 0, 0, 100 + c));
        rls_check_state = 1'b1;
        rls_start();
        while (rls_rounds_done < 4) @(posedge core_clk);
        rls_finish();

        // Coefficients far out of range on the next channel: products and sums saturate, and h falls below G_MIN
        // for part of the lane. The full PILOT_GAIN saturates y as well.
        channel = rls_channel;
        register_write(ADDR_RLS_CONTROL, 32'h0009_0008);
        register_write(ADDR_RLS_PILOT_GAIN, 32'h7FFF_FFFF);
        rls_state_write(channel, fixed_curve(ONE, 64'sd100 * ONE, -64'sd100 * ONE, 64'sd100 * ONE, 7));

        // On the channel after that one, den <= 0 restarts the channel without an update
        state = rls_initial(64'sd0);
        state.p[0] = -64'sd4 * ONE;
        state.count = 9;
        rls_state_write((channel + 1) % 4, state);
        write_expect(ADDR_IRQ_STATUS, 32'hFFF, 4'hF, OKAY, REGISTER_BOUND);
        rls_resume();
        while (rls_channel != (channel + 1) % 4) @(posedge core_clk);
        rounds_before = rls_rounds_skipped;
        while (rls_channel != (channel + 2) % 4) @(posedge core_clk);
        if (rls_rounds_skipped != rounds_before + 1) fail("den <= 0 did not skip the round");
        read_expect(ADDR_IRQ_STATUS, 32'h10, 32'h10, REGISTER_BOUND);

        // The next lane stops while its sweep runs: the round ends with the update written back and only part of
        // the gains swept
        channel = (channel + 2) % 4;
        rounds_before = rls_rounds_done;
        wait_markers(5);
        control_write(control_word() & ~(32'h1 << channel), 4);
        while (rls_rounds_done == rounds_before) @(posedge core_clk);
        gain_settle(channel, groups, kept, swept);
        note($sformatf("cut sweep of lane %0d: %0d gains kept, %0d swept", channel, kept, swept));
        if (kept == 0 || swept == 0) fail($sformatf("the stop of lane %0d did not cut its sweep", channel));
        control_write(control_word() | (32'h1 << channel), 4);
        rls_finish();

        // A round that starts at the marker that locks the tracker waits one turn for its observation, which the
        // restarting lane drops. A state access falls into that wait.
        wait_markers(1);
        skip_markers = 2;
        while (track != HUNT) @(posedge core_clk);
        channel = rls_channel;
        rounds_before = rls_rounds_skipped;
        rls_resume();
        while (track != LOCKED) @(posedge core_clk);
        for (int i = 0; i < 2; i++) begin
            int word;
            word = 16 * ((channel + 1) % 4) + 2 + i;
            state_read_pair(word, low, high);
            expected = rls_word(rls_model[(channel + 1) % 4], 2 + i);
            if ({high, low} !== expected)
                fail($sformatf("state word %0d in the wait: %h, expected %h", word, {high, low}, expected));
            wait_cycles(16);
        end
        while (rls_rounds_skipped == rounds_before) @(posedge core_clk);
        if (rls_channel == channel) fail("the round at the locking marker did not end");
        rls_finish();
        note($sformatf("RLS updates %0d, skips %0d, restarts %0d", rls_rounds_done, rls_rounds_skipped, rls_restarts));
    endtask

    // A round takes the observation of the turn that ends at its start marker, also when a state read arrives
    // just as the round starts and holds its first microcode step. The read is placed two cycles later in each
    // trial, from 16 cycles before the start marker to 2 after it. The pilot that comes with the following
    // marker is below PILOT_MIN, so a round that let the first observation pass and took the next one ends as
    // skipped where the model expects an update.
    task automatic run_rls_observe();
        int groups;
        int channel;
        int other;
        int word;
        int first_start;
        int target;
        logic [15:0] pilot_kept;
        logic [31:0] data;
        logic [63:0] expected;
        groups = 32;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(15200 + 700 * l);
        start_up(groups, 0, 4'hF);
        register_write(ADDR_RLS_CONTROL, 32'h0006_2008);
        for (int c = 0; c < 4; c++) rls_state_write(c, custom_state(c + 3));
        rls_check_state = 1'b1;
        rls_start();

        // Rounds start every 32 markers from the first marker after the enable
        first_start = marker_count + 1;
        for (int trial = 0; trial < 10; trial++) begin
            target = first_start + 32 * (trial + 1);
            while (rls_rounds_done + rls_rounds_skipped < trial + 1) @(posedge core_clk);
            wait_cycles(2);
            while (rls_checks_running > 0 || axi_busy) @(posedge core_clk);
            rls_pause = 1'b1;
            channel = rls_channel;
            other = (channel + 2) % 4;
            word = 16 * other + trial;
            if (marker_count >= target - 1) fail("test timing: the previous round ended too late");
            while (marker_count < target - 1) @(posedge core_clk);
            wait_position(groups - 16);
            wait_cycles(2 * trial);
            read_value(state_address(word, 1'b0), data, STATE_BOUND);
            expected = rls_word(rls_model[other], trial);
            if (data !== expected[31:0])
                fail($sformatf("state word %0d read at a round start: %h, expected %h", word, data, expected[31:0]));

            // Low pilot for the turn after the start marker only
            while (marker_count < target) @(posedge core_clk);
            pilot_kept = pilot_level[channel];
            pilot_level[channel] = 16'd100;
            wait_markers(1);
            pilot_level[channel] = pilot_kept;
            rls_pause = 1'b0;
        end
        while (rls_rounds_done + rls_rounds_skipped < 11) @(posedge core_clk);
        rls_finish();
        if (rls_rounds_done < 11) fail($sformatf("only %0d RLS updates", rls_rounds_done));
        note($sformatf("RLS updates %0d, skips %0d", rls_rounds_done, rls_rounds_skipped));
    endtask

    // Charges far below X_REF with a large X_SHIFT: the regressor of every observation and of every swept bucket
    // saturates to -2^31, and the state and gains follow the model
    task automatic run_rls_limits();
        int groups;
        groups = 32;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(15500 + 600 * l);
        start_up(groups, 0, 4'hF);
        register_write(ADDR_RLS_CONTROL, 32'h0018_0008);
        register_write(ADDR_RLS_X_REF, 32'd2047);
        for (int c = 0; c < 4; c++) rls_state_write(c, fixed_curve(ONE, -64'sd1000, 0, 0, 20 + c));
        rls_check_state = 1'b1;
        rls_start();
        while (rls_rounds_done < 4) @(posedge core_clk);
        rls_finish();
        note($sformatf("RLS updates %0d, skips %0d", rls_rounds_done, rls_rounds_skipped));
    endtask

    // cfg reset alone with no transfer in progress, after request toggles have been left odd. Neither the banks
    // nor the state store may change: both keep their contents through either reset.
    task automatic run_cfg_reset_words();
        int groups;
        logic [31:0] data;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] status;
        logic [63:0] before_reset;
        logic [63:0] value;
        groups = 32;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(15000 + 700 * l);
        start_up(groups, 0, 4'hF);

        // Banks: one read of lanes 0 to 2, then a write to lane 3, while every lane runs
        for (int l = 0; l < 3; l++) gain_check(l, 7);
        gain_write(3, 20, 32'h3333_4444);
        wait_position(4);
        cfg_reset(8);
        for (int l = 0; l < 4; l++) begin
            for (int g = 0; g < groups; g++) begin
                read_value(gain_address(l, g), data, GAIN_BOUND);
                if (data !== gain_now[l][g])
                    fail($sformatf("gain word %0d/%0d changed by a cfg reset: %h, expected %h", l, g, data,
                                   gain_now[l][g]));
                gain_now[l][g] = data;
            end
        end
        reconfigure(groups, 4'hF);

        // State store: a round of channel 1 runs its sweep, the last state access is a write and the last
        // transfer a register write
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008);
        for (int c = 0; c < 4; c++) rls_state_write(c, custom_state(c + 6));
        wait_position(4);
        core_reset(16);
        wait_markers(6);
        rls_start();
        do begin
            wait_cycles(20);
            read_value(ADDR_STATUS, status, REGISTER_BOUND);
        end while (!(status[8] && status[10:9] == 2'd1));
        wait_markers(2);
        rls_watch = 1'b0;
        state_read_pair(9, low, high);
        before_reset = {high, low};
        read_value(state_address(40, 1'b0), data, STATE_BOUND);
        value = {$urandom, $urandom};
        write_expect(state_address(41, 1'b0), value[31:0], 4'hF, OKAY, REGISTER_BOUND);
        write_expect(state_address(41, 1'b1), value[63:32], 4'hF, OKAY, STATE_BOUND);
        register_write(ADDR_IRQ_ENABLE, 32'h1C);
        wait_position(4);
        cfg_reset(8);
        wait_cycles(10);
        state_read_pair(9, low, high);
        if ({high, low} !== before_reset)
            fail($sformatf("state word 9 changed by a cfg reset: %h, expected %h", {high, low}, before_reset));
        state_read_pair(41, low, high);
        if ({high, low} !== value)
            fail($sformatf("state word 41 changed by a cfg reset: %h, expected %h", {high, low}, value));

        // First state access after a cfg reset that falls in the update program of channel 0, with the request
        // toggle left odd and then even. The engine serves the access only once the program is idle, so an
        // acknowledge left over from before the reset would answer it at once with the last read's word.
        reconfigure(groups, 4'hF);
        rls_state_write(2, custom_state(11));
        for (int trial = 0; trial < 4; trial++) begin
            logic [63:0] expected;
            wait_position(4);
            core_reset(16);
            wait_markers(6);
            for (int access = 0; access <= trial % 2; access++)
                read_value(state_address(32 + 2 + access, 1'b0), data, STATE_BOUND);
            control_write(control_word() | 32'h10, 4);
            wait_markers(1);
            wait_position(6 + 4 * (trial / 2));
            cfg_reset(8);
            read_value(state_address(32 + 5, 1'b0), data, STATE_BOUND);
            expected = rls_word(rls_model[2], 5);
            if (data !== expected[31:0])
                fail($sformatf("first state read after a cfg reset: %h, expected %h", data, expected[31:0]));
            reconfigure(groups, 4'hF);
        end
    endtask

    // ------------------------------------------------------------------
    // Resets against core-cfg transfers
    // ------------------------------------------------------------------
    typedef enum int {CUT_GAIN_WRITE, CUT_GAIN_READ, CUT_CHARGE_READ, CUT_STATE_READ} cut_kind_t;
    typedef enum int {ROUND_OLD, ROUND_NEW, ROUND_DIRTY} round_result_t;
    typedef enum int {RESET_CORE, RESET_CFG, RESET_BOTH} reset_kind_t;
    typedef enum int {ROUND_COARSE, ROUND_FINE, ROUND_HALVE, ROUND_WINDOW, ROUND_READ, ROUND_DONE} round_stage_t;

    // Reset edges and watches
    longint cfg_edge_count = 0;
    bit     joint_watch = 1'b0;
    reset_kind_t cut_kind = RESET_BOTH;
    bit     cut_low = 1'b0;
    longint joint_fall_cycle = 0;
    longint joint_rise_cycle = 0;
    longint joint_fall_edge = 0;
    longint joint_rise_edge = 0;
    bit     bvalid_watch = 1'b0;
    bit     rvalid_watch = 1'b0;
    bit     request_watch = 1'b0;
    longint request_cycle = -1;
    longint response_cycle = -1;
    int     charge_group = 26;

    always @(posedge cfg_clk) cfg_edge_count++;

    function automatic string reset_name(reset_kind_t kind);
        case (kind)
            RESET_CORE: return "core reset";
            RESET_CFG: return "cfg reset";
            default: return "joint reset";
        endcase
    endfunction

    // Ports are held in reset from the third edge after the pins fall to the second edge after they rise, in
    // each domain. A response of the cut transfer may still leave before the third cfg edge, but none may follow
    // until the next transfer has been accepted. A core reset alone leaves the register block running, so there
    // only the core-backed requests wait and cfg_irq keeps its level.
    always @(negedge core_clk) begin
        // Feedback stream
        if (joint_watch && cut_kind != RESET_CFG && cycle >= joint_fall_cycle + 3
            && cycle <= joint_rise_cycle + 2) begin
            if (fb_valid !== 1'b0 || fb_turn !== 1'b0 || fb_pos !== 64'h0 || fb_scale !== 32'h0)
                fail($sformatf("feedback stream %b %b %h %h at core edge %0d of a %s", fb_valid, fb_turn,
                               fb_pos, fb_scale, cycle - joint_fall_cycle, reset_name(cut_kind)));
        end

        // AXI port and cfg_irq
        if (joint_watch && cut_kind != RESET_CORE && cfg_clk === 1'b1 && cfg_edge_count >= joint_fall_edge + 3
            && cfg_edge_count <= joint_rise_edge + 2) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
                fail($sformatf("AXI ready %b%b%b at cfg edge %0d of a %s", s_axi_awready, s_axi_wready,
                               s_axi_arready, cfg_edge_count - joint_fall_edge, reset_name(cut_kind)));
            if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
                fail($sformatf("AXI response at cfg edge %0d of a %s", cfg_edge_count - joint_fall_edge,
                               reset_name(cut_kind)));
            if (cfg_irq !== 1'b0)
                fail($sformatf("cfg_irq high at cfg edge %0d of a %s", cfg_edge_count - joint_fall_edge,
                               reset_name(cut_kind)));
        end
        if (joint_watch && cut_kind == RESET_CORE && cfg_clk === 1'b1 && cfg_edge_count >= joint_fall_edge + 3
            && cfg_edge_count <= joint_rise_edge + 2) begin
            if (cfg_edge_count <= joint_rise_edge + 1) begin
                if (s_axi_arvalid === 1'b1 && s_axi_araddr >= 16'h0400 && s_axi_arready !== 1'b0)
                    fail($sformatf("AXI read %h ready at cfg edge %0d of a core reset", s_axi_araddr,
                                   cfg_edge_count - joint_fall_edge));
                if (s_axi_awvalid === 1'b1 && s_axi_awaddr >= 16'h0400
                    && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0))
                    fail($sformatf("AXI write %h ready at cfg edge %0d of a core reset", s_axi_awaddr,
                                   cfg_edge_count - joint_fall_edge));
            end
            if (cfg_irq !== 1'b1)
                fail($sformatf("cfg_irq low at cfg edge %0d of a core reset",
                               cfg_edge_count - joint_fall_edge));
        end

        // No late response
        if (cfg_clk === 1'b1 && cfg_edge_count >= joint_fall_edge + 3) begin
            if (bvalid_watch && s_axi_bvalid !== 1'b0)
                fail($sformatf("BVALID at cfg edge %0d after a %s, with no write accepted since",
                               cfg_edge_count - joint_fall_edge, reset_name(cut_kind)));
            if (rvalid_watch && s_axi_rvalid !== 1'b0)
                fail($sformatf("RVALID at cfg edge %0d after a %s, with no read accepted since",
                               cfg_edge_count - joint_fall_edge, reset_name(cut_kind)));
        end

        // Request and response cycles
        if (request_watch && request_cycle < 0 && (s_axi_awvalid === 1'b1 || s_axi_arvalid === 1'b1))
            request_cycle = cycle;
        if (request_watch && request_cycle >= 0 && response_cycle < 0
            && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
            response_cycle = cycle;
    end

    // One reset at its minimum length: core_rst_n for 16 core cycles, cfg_rst_n for 8 cfg cycles, or both from
    // the same cycle. Both together may fall next to a marker, because the core reset stops the tracker and the
    // lanes before the cfg reset can change what they see. A cfg reset alone may not, as in cfg_reset.
    task automatic cut_reset(input reset_kind_t kind);
        @(negedge core_clk);
        cut_kind = kind;
        joint_fall_cycle = cycle;
        joint_fall_edge = cfg_edge_count;
        joint_rise_cycle = FOREVER;
        joint_rise_edge = FOREVER;
        if (kind != RESET_CORE) begin
            bvalid_watch = 1'b1;
            rvalid_watch = 1'b1;
        end

        // Clearing the valids below can hide a request driven at the last edge from the monitor
        if (request_watch && request_cycle < 0 && (s_axi_awvalid === 1'b1 || s_axi_arvalid === 1'b1))
            request_cycle = cycle;
        if (kind == RESET_CFG && (cycle - last_marker_cycle < 2 || (gen_turn - gen_pos) < 12))
            fail("test timing: cfg reset next to a marker");
        if (kind != RESET_CFG) core_rst_n = 1'b0;
        if (kind != RESET_CORE) begin
            cfg_rst_n = 1'b0;
            cfg_in_reset = 1'b1;
            axi_abort = 1'b1;
            for (int l = 0; l < 4; l++) if (cfg_enable[l]) stop_window_from[l] = cycle;
            config_defaults();
            s_axi_awvalid <= 1'b0;
            s_axi_wvalid <= 1'b0;
            s_axi_arvalid <= 1'b0;
        end
        cut_low = 1'b1;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
        axi_abort = 1'b0;
        cut_low = 1'b0;
        joint_rise_cycle = cycle;
        joint_rise_edge = cfg_edge_count;
    endtask

    task automatic joint_reset();
        cut_reset(RESET_BOTH);
    endtask

    // Read presented while the pins are still low, so that it waits through the end of the reset. It must be
    // accepted by the fourth cfg edge after the pins rise and answered within its bound.
    task automatic held_read(input logic [15:0] addr, input int bound, output logic [31:0] data);
        logic [1:0] resp;
        bit accepted;
        bit done;
        longint accept_edge;
        axi_acquire();
        @(posedge cfg_clk);
        s_axi_araddr <= addr;
        s_axi_arvalid <= 1'b1;
        accepted = 1'b0;
        done = 1'b0;
        accept_edge = 0;
        data = 32'hx;
        resp = 2'bxx;
        for (int i = 0; i < 1500 && !done; i++) begin
            before_cfg_edge();
            if (s_axi_rvalid === 1'b1 && accepted) begin
                data = s_axi_rdata;
                resp = s_axi_rresp;
                done = 1'b1;
                if (2 * (cfg_edge_count - accept_edge) > bound)
                    fail($sformatf("AXI read %h after a %s: %0d cycles, bound %0d", addr, reset_name(cut_kind),
                                   2 * (cfg_edge_count - accept_edge), bound));
            end
            if (!accepted && s_axi_arready === 1'b1) begin
                accepted = 1'b1;
                accept_edge = cfg_edge_count + 1;
                if (accept_edge <= joint_rise_edge)
                    fail($sformatf("AXI read %h accepted during a %s", addr, reset_name(cut_kind)));
                else if (accept_edge > joint_rise_edge + 4)
                    fail($sformatf("AXI read %h accepted at cfg edge %0d after the pins rose, bound 4", addr,
                                   accept_edge - joint_rise_edge));
            end
            @(posedge cfg_clk);
            if (accepted) begin
                @(negedge core_clk);
                s_axi_arvalid <= 1'b0;
                rvalid_watch = 1'b0;
            end
        end
        s_axi_arvalid <= 1'b0;
        axi_busy = 1'b0;
        bvalid_watch = 1'b0;
        if (!done) fail($sformatf("AXI read %h after a %s: no response", addr, reset_name(cut_kind)));
        else if (resp !== OKAY) fail($sformatf("AXI read %h after a %s: response %b", addr, reset_name(cut_kind),
                                               resp));
    endtask

    // First read after a cut. A core reset alone answers the cut transfer, which may also have waited through
    // the reset, so the read goes out once the bus is free, held through the reset if it still can be.
    bit cut_answered;

    task automatic after_cut_read(input reset_kind_t reset, input logic [15:0] addr, input int bound,
                                  input bit rls_off, output logic [31:0] data);
        wait (cut_low);
        wait_cycles(8);
        if (reset == RESET_CORE) begin
            while (!cut_answered) @(posedge core_clk);
            if (rls_off) register_write(ADDR_CONTROL, control_word() & ~32'h10);
        end
        if (reset == RESET_CORE && !cut_low) read_value(addr, data, bound);
        else held_read(addr, bound, data);
    endtask

    // A core reset alone answers every core-backed transfer: SLVERR once the reset has reached the register
    // block, which holds a new request back until the reset has ended
    task automatic core_cut_answer(input logic [15:0] addr, input bit done, input logic [1:0] resp);
        if (!done) fail($sformatf("AXI %h cut by a core reset: no response", addr));
        else if (resp === OKAY && response_cycle >= joint_fall_cycle + 6
                 && response_cycle <= joint_rise_cycle + 2)
            fail($sformatf("AXI %h answered OKAY %0d cycles into a core reset", addr,
                           response_cycle - joint_fall_cycle));
    endtask

    // Registers against the reference: kept through a core reset alone, back at their reset values after a cfg
    // reset, and with every lane stopped then
    task automatic config_check(input reset_kind_t reset);
        logic [15:0] addr[6];
        logic [31:0] expected[6];
        logic [31:0] mask[6];
        logic [31:0] data;
        addr = '{ADDR_CONTROL, ADDR_TURN_GROUPS, ADDR_RLS_MEAN_SCALE, ADDR_RLS_CONTROL, ADDR_IRQ_ENABLE,
                 ADDR_STATUS};
        expected = '{control_word(), 32'(cfg_turn_groups), 32'(cfg_mean_scale),
                     {11'h0, 5'(cfg_x_shift), 8'(cfg_update_interval), 4'h0, 4'(cfg_lambda_shift)}, cfg_irq_enable,
                     32'h0};
        mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hF0};
        for (int i = 0; i < ((reset == RESET_CORE) ? 5 : 6); i++) begin
            read_value(addr[i], data, REGISTER_BOUND);
            if ((data & mask[i]) !== (expected[i] & mask[i]))
                fail($sformatf("register %h after a %s: %h, expected %h (mask %h)", addr[i], reset_name(reset), data,
                               expected[i], mask[i]));
        end
    endtask

    // Lanes running again, LOCK_ACQUIRED enabled
    task automatic joint_recover(input int groups);
        reconfigure(groups, 4'hF);
        register_write(ADDR_IRQ_ENABLE, 32'h2);
        while (!(phase[0] == ACTIVE && phase[1] == ACTIVE && phase[2] == ACTIVE && phase[3] == ACTIVE))
            @(posedge core_clk);
        wait_markers(1);
    endtask

    // After a core reset alone the lanes start again by themselves from the kept registers
    task automatic cut_recover(input reset_kind_t reset, input int groups);
        if (reset == RESET_CORE) begin
            while (!(phase[0] == ACTIVE && phase[1] == ACTIVE && phase[2] == ACTIVE && phase[3] == ACTIVE))
                @(posedge core_clk);
            wait_markers(1);
        end else begin
            joint_recover(groups);
        end
    endtask

    // One transfer cut by a reset whose pins fall delay cycles after the call, with the request a cycle after
    // the call. Returns the fall's offset from the cycle that drove the request, and how the transfer ended: 0
    // OKAY, 1 SLVERR, 2 no response.
    task automatic cut_transfer(input cut_kind_t kind, input reset_kind_t reset, input int index, input int delay,
                                output int offset, output int outcome);
        int lane;
        int group;
        int word;
        logic [15:0] addr;
        logic [31:0] old_word;
        logic [31:0] new_word;
        logic [31:0] data;
        logic [31:0] first;
        logic [31:0] upper;
        logic [1:0] resp;
        int latency;
        bit done;
        lane = index % 4;
        group = 300 + (7 * index) % 52;
        word = 48 + index % 16;
        case (kind)
            CUT_GAIN_WRITE, CUT_GAIN_READ: begin
                addr = gain_address(lane, group);
                old_word = gain_now[lane][group];
            end
            CUT_CHARGE_READ: begin
                group = charge_group;
                addr = charge_address(lane, group);
            end
            default: begin
                addr = state_address(word, 1'b0);
                old_word = keep_state[word - 48][31:0];
            end
        endcase
        new_word = $urandom;
        for (int l = 0; l < 4; l++) if (!running[l]) fail($sformatf("test timing: lane %0d stopped before a cut", l));
        if (cfg_irq !== 1'b1) fail($sformatf("test timing: cfg_irq low before a %s", reset_name(reset)));

        request_cycle = -1;
        response_cycle = -1;
        request_watch = 1'b1;
        joint_watch = 1'b1;
        cut_answered = 1'b0;
        fork
            begin
                wait_cycles(1);
                if (kind == CUT_GAIN_WRITE) axi_write(addr, new_word, 4'hF, resp, latency, done);
                else axi_read(addr, data, resp, latency, done);
                cut_answered = 1'b1;
            end
            begin
                wait_cycles(delay);
                cut_reset(reset);
            end
            after_cut_read(reset, (kind == CUT_CHARGE_READ) ? charge_address(lane, 400 + index % 8) : addr,
                           (kind == CUT_STATE_READ) ? STATE_BOUND : GAIN_BOUND, 1'b0, first);
        join
        request_watch = 1'b0;
        offset = int'(joint_fall_cycle - request_cycle);
        outcome = !done ? 2 : (resp === OKAY) ? 0 : 1;

        // Answer before the reset
        if (reset == RESET_CORE) core_cut_answer(addr, done, resp);
        if (reset == RESET_CFG && done && resp !== OKAY)
            fail($sformatf("AXI %h cut by a cfg reset: response %b", addr, resp));
        if (done && resp !== OKAY && resp !== SLVERR)
            fail($sformatf("AXI %h cut by a %s: response %b", addr, reset_name(reset), resp));
        if (done && kind != CUT_GAIN_WRITE && resp === SLVERR && data !== 32'h0)
            fail($sformatf("AXI read %h cut by a %s: SLVERR with data %h", addr, reset_name(reset), data));
        if (done && resp === OKAY) begin
            case (kind)
                CUT_GAIN_READ, CUT_STATE_READ: if (data !== old_word)
                    fail($sformatf("read %h cut by a %s: %h, expected %h", addr, reset_name(reset), data, old_word));
                CUT_CHARGE_READ: if (data !== charge_now[lane][group] && data !== charge_before[lane][group]
                                     && !(charge_alt_valid[lane][group] && data === charge_alt[lane][group]))
                    fail($sformatf("charge read cut by a %s: %h, expected %h", reset_name(reset), data,
                                   charge_now[lane][group]));
                default: ;
            endcase
        end

        // First access, then nearby words and the registers
        case (kind)
            CUT_GAIN_WRITE: begin
                if (done && resp === OKAY && first !== new_word)
                    fail($sformatf("gain write answered OKAY before a %s, word %h, expected %h", reset_name(reset),
                                   first, new_word));
                else if (first !== old_word && first !== new_word)
                    fail($sformatf("gain word %0d/%0d after a cut write: %h, expected %h or %h", lane, group, first,
                                   old_word, new_word));
                gain_now[lane][group] = first;
            end
            CUT_GAIN_READ: if (first !== old_word)
                fail($sformatf("gain word %0d/%0d after a cut read: %h, expected %h", lane, group, first, old_word));
            CUT_CHARGE_READ: if (first !== keep_charge[lane][index % 8])
                fail($sformatf("charge word %0d/%0d after a %s: %h, expected %h", lane, 400 + index % 8,
                               reset_name(reset), first, keep_charge[lane][index % 8]));
            default: begin
                if (first !== old_word)
                    fail($sformatf("state word %0d after a cut read: low half %h, expected %h", word, first, old_word));
                read_value(state_address(word, 1'b1), upper, REGISTER_BOUND);
                if (upper !== keep_state[word - 48][63:32])
                    fail($sformatf("state word %0d after a cut read: high half %h, expected %h", word, upper,
                                   keep_state[word - 48][63:32]));
            end
        endcase
        if (kind == CUT_GAIN_WRITE || kind == CUT_GAIN_READ) begin
            for (int i = (kind == CUT_GAIN_WRITE) ? 0 : 1; i < 3; i++)
                gain_check(lane, (i == 0) ? group : (i == 1) ? 300 + (7 * index + 1) % 52 : 400 + index % 8);
        end
        config_check(reset);
        joint_watch = 1'b0;
    endtask

    // Every cycle of one transfer kind. An uncut transfer first gives the span from request to response, and
    // the sweep must then place a fall at every offset from two cycles before the request's cycle to one after
    // the response's.
    task automatic cut_sweep(input cut_kind_t kind, input reset_kind_t reset, input string name, input int groups,
                             inout int index);
        logic [31:0] data;
        int span;
        int offset;
        int outcome;
        int counts[3];
        bit hit[72];
        request_cycle = -1;
        response_cycle = -1;
        wait_position(4);
        request_watch = 1'b1;
        case (kind)
            CUT_GAIN_WRITE: gain_write(0, 299, $urandom);
            CUT_GAIN_READ: gain_check(0, 299);
            CUT_CHARGE_READ: charge_check(0, charge_group, groups + 24);
            default: read_value(state_address(48, 1'b0), data, STATE_BOUND);
        endcase
        request_watch = 1'b0;
        span = int'(response_cycle - request_cycle);
        counts = '{0, 0, 0};
        for (int i = 0; i < 72; i++) hit[i] = 1'b0;
        offset = -3;
        for (int d = 0; offset <= span + 1 && d < 70; d++) begin
            wait_position(3);
            cut_transfer(kind, reset, index, d, offset, outcome);
            if (verbose)
                note($sformatf("%s: %s at offset %0d, outcome %0d", name, reset_name(reset), offset, outcome));
            index++;
            if (offset >= -2 && offset < 70) hit[offset + 2] = 1'b1;
            counts[outcome]++;
            cut_recover(reset, groups);
        end
        for (int i = -2; i <= span + 1 && i < 70; i++)
            if (!hit[i + 2])
                fail($sformatf("test timing: no %s %0d cycles into a %s", reset_name(reset), i, name));
        note($sformatf("%s cut by a %s: span %0d cycles, %0d answered OKAY, %0d SLVERR, %0d abandoned",
                       name, reset_name(reset), span, counts[0], counts[1], counts[2]));
    endtask

    // Read in a round cut. With read_at zero or more, round_cut requests a read of a word of channel 3 read_at
    // cycles after the marker, which waits on the running program, and returns the read's offset, outcome and
    // span here as cut_transfer does.
    int read_offset;
    int read_outcome;
    int read_span;

    // Quiet bus between runs of a sequence
    task automatic run_gap();
        rls_watch = 1'b0;
        traffic_on = 1'b0;
        skip_markers = 0;
        misplace_markers = 0;
        gap_permille = 0;
        jitter = 0;
        step_permille = 0;
        marker_gap = 0;
        wait_cycles(40);
    endtask

    // Kept words, gains and every lane running
    task automatic cut_bring_up(input int groups);
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(15000 + 900 * l);
        gen_turn_next = groups;
        gen_turn = groups;
        gen_pos = 0;
        fill_sums(2);
        both_reset(16);
        wait_cycles(4);
        configure(groups);
        write_gains(groups);
        keep_words_write();
        for (int l = 0; l < 4; l++) for (int g = 299; g < 352; g++) gain_write(l, g, $urandom);
        register_write(ADDR_CONTROL, 32'hF);
        register_write(ADDR_IRQ_ENABLE, 32'h2);
        gen_pos = groups / 2;
        traffic_on = 1'b1;
        while (!(phase[0] == ACTIVE && phase[1] == ACTIVE && phase[2] == ACTIVE && phase[3] == ACTIVE))
            @(posedge core_clk);
        wait_markers(1);
    endtask

    // ------------------------------------------------------------------
    // AXI handshakes
    // ------------------------------------------------------------------
    // A transfer takes place only at a cfg edge with VALID and READY both high, and each response answers one
    // such transfer. The open transfers are dropped once a cfg reset has reached the port, at the third edge
    // with the pin low, and are counted from the first such reset on, since the slave starts at random.
    bit drop_watch = 1'b0;
    int handshake_writes = 0;
    int handshake_data = 0;
    int handshake_reads = 0;
    int handshake_reset_edges = 0;
    bit handshake_judged = 1'b0;

    always @(negedge core_clk) begin
        if (cfg_clk === 1'b0) begin
            // The levels that the coming cfg edge takes, after any change made at this negedge
            #(period_ns / 4.0);
            if (cfg_rst_n === 1'b0) handshake_reset_edges++;
            else handshake_reset_edges = 0;
            if (handshake_reset_edges > 3) begin
                handshake_writes = 0;
                handshake_data = 0;
                handshake_reads = 0;
                handshake_judged = 1'b1;
            end else if (handshake_judged && test_mode !== 1'b1) begin
                if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
                    if (handshake_writes == 0 || handshake_data == 0)
                        fail("BVALID with no write taken at a handshake of AWVALID and AWREADY, WVALID and WREADY");
                    else begin
                        handshake_writes--;
                        handshake_data--;
                    end
                end
                if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
                    if (handshake_reads == 0) fail("RVALID with no read taken at a handshake of ARVALID and ARREADY");
                    else handshake_reads--;
                end
                if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) handshake_writes++;
                if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) handshake_data++;
                if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) handshake_reads++;
            end
            if (drop_watch && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
                fail($sformatf("AXI response %b%b to a request dropped by the master's reset before its handshake",
                               s_axi_bvalid, s_axi_rvalid));
        end
    end

    // ------------------------------------------------------------------
    // Lanes that stop and start again within their pipeline
    // ------------------------------------------------------------------
    // A lane that starts again shows zero from the second cycle after its stop until the marker group of its
    // load turn reaches the outputs, whatever groups it had in flight. Each lane's window of cycles is watched.
    longint restart_zero_from[4] = '{FOREVER, FOREVER, FOREVER, FOREVER};
    longint restart_zero_to[4] = '{0, 0, 0, 0};

    always @(negedge core_clk) begin
        for (int l = 0; l < 4; l++) begin
            if (cycle >= restart_zero_from[l] && cycle < restart_zero_to[l]
                && (fb_pos[16 * l +: 16] !== 16'h0 || fb_scale[8 * l +: 8] !== 8'h0))
                fail($sformatf("lane %0d stopped and started again: fb_pos %h fb_scale %h, expected zero until its load turn",
                               l, fb_pos[16 * l +: 16], fb_scale[8 * l +: 8]));
        end
    end

    // Wait for the negedge after which the generator drives the group at this position, and give that cycle
    task automatic wait_drive(input int position, output longint at);
        do @(negedge core_clk); while (gen_pos != position);
        at = cycle + 1;
    endtask

    // Negedge of the given cycle; a caller already at a negedge of it stays there
    task automatic wait_negedge(input longint at);
        while (cycle < at) @(negedge core_clk);
        if (cycle != at) fail($sformatf("test timing: cycle %0d already passed", at));
    endtask

    // Top-up event on the pins in the given cycle
    task automatic inject_at(input int bucket, input longint at);
        wait_negedge(at - 1);
        inject_target = bucket;
        inject_request = 1'b1;
    endtask

    // CONTROL written with one lane's enable cleared, and set again by a second write that is presented as soon
    // as the first is taken, so that the slave takes it right after the first response
    task automatic control_blink(input int lane, output longint off_seen, output longint on_seen);
        logic [31:0] on_word;
        logic [31:0] off_word;
        bit taken;
        bit accept;
        on_word = control_word();
        off_word = on_word & ~(32'h1 << lane);
        axi_acquire();
        stop_window_from[lane] = cycle;
        @(posedge cfg_clk);
        s_axi_awaddr <= ADDR_CONTROL;
        s_axi_wdata <= off_word;
        s_axi_wstrb <= 4'hF;
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
        taken = 1'b0;
        off_seen = -1;
        on_seen = -1;
        for (int i = 0; i < 40 && on_seen < 0; i++) begin
            before_cfg_edge();
            accept = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
            if (s_axi_bvalid === 1'b1) begin
                if (s_axi_bresp !== OKAY) fail($sformatf("CONTROL write: response %b", s_axi_bresp));
                if (off_seen < 0) begin
                    off_seen = cycle;
                    register_apply(ADDR_CONTROL, off_word);
                end else begin
                    on_seen = cycle;
                    register_apply(ADDR_CONTROL, on_word);
                end
            end
            @(posedge cfg_clk);
            if (accept) @(negedge core_clk);
            if (accept && !taken) begin
                taken = 1'b1;
                s_axi_wdata <= on_word;
            end else if (accept) begin
                s_axi_awvalid <= 1'b0;
                s_axi_wvalid <= 1'b0;
            end
        end
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        axi_busy = 1'b0;
        if (on_seen < 0) fail("CONTROL writes back to back: no second response");
        if (last_marker_cycle >= stop_window_from[lane] - 2) fail("test timing: lane enabled across a marker");
    endtask

    task automatic lanes_active();
        while (!(phase[0] == ACTIVE && phase[1] == ACTIVE && phase[2] == ACTIVE && phase[3] == ACTIVE))
            @(posedge core_clk);
    endtask

    // BEAM_MIN above every turn sum stops every lane at a marker. Top-up events for groups beyond TURN_GROUPS
    // set the beam flags of lanes 2, 3 and 1 again on the pins one, two and three cycles after the marker, and
    // lane 0 stays stopped. The next marker stops the three lanes again, so every bank can then be read
    // directly. The stop drops the charge writes of the groups that it catches, and a group that entered
    // before the stop is never written or shown after the lane starts again.
    //
    // Then LANE_ENABLE of lane 3 is cleared and set again by two writes back to back, and the lane shows zero
    // until its load turn.
    task automatic run_lane_restart();
        int groups;
        longint marker;
        longint off_seen;
        longint on_seen;
        logic [31:0] kept[4][4];
        logic [31:0] data;
        int group;
        groups = 32;
        jitter = 24;
        diff_mode = 1;
        start_up(groups, 2, 4'hF);
        register_write(ADDR_BEAM_MIN, 32'd1);
        wait_markers(3);

        // Stop at a marker and start again
        wait_position(4);
        register_write(ADDR_BEAM_MIN, 32'h001F_FFFF);
        wait_drive(0, marker);
        for (int l = 0; l < 4; l++) begin
            restart_zero_from[l] = marker + 5;
            restart_zero_to[l] = marker + groups + LATENCY + 4;
        end
        wait_negedge(marker);
        for (int l = 0; l < 4; l++) begin
            if (running[l]) fail($sformatf("reference: lane %0d running below BEAM_MIN", l));
            for (int g = 0; g < groups; g++)
                if (!charge_known[l][g]) fail($sformatf("test timing: lane %0d group %0d charge unknown at the stop", l, g));
            kept[l][0] = charge_before[l][groups - 1];
            for (int g = 0; g < 3; g++) kept[l][g + 1] = charge_now[l][g];
        end
        inject_at(4 * 40 + 2, marker + 1);
        inject_at(4 * 40 + 3, marker + 2);
        inject_at(4 * 40 + 1, marker + 3);
        wait_negedge(marker + 4);
        for (int l = 1; l < 4; l++) if (!running[l]) fail($sformatf("reference: top-up did not start lane %0d", l));
        wait_markers(1);
        for (int l = 0; l < 4; l++) if (running[l]) fail($sformatf("reference: lane %0d running below BEAM_MIN", l));
        wait_cycles(20);

        // Lane 2 ran on group 2 before the second stop, and so wrote it
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < ((l == 2) ? 3 : 4); i++) begin
                group = (i == 0) ? groups - 1 : i - 1;
                read_value(charge_address(l, group), data, GAIN_BOUND);
                if (data !== kept[l][i])
                    fail($sformatf("charge word lane %0d group %0d after a stop on the marker and a restart: %h, expected %h from before the stop",
                                   l, group, data, kept[l][i]));
            end
        end
        wait_position(4);
        register_write(ADDR_BEAM_MIN, 32'd1);
        lanes_active();
        wait_markers(1);

        // Enable cleared and set again
        wait_position(4);
        control_blink(3, off_seen, on_seen);
        restart_zero_from[3] = off_seen + 5;
        restart_zero_to[3] = FOREVER;
        if (on_seen - off_seen > 12)
            fail($sformatf("test timing: lane 3 enabled again %0d cycles after it was disabled", on_seen - off_seen));
        wait_markers(1);
        restart_zero_to[3] = last_marker_cycle + LATENCY;
        if (phase[3] != ACTIVE) fail("reference: lane 3 did not begin its load turn");
        wait_markers(2);
        note($sformatf("lane 3 enabled again %0d cycles after it was disabled", on_seen - off_seen));
    endtask

    // ------------------------------------------------------------------
    // Top-up events next to their bucket's update
    // ------------------------------------------------------------------
    // An event on the pins lead cycles after the cycle that drives its bucket's group applies from the next
    // group on: with a lead of -1 that group's update is a load, with 1 or 2 it is filtered and the bucket's
    // next update is the load. A charge read issued after the group is answered as the bucket next passes with
    // the word of that group's update, and a second read with the word of the update after it. The group takes
    // a sum far from its filtered charge, so that a load and a filtered update differ in q as well as in the
    // step flag.
    task automatic topup_trial(input int groups, input int lane, input int group, input int lead);
        longint at;
        logic [31:0] data;
        logic [31:0] expected;
        wait_position((group + 6) % groups);
        shape(lane, group, 0, base_sum[lane][group] + 500);
        do @(negedge core_clk); while (gen_pos != (group + lead + groups) % groups);
        inject_target = 4 * group + lane;
        inject_request = 1'b1;
        at = cycle + 1 - lead;
        wait_negedge(at + 4);
        if (shape_armed[lane][group]) fail("test timing: the planned group was not driven");
        for (int pass = 0; pass < 2; pass++) begin
            expected = charge_now[lane][group];
            if (expected[0] !== ((pass == 0) == (lead < 0)))
                fail($sformatf("reference: update %0d after a top-up %0d cycles from its group has step flag %b", pass,
                               lead, expected[0]));
            read_value(charge_address(lane, group), data, groups + 24);
            if (data !== expected)
                fail($sformatf("top-up event %0d cycles after the group of bucket %0d: charge word %h at pass %0d, expected %h (%s)",
                               lead, 4 * group + lane, data, pass, expected, update_name(expected[0])));
            if (cycle < at + (pass + 1) * groups)
                fail($sformatf("test timing: charge read answered before pass %0d of the bucket", pass + 1));
        end
    endtask

    function automatic string update_name(bit step);
        return step ? "a load" : "a filtered update";
    endfunction

    task automatic run_topup_timing();
        int groups;
        groups = 32;
        jitter = 0;
        diff_mode = 1;
        start_up(groups, 2, 4'hF);
        register_write(ADDR_CHARGE_FILTER, 32'h07FF_0002);
        wait_markers(2);
        topup_trial(groups, 1, 9, 1);
        topup_trial(groups, 1, 9, 2);
        topup_trial(groups, 2, 20, 1);
        topup_trial(groups, 3, 5, -1);
        topup_trial(groups, 0, 14, 2);
    endtask

    // ------------------------------------------------------------------
    // Requests dropped by the master's reset
    // ------------------------------------------------------------------
    // The request is presented with the bus idle, half a cycle before a cfg edge, where the slave raises its
    // ready. The master's reset then falls in the first (lead 0) or the second core cycle after that edge and
    // takes the valids down before the next edge, at which the ready is high. No handshake took place, so
    // nothing may be written or answered.
    task automatic dropped_request(input bit write, input logic [15:0] addr, input logic [31:0] data, input int lead);
        axi_acquire();
        before_cfg_edge();
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
            fail($sformatf("test timing: AXI ready high before the request to %h", addr));
        if (write) begin
            s_axi_awaddr <= addr;
            s_axi_wdata <= data;
            s_axi_wstrb <= 4'hF;
            s_axi_awvalid <= 1'b1;
            s_axi_wvalid <= 1'b1;
        end else begin
            s_axi_araddr <= addr;
            s_axi_arvalid <= 1'b1;
        end
        drop_watch = 1'b1;
        repeat (lead + 1) @(negedge core_clk);
        if (write ? (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) : s_axi_arready !== 1'b1)
            fail($sformatf("test timing: no AXI ready for the request to %h", addr));
        cfg_reset_now(8);
        repeat (8) @(posedge cfg_clk);
        drop_watch = 1'b0;
        axi_busy = 1'b0;
    endtask

    task automatic run_axi_drop();
        both_reset(16);
        wait_cycles(4);
        gain_write(1, 310, 32'h1234_5678);
        for (int lead = 0; lead < 2; lead++) begin
            dropped_request(1'b1, ADDR_SCALE_SLOPE, 32'h0000_FFFF, lead);
            read_expect(ADDR_SCALE_SLOPE, 32'd272, 32'hFFFF_FFFF, REGISTER_BOUND);
            dropped_request(1'b1, gain_address(1, 310), 32'hDEAD_BEEF, lead);
            gain_check(1, 310);
            dropped_request(1'b0, ADDR_ID, 32'h0, lead);
            read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, REGISTER_BOUND);
            dropped_request(1'b0, gain_address(1, 310), 32'h0, lead);
            gain_check(1, 310);
        end
    endtask

    // ------------------------------------------------------------------
    // RLS parameters in a round
    // ------------------------------------------------------------------
    // A round takes LAMBDA_SHIFT, X_REF, X_SHIFT, MEAN_SCALE, PILOT_GAIN, P0, P_MAX and G_MIN at its start
    // marker and uses them for every step, sweep included. A cfg reset alone in a round returns the registers
    // to their reset values and leaves the round running, and a register write lands for the next round.
    task automatic rls_params_write(input rls_params_t params);
        register_write(ADDR_RLS_CONTROL, {11'h0, 5'(params.x_shift), 12'h0, 4'(params.lambda_shift)});
        register_write(ADDR_RLS_X_REF, 32'(params.x_ref));
        register_write(ADDR_RLS_MEAN_SCALE, 32'(params.mean_scale));
        register_write(ADDR_RLS_PILOT_GAIN, 32'(params.pilot_gain));
        register_write(ADDR_RLS_P_MAX, 32'(params.p_max));
        register_write(ADDR_RLS_P0, 32'(params.p0));
        register_write(ADDR_RLS_G_MIN, 32'(params.g_min));
    endtask

    // One round of channel 0 from a fresh committed state, with a cfg reset (cut) or the writes of the next
    // parameters delay cycles after its start marker. The state must be the update with the start values, and
    // each gain word of lane 0 its sweep's or, where the reset stopped the lane, the old one.
    task automatic params_round(input int groups, input int delay, input bit cut, input rls_params_t next);
        logic [31:0] status;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] data;
        logic [31:0] swept;
        logic [63:0] words[16];
        bit differs;
        string what;
        string other;
        if (cut) what = "a cfg reset";
        else what = "RLS register writes";
        rls_state_write(0, custom_state(5));
        while (turns_active[0] < 2) @(posedge core_clk);
        rls_prepare(0, rls_params_now());
        if (rls_den_restart[0]) fail("test plan: den <= 0 in a parameter round");
        control_write(control_word() | 32'h10, 2);
        wait_markers(1);
        wait_cycles(delay);
        if (cut) begin
            cfg_reset(8);
        end else begin
            rls_params_write(next);
            register_write(ADDR_CONTROL, control_word() & ~32'h10);
        end
        do begin
            wait_cycles(30);
            read_value(ADDR_STATUS, status, REGISTER_BOUND);
        end while (status[8]);

        differs = 1'b0;
        for (int w = 0; w < 16; w++) begin
            state_read_pair(w, low, high);
            words[w] = {high, low};
            if (words[w] !== rls_word(rls_next[0], w)) differs = 1'b1;
        end
        if (differs) begin
            fail($sformatf("%s %0d cycles into a round: channel 0 is not the update with the round's start parameters",
                           what, delay));
            for (int w = 0; w < 16; w++)
                note($sformatf("  word %0d: %h, expected %h", w, words[w], rls_word(rls_next[0], w)));
        end
        rls_model[0] = rls_next[0];
        for (int g = 0; g < groups; g++) begin
            read_value(gain_address(0, g), data, GAIN_BOUND);
            swept = {rls_gain_new[0][g], gain_now[0][g][15:0]};
            if (cut) other = $sformatf(" or %h", gain_now[0][g]);
            else other = "";
            if (data !== swept && (!cut || data !== gain_now[0][g]))
                fail($sformatf("gain word 0/%0d after %s %0d cycles into a round: %h, expected %h%s", g, what, delay,
                               data, swept, other));
            gain_now[0][g] = data;
        end
        rls_alt[0] = 1'b0;

        // Channel 0 next again, with every lane running
        wait_position(4);
        core_reset(16);
        if (cut) begin
            reconfigure(groups, 4'hF);
            rls_params_write(next);
        end
        lanes_active();
        wait_markers(1);
    endtask

    task automatic run_rls_params();
        int groups;
        int cuts[8] = '{36, 98, 136, 170, 204, 236, 262, 300};
        rls_params_t first;
        rls_params_t second;
        groups = 32;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(15000 + 900 * l);
        start_up(groups, 2, 4'hF);

        // Every value away from its reset value. The first set keeps forgetting active for the loaded state, the
        // second stops it and lifts G_MIN above every h.
        first = '{4, 900, 5, 524288, 250000, 64'sh0C00_0000, 64'sh0300_0000, 64'sh0090_0000};
        second = '{6, 1100, 7, 540000, 270000, 64'sh0100_0000, 64'sh0500_0000, 64'sh0120_0000};
        rls_params_write(first);

        // cfg reset alone at points from the observation to the sweep, where the cut round must still commit
        for (int i = 0; i < 8; i++) params_round(groups, cuts[i], 1'b1, first);

        // Writes in the observation, the update and the sweep, each checked by its own round and the next
        params_round(groups, 150, 1'b0, second);
        params_round(groups, 40, 1'b0, first);
        params_round(groups, 300, 1'b0, second);
        params_round(groups, 300, 1'b0, second);
    endtask

    // ------------------------------------------------------------------
    // RLS update time
    // ------------------------------------------------------------------
    // The round of channel 0 starts at the marker after RLS_ENABLE is set in mid-turn, with TURN_GROUPS 512,
    // UPDATE_INTERVAL 0, a committed state and every lane running. A core reset pin that falls in cycle d after
    // that marker reaches the engine's flops at edge d + 3, after the two synchronizer edges. The first d that
    // leaves the new state committed therefore places the write of the commit at edge d + 3, counted from the
    // marker's cycle. The run halves on d and fails when the figure is more than RLS_UPDATE_TOLERANCE cycles
    // from the documented one (+rls_update_cycles=N gives another).
    localparam int RLS_UPDATE_CYCLES = 258;
    localparam int RLS_UPDATE_TOLERANCE = 3;

    // One round cut by a core reset delay cycles after its start marker; gives whether it committed
    task automatic commit_trial(input int groups, input int delay, output bit committed_new);
        longint marker;
        logic [31:0] low;
        logic [31:0] high;
        rls_state_t state;
        state = custom_state(5);
        rls_state_write(0, state);
        while (turns_active[0] < 2) @(posedge core_clk);
        control_write(control_word() | 32'h10, groups / 2);
        wait_drive(0, marker);
        wait_negedge(marker + delay - 1);
        if (verbose) note($sformatf("round marker in cycle %0d, core reset from cycle %0d", marker, marker + delay));
        fork
            core_reset(16);
            begin
                wait_cycles(2);
                register_write(ADDR_CONTROL, control_word() & ~32'h10);
            end
        join
        wait_cycles(4);
        state_read_pair(15, low, high);
        committed_new = high === 32'hC3A5_5A3C && low === 32'(state.count + 1);
        if (!committed_new && high === 32'hC3A5_5A3C && low !== 32'(state.count))
            fail($sformatf("core reset %0d cycles into a round: status word %h", delay, {high, low}));
        lanes_active();
        wait_markers(1);
    endtask

    task automatic run_rls_timing();
        int groups;
        int expected;
        int low;
        int high;
        int figure;
        bit committed_new;
        if (!$value$plusargs("rls_update_cycles=%d", expected)) expected = RLS_UPDATE_CYCLES;
        groups = 512;
        diff_mode = 1;
        for (int l = 0; l < 4; l++) pilot_level[l] = 16'(15000 + 900 * l);
        gains_unknown = 1'b1;
        gen_turn_next = groups;
        gen_turn = groups;
        fill_sums(2);
        both_reset(16);
        wait_cycles(4);
        configure(groups);
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008);
        register_write(ADDR_CONTROL, 32'hF);
        gen_pos = groups - 40;
        traffic_on = 1'b1;
        lanes_active();
        wait_markers(1);

        // Reset offsets that leave the old state (low) and the new one (high)
        low = expected - 3 - 40;
        high = expected - 3 + 40;
        commit_trial(groups, low, committed_new);
        if (committed_new) high = low;
        else begin
            commit_trial(groups, high, committed_new);
            if (!committed_new) low = high;
        end
        while (high - low > 1) begin
            int middle;
            middle = (low + high) / 2;
            commit_trial(groups, middle, committed_new);
            if (committed_new) high = middle;
            else low = middle;
        end
        figure = high + 3;
        $display("FIGURE rls_update_cycles %0d", figure);
        if (figure - expected > RLS_UPDATE_TOLERANCE || expected - figure > RLS_UPDATE_TOLERANCE)
            fail($sformatf("RLS update took %0d cycles from its start marker to the commit, documented %0d (tolerance %0d)",
                           figure, expected, RLS_UPDATE_TOLERANCE));
        traffic_on = 1'b0;
        wait_cycles(LATENCY + 2);
        gains_unknown = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------
    initial begin
        string run_name;
        int    run_from;
        core_rst_n = random_start();
        cfg_rst_n = random_start();
        smp_valid = 1'b0;
        smp_turn = 1'b0;
        smp_diff = '0;
        smp_sum = '0;
        smp_pilot = '0;
        tmg_inject = 1'b0;
        tmg_bucket = '0;
        s_axi_awaddr = '0;
        s_axi_awprot = '0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_araddr = '0;
        s_axi_arprot = '0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        errors = 0;
        shown = 0;
        cycle = 0;
        traffic_on = 1'b0;
        gap_permille = 0;
        gen_turn = 512;
        gen_turn_next = 512;
        gen_pos = 0;
        skip_markers = 0;
        misplace_markers = 0;
        misplace_at = 0;
        jitter = 0;
        step_permille = 0;
        diff_mode = 1;
        marker_gap = 0;
        gap_left = 0;
        inject_request = 1'b0;
        last_marker_cycle = -100;
        marker_count = 0;
        core_in_reset = !random_start();
        cfg_in_reset = !random_start();
        axi_busy = 1'b0;
        ticket_next = 0;
        ticket_served = 0;
        axi_abort = 1'b0;
        axi_max_latency = 0;
        first_emit_marker = -1;
        latency_measured = -1;
        count_window_from = FOREVER;
        count_window_to = 0;
        count_valid = 0;
        checked_groups = 0;
        rls_watch = 1'b0;
        rls_pause = 1'b0;
        rls_check_state = 1'b0;
        rls_rounds_done = 0;
        rls_rounds_skipped = 0;
        rls_restarts = 0;
        rls_checks_running = 0;
        core_pin_low = 0;
        cfg_pin_low = 0;
        core_pin_rise = 0;
        cfg_pin_rise = 0;
        axi_last_accept = 0;
        for (int e = 0; e < RING; e++) r_cycle[e] = -1;
        cfg_edges = 0;
        shapes_armed = 0;
        for (int k = 0; k < EDGE_RING; k++) begin
            clip_edge_tag[k] = -1;
            irq_pin_tag[k] = -1;
            pos_clip_state[k] = UNSURE;
        end
        pos_clip_edge = 0;
        irq_hold_edge = FOREVER;
        for (int i = 0; i < CLEAR_SLOTS; i++) begin
            clear_from[i] = -10;
            clear_to[i] = -10;
        end
        clear_next = 0;
        last_clear_edge = -1;
        w1c_calibrated = 1'b0;
        w1c_offset = 0;
        w1c_start_lead = 0;
        for (int i = 0; i < RESET_SLOTS; i++) begin
            reset_fall[i] = -100;
            reset_rise[i] = -100;
        end
        reset_last = 0;
        reset_fall[0] = 0;
        reset_rise[0] = FOREVER;
        irq_enable_word = 32'h0;
        irq_enable_stable_from = FOREVER;
        axi_start_edge = 0;
        axi_accept_edge = 0;
        axi_response_edge = 0;
        for (int l = 0; l < 4; l++) begin
            zero_from[l] = 0;
            either_from[l] = 0;
            stop_window_from[l] = 0;
            stops_seen[l] = 0;
            pilot_level[l] = 16'd16384;
            rls_alt[l] = 1'b0;
            rls_sweeps[l] = 0;
            for (int g = 0; g < 512; g++) begin
                charge_known[l][g] = 1'b0;
                charge_alt_valid[l][g] = 1'b0;
                charge_written_at[l][g] = -100;
                charge_q[l][g] = 0;
                charge_now[l][g] = 32'hx;
                charge_before[l][g] = 32'hx;
                gain_now[l][g] = 32'hx;
                gain_prev_until[l][g] = 0;
                gain_alt_valid[l][g] = 1'b0;
                gain_pending[l][g] = 1'b0;
                gain_sweep_meet[l][g] = 1'b0;
                shape_armed[l][g] = 1'b0;
            end
            rls_model[l] = rls_initial(64'sh1000_0000);
            rls_model[l].committed = 1'b0;
        end
        config_defaults();
        for (int l = 0; l < 4; l++) rls_round_params[l] = rls_params_now();
        reference_reset();

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("show=%d", show_limit)) show_limit = 40;
        verbose = $test$plusargs("verbose");
        fork
            rls_monitor();
        join_none

        // Runs joined by +, in turn
        run_from = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
            if (i < test_name.len() && test_name.getc(i) != 8'h2B) continue;
            run_name = test_name.substr(run_from, i - 1);
            if (run_from > 0) run_gap();
            run_from = i + 1;
            case (run_name)
                "workload": run_workload();
                "rls": run_rls();
                "registers": run_registers();
                "shift": run_shift();
                "cfg_reset_words": run_cfg_reset_words();
                "rls_curve": run_rls_curve();
                "lanes": run_lanes();
                "banks": run_banks();
                "resets": run_resets();
                "rls_reset": run_rls_reset();
                "rls_limits": run_rls_limits();
                "rls_observe": run_rls_observe();
                "lane_restart": run_lane_restart();
                "topup_timing": run_topup_timing();
                "axi_drop": run_axi_drop();
                "rls_params": run_rls_params();
                "rls_timing": run_rls_timing();
                "both_resets", "core_cuts", "cfg_cuts":
                    run_cuts((run_name == "core_cuts") ? RESET_CORE : (run_name == "cfg_cuts") ? RESET_CFG : RESET_BOTH);
                "random_core": run_random_core();
                "random_cfg": run_random_cfg();
                "random_both": run_random_both();
                "workload_masked": run_workload_masked();
                "workload_no_rls": run_workload_no_rls();
                default: fail($sformatf("unknown test %s", run_name));
            endcase
        end
        wait_cycles(20);
        note($sformatf("%0d emitted groups checked", checked_groups));
        if (checked_groups == 0 && test_name != "registers") fail("no emitted group was checked");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 400000;
        #1;
        while (cycle < watchdog_cycles) @(posedge core_clk);
        $display("BENCH FAIL watchdog after %0d cycles", cycle);
        $finish;
    end

    // ------------------------------------------------------------------
    // Rounds cut by a reset, and the runs of cuts
    // ------------------------------------------------------------------
    // A round of channel 0 cut by a reset delay cycles after its start marker. The state is left as it was, as
    // the update made it, or without the signature, and each gain word of lane 0 is old or swept. A core reset
    // alone leaves RLS_ENABLE set, so the test clears it during the reset. A cfg reset alone leaves the engine
    // running: the round goes on with the lane stopped and must commit the new state.
    task automatic round_cut(input int groups, input int delay, input reset_kind_t reset, input int read_at,
                             output round_result_t result);
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] data;
        logic [31:0] read_data;
        logic [1:0] read_resp;
        logic [63:0] words[16];
        logic [63:0] kept;
        logic [15:0] read_addr;
        logic [31:0] status;
        rls_state_t old_state;
        int read_word;
        int latency;
        bit read_done;
        bit is_old;
        bit is_new;
        if (!rls_model[0].committed) rls_state_write(0, custom_state(5));
        while (turns_active[0] < 2) @(posedge core_clk);
        old_state = rls_model[0];
        rls_prepare(0, rls_params_now());
        read_word = 48 + (delay % 16);
        read_addr = state_address(read_word, 1'b0);
        kept = keep_state[read_word - 48];
        read_done = 1'b0;
        control_write(control_word() | 32'h10, 2);
        wait_markers(1);
        request_cycle = -1;
        response_cycle = -1;
        joint_watch = 1'b1;
        cut_answered = read_at < 0;
        fork
            begin
                wait_cycles(delay);
                cut_reset(reset);
            end
            if (read_at >= 0) begin
                wait_cycles(read_at);
                request_watch = 1'b1;
                axi_read(read_addr, read_data, read_resp, latency, read_done);
                request_watch = 1'b0;
                cut_answered = 1'b1;
            end
            after_cut_read(reset, state_address(15, 1'b0), STATE_BOUND, 1'b1, low);
        join
        joint_watch = 1'b0;
        request_watch = 1'b0;

        // The read that waited on the program
        if (read_at >= 0) begin
            read_offset = int'(joint_fall_cycle - request_cycle);
            read_span = int'(response_cycle - request_cycle);
            read_outcome = !read_done ? 2 : (read_resp === OKAY) ? 0 : 1;
            if (reset == RESET_CORE) core_cut_answer(read_addr, read_done, read_resp);
            if (read_done && reset != RESET_CORE && read_resp !== OKAY)
                fail($sformatf("AXI %h cut by a %s: response %b", read_addr, reset_name(reset), read_resp));
            if (read_done && read_resp === OKAY && read_data !== kept[31:0])
                fail($sformatf("state read %h cut by a %s in a round: %h, expected %h", read_addr, reset_name(reset),
                               read_data, kept[31:0]));
            if (read_done && read_resp === SLVERR && read_data !== 32'h0)
                fail($sformatf("AXI read %h cut by a %s: SLVERR with data %h", read_addr, reset_name(reset),
                               read_data));
        end

        // A cfg reset alone lets the round run to its end
        if (reset == RESET_CFG) begin
            do begin
                wait_cycles(30);
                read_value(ADDR_STATUS, status, REGISTER_BOUND);
            end while (status[8]);
        end

        // Gains and state words
        for (int g = 0; g < groups; g++) begin
            read_value(gain_address(0, g), data, GAIN_BOUND);
            if (data !== gain_now[0][g] && data !== {rls_gain_new[0][g], gain_now[0][g][15:0]})
                fail($sformatf("gain word 0/%0d after a %s in a round: %h, expected %h or %h", g, reset_name(reset),
                               data, gain_now[0][g], {rls_gain_new[0][g], gain_now[0][g][15:0]}));
            gain_now[0][g] = data;
        end
        for (int w = 0; w < ((read_at >= 0) ? 17 : 16); w++) begin
            state_read_pair((w < 16) ? w : read_word, data, high);
            if (w < 16) words[w] = {high, data};
            else if ({high, data} !== kept)
                fail($sformatf("state word %0d after a %s cut a read in a round: %h, expected %h", read_word,
                               reset_name(reset), {high, data}, kept));
        end
        if (reset != RESET_CFG && words[15][31:0] !== low)
            fail($sformatf("status word of channel 0 moved after a %s: %h, then %h", reset_name(reset), low,
                           words[15][31:0]));

        // Old, new or uncommitted state
        result = ROUND_DIRTY;
        if (words[15][63:32] === 32'hC3A5_5A3C) begin
            is_old = 1'b1;
            is_new = 1'b1;
            for (int w = 0; w < 16; w++) begin
                if (words[w] !== rls_word(old_state, w)) is_old = 1'b0;
                if (words[w] !== rls_word(rls_next[0], w)) is_new = 1'b0;
            end
            if (is_new) begin
                rls_model[0] = rls_next[0];
                result = ROUND_NEW;
            end else if (is_old) begin
                result = ROUND_OLD;
            end else begin
                fail($sformatf("%s %0d cycles into a round: committed state neither old nor new", reset_name(reset),
                               delay));
                rls_model[0].committed = 1'b0;
            end
        end else begin
            rls_model[0].committed = 1'b0;
        end
        rls_alt[0] = 1'b0;
        if (reset == RESET_CFG && result != ROUND_NEW)
            fail($sformatf("cfg reset %0d cycles into a round: %s state, expected the new one committed", delay,
                           result.name()));

        // No sweep write after the reset. The round that a cfg reset let finish moved the engine to channel 1, and
        // a core reset brings it back to channel 0 for the next trial.
        config_check(reset);
        if (reset == RESET_CFG) begin
            wait_position(4);
            core_reset(16);
        end
        cut_recover(reset, groups);
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008);
        for (int g = 0; g < groups; g++) gain_check(0, g);
    endtask

    // Round trials, one round_cut each. The status step is the write that clears the signature and the commit
    // step the one that sets it. A joint run finds them with a fall every fourth cycle from the start marker and
    // then every cycle before the first trial that saw each write, a core run by halving with its own resets,
    // and a cfg run, whose resets leave the engine running, by halving with core resets. The program's timing
    // does not depend on the values of the state, and forgetting stays active from the first trial's state on.
    //
    // Each step then takes the run's own reset at every offset from three before the first cut that finds the
    // write done to four after it. This covers the reset from two cycles before the step's access to one after
    // it, whether it is counted from the pins or from the synchronizers. Last, a state read of channel 3 is
    // requested 10 cycles before the commit step, so that it waits on the update program, and is cut in every
    // cycle from two before its request to one after its response.
    task automatic round_trials(input int groups, input reset_kind_t reset);
        round_stage_t stage;
        round_result_t result;
        reset_kind_t kind;
        reset_kind_t locate;
        int result_at[400];
        bit own_at[400];
        int first[2];
        int counts[3];
        int read_counts[3];
        bit hit[72];
        int delay;
        int read_at;
        int low;
        int high;
        int trial;
        int span;
        bit measured;
        bit earlier;
        for (int i = 0; i < 400; i++) begin
            result_at[i] = -1;
            own_at[i] = 1'b0;
        end
        for (int i = 0; i < 72; i++) hit[i] = 1'b0;
        locate = (reset == RESET_CFG) ? RESET_CORE : reset;
        stage = (reset == RESET_BOTH) ? ROUND_COARSE : ROUND_HALVE;
        first = '{-1, -1};
        counts = '{0, 0, 0};
        read_counts = '{0, 0, 0};
        trial = 0;
        low = 0;
        high = 340;
        read_at = -1;
        span = 0;
        measured = 1'b0;
        read_offset = -3;
        while (stage != ROUND_DONE) begin
            // Next trial
            kind = reset;
            case (stage)
                ROUND_COARSE: delay = 4 * trial;
                ROUND_FINE: delay = first[trial / 3] - 3 + trial % 3;
                ROUND_HALVE: begin
                    kind = locate;
                    delay = (result_at[0] < 0) ? 0 : (result_at[340] < 0) ? 340 : (low + high) / 2;
                end
                ROUND_WINDOW: delay = first[trial / 8] - 3 + trial % 8;
                default: begin
                    if (!measured) kind = locate;
                    delay = measured ? read_at - 3 + trial : read_at + 60;
                end
            endcase
            if (!(stage == ROUND_WINDOW && own_at[delay])) begin
                round_cut(groups, delay, kind, (stage == ROUND_READ) ? read_at : -1, result);
                if (verbose)
                    note($sformatf("%s %0d cycles into a round: %s, read offset %0d", reset_name(kind), delay,
                                   result.name(), (stage == ROUND_READ) ? read_offset : 0));
                if (stage != ROUND_READ) begin
                    result_at[delay] = int'(result);
                    if (kind == reset) own_at[delay] = 1'b1;
                end
                if (kind == reset) counts[result]++;
            end

            // Where the steps are, once the trials show it
            case (stage)
                ROUND_COARSE: begin
                    trial++;
                    if (trial == 75) begin
                        for (int d = 0; d < 300; d += 4) begin
                            if (result_at[d] == ROUND_DIRTY && first[0] < 0) first[0] = d;
                            if (result_at[d] == ROUND_NEW && first[0] >= 0 && first[1] < 0) first[1] = d;
                        end
                        stage = ROUND_FINE;
                        trial = 0;
                        if (first[0] < 0 || first[1] < 0) begin
                            fail("test timing: the joint resets did not span the update program");
                            stage = ROUND_DONE;
                        end
                    end
                end
                ROUND_FINE: begin
                    trial++;
                    if (trial == 6) begin
                        for (int i = 0; i < 2; i++) begin
                            low = first[i] - 3;
                            for (int d = first[i]; d >= low; d--)
                                if ((i == 0) ? result_at[d] != ROUND_OLD : result_at[d] == ROUND_NEW) first[i] = d;
                        end
                        stage = ROUND_WINDOW;
                        trial = 0;
                    end
                end
                ROUND_HALVE: begin
                    if (result_at[0] >= 0 && result_at[340] >= 0) begin
                        if (result_at[0] != ROUND_OLD || result_at[340] != ROUND_NEW) begin
                            fail("test timing: the round's update program falls outside 0 to 340 cycles");
                            stage = ROUND_DONE;
                        end
                        for (int pass = 0; pass < 2 && stage != ROUND_DONE; pass++) begin
                            if (first[1] < 0) begin
                                low = 0;
                                high = 340;
                                for (int d = 0; d <= 340; d++) begin
                                    if (result_at[d] < 0) continue;
                                    earlier = (first[0] < 0) ? result_at[d] == ROUND_OLD : result_at[d] != ROUND_NEW;
                                    if (earlier && d > low) low = d;
                                    if (!earlier && d < high) high = d;
                                end
                                if (high - low <= 1 && first[0] < 0) first[0] = high;
                                else if (high - low <= 1) first[1] = high;
                            end
                        end
                        if (first[1] >= 0) begin
                            stage = ROUND_WINDOW;
                            trial = 0;
                        end
                    end
                end
                ROUND_WINDOW: begin
                    trial++;
                    if (trial == 16) begin
                        note($sformatf("round steps found by %ss: status cleared from %0d, new state from %0d cycles",
                                       reset_name(locate), first[0], first[1]));
                        for (int i = 0; i < 16; i++)
                            if (!own_at[first[i / 8] - 3 + i % 8])
                                fail($sformatf("test timing: no %s %0d cycles into a round's %s step", reset_name(reset),
                                               first[i / 8] - 3 + i % 8, (i < 8) ? "status" : "commit"));
                        stage = ROUND_READ;
                        read_at = first[1] - 10;
                        trial = 0;
                    end
                end
                default: begin
                    if (!measured) begin
                        measured = 1'b1;
                        span = read_span;
                        read_offset = -3;
                        if (read_outcome != 0 || span < 16)
                            fail($sformatf("test timing: state read in the update program answered after %0d cycles",
                                           span));
                    end else begin
                        if (read_offset >= -2 && read_offset < 70) hit[read_offset + 2] = 1'b1;
                        read_counts[read_outcome]++;
                        trial++;
                    end
                    if (measured && (read_offset > span + 1 || trial >= 70)) begin
                        for (int i = -2; i <= span + 1 && i < 70; i++)
                            if (!hit[i + 2])
                                fail($sformatf("test timing: no %s %0d cycles into a state read in a round",
                                               reset_name(reset), i));
                        note($sformatf("state read in a round cut by a %s: span %0d cycles, %0d answered OKAY, %0d %s",
                                       reset_name(reset), span, read_counts[0], read_counts[1],
                                       $sformatf("SLVERR, %0d abandoned", read_counts[2])));
                        stage = ROUND_DONE;
                    end
                end
            endcase
        end
        note($sformatf("%ss in a round: %0d old, %0d new, %0d uncommitted (from %0d, new from %0d)", reset_name(reset),
                       counts[ROUND_OLD], counts[ROUND_NEW], counts[ROUND_DIRTY], first[0], first[1]));
    endtask

    // Transfers cut in every cycle, then the rounds. A cfg reset alone may not fall next to a marker, and the
    // turn of 48 groups keeps the whole run clear of them.
    task automatic run_cuts(input reset_kind_t reset);
        string names[4] = '{"gain write", "gain read", "charge read", "state read"};
        int groups;
        int index;
        groups = (reset == RESET_CFG) ? 48 : 32;
        charge_group = (reset == RESET_CFG) ? 20 : 26;
        cut_bring_up(groups);
        index = 0;
        for (int k = 0; k < 4; k++) cut_sweep(cut_kind_t'(k), reset, names[k], groups, index);

        // Rounds of channel 0 from one committed state
        register_write(ADDR_RLS_CONTROL, 32'h0006_0008);
        rls_state_write(0, custom_state(5));
        round_trials(groups, reset);
        keep_words_check();
    endtask

    // ------------------------------------------------------------------
    // Resets from a random start
    // ------------------------------------------------------------------
    // A random_* run starts with both pins high, so that only its own resets act on the random state. The pins
    // are set ahead of every process, because a pin that the random start left low would otherwise rise at
    // time zero and be taken for the end of a reset.
    bit     pins_at_start = start_pins();

    function automatic bit random_start();
        return $test$plusargs("test=random_");
    endfunction

    function automatic bit start_pins();
        core_rst_n = random_start();
        cfg_rst_n = random_start();
        return 1'b1;
    endfunction

    // Windows of the resets, as for the joint reset: from the third edge of the domain's clock after its pin
    // falls to the second after it rises. Once the first cfg reset has acted, a response needs a transfer of
    // the bench and cfg_irq stays low, since IRQ_ENABLE keeps its reset value.
    bit     random_watch = 1'b0;
    bit     random_core_open = 1'b0;
    longint random_core_fall = 0;
    longint random_core_rise = 0;
    longint random_core_to = -1;
    longint random_cfg_fall = 0;
    longint random_cfg_to = -1;
    longint random_cfg_defined = FOREVER;

    always @(negedge core_clk) begin
        if (random_watch && cycle >= random_core_fall + 3 && cycle <= random_core_to) begin
            if (fb_valid !== 1'b0 || fb_turn !== 1'b0 || fb_pos !== 64'h0 || fb_scale !== 32'h0)
                fail($sformatf("feedback stream %b %b %h %h at core edge %0d of a reset from a random start",
                               fb_valid, fb_turn, fb_pos, fb_scale, cycle - random_core_fall));
        end
        if (random_watch && cfg_clk === 1'b1 && cfg_edge_count >= random_cfg_fall + 3
            && cfg_edge_count <= random_cfg_to) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
                fail($sformatf("AXI ready %b%b%b at cfg edge %0d of a reset from a random start", s_axi_awready,
                               s_axi_wready, s_axi_arready, cfg_edge_count - random_cfg_fall));
            if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
                fail($sformatf("AXI response at cfg edge %0d of a reset from a random start",
                               cfg_edge_count - random_cfg_fall));
        end
        if (random_watch && cfg_clk === 1'b1 && cfg_edge_count >= random_cfg_defined) begin
            if (!axi_busy && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
                fail($sformatf("AXI response %b%b with no transfer, %0d cfg edges after a reset from a random start",
                               s_axi_bvalid, s_axi_rvalid, cfg_edge_count - random_cfg_defined + 3));
            if (cfg_irq !== 1'b0)
                fail($sformatf("cfg_irq high with IRQ_ENABLE clear, %0d cfg edges after a reset from a random start",
                               cfg_edge_count - random_cfg_defined + 3));
        end
    end

    // The state at time zero is random, so nothing of the core is judged until the first core reset: every
    // expectation that the reference leaves behind is dropped until the pin falls.
    task automatic random_begin(input string name);
        if (!random_start() || cycle > 0) fail($sformatf("%s must be the first run of its entry", name));
        random_watch = 1'b1;
        random_core_open = 1'b1;

        // The forked process keeps its variable to itself. One that reads the task's variables after the task
        // returns gets a class from Verilator, the bench module is then not inlined, and its initial code is
        // compiled as fast code, which took each sign-off build over 40 minutes.
        fork
            begin
                int entry;
                while (random_core_open) begin
                    @(negedge core_clk);
                    entry = int'((cycle + LATENCY) % RING);
                    r_fb_check[entry] = 1'b0;
                    for (int l = 0; l < 4; l++) r_mode[entry][l] = DONT_CARE;
                end
            end
        join_none
        @(negedge core_clk);
        note($sformatf("random start: fb_pos %h fb_scale %h rdata %h irq %b", fb_pos, fb_scale, s_axi_rdata,
                       cfg_irq));
        wait_cycles(8);
    endtask

    // One or both pins low for the minimum length, 16 core cycles or 8 cfg cycles, from the same cycle
    bit     random_reset_core;
    bit     random_reset_cfg;

    task automatic random_reset(input bit core, input bit cfg);
        random_reset_core = core;
        random_reset_cfg = cfg;
        fork
            if (random_reset_core && random_reset_cfg) both_reset(16);
            else if (random_reset_core) core_reset(16);
            else cfg_reset(8);
        join_none
        while (core ? core_rst_n !== 1'b0 : cfg_rst_n !== 1'b0) @(core_rst_n or cfg_rst_n);
        if (core) begin
            random_core_open = 1'b0;
            random_core_fall = cycle;
            random_core_to = FOREVER;
        end
        if (cfg) begin
            random_cfg_fall = cfg_edge_count;
            random_cfg_to = FOREVER;
            if (random_cfg_defined == FOREVER) random_cfg_defined = cfg_edge_count + 3;
        end
        while ((core && core_rst_n !== 1'b1) || (cfg && cfg_rst_n !== 1'b1)) @(core_rst_n or cfg_rst_n);
        if (core) begin
            random_core_rise = cycle;
            random_core_to = cycle + 2;
        end
        if (cfg) random_cfg_to = cfg_edge_count + 2;
    endtask

    // Gain read presented six cycles into the core reset. It must wait for the end of the reset, be accepted
    // within 9 cycles of the pin rising and be answered OKAY. The word is the random one that the SRAM started
    // with, since resets keep the contents, and the reference takes it from here.
    task automatic random_held_read(input int lane, input int group);
        logic [15:0] addr;
        logic [31:0] data;
        logic [1:0] resp;
        bit accepted;
        bit done;
        longint accept_cycle;
        int edges;
        addr = gain_address(lane, group);
        wait (core_rst_n === 1'b0);
        wait_cycles(6);
        axi_acquire();
        @(posedge cfg_clk);
        s_axi_araddr <= addr;
        s_axi_arvalid <= 1'b1;
        accepted = 1'b0;
        done = 1'b0;
        accept_cycle = 0;
        edges = 0;
        data = 32'hx;
        resp = 2'bxx;
        for (int i = 0; i < 200 && !done; i++) begin
            before_cfg_edge();
            if (accepted && s_axi_rvalid === 1'b1) begin
                data = s_axi_rdata;
                resp = s_axi_rresp;
                done = 1'b1;
            end
            if (!accepted && s_axi_arready === 1'b1) begin
                accepted = 1'b1;
                accept_cycle = cycle + 1;
            end
            @(posedge cfg_clk);
            if (accepted) begin
                @(negedge core_clk);
                s_axi_arvalid <= 1'b0;
                edges++;
            end
        end
        s_axi_arvalid <= 1'b0;
        axi_busy = 1'b0;
        if (!accepted) fail($sformatf("gain read %h held through a core reset: never accepted", addr));
        else if (accept_cycle <= random_core_rise)
            fail($sformatf("gain read %h accepted during a core reset", addr));
        else if (accept_cycle > random_core_rise + 9)
            fail($sformatf("gain read %h held through a core reset accepted %0d cycles after the pin rose", addr,
                           accept_cycle - random_core_rise));
        if (!done) fail($sformatf("gain read %h held through a core reset: no response", addr));
        else if (resp !== OKAY) fail($sformatf("gain read %h held through a core reset: response %b", addr, resp));
        else if (2 * (edges - 1) > GAIN_BOUND)
            fail($sformatf("gain read %h held through a core reset: %0d cycles, bound %0d", addr, 2 * (edges - 1),
                           GAIN_BOUND));
        gain_now[lane][group] = data;
        note($sformatf("random gain word lane %0d group %0d: %h", lane, group, data));
    endtask

    // Reset values of the cfg registers, and of the core-backed ones once the core reset has acted too. ID is
    // compared without its revision byte.
    task automatic reset_values_check(input bit core_too);
        read_expect(ADDR_ID, 32'h4247_4500, 32'hFFFF_FF00, REGISTER_BOUND);
        read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_TURN_GROUPS, 32'd512, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_CHARGE_FILTER, 32'h0100_0004, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_BEAM_MIN, 32'd256, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_SCALE_LIMITS, 32'h0100_0010, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_SCALE_SLOPE, 32'd272, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_CONTROL, 32'h0006_0408, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_X_REF, 32'd1024, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_MEAN_SCALE, 32'd32768, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_PILOT_GAIN, 32'd262144, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_PILOT_MIN, 32'd1024, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_P_MAX, 32'h1000_0000, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_P0, 32'h0400_0000, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_G_MIN, 32'h0080_0000, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        if (!core_too) return;
        read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_LOCK_LOSSES, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_RLS_ROUNDS, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_STATUS, 32'h0200_0000, 32'hFFFF_FFFF, REGISTER_BOUND);
    endtask

    // Traffic against the reference once both domains are out of reset. Only words written since then are
    // known, apart from the one taken by the held read.
    task automatic random_traffic();
        int groups;
        groups = 32;
        gen_turn_next = groups;
        gen_turn = groups;
        gen_pos = 0;
        fill_sums(2);
        configure(groups);
        write_gains(groups);
        register_write(ADDR_CONTROL, 32'hF);
        gen_pos = groups / 2;
        traffic_on = 1'b1;
        while (!(phase[0] == ACTIVE && phase[1] == ACTIVE && phase[2] == ACTIVE && phase[3] == ACTIVE))
            @(posedge core_clk);
        wait_markers(3);

        // Registers and words read back
        read_expect(ADDR_STATUS, {6'h0, 10'(groups), 16'h00F1}, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_LOCK_LOSSES, 32'(lock_losses), 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_IRQ_STATUS, {30'h0, lock_acquisitions > 0, lock_losses > 0}, 32'hFFFF_FFDF, REGISTER_BOUND);
        read_expect(ADDR_CONTROL, 32'hF, 32'hFFFF_FFFF, REGISTER_BOUND);
        read_expect(ADDR_TURN_GROUPS, 32'(groups), 32'hFFFF_FFFF, REGISTER_BOUND);
        for (int l = 0; l < 4; l++) begin
            gain_check(l, 5 + 7 * l);
            charge_check(l, 3 + 8 * l, groups + 24);
        end
        gain_check(0, 400);
        wait_markers(2);

        // Stop at a marker, so that the next run's resets keep clear of one
        wait_position(0);
        traffic_on = 1'b0;
        random_watch = 1'b0;
    endtask

    // Core reset alone from the random start, then a cfg reset alone
    task automatic run_random_core();
        random_begin("random_core");
        random_reset(1'b1, 1'b0);
        wait_cycles(20);
        random_reset(1'b0, 1'b1);
        wait_cycles(4);
        reset_values_check(1'b1);
        fork
            random_reset(1'b1, 1'b0);
            random_held_read(0, 400);
        join
        random_traffic();
    endtask

    // cfg reset alone from the random start, then a core reset alone. The cfg registers are read while the
    // core is still random, and IRQ_STATUS is cleared after the core reset, since the random core may have sent
    // events before it.
    task automatic run_random_cfg();
        random_begin("random_cfg");
        random_reset(1'b0, 1'b1);
        wait_cycles(4);
        reset_values_check(1'b0);
        fork
            random_reset(1'b1, 1'b0);
            random_held_read(0, 400);
        join
        wait_cycles(4);
        write_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, REGISTER_BOUND);
        reset_values_check(1'b1);
        random_traffic();
    endtask

    // Both resets together from the random start
    task automatic run_random_both();
        random_begin("random_both");
        fork
            random_reset(1'b1, 1'b1);
            random_held_read(0, 400);
        join
        wait_cycles(4);
        reset_values_check(1'b1);
        random_traffic();
    endtask

    // ------------------------------------------------------------------
    // Workload variants for power
    // ------------------------------------------------------------------
    // Top-up bucket drawn as in the workload, and moved to the next lane while it falls on a stopped one
    function automatic int workload_bucket(int groups, logic [3:0] lanes, int empty);
        int bucket;
        bucket = int'($urandom_range(4 * groups - 1));
        while (!lanes[bucket % 4] || bucket % 4 == empty) bucket = (bucket % 4 == 3) ? bucket - 3 : bucket + 1;
        return bucket;
    endfunction

    // Round counters watched with RLS_ENABLE left clear. CONTROL is written where the workload sets the enable,
    // so that the two runs keep the same timing.
    task automatic rls_idle_start();
        read_expect(ADDR_RLS_ROUNDS, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        rls_seen_done = 0;
        rls_seen_skipped = 0;
        rls_channel = 0;
        rls_watch = 1'b1;
        control_write(control_word(), 2);
    endtask

    // No round may have run. The state words are not read, because every state access turns the engine's
    // clock on. The run waits instead for as long as the workload takes on the RTL to finish its last round
    // and read the state back, so that the two runs are the same length.
    localparam int FINISH_CYCLES = 1564;

    task automatic rls_idle_finish();
        wait_cycles(30);
        read_expect(ADDR_STATUS, 32'h0, 32'h0000_0100, REGISTER_BOUND);
        wait_cycles(60);
        rls_watch = 1'b0;
        read_expect(ADDR_RLS_ROUNDS, 32'h0, 32'hFFFF_FFFF, REGISTER_BOUND);
        if (rls_rounds_done != 0 || rls_rounds_skipped != 0)
            fail($sformatf("%0d RLS updates and %0d skips with RLS_ENABLE clear", rls_rounds_done,
                           rls_rounds_skipped));
        wait_cycles(FINISH_CYCLES);
    endtask

    // Lane 1 masked, lane 2 enabled with every sum at or below zero, so neither runs and both gates stay shut.
    // Their channels' rounds are skipped.
    task automatic run_workload_masked();
        run_workload(4'b1101, 2, 1'b1);
        read_expect(ADDR_STATUS, 32'h0000_0091, 32'h0000_00F1, REGISTER_BOUND);
        if (stops_seen[1] != 0 || stops_seen[2] != 0) fail("reference: a masked or empty lane ran");
        if (rls_rounds_skipped < 4) fail($sformatf("only %0d RLS skips with two lanes stopped", rls_rounds_skipped));
        note($sformatf("RLS skips %0d", rls_rounds_skipped));
    endtask

    task automatic run_workload_no_rls();
        run_workload(4'hF, -1, 1'b0);
    endtask

    // Gain reads of every running lane at every cycle of a turn, after the drain. One of them reaches the lane
    // as its group's charge word leaves the pipeline, where only a charge read may take that word.
    task automatic banks_phase_sweep(input int groups);
        wait_markers(6);
        while (!(phase[0] == ACTIVE && phase[1] == ACTIVE && phase[2] == ACTIVE && phase[3] == ACTIVE))
            @(posedge core_clk);
        for (int l = 0; l < 4; l++) begin
            for (int d = 0; d < groups; d++) begin
                wait_position(0);
                wait_cycles(d);
                gain_check(l, 5);
            end
        end
    endtask

endmodule
