// RLS update time of dordogne_bge with a chosen multiplier count, measured as the chip testbench's rls_timing run
module rls_timing_tb #(
    parameter int MULTIPLIERS = 2
);

    logic        core_clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic        smp_turn = 1'b0;
    logic [47:0] smp_diff = '0;
    logic [47:0] smp_sum = '0;
    logic [63:0] smp_pilot = '0;
    logic        tmg_inject = 1'b0;
    logic [10:0] tmg_bucket = '0;
    logic        fb_valid;
    logic        fb_turn;
    logic [63:0] fb_pos;
    logic [31:0] fb_scale;
    logic [15:0] s_axi_awaddr = '0;
    logic [2:0]  s_axi_awprot = '0;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b1;
    logic [15:0] s_axi_araddr = '0;
    logic [2:0]  s_axi_arprot = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b1;
    logic        cfg_irq;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    dordogne_bge #(.RLS_MULTIPLIERS(MULTIPLIERS)) dut (.*);

    localparam logic [15:0] ADDR_CONTROL = 16'h0004;
    localparam logic [15:0] ADDR_STATUS = 16'h0040;
    localparam logic [15:0] ADDR_RLS_CONTROL = 16'h0020;
    localparam logic [15:0] ADDR_STATE = 16'h0400;
    localparam logic [31:0] SIGNATURE = 32'hC3A5_5A3C;
    localparam int GROUPS = 512;
    localparam int RLS_UPDATE_CYCLES = 258;
    localparam int TOLERANCE = 3;
    localparam real PERIOD_NS = 8.4;

    longint cycle = 0;
    int     position = GROUPS - 40;
    int     errors = 0;

    // Clocks: cfg_clk rises on every second core_clk rising edge
    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            core_clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(PERIOD_NS / 2.0);
            core_clk = 1'b0;
        end
    end

    // Sample bus: a valid group in every cycle, the marker on group 0 and steady sums. The group driven in a
    // cycle is the one at position when that cycle begins.
    always @(posedge core_clk) begin
        cycle++;
        smp_valid <= 1'b1;
        smp_turn <= position == 0;
        for (int l = 0; l < 4; l++) begin
            smp_sum[12 * l +: 12] <= 12'(300 + 40 * l + 20 * (position % 5));
            smp_pilot[16 * l +: 16] <= 16'(15000 + 900 * l);
        end
        position = (position + 1) % GROUPS;
    end

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    // AXI4-Lite master. Requests change half a cycle before a cfg edge and valids fall half a cycle after
    // their handshake edge, so that no change meets an edge.
    task automatic before_cfg_edge();
        do @(negedge core_clk); while (cfg_clk !== 1'b0);
    endtask

    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data);
        before_cfg_edge();
        s_axi_awaddr <= addr;
        s_axi_wdata <= data;
        s_axi_wstrb <= 4'hF;
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
        do before_cfg_edge(); while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
        @(posedge cfg_clk);
        @(negedge core_clk);
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        do before_cfg_edge(); while (s_axi_bvalid !== 1'b1);
        if (s_axi_bresp !== 2'b00) fail($sformatf("AXI write %h: response %b", addr, s_axi_bresp));
        @(posedge cfg_clk);
    endtask

    task automatic axi_read(input logic [15:0] addr, output logic [31:0] data);
        before_cfg_edge();
        s_axi_araddr <= addr;
        s_axi_arvalid <= 1'b1;
        do before_cfg_edge(); while (s_axi_arready !== 1'b1);
        @(posedge cfg_clk);
        @(negedge core_clk);
        s_axi_arvalid <= 1'b0;
        do before_cfg_edge(); while (s_axi_rvalid !== 1'b1);
        if (s_axi_rresp !== 2'b00) fail($sformatf("AXI read %h: response %b", addr, s_axi_rresp));
        data = s_axi_rdata;
        @(posedge cfg_clk);
    endtask

    // Negedge of the cycle before the one that drives group 0
    task automatic before_marker();
        do @(negedge core_clk); while (position != 0);
    endtask

    // Channel 0 committed with a state of the chip testbench (t and P off their initial values, count 46)
    task automatic channel_load();
        logic [31:0] words[16];
        words = '{32'h010F_4240, -32'sd750000, 32'sd30000, -32'sd5000, 32'h0200_0000, 32'sd40000, 32'h0, 32'h0,
                  32'h0200_0000, -32'sd25000, 32'h0, 32'h0200_0000, 32'h0, 32'h0200_0000, 32'h0, 32'd46};
        for (int w = 0; w < 16; w++) begin
            axi_write(ADDR_STATE + 16'(8 * w), words[w]);
            axi_write(ADDR_STATE + 16'(8 * w + 4), (w == 15) ? SIGNATURE : {32{words[w][31]}});
        end
    endtask

    // One round cut by a core reset whose pin falls delay cycles after the round's start marker
    task automatic commit_trial(input int delay, output bit committed);
        logic [31:0] status;
        logic [31:0] low;
        logic [31:0] high;
        longint marker;
        channel_load();

        // Every lane running, then its load turn and two turns more
        do begin
            repeat (32) @(negedge core_clk);
            axi_read(ADDR_STATUS, status);
        end while (status[7:4] != 4'hF);
        repeat (3) before_marker();

        // RLS_ENABLE in mid-turn, so the round starts at the next marker
        do @(negedge core_clk); while (position != GROUPS / 2);
        axi_write(ADDR_CONTROL, 32'h1F);
        before_marker();
        marker = cycle + 1;
        while (cycle < marker + delay) @(negedge core_clk);
        core_rst_n = 1'b0;
        fork
            begin
                repeat (16) @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (2) @(negedge core_clk);
                axi_write(ADDR_CONTROL, 32'hF);
            end
        join
        repeat (4) @(negedge core_clk);
        axi_read(ADDR_STATE + 16'(8 * 15), low);
        axi_read(ADDR_STATE + 16'(8 * 15 + 4), high);
        committed = high === SIGNATURE && low === 32'd47;
        $display("cycle %0d: core reset %0d cycles after the round's marker, status word %h", cycle, delay, {high, low});
    endtask

    initial begin
        int expected;
        int low;
        int high;
        int figure;
        bit committed;
        if (!$value$plusargs("rls_update_cycles=%d", expected)) expected = RLS_UPDATE_CYCLES;
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (4) @(negedge core_clk);
        axi_write(ADDR_RLS_CONTROL, 32'h0006_0008);
        axi_write(ADDR_CONTROL, 32'hF);

        // A reset pin that falls in cycle d reaches the engine's flops at edge d + 3, so the first d that leaves
        // the update committed places its commit write at edge d + 3
        low = expected - 3 - 40;
        high = expected - 3 + 40;
        commit_trial(low, committed);
        if (committed) high = low;
        else begin
            commit_trial(high, committed);
            if (!committed) low = high;
        end
        while (high - low > 1) begin
            int middle;
            middle = (low + high) / 2;
            commit_trial(middle, committed);
            if (committed) high = middle;
            else low = middle;
        end
        figure = high + 3;
        $display("FIGURE rls_update_cycles %0d", figure);
        if (figure - expected > TOLERANCE || expected - figure > TOLERANCE)
            fail($sformatf("RLS update with RLS_MULTIPLIERS %0d took %0d cycles from its start marker to the commit, documented %0d (tolerance %0d)",
                           MULTIPLIERS, figure, expected, TOLERANCE));
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #1;
        while (cycle < 200000) @(posedge core_clk);
        $display("BENCH FAIL watchdog after %0d cycles", cycle);
        $finish;
    end

endmodule

// Functional models of the two kit cells that the RTL instantiates, from their Liberty functions
module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);
    logic enable;
    always_latch if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
