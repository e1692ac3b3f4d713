// Microcode encoding shared by the RLS engine and its program store
package bge_rls_pkg;

    // Opcodes
    localparam logic [3:0] OP_END         = 4'd0;
    localparam logic [3:0] OP_MAC         = 4'd1;
    localparam logic [3:0] OP_LOAD        = 4'd2;
    localparam logic [3:0] OP_STORE       = 4'd3;
    localparam logic [3:0] OP_NORM        = 4'd4;
    localparam logic [3:0] OP_RECIP       = 4'd5;
    localparam logic [3:0] OP_XMAP        = 4'd6;
    localparam logic [3:0] OP_FORGET      = 4'd7;
    localparam logic [3:0] OP_READ_STATUS = 4'd8;
    localparam logic [3:0] OP_DIRTY       = 4'd9;
    localparam logic [3:0] OP_COMMIT      = 4'd10;
    localparam logic [3:0] OP_STORE_OBS   = 4'd11;
    localparam logic [3:0] OP_COUNT_UP    = 4'd12;
    localparam logic [3:0] OP_COUNT_CLEAR = 4'd13;

    // Register and source codes; codes 20 and up are read-only sources
    localparam logic [4:0] R_ZERO   = 5'd0;
    localparam logic [4:0] R_X      = 5'd1;
    localparam logic [4:0] R_X2     = 5'd2;
    localparam logic [4:0] R_X3     = 5'd3;
    localparam logic [4:0] R_Y      = 5'd4;
    localparam logic [4:0] R_T0     = 5'd5;
    localparam logic [4:0] R_T1     = 5'd6;
    localparam logic [4:0] R_T2     = 5'd7;
    localparam logic [4:0] R_T3     = 5'd8;
    localparam logic [4:0] R_V0     = 5'd9;
    localparam logic [4:0] R_V1     = 5'd10;
    localparam logic [4:0] R_V2     = 5'd11;
    localparam logic [4:0] R_V3     = 5'd12;
    localparam logic [4:0] R_K0     = 5'd13;
    localparam logic [4:0] R_K1     = 5'd14;
    localparam logic [4:0] R_K2     = 5'd15;
    localparam logic [4:0] R_K3     = 5'd16;
    localparam logic [4:0] R_ACC    = 5'd17;
    localparam logic [4:0] R_INV    = 5'd18;
    localparam logic [4:0] R_PA     = 5'd19;
    localparam logic [4:0] R_PB     = 5'd20;
    localparam logic [4:0] R_ONE    = 5'd21;
    localparam logic [4:0] R_MN     = 5'd22;
    localparam logic [4:0] R_SEED   = 5'd23;
    localparam logic [4:0] R_LAMBDA = 5'd24;
    localparam logic [4:0] R_FSCALE = 5'd25;
    localparam logic [4:0] R_QSUM   = 5'd26;
    localparam logic [4:0] R_PILOT  = 5'd27;
    localparam logic [4:0] R_MSCALE = 5'd28;
    localparam logic [4:0] R_PGAIN  = 5'd29;
    localparam logic [4:0] R_P0     = 5'd30;
    localparam logic [4:0] R_COUNT  = 5'd31;

    // Product scaling of a multiply-add
    localparam logic [1:0] SH_24  = 2'd0;
    localparam logic [1:0] SH_8   = 2'd1;
    localparam logic [1:0] SH_32  = 2'd2;
    localparam logic [1:0] SH_RAW = 2'd3;

    // Program entry points and their codes
    localparam logic [7:0] PC_CHECK   = 8'd0;
    localparam logic [7:0] PC_RESTART = 8'd2;
    localparam logic [7:0] PC_OBSERVE = 8'd21;
    localparam logic [7:0] PC_UPDATE  = 8'd71;

    localparam logic [1:0] ENTRY_CHECK   = 2'd0;
    localparam logic [1:0] ENTRY_RESTART = 2'd1;
    localparam logic [1:0] ENTRY_OBSERVE = 2'd2;
    localparam logic [1:0] ENTRY_UPDATE  = 2'd3;

    function automatic logic [7:0] entry_pc(input logic [1:0] entry);
        case (entry)
            ENTRY_CHECK:   return PC_CHECK;
            ENTRY_RESTART: return PC_RESTART;
            ENTRY_OBSERVE: return PC_OBSERVE;
            default:       return PC_UPDATE;
        endcase
    endfunction

    typedef struct packed {
        logic [3:0] op;
        logic [4:0] dst;
        logic [4:0] a;
        logic [4:0] b;
        logic [4:0] c;
        logic [3:0] word;
        logic [1:0] shift;
        logic       round;
        logic       sub;
        logic       forget_only;
    } instr_t;

endpackage
