// Program store of the RLS engine: status check, restart, observation and update
module bge_rls_microcode
    import bge_rls_pkg::*;
(
    input  logic [7:0] pc,
    input  logic [1:0] entry,
    output instr_t     instr,
    output instr_t     entry_instr
);

    function automatic instr_t mac(input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b,
                                   input logic [4:0] c, input logic [1:0] shift, input logic sub);
        return '{op: OP_MAC, dst: dst, a: a, b: b, c: c, word: 4'd0, shift: shift,
                 round: 1'b1, sub: sub, forget_only: 1'b0};
    endfunction

    function automatic instr_t fmul_add(input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b,
                                        input logic [4:0] c);
        return mac(dst, a, b, c, SH_24, 1'b0);
    endfunction

    function automatic instr_t fmul_sub(input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b,
                                        input logic [4:0] c);
        return mac(dst, a, b, c, SH_24, 1'b1);
    endfunction

    // P + (P >>> LAMBDA_SHIFT) as P * 2^(24 - LAMBDA_SHIFT) without rounding
    function automatic instr_t forget(input logic [4:0] dst);
        return '{op: OP_MAC, dst: dst, a: dst, b: R_FSCALE, c: dst, word: 4'd0, shift: SH_24,
                 round: 1'b0, sub: 1'b0, forget_only: 1'b1};
    endfunction

    function automatic instr_t single(input logic [3:0] op, input logic [4:0] dst, input logic [4:0] a,
                                      input logic [3:0] word);
        return '{op: op, dst: dst, a: a, b: R_ZERO, c: R_ZERO, word: word, shift: SH_24,
                 round: 1'b0, sub: 1'b0, forget_only: 1'b0};
    endfunction

    function automatic instr_t load(input logic [4:0] dst, input logic [3:0] word);
        return single(OP_LOAD, dst, R_ZERO, word);
    endfunction

    function automatic instr_t store(input logic [3:0] word, input logic [4:0] source);
        return single(OP_STORE, R_ZERO, source, word);
    endfunction

    function automatic instr_t control(input logic [3:0] op);
        return single(op, R_ZERO, R_ZERO, 4'd0);
    endfunction

    function automatic instr_t program_word(input logic [7:0] address);
        instr_t word;
        case (address)
            // Status check
            8'd0:   word = single(OP_READ_STATUS, R_COUNT, R_ZERO, 4'd15);
            8'd1:   word = control(OP_END);

            // Restart to t = (ONE, 0, 0, 0), P = P0 I
            8'd2:   word = control(OP_COUNT_CLEAR);
            8'd3:   word = control(OP_DIRTY);
            8'd4:   word = store(4'd0, R_ONE);
            8'd5:   word = store(4'd1, R_ZERO);
            8'd6:   word = store(4'd2, R_ZERO);
            8'd7:   word = store(4'd3, R_ZERO);
            8'd8:   word = store(4'd4, R_P0);
            8'd9:   word = store(4'd5, R_ZERO);
            8'd10:  word = store(4'd6, R_ZERO);
            8'd11:  word = store(4'd7, R_ZERO);
            8'd12:  word = store(4'd8, R_P0);
            8'd13:  word = store(4'd9, R_ZERO);
            8'd14:  word = store(4'd10, R_ZERO);
            8'd15:  word = store(4'd11, R_P0);
            8'd16:  word = store(4'd12, R_ZERO);
            8'd17:  word = store(4'd13, R_P0);
            8'd18:  word = store(4'd14, R_ZERO);
            8'd19:  word = control(OP_COMMIT);
            8'd20:  word = control(OP_END);

            // Observation, x powers and coefficients
            8'd21:  word = fmul_add(R_ACC, R_QSUM, R_MSCALE, R_ZERO);
            8'd22:  word = mac(R_Y, R_PILOT, R_PGAIN, R_ZERO, SH_8, 1'b0);
            8'd23:  word = load(R_T0, 4'd0);
            8'd24:  word = load(R_T1, 4'd1);
            8'd25:  word = load(R_T2, 4'd2);
            8'd26:  word = load(R_T3, 4'd3);
            8'd27:  word = single(OP_XMAP, R_X, R_ACC, 4'd0);
            8'd28:  word = fmul_add(R_X2, R_X, R_X, R_ZERO);

            // Trace of P and the forgetting decision
            8'd29:  word = load(R_ACC, 4'd4);
            8'd30:  word = load(R_PA, 4'd8);
            8'd31:  word = load(R_PB, 4'd11);
            8'd32:  word = fmul_add(R_X3, R_X2, R_X, R_ZERO);
            8'd33:  word = fmul_add(R_ACC, R_PA, R_ONE, R_ACC);
            8'd34:  word = load(R_PA, 4'd13);
            8'd35:  word = fmul_add(R_ACC, R_PB, R_ONE, R_ACC);
            8'd36:  word = fmul_add(R_ACC, R_PA, R_ONE, R_ACC);
            8'd37:  word = single(OP_FORGET, R_ZERO, R_ACC, 4'd0);

            // v = P phi, column by column
            8'd38:  word = load(R_V0, 4'd4);
            8'd39:  word = load(R_V1, 4'd5);
            8'd40:  word = load(R_V2, 4'd6);
            8'd41:  word = load(R_V3, 4'd7);
            8'd42:  word = load(R_PA, 4'd5);
            8'd43:  word = load(R_PB, 4'd8);
            8'd44:  word = fmul_add(R_V0, R_PA, R_X, R_V0);
            8'd45:  word = load(R_PA, 4'd9);
            8'd46:  word = fmul_add(R_V1, R_PB, R_X, R_V1);
            8'd47:  word = load(R_PB, 4'd10);
            8'd48:  word = fmul_add(R_V2, R_PA, R_X, R_V2);
            8'd49:  word = load(R_PA, 4'd6);
            8'd50:  word = fmul_add(R_V3, R_PB, R_X, R_V3);
            8'd51:  word = load(R_PB, 4'd9);
            8'd52:  word = fmul_add(R_V0, R_PA, R_X2, R_V0);
            8'd53:  word = load(R_PA, 4'd11);
            8'd54:  word = fmul_add(R_V1, R_PB, R_X2, R_V1);
            8'd55:  word = load(R_PB, 4'd12);
            8'd56:  word = fmul_add(R_V2, R_PA, R_X2, R_V2);
            8'd57:  word = load(R_PA, 4'd7);
            8'd58:  word = fmul_add(R_V3, R_PB, R_X2, R_V3);
            8'd59:  word = load(R_PB, 4'd10);
            8'd60:  word = fmul_add(R_V0, R_PA, R_X3, R_V0);
            8'd61:  word = load(R_PA, 4'd12);
            8'd62:  word = fmul_add(R_V1, R_PB, R_X3, R_V1);
            8'd63:  word = load(R_PB, 4'd13);
            8'd64:  word = fmul_add(R_V2, R_PA, R_X3, R_V2);
            8'd65:  word = fmul_add(R_V3, R_PB, R_X3, R_V3);

            // s = phi' v and den = lambda + s
            8'd66:  word = fmul_add(R_ACC, R_V1, R_X, R_V0);
            8'd67:  word = fmul_add(R_ACC, R_V2, R_X2, R_ACC);
            8'd68:  word = fmul_add(R_ACC, R_V3, R_X3, R_ACC);
            8'd69:  word = fmul_add(R_ACC, R_ACC, R_ONE, R_LAMBDA);
            8'd70:  word = control(OP_END);

            // Gain vector k = v / den
            8'd71:  word = control(OP_DIRTY);
            8'd72:  word = single(OP_NORM, R_MN, R_ACC, 4'd0);
            8'd73:  word = mac(R_ACC, R_MN, R_SEED, R_ZERO, SH_RAW, 1'b0);
            8'd74:  word = mac(R_ACC, R_SEED, R_ACC, R_SEED, SH_32, 1'b1);
            8'd75:  word = single(OP_RECIP, R_INV, R_ACC, 4'd0);
            8'd76:  word = fmul_add(R_K0, R_V0, R_INV, R_ZERO);
            8'd77:  word = fmul_add(R_K1, R_V1, R_INV, R_ZERO);
            8'd78:  word = fmul_add(R_K2, R_V2, R_INV, R_ZERO);
            8'd79:  word = fmul_add(R_K3, R_V3, R_INV, R_ZERO);

            // Prediction error, kept in INV from here on
            8'd80:  word = fmul_add(R_ACC, R_T1, R_X, R_T0);
            8'd81:  word = fmul_add(R_ACC, R_T2, R_X2, R_ACC);
            8'd82:  word = fmul_add(R_ACC, R_T3, R_X3, R_ACC);
            8'd83:  word = fmul_sub(R_INV, R_ACC, R_ONE, R_Y);

            // Coefficients
            8'd84:  word = fmul_add(R_T0, R_K0, R_INV, R_T0);
            8'd85:  word = fmul_add(R_T1, R_K1, R_INV, R_T1);
            8'd86:  word = fmul_add(R_T2, R_K2, R_INV, R_T2);
            8'd87:  word = fmul_add(R_T3, R_K3, R_INV, R_T3);
            8'd88:  word = store(4'd0, R_T0);
            8'd89:  word = store(4'd1, R_T1);
            8'd90:  word = store(4'd2, R_T2);
            8'd91:  word = store(4'd3, R_T3);

            // P update, two entries at a time
            8'd92:  word = load(R_PA, 4'd4);
            8'd93:  word = load(R_PB, 4'd5);
            8'd94:  word = fmul_sub(R_PA, R_K0, R_V0, R_PA);
            8'd95:  word = fmul_sub(R_PB, R_K0, R_V1, R_PB);
            8'd96:  word = forget(R_PA);
            8'd97:  word = forget(R_PB);
            8'd98:  word = store(4'd4, R_PA);
            8'd99:  word = store(4'd5, R_PB);
            8'd100: word = load(R_PA, 4'd6);
            8'd101: word = load(R_PB, 4'd7);
            8'd102: word = fmul_sub(R_PA, R_K0, R_V2, R_PA);
            8'd103: word = fmul_sub(R_PB, R_K0, R_V3, R_PB);
            8'd104: word = forget(R_PA);
            8'd105: word = forget(R_PB);
            8'd106: word = store(4'd6, R_PA);
            8'd107: word = store(4'd7, R_PB);
            8'd108: word = load(R_PA, 4'd8);
            8'd109: word = load(R_PB, 4'd9);
            8'd110: word = fmul_sub(R_PA, R_K1, R_V1, R_PA);
            8'd111: word = fmul_sub(R_PB, R_K1, R_V2, R_PB);
            8'd112: word = forget(R_PA);
            8'd113: word = forget(R_PB);
            8'd114: word = store(4'd8, R_PA);
            8'd115: word = store(4'd9, R_PB);
            8'd116: word = load(R_PA, 4'd10);
            8'd117: word = load(R_PB, 4'd11);
            8'd118: word = fmul_sub(R_PA, R_K1, R_V3, R_PA);
            8'd119: word = fmul_sub(R_PB, R_K2, R_V2, R_PB);
            8'd120: word = forget(R_PA);
            8'd121: word = forget(R_PB);
            8'd122: word = store(4'd10, R_PA);
            8'd123: word = store(4'd11, R_PB);
            8'd124: word = load(R_PA, 4'd12);
            8'd125: word = load(R_PB, 4'd13);
            8'd126: word = fmul_sub(R_PA, R_K2, R_V3, R_PA);
            8'd127: word = fmul_sub(R_PB, R_K3, R_V3, R_PB);
            8'd128: word = forget(R_PA);
            8'd129: word = forget(R_PB);
            8'd130: word = store(4'd12, R_PA);
            8'd131: word = store(4'd13, R_PB);

            // Observation and commit
            8'd132: word = control(OP_STORE_OBS);
            8'd133: word = control(OP_COUNT_UP);
            8'd134: word = control(OP_COMMIT);
            default: word = control(OP_END);
        endcase
        return word;
    endfunction

    assign instr = program_word(pc);

    // Entry words, folded to constants
    always_comb begin
        case (entry)
            ENTRY_CHECK:   entry_instr = program_word(PC_CHECK);
            ENTRY_RESTART: entry_instr = program_word(PC_RESTART);
            ENTRY_OBSERVE: entry_instr = program_word(PC_OBSERVE);
            default:       entry_instr = program_word(PC_UPDATE);
        endcase
    end

endmodule
