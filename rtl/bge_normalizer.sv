// Position of one lane: the difference is multiplied by the reciprocal of the
// normalized sum, shifted back by the leading-zero count, rounded and
// saturated to Q1.15, then corrected with the bucket's gain and offset.
// diff and sum are the input registers (edge n), gain_word is the gain bank
// word captured at edge n + 6, and position is registered at edge n + 8.
// An empty bucket (sum <= 0) gives 0 without gain or offset. clipping, ahead
// of edge n + 8, marks a non-empty bucket whose position or output saturates.
// No flop here is reset, because the lane masks position and clipping with
// its own reset group tags.
module bge_normalizer (
    input  logic        clk,
    input  logic [11:0] diff,
    input  logic [11:0] sum,
    input  logic [31:0] gain_word,
    output logic [15:0] position,
    output logic        clipping
);

    function automatic logic [3:0] leading_zeros(logic [10:0] value);
        logic [3:0] count;
        count = 4'd11;
        for (int bit_index = 0; bit_index <= 10; bit_index++) begin
            if (value[bit_index]) begin
                count = 4'(10 - bit_index);
            end
        end
        return count;
    endfunction

    // Normalize
    // The position needs X >> (11 - lz) rounded, which is formed as
    // ((X >> (10 - lz)) + 1) >> 1, so we carry 10 - lz.
    logic       empty;
    logic [3:0] zeros;
    logic [3:0] shift;
    logic [9:0] mantissa;

    assign empty    = sum[11] | (sum == 12'd0);
    assign zeros    = leading_zeros(sum[10:0]);
    assign shift    = 4'd10 - zeros;
    assign mantissa = 10'(sum[10:0] << zeros);

    logic [15:0]        seed_s2;
    logic signed [8:0]  correction_s3;

    bge_reciprocal u_reciprocal (
        .clk        (clk),
        .mantissa   (mantissa),
        .seed       (seed_s2),
        .correction (correction_s3)
    );

    // Carry difference and shift beside the reciprocal
    logic signed [11:0] diff_s1;
    logic signed [11:0] diff_s2;
    logic signed [11:0] diff_s3;
    logic [3:0]         shift_s1;
    logic [3:0]         shift_s2;
    logic [3:0]         shift_s3;
    logic [3:0]         shift_s4;
    logic [3:0]         shift_s5;
    logic               empty_s1;
    logic               empty_s2;
    logic               empty_s3;
    logic               empty_s4;
    logic               empty_s5;
    logic               empty_s6;

    always_ff @(posedge clk) begin
        diff_s1  <= diff;
        diff_s2  <= diff_s1;
        diff_s3  <= diff_s2;
        shift_s1 <= shift;
        shift_s2 <= shift_s1;
        shift_s3 <= shift_s2;
        shift_s4 <= shift_s3;
        shift_s5 <= shift_s4;
        empty_s1 <= empty;
        empty_s2 <= empty_s1;
        empty_s3 <= empty_s2;
        empty_s4 <= empty_s3;
        empty_s5 <= empty_s4;
        empty_s6 <= empty_s5;
    end

    // Products in carry-save form
    // Each product below is Booth rows compressed to two and ended by a prefix
    // adder in a module of its own, because the mapped multipliers ended in
    // ripple adders that missed 8.4 ns after placement. Rows are taken modulo
    // 2^32, which holds every product of the lane exactly.
    function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
        return {x ^ y ^ z, 32'(((x & y) | (x & z) | (y & z)) << 1)};
    endfunction

    // Radix-4 Booth digit of b at the given position, negated when asked:
    // the row is the multiple of a, inverted for a negative digit, and the
    // negation's carry goes to the position's low bit of a separate row.
    function automatic logic [32:0] booth_row(input logic [2:0] window, input logic [31:0] a,
                                              input logic negate, input int position);
        logic [31:0] multiple;
        logic        negative;
        case (window)
            3'b001, 3'b010, 3'b101, 3'b110: multiple = a;
            3'b011, 3'b100:                 multiple = a << 1;
            default:                        multiple = '0;
        endcase
        negative = ((window == 3'b100) || (window == 3'b101) || (window == 3'b110)) ^ negate;
        if (window == 3'b000 || window == 3'b111)
            negative = 1'b0;
        return {negative, (negative ? ~multiple : multiple) << position};
    endfunction

    // X = d * R = d * Y0 - d * C
    // The rows of d * Y0 are compressed at n + 3, the rows of -d * C join
    // them at n + 4, and the prefix adder ends X at n + 5.
    logic [31:0]  seed_rows [7];
    logic [63:0]  seed_level1 [2];
    logic [63:0]  seed_level2;
    logic [63:0]  seed_level3;
    logic [63:0]  seed_level4;
    logic [28:0]  seed_sum_s3;
    logic [28:0]  seed_carry_s3;

    always_comb begin
        seed_rows[6] = '0;
        for (int digit = 0; digit < 6; digit++) begin
            logic [32:0] row;
            row = booth_row({diff_s2[2*digit+1], diff_s2[2*digit], (digit == 0) ? 1'b0 : diff_s2[2*digit-1]},
                            32'(seed_s2), 1'b0, 2 * digit);
            seed_rows[digit]      = row[31:0];
            seed_rows[6][2*digit] = row[32];
        end
        seed_level1[0] = compress(seed_rows[0], seed_rows[1], seed_rows[2]);
        seed_level1[1] = compress(seed_rows[3], seed_rows[4], seed_rows[5]);
        seed_level2    = compress(seed_level1[0][63:32], seed_level1[0][31:0], seed_level1[1][63:32]);
        seed_level3    = compress(seed_level2[63:32], seed_level2[31:0], seed_level1[1][31:0]);
        seed_level4    = compress(seed_level3[63:32], seed_level3[31:0], seed_rows[6]);
    end

    always_ff @(posedge clk) begin
        seed_sum_s3   <= seed_level4[60:32];
        seed_carry_s3 <= seed_level4[28:0];
    end

    // C is Booth-recoded over ten bits
    logic [9:0]   correction_wide;
    logic [31:0]  correction_rows [6];
    logic [63:0]  product_level1 [2];
    logic [63:0]  product_level2 [2];
    logic [63:0]  product_level3;
    logic [63:0]  product_level4;
    logic [28:0]  product_sum_s4;
    logic [28:0]  product_carry_s4;

    assign correction_wide = 10'(correction_s3);

    always_comb begin
        correction_rows[5] = '0;
        for (int digit = 0; digit < 5; digit++) begin
            logic [32:0] row;
            row = booth_row({correction_wide[2*digit+1], correction_wide[2*digit],
                             (digit == 0) ? 1'b0 : correction_wide[2*digit-1]},
                            32'(diff_s3), 1'b1, 2 * digit);
            correction_rows[digit]      = row[31:0];
            correction_rows[5][2*digit] = row[32];
        end
        product_level1[0] = compress(32'(seed_sum_s3), 32'(seed_carry_s3), correction_rows[0]);
        product_level1[1] = compress(correction_rows[1], correction_rows[2], correction_rows[3]);
        product_level2[0] = compress(product_level1[0][63:32], product_level1[0][31:0], product_level1[1][63:32]);
        product_level2[1] = compress(product_level1[1][31:0], correction_rows[4], correction_rows[5]);
        product_level3    = compress(product_level2[0][63:32], product_level2[0][31:0], product_level2[1][63:32]);
        product_level4    = compress(product_level3[63:32], product_level3[31:0], product_level2[1][31:0]);
    end

    always_ff @(posedge clk) begin
        product_sum_s4   <= product_level4[60:32];
        product_carry_s4 <= product_level4[28:0];
    end

    logic [28:0]        product;
    logic signed [28:0] product_s5;

    bge_prefix_adder #(.WIDTH(29)) u_product_adder (
        .x        (product_sum_s4),
        .y        (product_carry_s4),
        .carry_in (1'b0),
        .sum      (product)
    );

    always_ff @(posedge clk) begin
        product_s5 <= signed'(product);
    end

    // Denormalize, round and saturate
    // The shift is a floor, so (X >>> s) >= 65535 exactly when X >= 65535 << s,
    // and likewise for the lower limit. Saturation is therefore decided on X
    // against one constant for each shift, beside the shifter rather than
    // after it, and the rounding adder only needs the low 18 bits. A shift
    // above 10 only comes with an empty bucket.
    logic signed [28:0] shifted;
    logic signed [15:0] rounded;
    logic [10:0]        above_at;
    logic [10:0]        below_at;
    logic               above;
    logic               below;
    logic signed [15:0] position_s6;
    logic               position_clip_s6;
    logic               position_clip_s7;

    always_comb begin
        for (int amount = 0; amount <= 10; amount++) begin
            above_at[amount] = product_s5 >= signed'(29'(65535 << amount));
            below_at[amount] = product_s5 < -signed'(29'(65537 << amount));
        end
    end

    assign shifted = product_s5 >>> shift_s5;
    assign rounded = 16'((signed'(shifted[17:0]) + 18'sd1) >>> 1);
    assign above   = (shift_s5 <= 4'd10) && above_at[shift_s5];
    assign below   = (shift_s5 <= 4'd10) && below_at[shift_s5];

    always_ff @(posedge clk) begin
        if (empty_s5) begin
            position_s6 <= '0;
        end else if (above) begin
            position_s6 <= 16'sh7fff;
        end else if (below) begin
            position_s6 <= 16'sh8000;
        end else begin
            position_s6 <= rounded;
        end
    end

    // Saturation of the position, carried beside the gain stage. An empty
    // bucket is never clipped: its shift can be in range while sum is negative.
    always_ff @(posedge clk) begin
        position_clip_s6 <= !empty_s5 && (above || below);
        position_clip_s7 <= position_clip_s6;
    end

    // Y = pos * G, kept from bit 13 for the rounding
    logic signed [15:0] gain;
    logic signed [18:0] gain_product;
    logic signed [18:0] scaled_s7;
    logic signed [15:0] offset_s7;

    logic [31:0]        gain_rows [9];
    logic [63:0]        gain_level1 [3];
    logic [63:0]        gain_level2 [2];
    logic [63:0]        gain_level3;
    logic [63:0]        gain_level4;
    logic [31:0]        gain_full;

    assign gain = gain_word[31:16];

    always_comb begin
        gain_rows[8] = '0;
        for (int digit = 0; digit < 8; digit++) begin
            logic [32:0] row;
            row = booth_row({position_s6[2*digit+1], position_s6[2*digit],
                             (digit == 0) ? 1'b0 : position_s6[2*digit-1]},
                            32'(gain), 1'b0, 2 * digit);
            gain_rows[digit]      = row[31:0];
            gain_rows[8][2*digit] = row[32];
        end
        for (int group = 0; group < 3; group++)
            gain_level1[group] = compress(gain_rows[3*group], gain_rows[3*group+1], gain_rows[3*group+2]);
        gain_level2[0] = compress(gain_level1[0][63:32], gain_level1[0][31:0], gain_level1[1][63:32]);
        gain_level2[1] = compress(gain_level1[1][31:0], gain_level1[2][63:32], gain_level1[2][31:0]);
        gain_level3    = compress(gain_level2[0][63:32], gain_level2[0][31:0], gain_level2[1][63:32]);
        gain_level4    = compress(gain_level3[63:32], gain_level3[31:0], gain_level2[1][31:0]);
    end

    bge_prefix_adder #(.WIDTH(32)) u_gain_adder (
        .x        (gain_level4[63:32]),
        .y        (gain_level4[31:0]),
        .carry_in (1'b0),
        .sum      (gain_full)
    );

    assign gain_product = 19'(signed'(gain_full) >>> 13);

    always_ff @(posedge clk) begin
        scaled_s7 <= gain_product;
        offset_s7 <= empty_s6 ? 16'sd0 : gain_word[15:0];
    end

    // Round, add offset, saturate
    logic signed [17:0] gained;
    logic signed [18:0] corrected;

    assign gained    = 18'((20'(scaled_s7) + 20'sd1) >>> 1);
    assign corrected = 19'(gained) + 19'(offset_s7);

    // An empty bucket has a zero position and offset, so it never saturates here
    assign clipping = position_clip_s7 || (corrected > 19'sd32767) || (corrected < -19'sd32768);

    always_ff @(posedge clk) begin
        if (corrected > 19'sd32767) begin
            position <= 16'h7fff;
        end else if (corrected < -19'sd32768) begin
            position <= 16'h8000;
        end else begin
            position <= corrected[15:0];
        end
    end

endmodule
