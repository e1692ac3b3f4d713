// Register block. An AXI4-Lite slave on cfg_clk that serves one transfer at a
// time: registers are answered at once, bank words go to the lane through a
// toggle handshake, and RLS state halves are staged here and go to the engine
// as whole 64-bit words. Every flop that the core reads is reset from the cfg
// reset, and the request toggles follow the core reset as well.
module bge_axi_regs (
    input  logic         cfg_clk,
    input  logic         rst_n,
    input  logic         core_in_reset,

    // AXI4-Lite slave, address bits [1:0] ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic         cfg_irq,

    // Configuration
    output logic [3:0]   lane_enable,
    output logic         rls_enable,
    output logic [9:0]   turn_groups_setting,
    output logic [3:0]   filter_shift,
    output logic [10:0]  step_threshold,
    output logic [20:0]  beam_min,
    output logic [10:0]  q_lo,
    output logic [10:0]  q_hi,
    output logic [15:0]  slope,
    output logic [3:0]   lambda_shift,
    output logic [7:0]   update_interval,
    output logic [4:0]   x_shift,
    output logic [10:0]  x_ref,
    output logic [20:0]  mean_scale,
    output logic [30:0]  pilot_gain,
    output logic [15:0]  pilot_min,
    output logic [31:0]  p_max,
    output logic [31:0]  p0,
    output logic [31:0]  g_min,

    // Status, counters and events from the core
    input  logic         locked,
    input  logic [3:0]   lane_running,
    input  logic         rls_busy,
    input  logic [1:0]   rls_channel,
    input  logic [9:0]   turn_groups,
    input  logic [15:0]  lock_losses,
    input  logic [15:0]  rounds_done_count,
    input  logic [15:0]  rounds_skipped_count,
    input  logic         lock_lost,
    input  logic         lock_acquired,
    input  logic         round_done,
    input  logic         round_skipped,
    input  logic         channel_restarted,
    input  logic [3:0]   stopped_event,
    input  logic         pos_clip,

    // Bank access, a toggle for each lane and one set of fields
    output logic [3:0]   bank_req_toggle,
    output logic         bank_req_write,
    output logic         bank_req_gain,
    output logic [8:0]   bank_req_addr,
    output logic [31:0]  bank_req_wdata,
    output logic [3:0]   bank_req_wstrb,
    input  logic [3:0]   bank_ack_toggle,
    input  logic [3:0]   bank_ack_error,
    input  logic [127:0] bank_ack_rdata,

    // RLS state access
    output logic         state_req_toggle,
    output logic         state_req_write,
    output logic         state_req_high_only,
    output logic [5:0]   state_req_addr,
    output logic [63:0]  state_req_wdata,
    input  logic         state_ack_toggle,
    input  logic [63:0]  state_ack_rdata
);

    localparam logic [31:0] ID_VALUE  = 32'h4247_4503;
    localparam logic [1:0]  RESP_OKAY = 2'b00;
    localparam logic [1:0]  RESP_ERR  = 2'b10;

    // Register word addresses (byte address / 4)
    localparam logic [7:0] REG_ID             = 8'h00;
    localparam logic [7:0] REG_CONTROL        = 8'h01;
    localparam logic [7:0] REG_TURN_GROUPS    = 8'h02;
    localparam logic [7:0] REG_CHARGE_FILTER  = 8'h03;
    localparam logic [7:0] REG_BEAM_MIN       = 8'h04;
    localparam logic [7:0] REG_SCALE_LIMITS   = 8'h05;
    localparam logic [7:0] REG_SCALE_SLOPE    = 8'h06;
    localparam logic [7:0] REG_RLS_CONTROL    = 8'h08;
    localparam logic [7:0] REG_RLS_X_REF      = 8'h09;
    localparam logic [7:0] REG_RLS_MEAN_SCALE = 8'h0A;
    localparam logic [7:0] REG_RLS_PILOT_GAIN = 8'h0B;
    localparam logic [7:0] REG_RLS_PILOT_MIN  = 8'h0C;
    localparam logic [7:0] REG_RLS_P_MAX      = 8'h0D;
    localparam logic [7:0] REG_RLS_P0         = 8'h0E;
    localparam logic [7:0] REG_RLS_G_MIN      = 8'h0F;
    localparam logic [7:0] REG_STATUS         = 8'h10;
    localparam logic [7:0] REG_IRQ_STATUS     = 8'h11;
    localparam logic [7:0] REG_IRQ_ENABLE     = 8'h12;
    localparam logic [7:0] REG_LOCK_LOSSES    = 8'h13;
    localparam logic [7:0] REG_RLS_ROUNDS     = 8'h14;

    // IRQ bits that exist
    localparam logic [11:0] IRQ_MASK = 12'hF3F;

    typedef enum logic [2:0] {
        IDLE,
        WRITE_ACCEPT,
        READ_ACCEPT,
        EXECUTE,
        BANK_WAIT,
        STATE_WAIT,
        RESPOND
    } bus_state_t;

    bus_state_t bus_state;

    // Transfer held for the whole access
    logic        transfer_write;
    logic [15:2] transfer_addr;
    logic [31:0] transfer_wdata;
    logic [3:0]  transfer_wstrb;

    // RLS state staging
    logic        held_valid;
    logic [5:0]  held_word;
    logic [31:0] held_low;
    logic [3:0]  held_strobe;
    logic        latched_valid;
    logic [5:0]  latched_word;
    logic [31:0] latched_high;

    // Address decode
    logic       write_core_backed;
    logic       read_core_backed;
    logic       core_backed;
    logic       register_space;
    logic       state_space;
    logic       bank_space;
    logic [1:0] bank_lane;
    logic [5:0] state_word;
    logic       state_high;
    logic       full_strobe;
    logic       held_match;
    logic       latch_match;

    assign write_core_backed = (s_axi_awaddr[15:10] != 6'd0);
    assign read_core_backed  = (s_axi_araddr[15:10] != 6'd0);
    assign core_backed       = (transfer_addr[15:10] != 6'd0);
    assign register_space    = !core_backed;
    assign state_space       = (transfer_addr[15:9] == 7'b0000_010);
    assign bank_space        = (transfer_addr[15:13] == 3'b010) || (transfer_addr[15:13] == 3'b100);
    assign bank_lane         = transfer_addr[12:11];
    assign state_word        = transfer_addr[8:3];
    assign state_high        = transfer_addr[2];
    assign full_strobe       = (transfer_wstrb == 4'hF);
    assign held_match        = held_valid && (held_word == state_word);
    assign latch_match       = latched_valid && (latched_word == state_word);

    // Register read mux
    logic [31:0] register_value;
    logic        register_hit;
    logic [11:0] irq_status;
    logic [11:0] irq_enable;

    always_comb begin
        register_hit   = 1'b1;
        register_value = '0;
        case (transfer_addr[9:2])
            REG_ID:             register_value = ID_VALUE;
            REG_CONTROL:        register_value = {27'd0, rls_enable, lane_enable};
            REG_TURN_GROUPS:    register_value = {22'd0, turn_groups_setting};
            REG_CHARGE_FILTER:  register_value = {5'd0, step_threshold, 12'd0, filter_shift};
            REG_BEAM_MIN:       register_value = {11'd0, beam_min};
            REG_SCALE_LIMITS:   register_value = {5'd0, q_hi, 5'd0, q_lo};
            REG_SCALE_SLOPE:    register_value = {16'd0, slope};
            REG_RLS_CONTROL:    register_value = {11'd0, x_shift, update_interval, 4'd0, lambda_shift};
            REG_RLS_X_REF:      register_value = {21'd0, x_ref};
            REG_RLS_MEAN_SCALE: register_value = {11'd0, mean_scale};
            REG_RLS_PILOT_GAIN: register_value = {1'b0, pilot_gain};
            REG_RLS_PILOT_MIN:  register_value = {16'd0, pilot_min};
            REG_RLS_P_MAX:      register_value = p_max;
            REG_RLS_P0:         register_value = p0;
            REG_RLS_G_MIN:      register_value = g_min;
            REG_STATUS:         register_value = {6'd0, turn_groups, 5'd0, rls_channel, rls_busy, lane_running, 3'd0, locked};
            REG_IRQ_STATUS:     register_value = {20'd0, irq_status};
            REG_IRQ_ENABLE:     register_value = {20'd0, irq_enable};
            REG_LOCK_LOSSES:    register_value = {16'd0, lock_losses};
            REG_RLS_ROUNDS:     register_value = {rounds_skipped_count, rounds_done_count};
            default:            register_hit = 1'b0;
        endcase
    end

    // Byte merges for the state halves
    function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word, input logic [3:0] strobe);
        logic [31:0] merged;
        for (int i = 0; i < 4; i++) begin
            merged[8*i +: 8] = strobe[i] ? new_word[8*i +: 8] : old_word[8*i +: 8];
        end
        return merged;
    endfunction

    // Transfer step: finish now, or send a request to a lane or the engine
    logic        finish;
    logic        finish_error;
    logic [31:0] finish_rdata;
    logic        register_write;
    logic        bank_issue;
    logic        state_issue;
    logic        state_issue_write;
    logic        state_issue_high_only;
    logic        stage_low;
    logic        held_take;
    logic        latch_fill;
    logic        merge_read;
    logic        bank_acked;
    logic        state_acked;
    logic [31:0] lane_rdata;

    assign lane_rdata  = bank_ack_rdata[32*bank_lane +: 32];
    assign bank_acked  = (bank_ack_toggle[bank_lane] == bank_req_toggle[bank_lane]);
    assign state_acked = (state_ack_toggle == state_req_toggle);

    always_comb begin
        finish                = 1'b0;
        finish_error          = 1'b0;
        finish_rdata          = '0;
        register_write        = 1'b0;
        bank_issue            = 1'b0;
        state_issue           = 1'b0;
        state_issue_write     = 1'b0;
        state_issue_high_only = 1'b0;
        stage_low             = 1'b0;
        held_take             = 1'b0;
        latch_fill            = 1'b0;
        merge_read            = 1'b0;

        case (bus_state)
            EXECUTE: begin
                if (core_backed && core_in_reset) begin
                    finish       = 1'b1;
                    finish_error = 1'b1;
                end else if (register_space) begin
                    finish = 1'b1;
                    if (!register_hit || (transfer_write && !full_strobe)) begin
                        finish_error = 1'b1;
                    end else if (transfer_write) begin
                        register_write = 1'b1;
                    end else begin
                        finish_rdata = register_value;
                    end
                end else if (bank_space) begin
                    bank_issue = 1'b1;
                end else if (state_space && transfer_write && !state_high) begin
                    finish    = 1'b1;
                    stage_low = 1'b1;
                end else if (state_space && transfer_write) begin
                    // Bytes left out by either strobe need the SRAM word first
                    state_issue = 1'b1;
                    if (full_strobe && (!held_match || (held_strobe == 4'hF))) begin
                        state_issue_write     = 1'b1;
                        state_issue_high_only = !held_match;
                        held_take             = held_match;
                    end
                end else if (state_space && state_high && latch_match) begin
                    finish       = 1'b1;
                    finish_rdata = latched_high;
                end else if (state_space) begin
                    state_issue = 1'b1;
                end else begin
                    finish       = 1'b1;
                    finish_error = 1'b1;
                end
            end

            BANK_WAIT: begin
                if (core_in_reset) begin
                    finish       = 1'b1;
                    finish_error = 1'b1;
                end else if (bank_acked) begin
                    finish       = 1'b1;
                    finish_error = bank_ack_error[bank_lane];
                    if (!transfer_write && !bank_ack_error[bank_lane]) begin
                        finish_rdata = lane_rdata;
                    end
                end
            end

            STATE_WAIT: begin
                if (core_in_reset) begin
                    finish       = 1'b1;
                    finish_error = 1'b1;
                end else if (state_acked && (state_req_write || !transfer_write)) begin
                    finish       = 1'b1;
                    latch_fill   = !transfer_write && !state_high;
                    finish_rdata = state_high ? state_ack_rdata[63:32] : state_ack_rdata[31:0];
                    if (transfer_write) begin
                        finish_rdata = '0;
                    end
                end else if (state_acked) begin
                    // Read half of a read-modify-write, the write follows
                    merge_read            = 1'b1;
                    state_issue           = 1'b1;
                    state_issue_write     = 1'b1;
                    state_issue_high_only = !held_match;
                    held_take             = held_match;
                end
            end

            default: begin
            end
        endcase
    end

    // Bus state and AXI flops
    always_ff @(posedge cfg_clk) begin
        if (!rst_n) begin
            bus_state      <= IDLE;
            s_axi_awready  <= 1'b0;
            s_axi_wready   <= 1'b0;
            s_axi_arready  <= 1'b0;
            s_axi_bvalid   <= 1'b0;
            s_axi_bresp    <= RESP_OKAY;
            s_axi_rvalid   <= 1'b0;
            s_axi_rresp    <= RESP_OKAY;
            s_axi_rdata    <= '0;
            transfer_write <= 1'b0;
            transfer_addr  <= '0;
            transfer_wdata <= '0;
            transfer_wstrb <= '0;
        end else begin
            case (bus_state)
                IDLE: begin
                    // A write waiting on a core reset also holds back reads
                    if (s_axi_awvalid && s_axi_wvalid) begin
                        if (!(write_core_backed && core_in_reset)) begin
                            s_axi_awready <= 1'b1;
                            s_axi_wready  <= 1'b1;
                            bus_state     <= WRITE_ACCEPT;
                        end
                    end else if (s_axi_arvalid && !(read_core_backed && core_in_reset)) begin
                        s_axi_arready <= 1'b1;
                        bus_state     <= READ_ACCEPT;
                    end
                end

                // The readies are high all through these two states, so the
                // valids alone decide the handshake. A master that drops them
                // in its reset has sent nothing, and we go back to IDLE.
                WRITE_ACCEPT: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready  <= 1'b0;
                    if (s_axi_awvalid && s_axi_wvalid) begin
                        transfer_write <= 1'b1;
                        transfer_addr  <= s_axi_awaddr[15:2];
                        transfer_wdata <= s_axi_wdata;
                        transfer_wstrb <= s_axi_wstrb;
                        bus_state      <= EXECUTE;
                    end else begin
                        bus_state <= IDLE;
                    end
                end

                READ_ACCEPT: begin
                    s_axi_arready <= 1'b0;
                    if (s_axi_arvalid) begin
                        transfer_write <= 1'b0;
                        transfer_addr  <= s_axi_araddr[15:2];
                        bus_state      <= EXECUTE;
                    end else begin
                        bus_state <= IDLE;
                    end
                end

                EXECUTE,
                BANK_WAIT,
                STATE_WAIT: begin
                    if (merge_read) begin
                        transfer_wdata <= merge_bytes(state_ack_rdata[63:32], transfer_wdata, transfer_wstrb);
                    end
                    if (bank_issue) begin
                        bus_state <= BANK_WAIT;
                    end else if (state_issue) begin
                        bus_state <= STATE_WAIT;
                    end else if (finish && transfer_write) begin
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp  <= finish_error ? RESP_ERR : RESP_OKAY;
                        bus_state    <= RESPOND;
                    end else if (finish) begin
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp  <= finish_error ? RESP_ERR : RESP_OKAY;
                        s_axi_rdata  <= finish_rdata;
                        bus_state    <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (s_axi_bvalid && s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        bus_state    <= IDLE;
                    end
                    if (s_axi_rvalid && s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        bus_state    <= IDLE;
                    end
                end

                default: begin
                    bus_state <= IDLE;
                end
            endcase
        end
    end

    // Requests to the core
    always_ff @(posedge cfg_clk) begin
        if (!rst_n) begin
            bank_req_toggle     <= '0;
            state_req_toggle    <= 1'b0;
            state_req_write     <= 1'b0;
            state_req_high_only <= 1'b0;
        end else if (core_in_reset) begin
            // The core side clears its ack toggles on every core reset, so ours follow
            bank_req_toggle  <= '0;
            state_req_toggle <= 1'b0;
        end else begin
            if (bank_issue) begin
                bank_req_toggle[bank_lane] <= !bank_req_toggle[bank_lane];
            end
            if (state_issue) begin
                state_req_toggle    <= !state_req_toggle;
                state_req_write     <= state_issue_write;
                state_req_high_only <= state_issue_high_only;
            end
        end
    end

    assign bank_req_write  = transfer_write;
    assign bank_req_gain   = transfer_addr[15];
    assign bank_req_addr   = transfer_addr[10:2];
    assign bank_req_wdata  = transfer_wdata;
    assign bank_req_wstrb  = transfer_wstrb;
    assign state_req_addr  = state_word;
    assign state_req_wdata = {transfer_wdata, held_low};

    // State staging and the high-half latch
    always_ff @(posedge cfg_clk) begin
        if (!rst_n) begin
            held_valid    <= 1'b0;
            held_word     <= '0;
            held_low      <= '0;
            held_strobe   <= '0;
            latched_valid <= 1'b0;
            latched_word  <= '0;
            latched_high  <= '0;
        end else if (core_in_reset) begin
            held_valid    <= 1'b0;
            latched_valid <= 1'b0;
        end else begin
            if (stage_low) begin
                held_valid  <= 1'b1;
                held_word   <= state_word;
                held_low    <= transfer_wdata;
                held_strobe <= transfer_wstrb;
            end
            if (merge_read && held_match) begin
                held_low <= merge_bytes(state_ack_rdata[31:0], held_low, held_strobe);
            end
            if (held_take) begin
                held_valid <= 1'b0;
            end

            // Only the state access right after a low-half read may use the latch
            if ((bus_state == EXECUTE) && state_space) begin
                latched_valid <= 1'b0;
            end
            if (latch_fill) begin
                latched_valid <= 1'b1;
                latched_word  <= state_word;
                latched_high  <= state_ack_rdata[63:32];
            end
        end
    end

    // Configuration registers
    logic [9:0] turn_groups_clamped;

    always_comb begin
        turn_groups_clamped = transfer_wdata[9:0];
        if (transfer_wdata[9:0] < 10'd16) begin
            turn_groups_clamped = 10'd16;
        end else if (transfer_wdata[9:0] > 10'd512) begin
            turn_groups_clamped = 10'd512;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!rst_n) begin
            lane_enable         <= 4'd0;
            rls_enable          <= 1'b0;
            turn_groups_setting <= 10'd512;
            filter_shift        <= 4'd4;
            step_threshold      <= 11'd256;
            beam_min            <= 21'd256;
            q_lo                <= 11'd16;
            q_hi                <= 11'd256;
            slope               <= 16'd272;
            lambda_shift        <= 4'd8;
            update_interval     <= 8'd4;
            x_shift             <= 5'd6;
            x_ref               <= 11'd1024;
            mean_scale          <= 21'd32768;
            pilot_gain          <= 31'd262144;
            pilot_min           <= 16'd1024;
            p_max               <= 32'h1000_0000;
            p0                  <= 32'h0400_0000;
            g_min               <= 32'h0080_0000;
            irq_enable          <= '0;
        end else if (register_write) begin
            case (transfer_addr[9:2])
                REG_CONTROL: begin
                    lane_enable <= transfer_wdata[3:0];
                    rls_enable  <= transfer_wdata[4];
                end
                REG_TURN_GROUPS: begin
                    turn_groups_setting <= turn_groups_clamped;
                end
                REG_CHARGE_FILTER: begin
                    filter_shift   <= transfer_wdata[3:0];
                    step_threshold <= transfer_wdata[26:16];
                end
                REG_BEAM_MIN: begin
                    beam_min <= transfer_wdata[20:0];
                end
                REG_SCALE_LIMITS: begin
                    q_lo <= transfer_wdata[10:0];
                    q_hi <= transfer_wdata[26:16];
                end
                REG_SCALE_SLOPE: begin
                    slope <= transfer_wdata[15:0];
                end
                REG_RLS_CONTROL: begin
                    lambda_shift    <= (transfer_wdata[3:0] == 4'd0) ? 4'd1 : transfer_wdata[3:0];
                    update_interval <= transfer_wdata[15:8];
                    x_shift         <= transfer_wdata[20:16];
                end
                REG_RLS_X_REF: begin
                    x_ref <= transfer_wdata[10:0];
                end
                REG_RLS_MEAN_SCALE: begin
                    mean_scale <= transfer_wdata[20:0];
                end
                REG_RLS_PILOT_GAIN: begin
                    pilot_gain <= transfer_wdata[30:0];
                end
                REG_RLS_PILOT_MIN: begin
                    pilot_min <= transfer_wdata[15:0];
                end
                REG_RLS_P_MAX: begin
                    p_max <= transfer_wdata;
                end
                REG_RLS_P0: begin
                    p0 <= transfer_wdata;
                end
                REG_RLS_G_MIN: begin
                    g_min <= (transfer_wdata[30:0] == 31'd0) ? 32'd1 : {1'b0, transfer_wdata[30:0]};
                end
                REG_IRQ_ENABLE: begin
                    irq_enable <= transfer_wdata[11:0] & IRQ_MASK;
                end
                default: begin
                end
            endcase
        end
    end

    // Interrupts. An event in the cycle of a W1C write of its bit wins.
    logic [11:0] irq_events;
    logic [11:0] irq_clear;
    logic [11:0] irq_status_next;
    logic [11:0] irq_enable_next;

    assign irq_events = {stopped_event, 2'd0, pos_clip, channel_restarted, round_skipped, round_done, lock_acquired, lock_lost};
    assign irq_clear  = (register_write && (transfer_addr[9:2] == REG_IRQ_STATUS)) ? transfer_wdata[11:0] : 12'd0;

    assign irq_status_next = ((irq_status & ~irq_clear) | irq_events) & IRQ_MASK;
    assign irq_enable_next = (register_write && (transfer_addr[9:2] == REG_IRQ_ENABLE)) ? (transfer_wdata[11:0] & IRQ_MASK) : irq_enable;

    always_ff @(posedge cfg_clk) begin
        if (!rst_n) begin
            irq_status <= '0;
            cfg_irq    <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            cfg_irq    <= |(irq_status_next & irq_enable_next);
        end
    end

endmodule
