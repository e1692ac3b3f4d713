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

    // D = m * Y0 - 2^26
    logic [17:0]        product_low;
    logic signed [17:0] error_s2;
    logic [15:0]        seed_s2;

    assign product_low = 18'(seed_s1 * {1'b1, mantissa_s1});

    always_ff @(posedge clk) begin
        error_s2 <= signed'(product_low);
        seed_s2  <= seed_s1;
    end

    // (Y0 * D + 2^25) >> 26
    // The correction is registered, and the normalizer takes it off as d * C.
    logic signed [34:0] correction_product;
    logic signed [34:0] correction_rounded;
    logic signed [8:0]  correction_s3;

    assign correction_product = error_s2 * signed'({1'b0, seed_s2});
    assign correction_rounded = correction_product + 35'sd33554432;

    always_ff @(posedge clk) begin
        correction_s3 <= 9'(correction_rounded >>> 26);
    end

    assign seed       = seed_s2;
    assign correction = correction_s3;

endmodule
