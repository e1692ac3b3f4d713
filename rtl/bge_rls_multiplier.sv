// Pipelined signed 32x32 multiply-add for the RLS engine.
// An operation is issued by loading the operand registers. The Booth rows and
// the rounding constant are compressed to carry-save form, the next two stages
// add the rows in 32-bit halves and pick the scaled window, and the fourth adds
// c, saturating the scaled product first where it overflows. The result is a
// register, valid five edges after the issue and held for one cycle only.
module bge_rls_multiplier
    import bge_rls_pkg::*;
(
    input  logic        clk,
    input  logic        issue,
    input  logic [31:0] a,
    input  logic [31:0] b,
    input  logic [31:0] c,
    input  logic [1:0]  shift,
    input  logic        round,
    input  logic        sub,
    output logic [31:0] result
);

    localparam logic signed [31:0] MAX32 = 32'sh7FFF_FFFF;
    localparam logic signed [31:0] MIN32 = 32'sh8000_0000;

    // Operand registers
    logic signed [31:0] a_q;
    logic signed [31:0] b_q;
    logic [31:0]        c_q;
    logic [1:0]         shift_q;
    logic               round_q;
    logic               sub_q;

    // The pipeline carries no reset, since the engine only takes a result it issued
    always_ff @(posedge clk) begin
        if (issue) begin
            a_q     <= a;
            b_q     <= b;
            c_q     <= c;
            shift_q <= shift;
            round_q <= round;
            sub_q   <= sub;
        end
    end

    // Stage 1: radix-4 Booth rows, reduced to carry-save form
    function automatic logic [127:0] compress(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
        return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
    endfunction

    logic [63:0]  rows [17];
    logic [63:0]  rounding;
    logic [127:0] level1 [5];
    logic [127:0] level2 [4];
    logic [127:0] level3 [2];
    logic [127:0] level4 [2];
    logic [127:0] level5;
    logic [127:0] level6;

    always_comb begin
        rounding = '0;
        if (round_q) begin
            case (shift_q)
                SH_24:   rounding = 64'd1 << 23;
                SH_8:    rounding = 64'd1 << 7;
                SH_32:   rounding = 64'd1 << 31;
                default: rounding = '0;
            endcase
        end

        // The negation carries sit on even bits and the rounding bit on an odd one
        rows[16] = rounding;
        for (int digit = 0; digit < 16; digit++) begin
            logic [2:0]  window;
            logic [63:0] multiple;
            logic        negative;
            window   = {b_q[2*digit+1], b_q[2*digit], (digit == 0) ? 1'b0 : b_q[2*digit-1]};
            negative = window[2] & ~(window[1] & window[0]);
            case (window)
                3'b001, 3'b010, 3'b101, 3'b110: multiple = 64'(a_q);
                3'b011, 3'b100:                 multiple = 64'(a_q) << 1;
                default:                        multiple = '0;
            endcase
            rows[digit] = (negative ? ~multiple : multiple) << (2 * digit);
            rows[16][2*digit] = negative;
        end
    end

    always_comb begin
        for (int group = 0; group < 5; group++)
            level1[group] = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
        level2[0] = compress(level1[0][127:64], level1[0][63:0], level1[1][127:64]);
        level2[1] = compress(level1[1][63:0], level1[2][127:64], level1[2][63:0]);
        level2[2] = compress(level1[3][127:64], level1[3][63:0], level1[4][127:64]);
        level2[3] = compress(level1[4][63:0], rows[15], rows[16]);
        level3[0] = compress(level2[0][127:64], level2[0][63:0], level2[1][127:64]);
        level3[1] = compress(level2[1][63:0], level2[2][127:64], level2[2][63:0]);
        level4[0] = compress(level3[0][127:64], level3[0][63:0], level3[1][127:64]);
        level4[1] = compress(level3[1][63:0], level2[3][127:64], level2[3][63:0]);
        level5    = compress(level4[0][127:64], level4[0][63:0], level4[1][127:64]);
        level6    = compress(level5[127:64], level5[63:0], level4[1][63:0]);
    end

    logic [63:0] sum_q;
    logic [63:0] carry_q;
    logic [31:0] c_s1;
    logic [1:0]  shift_s1;
    logic        sub_s1;

    always_ff @(posedge clk) begin
        sum_q    <= level6[127:64];
        carry_q  <= level6[63:0];
        c_s1     <= c_q;
        shift_s1 <= shift_q;
        sub_s1   <= sub_q;
    end

    // The adders here are written as Kogge-Stone prefix trees, since the
    // mapped default adder ripples and misses 8.4 ns.
    function automatic logic [63:0] prefix_add(input logic [63:0] x, input logic [63:0] y,
                                               input logic carry_in);
        logic [63:0] generate_bits;
        logic [63:0] propagate_bits;
        generate_bits     = x & y;
        propagate_bits    = x ^ y;
        generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
        for (int span = 1; span < 64; span = span * 2) begin
            for (int bit_index = 63; bit_index >= span; bit_index--) begin
                generate_bits[bit_index]  = generate_bits[bit_index]
                                          | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
                propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
            end
        end
        return (x ^ y) ^ {generate_bits[62:0], carry_in};
    endfunction

    // sat32(c + scaled), or sat32(c - scaled) with sub
    function automatic logic [31:0] add_saturate(input logic [31:0] c_value, input logic [31:0] scaled_value,
                                                 input logic subtract);
        logic [63:0] addend;
        logic [32:0] total;
        addend = subtract ? ~64'($signed(scaled_value)) : 64'($signed(scaled_value));
        total  = 33'(prefix_add(64'($signed(c_value)), addend, subtract));
        if (total[32] != total[31])
            return total[32] ? MIN32 : MAX32;
        else
            return total[31:0];
    endfunction

    // Stage 2: low half of the carry-propagate add
    logic [32:0] low_sum;
    logic [31:0] low_q;
    logic        low_carry_q;
    logic [31:0] sum_high_q;
    logic [31:0] carry_high_q;
    logic [31:0] c_s2;
    logic [1:0]  shift_s2;
    logic        sub_s2;

    assign low_sum = 33'(prefix_add({32'd0, sum_q[31:0]}, {32'd0, carry_q[31:0]}, 1'b0));

    always_ff @(posedge clk) begin
        low_q        <= low_sum[31:0];
        low_carry_q  <= low_sum[32];
        sum_high_q   <= sum_q[63:32];
        carry_high_q <= carry_q[63:32];
        c_s2         <= c_s1;
        shift_s2     <= shift_s1;
        sub_s2       <= sub_s1;
    end

    // Stage 3: high half and the scaled window. The overflow test of the window
    // waits for stage 4, off the end of the carry chain.
    logic [63:0] product;
    logic [31:0] window;
    logic [31:0] window_q;
    logic [24:0] top_q;
    logic [31:0] c_s3;
    logic [1:0]  shift_s3;
    logic        sub_s3;

    assign product = {prefix_add({32'd0, sum_high_q}, {32'd0, carry_high_q}, low_carry_q)[31:0], low_q};

    always_comb begin
        case (shift_s2)
            SH_24:   window = product[55:24];
            SH_8:    window = product[39:8];
            SH_32:   window = product[63:32];
            default: window = product[31:0];
        endcase
    end

    always_ff @(posedge clk) begin
        window_q <= window;
        top_q    <= product[63:39];
        c_s3     <= c_s2;
        shift_s3 <= shift_s2;
        sub_s3   <= sub_s2;
    end

    // Stage 4: the add of c, and beside it the overflow test and the results
    // for a product saturated to either bound, so the test only picks one.
    // c - MAX and c + MAX come from c + 1 and c - 1 with bit 31 inverted, and
    // c - MIN and c + MIN from c with bit 31 inverted.
    logic        overflow;
    logic [31:0] c_step;
    logic [31:0] high_limit;
    logic [31:0] low_limit;
    logic [31:0] saturated;

    assign c_step = c_s3 + {{31{~sub_s3}}, 1'b1};

    always_comb begin
        if (sub_s3) begin
            high_limit = (!c_s3[31] || c_s3 == '1) ? {~c_step[31], c_step[30:0]} : MIN32;
            low_limit  = c_s3[31] ? {1'b0, c_s3[30:0]} : MAX32;
        end else begin
            high_limit = (!c_s3[31] && c_s3 != '0) ? MAX32 : {~c_step[31], c_step[30:0]};
            low_limit  = c_s3[31] ? MIN32 : {1'b1, c_s3[30:0]};
        end
        case (shift_s3)
            SH_24:   overflow = (top_q[24:16] != {9{top_q[16]}});
            SH_8:    overflow = (top_q != {25{top_q[0]}});
            default: overflow = 1'b0;
        endcase
        if (overflow)
            saturated = top_q[24] ? low_limit : high_limit;
        else
            saturated = add_saturate(c_s3, window_q, sub_s3);
    end

    // The result register keeps the register file's write mux out of the adder's cycle
    always_ff @(posedge clk) begin
        result <= saturated;
    end

endmodule
