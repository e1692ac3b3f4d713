// Position of one lane: the difference is multiplied by the reciprocal of the
// normalized sum, shifted back by the leading-zero count, rounded and
// saturated to Q1.15, then corrected with the bucket's gain and offset.
// diff and sum are the input registers (edge n), gain_word is the gain bank
// word captured at edge n + 6, and position is registered at edge n + 8.
// An empty bucket (sum <= 0) gives 0 without gain or offset. No flop here is
// reset, because the lane masks position with its own reset group tags.
module bge_normalizer (
    input  logic        clk,
    input  logic [11:0] diff,
    input  logic [11:0] sum,
    input  logic [31:0] gain_word,
    output logic [15:0] position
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

    // X = d * R = d * Y0 - d * C
    // d * Y0 is formed in two halves of d at edge n + 3 and summed at n + 4,
    // beside d * C; X is their difference at n + 5. In every product of the
    // lane the narrower operand is written second, because Yosys Booth-recodes
    // that one, which gives fewer partial products.
    logic [21:0]        seed_low_s3;
    logic signed [22:0] seed_high_s3;
    logic signed [28:0] seed_product_s4;
    logic signed [20:0] correction_product_s4;
    logic signed [28:0] product_s5;

    always_ff @(posedge clk) begin
        seed_low_s3           <= seed_s2 * diff_s2[5:0];
        seed_high_s3          <= signed'({1'b0, seed_s2}) * signed'(diff_s2[11:6]);
        seed_product_s4       <= (29'(seed_high_s3) <<< 6) + 29'(signed'({1'b0, seed_low_s3}));
        correction_product_s4 <= 21'(diff_s3) * 21'(correction_s3);
        product_s5            <= seed_product_s4 - 29'(correction_product_s4);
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

    // Y = pos * G, kept from bit 13 for the rounding
    logic signed [15:0] gain;
    logic signed [18:0] gain_product;
    logic signed [18:0] scaled_s7;
    logic signed [15:0] offset_s7;

    assign gain         = gain_word[31:16];
    assign gain_product = 19'((32'(gain) * 32'(position_s6)) >>> 13);

    always_ff @(posedge clk) begin
        scaled_s7 <= gain_product;
        offset_s7 <= empty_s6 ? 16'sd0 : gain_word[15:0];
    end

    // Round, add offset, saturate
    logic signed [17:0] gained;
    logic signed [18:0] corrected;

    assign gained    = 18'((20'(scaled_s7) + 20'sd1) >>> 1);
    assign corrected = 19'(gained) + 19'(offset_s7);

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
