// One lane of the equalizer: position, gain and offset, charge tracking and
// loop-gain scale for the buckets of one ADC channel, one group a cycle, with
// group n captured at edge n and its result registered at edge n + 9.
// Input registers, beam monitor, lane control, gate enable and output mask run
// on core_clk, and everything else on the lane's gated clock.
// The charge bank is clocked at edge n + 3 from a lane address flop loaded at
// n + 2, so every SRAM pin stays on a lane flop while port A is shared with
// the access port, and the gain bank is read two edges later, when the
// position needs its word.
module bge_lane (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        handshake_rst_n,
    input  logic        test_mode,
    input  logic [11:0] smp_diff,
    input  logic [11:0] smp_sum,
    input  logic [15:0] smp_pilot,
    input  logic        group_valid,
    input  logic        group_marker,
    input  logic [8:0]  group_index,
    input  logic        group_locked,
    input  logic [9:0]  turn_groups,
    input  logic        inject_valid,
    input  logic [8:0]  inject_group,
    input  logic        lane_enable,
    input  logic [20:0] beam_min,
    input  logic [3:0]  filter_shift,
    input  logic [10:0] step_threshold,
    input  logic [10:0] q_lo,
    input  logic [10:0] q_hi,
    input  logic [15:0] slope,
    output logic [15:0] fb_pos,
    output logic [7:0]  fb_scale,
    output logic        clip_event,
    output logic        running,
    output logic        stopped_event,
    output logic        tap_valid,
    output logic [8:0]  tap_group,
    output logic [18:0] tap_q,
    output logic        obs_valid,
    output logic        obs_ok,
    output logic [27:0] obs_qsum,
    output logic [15:0] obs_pilot,
    input  logic        gain_wr_req,
    input  logic [8:0]  gain_wr_group,
    input  logic [15:0] gain_wr_gain,
    output logic        gain_wr_ack,
    input  logic        bank_req_toggle,
    input  logic        bank_req_write,
    input  logic        bank_req_gain,
    input  logic [8:0]  bank_req_addr,
    input  logic [31:0] bank_req_wdata,
    input  logic [3:0]  bank_req_wstrb,
    output logic        bank_ack_toggle,
    output logic        bank_ack_error,
    output logic [31:0] bank_ack_rdata
);

    localparam int DRAIN_CYCLES = 12;

    // Input registers, ungated
    // Data flops of the lane carry no reset. Each one is either overwritten
    // during the reset, which lasts longer than the pipeline, or read only
    // together with a reset flag (group tags, SRAM enables, tap_valid).
    logic [11:0] diff_s0;
    logic [11:0] sum_s0;
    logic [11:0] sum_s1;

    always_ff @(posedge core_clk) begin
        diff_s0 <= smp_diff;
        sum_s0  <= smp_sum;
        sum_s1  <= sum_s0;
    end

    // Beam monitor
    // sum_s1 lines up with the tracker's flags for the same group.
    logic [10:0] beam_term;
    logic [21:0] beam_next;
    logic [20:0] beam_sum;
    logic        beam_present;

    assign beam_term = sum_s1[11] ? 11'd0 : sum_s1[10:0];
    assign beam_next = {1'b0, beam_sum} + 22'(beam_term);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            beam_sum     <= '0;
            beam_present <= 1'b0;
        end else begin
            if (group_valid && group_marker) begin
                beam_present <= beam_sum >= beam_min;
                beam_sum     <= 21'(beam_term);
            end else if (group_valid) begin
                beam_sum <= beam_next[21] ? '1 : beam_next[20:0];
            end
            if (inject_valid) begin
                beam_present <= 1'b1;
            end
        end
    end

    // Run and stop
    // A group enters the gated pipeline only when the gate already clocked
    // its first stage (warm) and the lane was running in the cycle before,
    // so the first marker after a start that can open the load turn is the
    // next turn's.
    logic       locked_level;
    logic       run_now;
    logic       running_q;
    logic       warm;
    logic       take;
    logic       stop_now;
    logic       turn_active;
    logic       load_turn;
    logic [3:0] drain_count;
    logic       stop_seen;
    logic       stopped_pulse;
    logic       gate_enable_q;
    logic       output_open;
    logic       read_s1;
    logic       start_s1;
    logic       active_s1;
    logic       load_s1;
    logic       access_pending;

    assign run_now  = lane_enable & beam_present & (group_valid ? group_locked : locked_level);
    assign take     = run_now & running_q & warm;
    assign stop_now = running_q & ~run_now;

    assign read_s1   = take & group_valid;
    assign start_s1  = read_s1 & (group_index == 9'd0);
    assign active_s1 = read_s1 & (turn_active | start_s1);
    assign load_s1   = active_s1 & (start_s1 ? ~turn_active : load_turn);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            locked_level  <= 1'b0;
            running_q     <= 1'b0;
            warm          <= 1'b0;
            turn_active   <= 1'b0;
            load_turn     <= 1'b0;
            drain_count   <= '0;
            stop_seen     <= 1'b0;
            stopped_pulse <= 1'b0;
            output_open   <= 1'b0;
        end else begin
            if (group_valid) begin
                locked_level <= group_locked;
            end
            running_q <= run_now;
            warm      <= gate_enable_q;
            if (!take) begin
                turn_active <= 1'b0;
                load_turn   <= 1'b0;
            end else if (start_s1) begin
                turn_active <= 1'b1;
                load_turn   <= ~turn_active;
            end
            if (stop_now) begin
                drain_count <= 4'(DRAIN_CYCLES);
            end else if (drain_count != 4'd0) begin
                drain_count <= drain_count - 4'd1;
            end
            stop_seen     <= stop_now;
            stopped_pulse <= stop_now | stop_seen;
            output_open   <= running_q;
        end
    end

    assign running       = running_q;
    assign stopped_event = stopped_pulse;

    // Gate enable, held open through either reset
    always_ff @(posedge core_clk) begin
        if (!handshake_rst_n) begin
            gate_enable_q <= 1'b1;
        end else begin
            gate_enable_q <= run_now | running_q | (drain_count != 4'd0) | access_pending | gain_wr_req;
        end
    end

    logic lane_clk;

    bge_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (gate_enable_q),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
    );

    // Group tags, gated from here on
    logic       start_s2;
    logic       active_s2;
    logic       load_s2;
    logic       read_s3;
    logic       start_s3;
    logic       active_s3;
    logic       load_s3;
    logic [8:0] index_s3;
    logic       read_s4;
    logic       start_s4;
    logic       active_s4;
    logic       load_s4;
    logic [8:0] index_s4;
    logic       active_s5;
    logic       active_s6;
    logic       active_s7;
    logic       active_s8;
    logic [11:0] sum_s2;
    logic [11:0] sum_s3;
    logic [11:0] sum_s4;

    // Port A pins
    logic       read_s2;
    logic [8:0] charge_a_addr;
    logic       charge_a_enable;
    logic [8:0] gain_a_addr;
    logic       gain_a_enable;

    always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
            start_s2  <= 1'b0;
            active_s2 <= 1'b0;
            load_s2   <= 1'b0;
            read_s3   <= 1'b0;
            start_s3  <= 1'b0;
            active_s3 <= 1'b0;
            load_s3   <= 1'b0;
            read_s4   <= 1'b0;
            start_s4  <= 1'b0;
            active_s4 <= 1'b0;
            load_s4   <= 1'b0;
            active_s5 <= 1'b0;
            active_s6 <= 1'b0;
            active_s7 <= 1'b0;
            active_s8 <= 1'b0;
        end else begin
            start_s2  <= start_s1;
            active_s2 <= active_s1;
            load_s2   <= load_s1;
            read_s3   <= read_s2;
            start_s3  <= start_s2;
            active_s3 <= active_s2;
            load_s3   <= load_s2;
            read_s4   <= read_s3;
            start_s4  <= start_s3;
            active_s4 <= active_s3;
            load_s4   <= load_s3;
            active_s5 <= active_s4;
            active_s6 <= active_s5;
            active_s7 <= active_s6;
            active_s8 <= active_s7;

            // Clear the tags on a stop, so that the groups in flight neither
            // show nor write if the lane starts again before they leave.
            if (stop_now) begin
                active_s2 <= 1'b0;
                active_s3 <= 1'b0;
                active_s4 <= 1'b0;
                active_s5 <= 1'b0;
                active_s6 <= 1'b0;
                active_s7 <= 1'b0;
                active_s8 <= 1'b0;
            end
        end
    end

    always_ff @(posedge lane_clk) begin
        index_s3 <= charge_a_addr;
        index_s4 <= index_s3;
        sum_s2   <= sum_s1;
        sum_s3   <= sum_s2;
        sum_s4   <= sum_s3;
    end

    // Bank access decisions
    // The gain bank's port B waits one cycle when port A reads the same word
    // at the same edge. A running lane answers charge reads from its own
    // port-A read of the bucket and refuses charge writes.
    logic        ack_toggle;
    logic        access_wait;
    logic        access_idle;
    logic        gain_access;
    logic        gain_access_go;
    logic        gain_update_go;
    logic        charge_access;
    logic        charge_outside;
    logic        charge_refuse;
    logic        charge_from_pipe;
    logic        charge_write_go;
    logic        charge_read_go;
    logic        gain_read_s1;
    logic        gain_read_s2;
    logic        gain_read_s3;
    logic        access_s2;
    logic        access_s3;
    logic        access_s4;
    logic        write_s4;
    logic [31:0] charge_word_s4;
    logic [31:0] gain_word_s6;
    logic [31:0] charge_a_rdata;
    logic [31:0] gain_a_rdata;
    logic [31:0] gain_b_rdata;

    // The core side clears its acknowledge one edge before the register block
    // clears its request on a cfg reset alone, so the toggles differ for that
    // edge. The handshake reset masks the request, or the lane would repeat
    // the last access.
    assign access_pending = (bank_req_toggle ^ ack_toggle) & handshake_rst_n;
    assign access_idle    = access_pending & ~access_wait;

    assign gain_access    = access_idle & bank_req_gain;
    assign gain_access_go = gain_access & ~(read_s3 & (index_s3 == bank_req_addr));
    assign gain_update_go = gain_wr_req & ~gain_wr_ack & ~gain_access
                          & ~(read_s3 & (index_s3 == gain_wr_group));

    assign charge_access    = access_idle & ~bank_req_gain;
    assign charge_outside   = {1'b0, bank_req_addr} >= turn_groups;
    assign charge_refuse    = charge_access & running_q & (bank_req_write | charge_outside);
    assign charge_from_pipe = charge_access & running_q & ~bank_req_write & ~charge_outside
                            & read_s4 & (index_s4 == bank_req_addr);
    assign charge_write_go  = charge_access & ~running_q & bank_req_write;
    assign charge_read_go   = charge_access & ~running_q & ~bank_req_write;

    assign write_s4 = active_s4 & running_q;

    // Port A of the charge bank: group reads while running, access reads while stopped
    // Address, data and mask pins of both banks have no reset. The enables
    // are reset, so a reset still never starts an access.
    always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
            read_s2         <= 1'b0;
            charge_a_enable <= 1'b0;
        end else begin
            read_s2         <= read_s1;
            charge_a_enable <= read_s1 | charge_read_go;
        end
    end

    always_ff @(posedge lane_clk) begin
        charge_a_addr <= read_s1 ? group_index : bank_req_addr;
    end

    // Port A of the gain bank: group reads only
    always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
            gain_a_enable <= 1'b0;
        end else begin
            gain_a_enable <= read_s3;
        end
    end

    always_ff @(posedge lane_clk) begin
        gain_a_addr <= index_s3;
    end

    // DOUT capture
    // DOUT arrives less than a nanosecond before the edge, so these flops
    // must stay plain, with no reset, enable or select in front of them.
    logic [31:0] gain_b_word;

    always_ff @(posedge lane_clk) begin
        charge_word_s4 <= charge_a_rdata;
        gain_word_s6   <= gain_a_rdata;
        gain_b_word    <= gain_b_rdata;
    end

    // Charge filter
    logic [31:0] new_word;
    logic [31:0] charge_b_wdata;
    logic [8:0]  charge_b_addr;
    logic        charge_b_enable;
    logic [3:0]  charge_b_strobe;

    bge_charge_tracker u_charge_tracker (
        .clk             (lane_clk),
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .running         (running_q),
        .filter_shift    (filter_shift),
        .step_threshold  (step_threshold),
        .inject_valid    (inject_valid),
        .inject_group    (inject_group),
        .entry_active    (active_s1),
        .entry_index     (group_index),
        .group_read      (read_s4),
        .group_start     (start_s4),
        .group_load_turn (load_s4),
        .group_write     (write_s4),
        .group_sum       (sum_s4),
        .stored_charge   (charge_word_s4[19:1]),
        .new_word        (new_word),
        .written_charge  (charge_b_wdata[19:1]),
        .tap_valid       (tap_valid),
        .obs_valid       (obs_valid),
        .obs_ok          (obs_ok),
        .obs_qsum        (obs_qsum)
    );

    assign tap_group = charge_b_addr;
    assign tap_q     = charge_b_wdata[19:1];

    // Port B of the charge bank: filter writes while running, access writes while stopped
    always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
            charge_b_enable <= 1'b0;
        end else begin
            charge_b_enable <= write_s4 | charge_write_go;
        end
    end

    always_ff @(posedge lane_clk) begin
        charge_b_addr   <= charge_write_go ? bank_req_addr : index_s4;
        charge_b_wdata  <= charge_write_go ? bank_req_wdata : new_word;
        charge_b_strobe <= charge_write_go ? bank_req_wstrb : 4'hf;
    end

    // Port B of the gain bank: access first, then the RLS gain update
    logic        gain_b_enable;
    logic        gain_b_write;
    logic [8:0]  gain_b_addr;
    logic [31:0] gain_b_wdata;
    logic [3:0]  gain_b_strobe;

    always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
            gain_b_enable <= 1'b0;
            gain_b_write  <= 1'b0;
            gain_wr_ack   <= 1'b0;
        end else begin
            gain_b_enable <= gain_access_go | gain_update_go;
            gain_b_write  <= gain_access_go ? bank_req_write : 1'b1;
            gain_wr_ack   <= gain_update_go;
        end
    end

    always_ff @(posedge lane_clk) begin
        gain_b_addr   <= gain_access_go ? bank_req_addr : gain_wr_group;
        gain_b_wdata  <= {gain_access_go ? bank_req_wdata[31:16] : gain_wr_gain, bank_req_wdata[15:0]};
        gain_b_strobe <= gain_access_go ? bank_req_wstrb : 4'b1100;
    end

    // Banks
    bge_sram_2p512x32 u_charge_bank (
        .a_clk     (lane_clk),
        .a_enable  (charge_a_enable),
        .a_write   (1'b0),
        .a_addr    (charge_a_addr),
        .a_wdata   (32'd0),
        .a_wmask   (32'd0),
        .a_rdata   (charge_a_rdata),
        .b_clk     (lane_clk),
        .b_enable  (charge_b_enable),
        .b_write   (1'b1),
        .b_addr    (charge_b_addr),
        .b_wdata   (charge_b_wdata),
        .b_wmask   ({{8{charge_b_strobe[3]}}, {8{charge_b_strobe[2]}},
                     {8{charge_b_strobe[1]}}, {8{charge_b_strobe[0]}}}),
        .b_rdata   (),
        .test_mode (test_mode)
    );

    bge_sram_2p512x32 u_gain_bank (
        .a_clk     (lane_clk),
        .a_enable  (gain_a_enable),
        .a_write   (1'b0),
        .a_addr    (gain_a_addr),
        .a_wdata   (32'd0),
        .a_wmask   (32'd0),
        .a_rdata   (gain_a_rdata),
        .b_clk     (lane_clk),
        .b_enable  (gain_b_enable),
        .b_write   (gain_b_write),
        .b_addr    (gain_b_addr),
        .b_wdata   (gain_b_wdata),
        .b_wmask   ({{8{gain_b_strobe[3]}}, {8{gain_b_strobe[2]}},
                     {8{gain_b_strobe[1]}}, {8{gain_b_strobe[0]}}}),
        .b_rdata   (gain_b_rdata),
        .test_mode (test_mode)
    );

    // Access port, core side of the toggle handshake
    // A gain read is answered from gain_b_word, one edge after its capture.
    always_ff @(posedge lane_clk) begin
        if (!handshake_rst_n) begin
            ack_toggle      <= 1'b0;
            bank_ack_error  <= 1'b0;
            bank_ack_rdata  <= '0;
            access_wait     <= 1'b0;
            gain_read_s1    <= 1'b0;
            gain_read_s2    <= 1'b0;
            gain_read_s3    <= 1'b0;
            access_s2       <= 1'b0;
            access_s3       <= 1'b0;
            access_s4       <= 1'b0;
        end else begin
            gain_read_s1 <= gain_access_go & ~bank_req_write;
            gain_read_s2 <= gain_read_s1;
            gain_read_s3 <= gain_read_s2;
            access_s2    <= charge_read_go;
            access_s3    <= access_s2;
            access_s4    <= access_s3;

            if ((gain_access_go && !bank_req_write) || charge_read_go) begin
                access_wait <= 1'b1;
            end else if (gain_read_s3 || access_s4) begin
                access_wait <= 1'b0;
            end

            if ((gain_access_go && bank_req_write) || charge_write_go || charge_refuse
                || charge_from_pipe || gain_read_s3 || access_s4) begin
                ack_toggle     <= bank_req_toggle;
                bank_ack_error <= charge_refuse;
            end

            if (gain_read_s3) begin
                bank_ack_rdata <= gain_b_word;
            end else if (charge_from_pipe || access_s4) begin
                bank_ack_rdata <= charge_word_s4;
            end
        end
    end

    assign bank_ack_toggle = ack_toggle;

    // Pilot of the turn's first group, for the observation
    logic [15:0] pilot_s0;
    logic        expect_start;
    logic        expect_now;
    logic        last_of_turn;

    assign last_of_turn = {1'b0, group_index} == (turn_groups - 10'd1);
    assign expect_now   = group_valid ? last_of_turn : expect_start;

    always_ff @(posedge lane_clk) begin
        pilot_s0 <= smp_pilot;
    end

    always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
            expect_start <= 1'b0;
            obs_pilot    <= '0;
        end else begin
            if (group_valid) begin
                expect_start <= last_of_turn;
            end
            if (expect_now) begin
                obs_pilot <= pilot_s0;
            end
        end
    end

    // Position and scale
    logic [15:0] position_s8;
    logic        clipping_s7;
    logic [7:0]  scale_s8;

    bge_normalizer u_normalizer (
        .clk       (lane_clk),
        .diff      (diff_s0),
        .sum       (sum_s0),
        .gain_word (gain_word_s6),
        .position  (position_s8),
        .clipping  (clipping_s7)
    );

    bge_gain_scaler u_gain_scaler (
        .clk        (lane_clk),
        .charge_int (charge_b_wdata[19:9]),
        .q_lo       (q_lo),
        .q_hi       (q_hi),
        .slope      (slope),
        .scale      (scale_s8)
    );

    // Output registers and mask
    logic [15:0] position_s9;
    logic [7:0]  scale_s9;

    always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
            position_s9 <= '0;
            scale_s9    <= '0;
        end else begin
            position_s9 <= active_s8 ? position_s8 : 16'd0;
            scale_s9    <= active_s8 ? scale_s8 : 8'd0;
        end
    end

    assign fb_pos   = position_s9 & {16{output_open}};
    assign fb_scale = scale_s9 & {8{output_open}};

    // Clip flag beside the last two stages. clip_s8 needs no reset, because
    // active_s7 is cleared by the reset, which outlasts the pipeline.
    // clip_s9 takes the output mask's next value, so the event is high
    // exactly while fb_pos shows a clipped bucket at an open output.
    logic clip_s8;
    logic clip_s9;

    always_ff @(posedge lane_clk) begin
        clip_s8 <= active_s7 & clipping_s7;
        clip_s9 <= clip_s8 & rst_n & running_q;
    end

    assign clip_event = clip_s9;

endmodule
