// Kogge-Stone adder, kept as a module of its own. ABC maps each module
// against that module's longest path, so inside a larger unit it relaxed
// these carry chains into ripple adders that missed 8.4 ns after placement.
module bge_prefix_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] x,
    input  logic [WIDTH-1:0] y,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;

    always_comb begin
        generate_bits    = x & y;
        propagate_bits   = x ^ y;
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
        for (int span = 1; span < WIDTH; span = span * 2) begin
            for (int bit_index = WIDTH - 1; bit_index >= span; bit_index--) begin
                generate_bits[bit_index]  = generate_bits[bit_index]
                                          | (propagate_bits[bit_index] & generate_bits[bit_index-span]);
                propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index-span];
            end
        end
    end

    assign sum = (x ^ y) ^ {generate_bits[WIDTH-2:0], carry_in};

endmodule
