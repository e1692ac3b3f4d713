// Charge filter of one lane. The charge read at edge n + 4 is updated
// with the group's raw sum, either loaded (load turn, pending top-up event or
// a step beyond the threshold) or moved by (S - q) >> FILTER_SHIFT, and the new
// word goes to the charge bank's port B at edge n + 5. The new charges written
// over a turn are summed for the RLS observation, which is formed when the next
// turn's first group reaches the write stage.
module bge_charge_tracker (
    input  logic        clk,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        running,
    input  logic [3:0]  filter_shift,
    input  logic [10:0] step_threshold,
    input  logic        inject_valid,
    input  logic [8:0]  inject_group,
    input  logic        entry_active,
    input  logic [8:0]  entry_index,
    input  logic        group_read,
    input  logic        group_start,
    input  logic        group_load_turn,
    input  logic        group_write,
    input  logic [11:0] group_sum,
    input  logic [18:0] stored_charge,
    output logic [31:0] new_word,
    input  logic [18:0] written_charge,
    output logic        tap_valid,
    output logic        obs_valid,
    output logic        obs_ok,
    output logic [27:0] obs_qsum
);

    // Pending top-up event
    // The mark is tested as a group enters the lane, and the result travels
    // with the group to the update. inject_valid is high while the group
    // driven with the event enters, so the mark reaches only later groups.
    // The first active group of the bucket spends the mark even when a stop
    // drops its write, because the lane then starts with a load turn.
    // The mark is on the ungated clock: its compare with the tracker's index
    // draws it towards the slot tracker in placement, which left lanes 0
    // and 1 with gated flops 1,300 um from the rest of their trees.
    logic       pending_valid;
    logic [8:0] pending_group;
    logic       pending_match;
    logic       pending_s2;
    logic       pending_s3;
    logic       pending_s4;

    assign pending_match = pending_valid & (entry_index == pending_group);

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (inject_valid) begin
            pending_valid <= 1'b1;
        end else if (entry_active & pending_match) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (inject_valid) begin
            pending_group <= inject_group;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_s2 <= 1'b0;
            pending_s3 <= 1'b0;
            pending_s4 <= 1'b0;
        end else begin
            pending_s2 <= pending_match;
            pending_s3 <= pending_s2;
            pending_s4 <= pending_s3;
        end
    end

    // Filter
    // The word read at edge n + 4 comes from the DOUT capture flops, so every
    // carry chain behind them is a prefix tree: the mapped default adders
    // ripple here and missed 8.4 ns by 0.9 ns after placement. The step test
    // |target - q| > T compares q with target - T and target + T, which come
    // from flops alone and are ready beside the word, instead of negating the
    // difference after it.
    function automatic logic [20:0] prefix_add(input logic [20:0] x, input logic [20:0] y,
                                               input logic carry_in);
        logic [20:0] generate_bits;
        logic [20:0] propagate_bits;
        generate_bits    = x & y;
        propagate_bits   = x ^ y;
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
        for (int span = 1; span < 21; span = span * 2) begin
            for (int bit_index = 20; bit_index >= span; bit_index--) begin
                generate_bits[bit_index]  = generate_bits[bit_index]
                                          | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
                propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
            end
        end
        return (x ^ y) ^ {generate_bits[19:0], carry_in};
    endfunction

    logic [18:0]        target;
    logic [20:0]        target_wide;
    logic [20:0]        stored_wide;
    logic [20:0]        bound_wide;
    logic [20:0]        target_low;
    logic [20:0]        target_high;
    logic               step;
    logic [20:0]        delta;
    logic [3:0]         filter_amount;
    logic signed [20:0] filter_move;
    logic [18:0]        filtered;
    logic               load;

    assign target      = group_sum[11] ? 19'd0 : {group_sum[10:0], 8'd0};
    assign target_wide = {2'b00, target};
    assign stored_wide = {2'b00, stored_charge};
    assign bound_wide  = {2'b00, step_threshold, 8'd0};

    // target - T and target + T, both within (-2^20, 2^20)
    assign target_low  = prefix_add(target_wide, ~bound_wide, 1'b1);
    assign target_high = prefix_add(target_wide, bound_wide, 1'b0);

    // target - q > T when q - (target - T) < 0, and q - target > T when
    // (target + T) - q < 0
    assign step = prefix_add(stored_wide, ~target_low, 1'b1)[20]
                | prefix_add(target_high, ~stored_wide, 1'b1)[20];

    assign delta         = prefix_add(target_wide, ~stored_wide, 1'b1);
    assign filter_amount = (filter_shift > 4'd8) ? 4'd8 : filter_shift;
    assign filter_move   = signed'(delta) >>> filter_amount;
    assign filtered      = prefix_add(stored_wide, filter_move, 1'b0)[18:0];
    assign load          = group_load_turn | pending_s4 | step;

    assign new_word = {group_sum, load ? target : filtered, load};

    // Write stage view for the observation
    logic read_s5;
    logic start_s5;
    logic load_turn_s5;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_s5      <= 1'b0;
            start_s5     <= 1'b0;
            load_turn_s5 <= 1'b0;
            tap_valid    <= 1'b0;
        end else begin
            read_s5      <= group_read;
            start_s5     <= group_start;
            load_turn_s5 <= group_load_turn;
            tap_valid    <= group_write;
        end
    end

    // Turn charge sum and observation
    // A turn is clean when every group of it was written and it was not the
    // load turn. The sum is handed over when the next turn's first group passes.
    logic [27:0] turn_sum;
    logic        turn_clean;
    logic [27:0] written_term;

    assign written_term = tap_valid ? 28'(written_charge) : 28'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn_sum   <= '0;
            turn_clean <= 1'b0;
            obs_valid  <= 1'b0;
            obs_ok     <= 1'b0;
            obs_qsum   <= '0;
        end else begin
            obs_valid <= read_s5 & start_s5;
            if (read_s5 & start_s5) begin
                obs_ok     <= turn_clean;
                obs_qsum   <= turn_sum;
                turn_sum   <= written_term;
                turn_clean <= running & tap_valid & ~load_turn_s5;
            end else begin
                turn_sum <= turn_sum + written_term;
                if (!running || (read_s5 && !tap_valid)) begin
                    turn_clean <= 1'b0;
                end
            end
        end
    end

endmodule
