// Reciprocal of the normalized sum, one Newton-Raphson step from a seed table.
// The mantissa enters with its leading one dropped (m = 1024 + mantissa), and
// R = 2^26 / m is given as its two terms R = Y0 - C: the seed Y0 leaves two
// edges later and the correction C three edges later. The normalizer forms
// d * R as d * Y0 - d * C, so that the multiply by the difference spreads over
// the stages that the subtraction and the correction would otherwise hold
// alone. Over every mantissa R lies in [32784, 65536], so R never wraps in 17
// bits and d * Y0 - d * C equals d * R exactly.
// The seed table is built at elaboration. Every seed is below 2^16, so we keep
// 16 bits of it, and m * Y0 - 2^26 always lies in [-2^17, 2^17), so only the
// low 18 bits of the first product are formed.
module bge_reciprocal (
    input  logic              clk,
    input  logic [9:0]        mantissa,
    output logic [15:0]       seed,
    output logic signed [8:0] correction
);

    typedef logic [15:0] seed_table_t [256];

    function automatic seed_table_t build_seed_table();
        seed_table_t table_values;
        for (int i = 0; i < 256; i++) begin
            table_values[i] = 16'(((1 << 26) + 513 + 2 * i) / (1026 + 4 * i));
        end
        return table_values;
    endfunction

    localparam seed_table_t SEED_TABLE = build_seed_table();

    // Seed lookup
    logic [15:0] seed_s1;
    logic [9:0]  mantissa_s1;

    always_ff @(posedge clk) begin
        seed_s1     <= SEED_TABLE[mantissa[9:2]];
        mantissa_s1 <= mantissa;
    end

    // Both products are Booth rows in carry-save form ended by a prefix
    // adder of its own module, because the mapped multipliers ended in ripple
    // adders that missed 8.4 ns after placement. Rows are taken modulo 2^35.
    function automatic logic [69:0] compress(input logic [34:0] x, input logic [34:0] y, input logic [34:0] z);
        return {x ^ y ^ z, 35'(((x & y) | (x & z) | (y & z)) << 1)};
    endfunction

    function automatic logic [35:0] booth_row(input logic [2:0] window, input logic [34:0] a, input int position);
        logic [34:0] multiple;
        logic        negative;
        case (window)
            3'b001, 3'b010, 3'b101, 3'b110: multiple = a;
            3'b011, 3'b100:                 multiple = a << 1;
            default:                        multiple = '0;
        endcase
        negative = (window == 3'b100) || (window == 3'b101) || (window == 3'b110);
        return {negative, (negative ? ~multiple : multiple) << position};
    endfunction

    // D = m * Y0 - 2^26
    // Only the low 18 bits of m * Y0 are formed, with m Booth-recoded
    logic [11:0]  mantissa_wide;
    logic [34:0]  error_rows [7];
    logic [69:0]  error_level1 [2];
    logic [69:0]  error_level2;
    logic [69:0]  error_level3;
    logic [69:0]  error_level4;
    logic [17:0]  product_low;
    logic signed [17:0] error_s2;
    logic [15:0]        seed_s2;

    assign mantissa_wide = {2'b01, mantissa_s1};

    always_comb begin
        error_rows[6] = '0;
        for (int digit = 0; digit < 6; digit++) begin
            logic [35:0] row;
            row = booth_row({mantissa_wide[2*digit+1], mantissa_wide[2*digit],
                             (digit == 0) ? 1'b0 : mantissa_wide[2*digit-1]},
                            35'(seed_s1), 2 * digit);
            error_rows[digit]      = row[34:0];
            error_rows[6][2*digit] = row[35];
        end
        error_level1[0] = compress(error_rows[0], error_rows[1], error_rows[2]);
        error_level1[1] = compress(error_rows[3], error_rows[4], error_rows[5]);
        error_level2    = compress(error_level1[0][69:35], error_level1[0][34:0], error_level1[1][69:35]);
        error_level3    = compress(error_level2[69:35], error_level2[34:0], error_level1[1][34:0]);
        error_level4    = compress(error_level3[69:35], error_level3[34:0], error_rows[6]);
    end

    bge_prefix_adder #(.WIDTH(18)) u_error_adder (
        .x        (error_level4[52:35]),
        .y        (error_level4[17:0]),
        .carry_in (1'b0),
        .sum      (product_low)
    );

    always_ff @(posedge clk) begin
        error_s2 <= signed'(product_low);
        seed_s2  <= seed_s1;
    end

    // (Y0 * D + 2^25) >> 26, with Y0 Booth-recoded
    // The correction is registered, and the normalizer takes it off as d * C.
    logic [17:0]        seed_wide;
    logic [34:0]        correction_rows [11];
    logic [69:0]        correction_level1 [3];
    logic [69:0]        correction_level2 [2];
    logic [69:0]        correction_level3 [2];
    logic [69:0]        correction_level4;
    logic [69:0]        correction_level5;
    logic [34:0]        correction_rounded;
    logic signed [8:0]  correction_s3;

    assign seed_wide = {2'b00, seed_s2};

    always_comb begin
        correction_rows[9]  = '0;
        correction_rows[10] = 35'd1 << 25;
        for (int digit = 0; digit < 9; digit++) begin
            logic [35:0] row;
            row = booth_row({seed_wide[2*digit+1], seed_wide[2*digit],
                             (digit == 0) ? 1'b0 : seed_wide[2*digit-1]},
                            35'(error_s2), 2 * digit);
            correction_rows[digit]      = row[34:0];
            correction_rows[9][2*digit] = row[35];
        end
        for (int group = 0; group < 3; group++)
            correction_level1[group] = compress(correction_rows[3*group], correction_rows[3*group+1],
                                                correction_rows[3*group+2]);
        correction_level2[0] = compress(correction_level1[0][69:35], correction_level1[0][34:0],
                                        correction_level1[1][69:35]);
        correction_level2[1] = compress(correction_level1[1][34:0], correction_level1[2][69:35],
                                        correction_level1[2][34:0]);
        correction_level3[0] = compress(correction_level2[0][69:35], correction_level2[0][34:0],
                                        correction_level2[1][69:35]);
        correction_level3[1] = compress(correction_level2[1][34:0], correction_rows[9], correction_rows[10]);
        correction_level4    = compress(correction_level3[0][69:35], correction_level3[0][34:0],
                                        correction_level3[1][69:35]);
        correction_level5    = compress(correction_level4[69:35], correction_level4[34:0],
                                        correction_level3[1][34:0]);
    end

    bge_prefix_adder #(.WIDTH(35)) u_correction_adder (
        .x        (correction_level5[69:35]),
        .y        (correction_level5[34:0]),
        .carry_in (1'b0),
        .sum      (correction_rounded)
    );

    always_ff @(posedge clk) begin
        correction_s3 <= signed'(correction_rounded[34:26]);
    end

    assign seed       = seed_s2;
    assign correction = correction_s3;

endmodule
