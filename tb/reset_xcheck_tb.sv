// Four-state check that dordogne_bge leaves no control output unknown after reset
`timescale 1ns/10ps
module reset_xcheck_tb;

    localparam realtime CORE_PERIOD = 8.4ns;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int CFG_RESET_CYCLES = 8;
    localparam int SETTLE_CYCLES = 4;
    localparam int IDLE_CYCLES = 300;
    localparam int TAIL_CYCLES = 200;
    localparam int HANDSHAKE_LIMIT = 400;
    localparam int PORTS = 64;

    // Ports, at their idle values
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
    logic        s_axi_bready = 1'b0;
    logic [15:0] s_axi_araddr = '0;
    logic [2:0]  s_axi_arprot = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic        cfg_irq;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    dordogne_bge dut (.*);

    // Clocks from one divider: every cfg_clk rising edge is a core_clk rising edge
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(CORE_PERIOD / 2);
        forever begin
            cfg_clk = ~cfg_clk;
            #(CORE_PERIOD);
        end
    end

    int core_reset_edges = 0;
    int cfg_reset_edges = 0;

    always @(posedge core_clk)
        if (!core_rst_n)
            core_reset_edges++;

    always @(posedge cfg_clk)
        if (!cfg_rst_n)
            cfg_reset_edges++;

    // Output samples, once a core cycle between the rising edges
    string port_name [PORTS];
    bit    port_checked [PORTS];
    int    samples [PORTS];
    int    unknown [PORTS];
    real   first_unknown [PORTS];
    real   last_unknown [PORTS];
    int    ports_seen;
    bit    checking;
    real   check_from;
    int    failures;

    task automatic sample(input int port, input string name, input bit checked, input bit applies,
                          input logic [63:0] value);
        if (port_name[port] == "") begin
            port_name[port] = name;
            port_checked[port] = checked;
            first_unknown[port] = -1.0;
            last_unknown[port] = -1.0;
            if (port >= ports_seen)
                ports_seen = port + 1;
        end
        if (applies && $isunknown(value))
            last_unknown[port] = $realtime;
        if (applies && checking) begin
            samples[port]++;
            if ($isunknown(value)) begin
                unknown[port]++;
                if (first_unknown[port] < 0.0)
                    first_unknown[port] = $realtime;
            end
        end
    endtask

    always @(negedge core_clk) begin
        `include "xcheck_ports.svh"
    end

    // AXI4-Lite master on cfg_clk: inputs change 1 ns after an edge, outputs are read at the edge
    task automatic wait_cfg_edges(input int count);
        repeat (count) @(posedge cfg_clk);
        #1ns;
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
        int waited;
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < HANDSHAKE_LIMIT);
        #1ns;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b1;
        if (waited >= HANDSHAKE_LIMIT) begin
            $display("FAIL: write to 0x%04h not accepted in %0d cfg_clk cycles", address, HANDSHAKE_LIMIT);
            failures++;
        end
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
        if (waited >= HANDSHAKE_LIMIT) begin
            $display("FAIL: write to 0x%04h got no response in %0d cfg_clk cycles", address, HANDSHAKE_LIMIT);
            failures++;
        end else if (s_axi_bresp !== 2'b00) begin
            $display("FAIL: write to 0x%04h answered %b", address, s_axi_bresp);
            failures++;
        end else begin
            $display("write 0x%04h = 0x%08h, OKAY after %0d cycles", address, data, waited);
        end
        #1ns;
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] address, input logic [31:0] expected);
        int waited;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
        #1ns;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        if (waited >= HANDSHAKE_LIMIT) begin
            $display("FAIL: read of 0x%04h not accepted in %0d cfg_clk cycles", address, HANDSHAKE_LIMIT);
            failures++;
        end
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
        if (waited >= HANDSHAKE_LIMIT) begin
            $display("FAIL: read of 0x%04h got no response in %0d cfg_clk cycles", address, HANDSHAKE_LIMIT);
            failures++;
        end else if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
            $display("FAIL: read of 0x%04h gave 0x%08h %b, expected 0x%08h OKAY", address, s_axi_rdata,
                     s_axi_rresp, expected);
            failures++;
        end else begin
            $display("read 0x%04h = 0x%08h, OKAY after %0d cycles", address, s_axi_rdata, waited);
        end
        #1ns;
        s_axi_rready = 1'b0;
    endtask

    initial begin
        failures = 0;
        checking = 1'b0;
        ports_seen = 0;
        for (int port = 0; port < PORTS; port++) begin
            port_name[port] = "";
            samples[port] = 0;
            unknown[port] = 0;
        end

        // Both resets for their minimum length from power-up, which leaves every flop unknown
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        $display("resets released at %0.1f ns after %0d core_clk and %0d cfg_clk edges", $realtime,
                 core_reset_edges, cfg_reset_edges);
        if (core_reset_edges < CORE_RESET_CYCLES || cfg_reset_edges < CFG_RESET_CYCLES) begin
            $display("FAIL: resets shorter than %0d and %0d edges", CORE_RESET_CYCLES, CFG_RESET_CYCLES);
            failures++;
        end

        wait_cfg_edges(SETTLE_CYCLES);
        checking = 1'b1;
        check_from = $realtime;

        // Idle, then one register write and read, then one gain word through a lane
        repeat (IDLE_CYCLES) @(posedge core_clk);
        wait_cfg_edges(1);
        axi_write(16'h0048, 32'h0000_0F1F);
        axi_read(16'h0048, 32'h0000_0F1F);
        axi_read(16'h0000, 32'h4247_4503);
        axi_write(16'h8000, 32'h4000_0000);
        axi_read(16'h8000, 32'h4000_0000);
        repeat (TAIL_CYCLES) @(posedge core_clk);
        checking = 1'b0;

        for (int port = 0; port < ports_seen; port++) begin
            $display("port %s: %s, samples %0d, unknown %0d, first unknown %0.1f ns, last unknown %0.1f ns",
                     port_name[port], port_checked[port] ? "checked" : "info", samples[port], unknown[port],
                     first_unknown[port], last_unknown[port]);
            if (port_checked[port] && (unknown[port] != 0 || samples[port] == 0))
                failures++;
        end
        if (failures != 0)
            $display("FAIL: failed checks %0d, checked from %0.1f ns to %0.1f ns", failures, check_from, $realtime);
        else
            $display("PASS: no control output unknown from %0.1f ns to %0.1f ns", check_from, $realtime);
        $finish;
    end

endmodule
