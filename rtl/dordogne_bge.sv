// Dordogne-BGE bunch-by-bunch gain equalizer, top level
module dordogne_bge #(
    parameter int RLS_MULTIPLIERS = 1
) (
    input  logic        core_clk,
    input  logic        cfg_clk,
    input  logic        scan_clk,
    input  logic        core_rst_n,
    input  logic        cfg_rst_n,

    // Sample bus, west
    input  logic        smp_valid,
    input  logic        smp_turn,
    input  logic [47:0] smp_diff,
    input  logic [47:0] smp_sum,
    input  logic [63:0] smp_pilot,

    // Top-up events
    input  logic        tmg_inject,
    input  logic [10:0] tmg_bucket,

    // Feedback stream, east
    output logic        fb_valid,
    output logic        fb_turn,
    output logic [63:0] fb_pos,
    output logic [31:0] fb_scale,

    // AXI4-Lite slave
    input  logic [15:0] s_axi_awaddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  s_axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  s_axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        cfg_irq,

    // Test
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // The chains are stitched in after synthesis
    assign scan_out = 8'd0;

    // Clocks
    logic core_clock;
    logic cfg_clock;

    bge_clock_mux u_core_clock_mux (
        .functional_clk (core_clk),
        .test_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk            (core_clock)
    );

    bge_clock_mux u_cfg_clock_mux (
        .functional_clk (cfg_clk),
        .test_clk       (scan_clk),
        .test_mode      (test_mode),
        .clk            (cfg_clock)
    );

    // Resets
    logic core_rst_n_sync;
    logic cfg_rst_n_sync;
    logic handshake_rst_n;
    logic core_in_reset;

    bge_reset_sync u_core_reset_sync (
        .clk       (core_clock),
        .rst_n_pin (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n_sync)
    );

    bge_reset_sync u_cfg_reset_sync (
        .clk       (cfg_clock),
        .rst_n_pin (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (cfg_rst_n_sync)
    );

    assign handshake_rst_n = core_rst_n_sync & cfg_rst_n_sync;
    assign core_in_reset   = ~core_rst_n_sync;

    // Slot tracker to lanes and engine
    logic        group_valid;
    logic        group_marker;
    logic [8:0]  group_index;
    logic        group_locked;
    logic        locked;
    logic [9:0]  turn_groups;
    logic [3:0]  inject_valid;
    logic [8:0]  inject_group;
    logic        lock_lost;
    logic        lock_acquired;
    logic [15:0] lock_losses;

    // Configuration
    logic [3:0]  lane_enable;
    logic        rls_enable;
    logic [9:0]  turn_groups_setting;
    logic [3:0]  filter_shift;
    logic [10:0] step_threshold;
    logic [20:0] beam_min;
    logic [10:0] q_lo;
    logic [10:0] q_hi;
    logic [15:0] slope;
    logic [3:0]  lambda_shift;
    logic [7:0]  update_interval;
    logic [4:0]  x_shift;
    logic [10:0] x_ref;
    logic [20:0] mean_scale;
    logic [30:0] pilot_gain;
    logic [15:0] pilot_min;
    logic [31:0] p_max;
    logic [31:0] p0;
    logic [31:0] g_min;

    // Lanes to engine and register block
    logic [3:0]   lane_running;
    logic [3:0]   stopped_event;
    logic [3:0]   clip_event;
    logic         clip_seen;
    logic         pos_clip;
    logic [3:0]   tap_valid;
    logic [35:0]  tap_group;
    logic [75:0]  tap_q;
    logic [3:0]   obs_valid;
    logic [3:0]   obs_ok;
    logic [111:0] obs_qsum;
    logic [63:0]  obs_pilot;
    logic [3:0]   gain_wr_req;
    logic [8:0]   gain_wr_group;
    logic [15:0]  gain_wr_gain;
    logic [3:0]   gain_wr_ack;

    // Bank access handshakes
    logic [3:0]   bank_req_toggle;
    logic         bank_req_write;
    logic         bank_req_gain;
    logic [8:0]   bank_req_addr;
    logic [31:0]  bank_req_wdata;
    logic [3:0]   bank_req_wstrb;
    logic [3:0]   bank_ack_toggle;
    logic [3:0]   bank_ack_error;
    logic [127:0] bank_ack_rdata;

    // Engine
    logic        state_req_toggle;
    logic        state_req_write;
    logic        state_req_high_only;
    logic [5:0]  state_req_addr;
    logic [63:0] state_req_wdata;
    logic        state_ack_toggle;
    logic [63:0] state_ack_rdata;
    logic        rls_busy;
    logic [1:0]  rls_channel;
    logic        round_done;
    logic        round_skipped;
    logic        channel_restarted;
    logic [15:0] rounds_done_count;
    logic [15:0] rounds_skipped_count;

    bge_slot_tracker u_slot_tracker (
        .core_clk            (core_clock),
        .rst_n               (core_rst_n_sync),
        .smp_valid           (smp_valid),
        .smp_turn            (smp_turn),
        .tmg_inject          (tmg_inject),
        .tmg_bucket          (tmg_bucket),
        .turn_groups_setting (turn_groups_setting),
        .group_valid         (group_valid),
        .group_marker        (group_marker),
        .group_index         (group_index),
        .group_locked        (group_locked),
        .locked              (locked),
        .turn_groups         (turn_groups),
        .inject_valid        (inject_valid),
        .inject_group        (inject_group),
        .fb_valid            (fb_valid),
        .fb_turn             (fb_turn),
        .lock_lost           (lock_lost),
        .lock_acquired       (lock_acquired),
        .lock_losses         (lock_losses)
    );

    // Lanes
    bge_lane u_lane0 (
        .core_clk        (core_clock),
        .rst_n           (core_rst_n_sync),
        .handshake_rst_n (handshake_rst_n),
        .test_mode       (test_mode),
        .smp_diff        (smp_diff[11:0]),
        .smp_sum         (smp_sum[11:0]),
        .smp_pilot       (smp_pilot[15:0]),
        .group_valid     (group_valid),
        .group_marker    (group_marker),
        .group_index     (group_index),
        .group_locked    (group_locked),
        .turn_groups     (turn_groups),
        .inject_valid    (inject_valid[0]),
        .inject_group    (inject_group),
        .lane_enable     (lane_enable[0]),
        .beam_min        (beam_min),
        .filter_shift    (filter_shift),
        .step_threshold  (step_threshold),
        .q_lo            (q_lo),
        .q_hi            (q_hi),
        .slope           (slope),
        .fb_pos          (fb_pos[15:0]),
        .fb_scale        (fb_scale[7:0]),
        .clip_event      (clip_event[0]),
        .running         (lane_running[0]),
        .stopped_event   (stopped_event[0]),
        .tap_valid       (tap_valid[0]),
        .tap_group       (tap_group[8:0]),
        .tap_q           (tap_q[18:0]),
        .obs_valid       (obs_valid[0]),
        .obs_ok          (obs_ok[0]),
        .obs_qsum        (obs_qsum[27:0]),
        .obs_pilot       (obs_pilot[15:0]),
        .gain_wr_req     (gain_wr_req[0]),
        .gain_wr_group   (gain_wr_group),
        .gain_wr_gain    (gain_wr_gain),
        .gain_wr_ack     (gain_wr_ack[0]),
        .bank_req_toggle (bank_req_toggle[0]),
        .bank_req_write  (bank_req_write),
        .bank_req_gain   (bank_req_gain),
        .bank_req_addr   (bank_req_addr),
        .bank_req_wdata  (bank_req_wdata),
        .bank_req_wstrb  (bank_req_wstrb),
        .bank_ack_toggle (bank_ack_toggle[0]),
        .bank_ack_error  (bank_ack_error[0]),
        .bank_ack_rdata  (bank_ack_rdata[31:0])
    );

    bge_lane u_lane1 (
        .core_clk        (core_clock),
        .rst_n           (core_rst_n_sync),
        .handshake_rst_n (handshake_rst_n),
        .test_mode       (test_mode),
        .smp_diff        (smp_diff[23:12]),
        .smp_sum         (smp_sum[23:12]),
        .smp_pilot       (smp_pilot[31:16]),
        .group_valid     (group_valid),
        .group_marker    (group_marker),
        .group_index     (group_index),
        .group_locked    (group_locked),
        .turn_groups     (turn_groups),
        .inject_valid    (inject_valid[1]),
        .inject_group    (inject_group),
        .lane_enable     (lane_enable[1]),
        .beam_min        (beam_min),
        .filter_shift    (filter_shift),
        .step_threshold  (step_threshold),
        .q_lo            (q_lo),
        .q_hi            (q_hi),
        .slope           (slope),
        .fb_pos          (fb_pos[31:16]),
        .fb_scale        (fb_scale[15:8]),
        .clip_event      (clip_event[1]),
        .running         (lane_running[1]),
        .stopped_event   (stopped_event[1]),
        .tap_valid       (tap_valid[1]),
        .tap_group       (tap_group[17:9]),
        .tap_q           (tap_q[37:19]),
        .obs_valid       (obs_valid[1]),
        .obs_ok          (obs_ok[1]),
        .obs_qsum        (obs_qsum[55:28]),
        .obs_pilot       (obs_pilot[31:16]),
        .gain_wr_req     (gain_wr_req[1]),
        .gain_wr_group   (gain_wr_group),
        .gain_wr_gain    (gain_wr_gain),
        .gain_wr_ack     (gain_wr_ack[1]),
        .bank_req_toggle (bank_req_toggle[1]),
        .bank_req_write  (bank_req_write),
        .bank_req_gain   (bank_req_gain),
        .bank_req_addr   (bank_req_addr),
        .bank_req_wdata  (bank_req_wdata),
        .bank_req_wstrb  (bank_req_wstrb),
        .bank_ack_toggle (bank_ack_toggle[1]),
        .bank_ack_error  (bank_ack_error[1]),
        .bank_ack_rdata  (bank_ack_rdata[63:32])
    );

    bge_lane u_lane2 (
        .core_clk        (core_clock),
        .rst_n           (core_rst_n_sync),
        .handshake_rst_n (handshake_rst_n),
        .test_mode       (test_mode),
        .smp_diff        (smp_diff[35:24]),
        .smp_sum         (smp_sum[35:24]),
        .smp_pilot       (smp_pilot[47:32]),
        .group_valid     (group_valid),
        .group_marker    (group_marker),
        .group_index     (group_index),
        .group_locked    (group_locked),
        .turn_groups     (turn_groups),
        .inject_valid    (inject_valid[2]),
        .inject_group    (inject_group),
        .lane_enable     (lane_enable[2]),
        .beam_min        (beam_min),
        .filter_shift    (filter_shift),
        .step_threshold  (step_threshold),
        .q_lo            (q_lo),
        .q_hi            (q_hi),
        .slope           (slope),
        .fb_pos          (fb_pos[47:32]),
        .fb_scale        (fb_scale[23:16]),
        .clip_event      (clip_event[2]),
        .running         (lane_running[2]),
        .stopped_event   (stopped_event[2]),
        .tap_valid       (tap_valid[2]),
        .tap_group       (tap_group[26:18]),
        .tap_q           (tap_q[56:38]),
        .obs_valid       (obs_valid[2]),
        .obs_ok          (obs_ok[2]),
        .obs_qsum        (obs_qsum[83:56]),
        .obs_pilot       (obs_pilot[47:32]),
        .gain_wr_req     (gain_wr_req[2]),
        .gain_wr_group   (gain_wr_group),
        .gain_wr_gain    (gain_wr_gain),
        .gain_wr_ack     (gain_wr_ack[2]),
        .bank_req_toggle (bank_req_toggle[2]),
        .bank_req_write  (bank_req_write),
        .bank_req_gain   (bank_req_gain),
        .bank_req_addr   (bank_req_addr),
        .bank_req_wdata  (bank_req_wdata),
        .bank_req_wstrb  (bank_req_wstrb),
        .bank_ack_toggle (bank_ack_toggle[2]),
        .bank_ack_error  (bank_ack_error[2]),
        .bank_ack_rdata  (bank_ack_rdata[95:64])
    );

    bge_lane u_lane3 (
        .core_clk        (core_clock),
        .rst_n           (core_rst_n_sync),
        .handshake_rst_n (handshake_rst_n),
        .test_mode       (test_mode),
        .smp_diff        (smp_diff[47:36]),
        .smp_sum         (smp_sum[47:36]),
        .smp_pilot       (smp_pilot[63:48]),
        .group_valid     (group_valid),
        .group_marker    (group_marker),
        .group_index     (group_index),
        .group_locked    (group_locked),
        .turn_groups     (turn_groups),
        .inject_valid    (inject_valid[3]),
        .inject_group    (inject_group),
        .lane_enable     (lane_enable[3]),
        .beam_min        (beam_min),
        .filter_shift    (filter_shift),
        .step_threshold  (step_threshold),
        .q_lo            (q_lo),
        .q_hi            (q_hi),
        .slope           (slope),
        .fb_pos          (fb_pos[63:48]),
        .fb_scale        (fb_scale[31:24]),
        .clip_event      (clip_event[3]),
        .running         (lane_running[3]),
        .stopped_event   (stopped_event[3]),
        .tap_valid       (tap_valid[3]),
        .tap_group       (tap_group[35:27]),
        .tap_q           (tap_q[75:57]),
        .obs_valid       (obs_valid[3]),
        .obs_ok          (obs_ok[3]),
        .obs_qsum        (obs_qsum[111:84]),
        .obs_pilot       (obs_pilot[63:48]),
        .gain_wr_req     (gain_wr_req[3]),
        .gain_wr_group   (gain_wr_group),
        .gain_wr_gain    (gain_wr_gain),
        .gain_wr_ack     (gain_wr_ack[3]),
        .bank_req_toggle (bank_req_toggle[3]),
        .bank_req_write  (bank_req_write),
        .bank_req_gain   (bank_req_gain),
        .bank_req_addr   (bank_req_addr),
        .bank_req_wdata  (bank_req_wdata),
        .bank_req_wstrb  (bank_req_wstrb),
        .bank_ack_toggle (bank_ack_toggle[3]),
        .bank_ack_error  (bank_ack_error[3]),
        .bank_ack_rdata  (bank_ack_rdata[127:96])
    );

    bge_rls_engine #(
        .RLS_MULTIPLIERS (RLS_MULTIPLIERS)
    ) u_rls (
        .core_clk             (core_clock),
        .rst_n                (core_rst_n_sync),
        .handshake_rst_n      (handshake_rst_n),
        .test_mode            (test_mode),
        .rls_enable           (rls_enable),
        .lambda_shift         (lambda_shift),
        .update_interval      (update_interval),
        .x_shift              (x_shift),
        .x_ref                (x_ref),
        .mean_scale           (mean_scale),
        .pilot_gain           (pilot_gain),
        .pilot_min            (pilot_min),
        .p_max                (p_max),
        .p0                   (p0),
        .g_min                (g_min),
        .group_marker         (group_marker),
        .locked               (locked),
        .lane_running         (lane_running),
        .tap_valid            (tap_valid),
        .tap_group            (tap_group),
        .tap_q                (tap_q),
        .obs_valid            (obs_valid),
        .obs_ok               (obs_ok),
        .obs_qsum             (obs_qsum),
        .obs_pilot            (obs_pilot),
        .gain_wr_req          (gain_wr_req),
        .gain_wr_group        (gain_wr_group),
        .gain_wr_gain         (gain_wr_gain),
        .gain_wr_ack          (gain_wr_ack),
        .state_req_toggle     (state_req_toggle),
        .state_req_write      (state_req_write),
        .state_req_high_only  (state_req_high_only),
        .state_req_addr       (state_req_addr),
        .state_req_wdata      (state_req_wdata),
        .state_ack_toggle     (state_ack_toggle),
        .state_ack_rdata      (state_ack_rdata),
        .busy                 (rls_busy),
        .channel              (rls_channel),
        .round_done           (round_done),
        .round_skipped        (round_skipped),
        .channel_restarted    (channel_restarted),
        .rounds_done_count    (rounds_done_count),
        .rounds_skipped_count (rounds_skipped_count)
    );

    // Clip events of the four lanes, stretched to two core cycles so that
    // each is sampled at exactly one cfg_clk edge. The stretch flop needs no
    // reset: the lanes' events are low from the second cycle of a core reset.
    always_ff @(posedge core_clock) begin
        clip_seen <= |clip_event;
    end

    assign pos_clip = (|clip_event) | clip_seen;

    bge_axi_regs u_regs (
        .cfg_clk              (cfg_clock),
        .rst_n                (cfg_rst_n_sync),
        .core_in_reset        (core_in_reset),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .cfg_irq              (cfg_irq),
        .lane_enable          (lane_enable),
        .rls_enable           (rls_enable),
        .turn_groups_setting  (turn_groups_setting),
        .filter_shift         (filter_shift),
        .step_threshold       (step_threshold),
        .beam_min             (beam_min),
        .q_lo                 (q_lo),
        .q_hi                 (q_hi),
        .slope                (slope),
        .lambda_shift         (lambda_shift),
        .update_interval      (update_interval),
        .x_shift              (x_shift),
        .x_ref                (x_ref),
        .mean_scale           (mean_scale),
        .pilot_gain           (pilot_gain),
        .pilot_min            (pilot_min),
        .p_max                (p_max),
        .p0                   (p0),
        .g_min                (g_min),
        .locked               (locked),
        .lane_running         (lane_running),
        .rls_busy             (rls_busy),
        .rls_channel          (rls_channel),
        .turn_groups          (turn_groups),
        .lock_losses          (lock_losses),
        .rounds_done_count    (rounds_done_count),
        .rounds_skipped_count (rounds_skipped_count),
        .lock_lost            (lock_lost),
        .lock_acquired        (lock_acquired),
        .round_done           (round_done),
        .round_skipped        (round_skipped),
        .channel_restarted    (channel_restarted),
        .stopped_event        (stopped_event),
        .pos_clip             (pos_clip),
        .bank_req_toggle      (bank_req_toggle),
        .bank_req_write       (bank_req_write),
        .bank_req_gain        (bank_req_gain),
        .bank_req_addr        (bank_req_addr),
        .bank_req_wdata       (bank_req_wdata),
        .bank_req_wstrb       (bank_req_wstrb),
        .bank_ack_toggle      (bank_ack_toggle),
        .bank_ack_error       (bank_ack_error),
        .bank_ack_rdata       (bank_ack_rdata),
        .state_req_toggle     (state_req_toggle),
        .state_req_write      (state_req_write),
        .state_req_high_only  (state_req_high_only),
        .state_req_addr       (state_req_addr),
        .state_req_wdata      (state_req_wdata),
        .state_ack_toggle     (state_ack_toggle),
        .state_ack_rdata      (state_ack_rdata)
    );

endmodule
