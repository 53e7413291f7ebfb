// Mandola-TXDSP dual-polarization transmit engine, top level.
module txdsp #(
  parameter int BFLY_TAPS = 3
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        lane_rclk_0,
  input  logic        lane_rclk_1,
  input  logic        lane_rclk_2,
  input  logic        lane_rclk_3,
  input  logic        lane_rst_n_0,
  input  logic        lane_rst_n_1,
  input  logic        lane_rst_n_2,
  input  logic        lane_rst_n_3,
  input  logic        lane_valid_0,
  input  logic        lane_valid_1,
  input  logic        lane_valid_2,
  input  logic        lane_valid_3,
  input  logic [39:0] lane_data_0,
  input  logic [39:0] lane_data_1,
  input  logic [39:0] lane_data_2,
  input  logic [39:0] lane_data_3,

  input  logic        merge_seg_start,
  output logic        merge_valid,
  output logic [63:0] merge_sample,
  output logic        cfg_phase,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,           // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // CLOCKS AND RESETS
  logic       clk_cfg;
  // The lane lock state takes the core reset asynchronously, every other user synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic       core_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */
  logic       cfg_rst_n_sync;
  logic [3:0] lane_rst_n;
  logic [3:0] lane_rst_core_n;

  assign lane_rst_n = {lane_rst_n_3, lane_rst_n_2, lane_rst_n_1, lane_rst_n_0};

  txdsp_clkrst u_clkrst (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .lane_rst_n          (lane_rst_n),
    .scan_mode           (scan_mode),
    .clk_cfg             (clk_cfg),
    .cfg_phase           (cfg_phase),
    .core_rst_n_sync     (core_rst_n_sync),
    .cfg_rst_n_sync      (cfg_rst_n_sync),
    .lane_rst_core_n     (lane_rst_core_n)
  );

  // PIPELINE CLOCK GATE
  logic pipe_clk;
  logic pipe_enable;

  txdsp_clock_gate u_pipe_gate (
    .clk         (clk_core),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // LANE INGRESS
  logic [3:0]   lane_rclk;
  logic [3:0]   lane_valid;
  logic [159:0] lane_data;
  logic [3:0]   wr_clear;
  logic [3:0]   rd_rst_n;
  logic [3:0]   pop;
  logic [3:0]   head_valid;
  logic [159:0] head_data;
  logic [3:0]   head_marker;
  logic [3:0]   head_after_loss;
  logic [3:0]   backlog_full;
  logic [3:0]   backlog_high;

  assign lane_rclk = {lane_rclk_3, lane_rclk_2, lane_rclk_1, lane_rclk_0};
  assign lane_valid = {lane_valid_3, lane_valid_2, lane_valid_1, lane_valid_0};
  assign lane_data = {lane_data_3, lane_data_2, lane_data_1, lane_data_0};

  txdsp_lane_rx u_lane_rx_0 (
    .lane_rclk       (lane_rclk[0]),
    .lane_valid      (lane_valid[0]),
    .lane_data       (lane_data[39:0]),
    .wr_clear        (wr_clear[0]),
    .lane_rst_n      (lane_rst_n[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .rd_rst_n        (rd_rst_n[0]),
    .pop             (pop[0]),
    .head_valid      (head_valid[0]),
    .head_data       (head_data[39:0]),
    .head_marker     (head_marker[0]),
    .head_after_loss (head_after_loss[0]),
    .backlog_full    (backlog_full[0]),
    .backlog_high    (backlog_high[0])
  );

  txdsp_lane_rx u_lane_rx_1 (
    .lane_rclk       (lane_rclk[1]),
    .lane_valid      (lane_valid[1]),
    .lane_data       (lane_data[79:40]),
    .wr_clear        (wr_clear[1]),
    .lane_rst_n      (lane_rst_n[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .rd_rst_n        (rd_rst_n[1]),
    .pop             (pop[1]),
    .head_valid      (head_valid[1]),
    .head_data       (head_data[79:40]),
    .head_marker     (head_marker[1]),
    .head_after_loss (head_after_loss[1]),
    .backlog_full    (backlog_full[1]),
    .backlog_high    (backlog_high[1])
  );

  txdsp_lane_rx u_lane_rx_2 (
    .lane_rclk       (lane_rclk[2]),
    .lane_valid      (lane_valid[2]),
    .lane_data       (lane_data[119:80]),
    .wr_clear        (wr_clear[2]),
    .lane_rst_n      (lane_rst_n[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .rd_rst_n        (rd_rst_n[2]),
    .pop             (pop[2]),
    .head_valid      (head_valid[2]),
    .head_data       (head_data[119:80]),
    .head_marker     (head_marker[2]),
    .head_after_loss (head_after_loss[2]),
    .backlog_full    (backlog_full[2]),
    .backlog_high    (backlog_high[2])
  );

  txdsp_lane_rx u_lane_rx_3 (
    .lane_rclk       (lane_rclk[3]),
    .lane_valid      (lane_valid[3]),
    .lane_data       (lane_data[159:120]),
    .wr_clear        (wr_clear[3]),
    .lane_rst_n      (lane_rst_n[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .clk_core        (clk_core),
    .rd_rst_n        (rd_rst_n[3]),
    .pop             (pop[3]),
    .head_valid      (head_valid[3]),
    .head_data       (head_data[159:120]),
    .head_marker     (head_marker[3]),
    .head_after_loss (head_after_loss[3]),
    .backlog_full    (backlog_full[3]),
    .backlog_high    (backlog_high[3])
  );

  // LANE RESERVOIR
  logic [2:0]  frame_phase;
  logic        seg_capture;
  logic        counter_clear;
  logic [11:0] lane_bits;
  logic        aligned;
  logic        draining;
  logic [31:0] seg_bitpos;
  logic        seg_draining;
  logic [15:0] relock_count;
  logic [15:0] underrun_count;
  logic [15:0] discard_count;
  logic [63:0] loss_count;

  txdsp_lane_feed u_lane_feed (
    .clk_core        (clk_core),
    .core_rst_n_sync (core_rst_n_sync),
    .lane_rst_core_n (lane_rst_core_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_marker     (head_marker),
    .head_after_loss (head_after_loss),
    .backlog_full    (backlog_full),
    .backlog_high    (backlog_high),
    .pop             (pop),
    .wr_clear        (wr_clear),
    .rd_rst_n        (rd_rst_n),
    .frame_phase     (frame_phase),
    .seg_capture     (seg_capture),
    .lane_bits       (lane_bits),
    .counter_clear   (counter_clear),
    .aligned         (aligned),
    .draining        (draining),
    /* verilator lint_off PINCONNECTEMPTY */
    .drain_pos       (),                 // SEG_BITPOS carries the captured copy
    /* verilator lint_on PINCONNECTEMPTY */
    .seg_bitpos      (seg_bitpos),
    .seg_draining    (seg_draining),
    .relock_count    (relock_count),
    .underrun_count  (underrun_count),
    .discard_count   (discard_count),
    .loss_count      (loss_count)
  );

  // REGISTER FILE
  logic                      shadow_run;
  logic                      shadow_source;
  logic [1:0]                shadow_table;
  logic [7:0]                shadow_pattern_last;
  logic [159:0]              shadow_coef;
  logic [4*BFLY_TAPS*12-1:0] shadow_taps;
  logic                      commit_armed;
  logic                      acc_req;
  logic                      acc_we;
  logic [1:0]                acc_target;
  logic [10:0]               acc_addr;
  logic [127:0]              acc_wdata;
  logic                      acc_done;
  logic [31:0]               acc_rdata;
  logic                      stopped;
  logic                      pattern_ready;
  logic [2:0]                seg_phase;
  logic                      seg_load;
  logic                      commit_ready;
  logic                      commit_done;
  logic                      cfg_clear_pending;
  logic                      cfg_clear_ack;
  logic                      core_in_reset;
  logic                      core_acc_req;

  txdsp_regs #(
    .BFLY_TAPS (BFLY_TAPS)
  ) u_regs (
    .clk_cfg             (clk_cfg),
    .cfg_rst_n_sync      (cfg_rst_n_sync),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .core_in_reset       (core_in_reset),
    .merge_valid         (merge_valid),
    .aligned             (aligned),
    .draining            (draining),
    .stopped             (stopped),
    .pattern_ready       (pattern_ready),
    .frame_phase         (frame_phase),
    .seg_bitpos          (seg_bitpos),
    .seg_draining        (seg_draining),
    .seg_phase           (seg_phase),
    .seg_load            (seg_load),
    .relock_count        (relock_count),
    .underrun_count      (underrun_count),
    .discard_count       (discard_count),
    .loss_count          (loss_count),
    .commit_ready        (commit_ready),
    .commit_done         (commit_done),
    .cfg_clear_ack       (cfg_clear_ack),
    .cfg_clear_pending   (cfg_clear_pending),
    .shadow_run          (shadow_run),
    .shadow_source       (shadow_source),
    .shadow_table        (shadow_table),
    .shadow_pattern_last (shadow_pattern_last),
    .shadow_coef         (shadow_coef),
    .shadow_taps         (shadow_taps),
    .commit_armed        (commit_armed),
    .acc_req             (acc_req),
    .acc_we              (acc_we),
    .acc_target          (acc_target),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_done            (acc_done),
    .acc_rdata           (acc_rdata)
  );

  // ACCESS REQUEST IN THE CORE
  // After a core reset the units ignore a request until it has been low once, because the
  // register file may already have refused it. The same flop tells the register file that the
  // core is in reset, so it sees every reset that the units saw, for as long as its request waits.
  logic access_enable_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync)
      access_enable_q <= 1'b0;
    else if (!acc_req)
      access_enable_q <= 1'b1;
  end

  assign core_acc_req = acc_req && access_enable_q;
  assign core_in_reset = !access_enable_q;

  // COUNTER CLEAR ACCESS
  // The lane reservoir takes a one-cycle clear pulse, and the level answers the access handshake.
  logic counter_request;
  logic counter_done_q;

  assign counter_request = core_acc_req && acc_target == 2'd3;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync)
      counter_done_q <= 1'b0;
    else
      counter_done_q <= counter_request;
  end

  assign counter_clear = counter_request && !counter_done_q;

  // SHAPER
  logic        marker2_valid;
  logic        marker2_load;
  logic [11:0] pattern_bits;
  logic        take_pattern;
  logic        pattern_restart;
  logic [3:0]  sym_sign;
  logic [7:0]  sym_index;
  logic        marker5_load;
  logic        marker6_valid;
  logic        marker6_load;
  logic        dist_done;
  logic [29:0] dist_rdata;

  txdsp_shaper u_shaper (
    .clk_core        (clk_core),
    .core_rst_n_sync (core_rst_n_sync),
    .marker2_valid   (marker2_valid),
    .marker2_load    (marker2_load),
    .shadow_source   (shadow_source),
    .shadow_table    (shadow_table),
    .lane_bits       (lane_bits),
    .pattern_bits    (pattern_bits),
    .acc_req         (core_acc_req),
    .acc_we          (acc_we),
    .acc_target      (acc_target),
    .acc_addr        (acc_addr[7:0]),
    .acc_wdata       (acc_wdata[29:0]),
    .acc_done        (dist_done),
    .acc_rdata       (dist_rdata),
    .frame_phase     (frame_phase),
    .seg_capture     (seg_capture),
    .seg_phase       (seg_phase),
    .seg_load        (seg_load),
    .take_pattern    (take_pattern),
    .pattern_restart (pattern_restart),
    .sym_sign        (sym_sign),
    .sym_index       (sym_index),
    .marker5_load    (marker5_load),
    .marker6_valid   (marker6_valid),
    .marker6_load    (marker6_load)
  );

  // PATTERN FEED
  logic        pattern_done;
  logic [31:0] pattern_rdata;

  txdsp_pattern_feed u_pattern_feed (
    .clk_core            (clk_core),
    .core_rst_n_sync     (core_rst_n_sync),
    .frame_phase         (frame_phase),
    .take_pattern        (take_pattern),
    .pattern_restart     (pattern_restart),
    .commit_armed        (commit_armed),
    .shadow_source       (shadow_source),
    .shadow_pattern_last (shadow_pattern_last),
    .acc_req             (core_acc_req),
    .acc_we              (acc_we),
    .acc_target          (acc_target),
    .acc_addr            (acc_addr[9:0]),
    .acc_wdata           (acc_wdata),
    .acc_done            (pattern_done),
    .acc_rdata           (pattern_rdata),
    .pattern_bits        (pattern_bits),
    .pattern_ready       (pattern_ready)
  );

  // PULSE SHAPER
  logic [79:0] pulse_out;
  logic        marker8_valid;
  logic        marker8_load;

  txdsp_pulse u_pulse (
    .clk_core        (clk_core),
    .pipe_clk        (pipe_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .sym_sign        (sym_sign),
    .sym_index       (sym_index),
    .marker6_valid   (marker6_valid),
    .marker6_load    (marker6_load),
    .marker5_load    (marker5_load),
    .shadow_coef     (shadow_coef),
    .pulse_out       (pulse_out),
    .marker8_valid   (marker8_valid),
    .marker8_load    (marker8_load)
  );

  // BUTTERFLY
  logic [95:0] bfly_out;
  logic        marker12_valid;
  logic        marker12_load;

  txdsp_butterfly #(
    .BFLY_TAPS (BFLY_TAPS)
  ) u_butterfly (
    .clk_core        (clk_core),
    .pipe_clk        (pipe_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .scan_en         (scan_en),
    .pulse_out       (pulse_out),
    .marker8_valid   (marker8_valid),
    .marker8_load    (marker8_load),
    .shadow_taps     (shadow_taps),
    .bfly_out        (bfly_out),
    .marker12_valid  (marker12_valid),
    .marker12_load   (marker12_load)
  );

  // PREDISTORTER
  logic [63:0]  pd_out;
  logic         marker15_valid;
  logic         marker15_load;
  logic         pipe_active;
  logic         predist_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] predist_rdata;       // table entry in the low 28 bits
  /* verilator lint_on UNUSEDSIGNAL */

  txdsp_predist u_predist (
    .clk_core        (clk_core),
    .pipe_clk        (pipe_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .bfly_out        (bfly_out),
    .marker12_valid  (marker12_valid),
    .marker12_load   (marker12_load),
    .pipe_active     (pipe_active),
    .acc_req         (core_acc_req),
    .acc_we          (acc_we),
    .acc_target      (acc_target),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (predist_done),
    .acc_rdata       (predist_rdata),
    .pd_out          (pd_out),
    .marker15_valid  (marker15_valid),
    .marker15_load   (marker15_load)
  );

  // MERGE PORT
  txdsp_merge_port u_merge_port (
    .clk_core            (clk_core),
    .core_rst_n_sync     (core_rst_n_sync),
    .merge_seg_start     (merge_seg_start),
    .pd_out              (pd_out),
    .marker15_valid      (marker15_valid),
    .marker15_load       (marker15_load),
    .commit_armed        (commit_armed),
    .shadow_run          (shadow_run),
    .shadow_source       (shadow_source),
    .pattern_ready       (pattern_ready),
    .cfg_clear_pending   (cfg_clear_pending),
    .merge_valid         (merge_valid),
    .merge_sample        (merge_sample),
    .marker2_valid       (marker2_valid),
    .marker2_load        (marker2_load),
    .commit_ready        (commit_ready),
    .commit_done         (commit_done),
    .cfg_clear_ack       (cfg_clear_ack),
    .stopped             (stopped),
    .pipe_enable         (pipe_enable),
    .pipe_active         (pipe_active)
  );

  // ACCESS RETURN
  // Every unit drives zero unless it serves the current request.
  assign acc_done = dist_done || predist_done || pattern_done || counter_done_q;
  assign acc_rdata = {2'b00, dist_rdata} | predist_rdata[31:0] | pattern_rdata;

  // SCAN
  assign scan_out = '0;

endmodule
