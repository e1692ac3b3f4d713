// Formal models of the kit cells in the RLS engine. The clock gate stays a box,
// and gate_to_enable.py turns the flops behind it into enabled flops on its clock.

(* blackbox *)
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
endmodule

// Single-port 64x64 macro: registered read of the addressed word, bit-masked write
module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [5:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output reg [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [5:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    reg [63:0] memory [0:63];

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN)
            memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        if (A_MEN && A_REN)
            A_DOUT <= memory[A_ADDR];
    end

endmodule
