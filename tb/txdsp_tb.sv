`timescale 1ns/1fs

module txdsp_tb;

  localparam int MAX_CYCLES = 1 << 21;
  localparam int AXI_TIMEOUT = 400;                   // clk_cfg cycles
  localparam logic [39:0] ALIGN_MARKER = 40'hC3_5A_96_0F_E1;
  localparam logic [31:0] ID_VALUE = 32'h5444_5350;
  localparam real NOMINAL_CORE_NS = 0.941176;
  localparam real NOMINAL_LANE_NS = 13.676;
  localparam real LOCKED_RATIO = 1062.5 / 73.125;     // lane period in core cycles of lanes locked to clk_core
  localparam int FIRST_SLOT = 43;                      // 11 words ahead of a marker
  localparam int START_DISCARDS = 4 * (11 + 17);        // data words ahead of the first marker, then 17 confirming rows
  localparam int PERIODS = MAX_CYCLES / 252 + 1;       // marker periods of 18 words

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // REGISTER MAP

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_COMMIT = 16'h0008;
  localparam logic [15:0] REG_PATTERN_LAST = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_SEG_BITPOS = 16'h0014;
  localparam logic [15:0] REG_SEG_STATUS = 16'h0018;
  localparam logic [15:0] REG_RELOCK = 16'h0020;
  localparam logic [15:0] REG_UNDERRUN = 16'h0024;
  localparam logic [15:0] REG_DISCARD = 16'h0028;
  localparam logic [15:0] REG_LOSS = 16'h0030;
  localparam logic [15:0] REG_COEF = 16'h0040;
  localparam logic [15:0] REG_TAP = 16'h0080;
  localparam logic [15:0] REG_DIST = 16'h0400;
  localparam logic [15:0] REG_PREDIST = 16'h0800;
  localparam logic [15:0] REG_PATTERN = 16'h1000;

  // DUT

  logic        clk_core = 0;
  logic        core_rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        lane_rclk [4];
  logic        lane_rst_n [4];
  logic        lane_valid [4];
  logic [39:0] lane_data [4];
  logic        merge_seg_start = 0;
  logic        merge_valid;
  logic [63:0] merge_sample;
  logic        cfg_phase;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_mode = 0;
  logic [11:0] scan_out;

  txdsp dut (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .lane_rclk_0     (lane_rclk[0]),
    .lane_rclk_1     (lane_rclk[1]),
    .lane_rclk_2     (lane_rclk[2]),
    .lane_rclk_3     (lane_rclk[3]),
    .lane_rst_n_0    (lane_rst_n[0]),
    .lane_rst_n_1    (lane_rst_n[1]),
    .lane_rst_n_2    (lane_rst_n[2]),
    .lane_rst_n_3    (lane_rst_n[3]),
    .lane_valid_0    (lane_valid[0]),
    .lane_valid_1    (lane_valid[1]),
    .lane_valid_2    (lane_valid[2]),
    .lane_valid_3    (lane_valid[3]),
    .lane_data_0     (lane_data[0]),
    .lane_data_1     (lane_data[1]),
    .lane_data_2     (lane_data[2]),
    .lane_data_3     (lane_data[3]),
    .merge_seg_start (merge_seg_start),
    .merge_valid     (merge_valid),
    .merge_sample    (merge_sample),
    .cfg_phase       (cfg_phase),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  // RUN STATE

  string test_name = "workload";
  int    errors = 0;
  int    cycle = 0;
  int    check_from = 8;
  bit    clocks_ready = 0;
  bit    lanes_running = 0;
  bit    seg_plan [MAX_CYCLES];
  bit    seen_valid [MAX_CYCLES];
  logic [63:0] seen_sample [MAX_CYCLES];
  int    result_last = -1;                // last cycle compared with the bench model
  bit    result_latency = 0;              // measure latency with the bench model
  bit    result_figures = 0;
  int    figure_from = 0;
  int    figure_to = 0;
  int    latency_max = 0;
  int    latency_count = 0;

  function automatic void error(string what);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  task automatic fatal(string what);
    error(what);
    $display("BENCH FAIL %s: %s", test_name, what);
    $finish;
  endtask

  `include "txdsp_tb_model.svh"

  // CLOCKS

  real core_period = NOMINAL_CORE_NS;
  real lane_period [4];
  real lane_offset [4] = '{6.0, 1.3, 10.2, 5.2};
  real lane_ppm [4] = '{0.0, -60.0, 60.0, 30.0};
  real skew_words = 4.5;                  // lane 3 behind lane 0 in test=lane_skew
  real lane_wander [4] = '{0.0, 0.0, 0.0, 0.0};     // words late against the mean phase
  real wander_target [4] = '{0.0, 0.0, 0.0, 0.0};
  real wander_ppm = 100.0;                // largest phase step per lane cycle, in millionths of a word

  initial begin
    string name;
    void'($value$plusargs("period_ns=%f", core_period));
    for (int lane = 0; lane < 4; lane++)
      lane_period[lane] = NOMINAL_LANE_NS * (core_period / NOMINAL_CORE_NS) * (1.0 + lane_ppm[lane] * 1.0e-6);

    // test=lane_skew: lane 3 takes the phase of lane 0 plus the fraction of the skew, lane_skew the whole words
    if ($value$plusargs("test=%s", name) && name == "lane_skew") begin
      void'($value$plusargs("skew_words=%f", skew_words));
      lane_offset[3] = lane_offset[0] + (skew_words - $floor(skew_words)) * lane_period[3];
    end
    clocks_ready = 1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // LANES

  // Lane L sends slot s at its edge s + skew, so lane 3 trails lane 0 by about three words.
  int  lane_skew [4] = '{0, 2, 1, 3};
  int  lane_edges [4] = '{0, 0, 0, 0};
  int  lane_up_slot [4] = '{32'h7fff_ffff, 32'h7fff_ffff, 32'h7fff_ffff, 32'h7fff_ffff};
  bit  lane_stopped [4] = '{0, 0, 0, 0};
  int  lane_halt_slot [4] = '{32'h7fff_ffff, 32'h7fff_ffff, 32'h7fff_ffff, 32'h7fff_ffff};   // no edge from this slot on
  int  lane_sent [4] = '{0, 0, 0, 0};               // edges with lane_valid high
  realtime lane_rise [4] = '{0.0, 0.0, 0.0, 0.0};   // last rising edge
  int  lane_rise_slot [4] = '{0, 0, 0, 0};          // slot sent at that edge
  realtime row3_edge [4][PERIODS];                  // edge that sent row 3 of a marker period, -1 if not sent
  int  lane_drop_slot [4] = '{-1, -1, -1, -1};      // slot sent without lane_valid
  int  lane_swap_slot [4] = '{-1, -1, -1, -1};      // slot sent with lane_swap_word in its place
  logic [39:0] lane_swap_word [4];

  function automatic logic [39:0] lane_word(int lane, int slot);
    int position = slot % 18;
    return position == 0 ? ALIGN_MARKER : lane_data_word(lane, slot / 18, position);
  endfunction

  // A data word equal to the marker, sent and modelled at its slot
  function automatic void plant_marker(int lane, int slot);
    planted[4 * longint'(slot) + lane] = ALIGN_MARKER;
  endfunction

  function automatic int lane_slot(int lane);
    return lane_edges[lane] - lane_skew[lane];
  endfunction

  // Phase step of a lane in its next cycle, toward its wander target
  function automatic real wander_step(int lane);
    real most = wander_ppm * 1.0e-6;
    real step = wander_target[lane] - lane_wander[lane];
    step = step > most ? most : (step < -most ? -most : step);
    lane_wander[lane] += step;
    return step;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    real stretch;
    bit  rising;

    initial begin
      for (int period = 0; period < PERIODS; period++) row3_edge[lane][period] = -1.0;
      lane_rclk[lane] = 0;
      lane_valid[lane] = 0;
      lane_data[lane] = ALIGN_MARKER;
      wait (clocks_ready);
      #(lane_offset[lane]);
      forever begin
        stretch = 1.0 + wander_step(lane);

        // idle data is the marker, so that a word taken without lane_valid shows up
        lane_valid[lane] = lane_slot(lane) >= lane_up_slot[lane] && lane_slot(lane) != lane_drop_slot[lane];
        lane_data[lane] = !lane_valid[lane] ? ALIGN_MARKER
                        : lane_slot(lane) == lane_swap_slot[lane] ? lane_swap_word[lane] : lane_word(lane, lane_slot(lane));
        #(stretch * lane_period[lane] / 2.0);
        rising = !lane_stopped[lane] && lane_slot(lane) < lane_halt_slot[lane];
        if (rising) begin
          lane_rclk[lane] = 1;
          lane_rise[lane] = $realtime;
          lane_rise_slot[lane] = lane_slot(lane);
          if (lane_valid[lane]) lane_sent[lane]++;
        end
        if (lane_slot(lane) >= 0 && lane_slot(lane) % 18 == 4 && lane_slot(lane) / 18 < PERIODS)
          row3_edge[lane][lane_slot(lane) / 18] = rising && lane_valid[lane] ? $realtime : -1.0;
        #(stretch * lane_period[lane] / 2.0);
        lane_rclk[lane] = 0;
        lane_edges[lane]++;
      end
    end
  end

  // start every lane at one slot, each at its own time
  function automatic void lanes_up(int slot);
    for (int lane = 0; lane < 4; lane++) lane_up_slot[lane] = slot;
    lanes_running = 1;
  endfunction

  function automatic int latest_slot();
    int slot = lane_slot(0);
    for (int lane = 1; lane < 4; lane++) if (lane_slot(lane) < slot) slot = lane_slot(lane);
    return slot;
  endfunction

  function automatic int earliest_slot();
    int slot = lane_slot(0);
    for (int lane = 1; lane < 4; lane++) if (lane_slot(lane) > slot) slot = lane_slot(lane);
    return slot;
  endfunction

  // Slot of the latest lane in every cycle. A drain starts shortly after the latest lane has sent row 3 of the
  // marker period at which the lanes were aligned, so this gives that period.
  int slot_trail [MAX_CYCLES];

  always @(posedge clk_core) if (cycle < MAX_CYCLES) slot_trail[cycle] <= latest_slot();

  function automatic int aligned_period(int drain_start);
    int slot = drain_start >= 0 && drain_start < MAX_CYCLES ? slot_trail[drain_start] : 0;
    return slot < 0 ? 0 : (slot + 5) / 18;
  endfunction

  // DRAIN START

  // The fourth row of the aligning period is in the reservoir from the fourth clk_core edge after the latest lane sends
  // row 3 (two synchronizer flops, the head register and the row slot), and the drain starts at the first phase-0 cycle
  // from there. A lane edge within 0.01 cycles of a core edge may be sampled by either, so that case allows both.
  int drains_seen = 0;
  int drains_timed = 0;

  function automatic void check_drain_start(int drain, string where);
    int period = aligned_period(drain);
    realtime sent = -1.0;
    real after;
    int first;
    int last;
    drains_seen++;
    if (period >= PERIODS) return;
    for (int lane = 0; lane < 4; lane++) begin
      if (row3_edge[lane][period] < 0.0) return;
      if (row3_edge[lane][period] > sent) sent = row3_edge[lane][period];
    end
    after = sent / core_period - 0.5;
    first = int'($ceil(after - 0.01)) + 4;
    last = int'($floor(after + 0.01)) + 5;
    for (int i = 0; i < 4 && phase_of(first) != 0; i++) first++;
    for (int i = 0; i < 4 && phase_of(last) != 0; i++) last++;
    if (phase_of(first) != 0 || phase_of(last) != 0) return;
    drains_timed++;
    if (drain < first || drain > last)
      error($sformatf("%s: drain starts in cycle %0d, %0.2f cycles after the latest lane sends row 3 of marker period %0d, expected in cycle %0d%s",
                      where, drain, drain + 0.5 - sent / core_period, period, first,
                      last == first ? "" : $sformatf(" or %0d", last)));
  endfunction

  // OUTPUT RECORD AND MONITORS

  logic       cfg_edge_q = 0;
  logic       awready_q = 0;
  logic       wready_q = 0;
  logic       bvalid_q = 0;
  logic [1:0] bresp_q = '0;
  logic       arready_q = 0;
  logic       rvalid_q = 0;
  logic [31:0] rdata_q = '0;
  logic [1:0] rresp_q = '0;
  logic       last_cfg_phase = 0;
  int         writes_open = 0;
  int         reads_open = 0;

  always @(posedge clk_core) begin
    if (cycle < MAX_CYCLES) begin
      seen_valid[cycle] <= merge_valid;
      seen_sample[cycle] <= merge_sample;
    end
    cycle <= cycle + 1;
    last_cfg_phase <= cfg_phase;
    cfg_edge_q <= cfg_phase;
    awready_q <= s_axi_awready;
    wready_q <= s_axi_wready;
    bvalid_q <= s_axi_bvalid;
    bresp_q <= s_axi_bresp;
    arready_q <= s_axi_arready;
    rvalid_q <= s_axi_rvalid;
    rdata_q <= s_axi_rdata;
    rresp_q <= s_axi_rresp;
  end

  // cfg_phase toggles in every cycle unless both core and cfg reset are asserted (and shortly after)
  int both_reset_cycle = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n && !cfg_rst_n) both_reset_cycle <= cycle;
    else if (cycle > both_reset_cycle + 4 && cfg_phase === last_cfg_phase) error("cfg_phase did not toggle");
  end

  // One transaction at a time, AW and W together, responses only to accepted requests. In test mode every clk_core
  // edge is a clk_cfg edge.
  always @(posedge clk_core) begin
    if (!cfg_rst_n) begin
      writes_open = 0;
      reads_open = 0;
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
        error("AXI ready or valid high during cfg reset");
    end else if (cfg_phase || scan_mode) begin
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready)
        error("awready and wready differ");
      if (s_axi_bvalid && s_axi_bready) begin
        if (writes_open == 0) error("write response without a write");
        else writes_open--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (reads_open == 0) error("read response without a read");
        else reads_open--;
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) writes_open++;
      if (s_axi_arvalid && s_axi_arready) reads_open++;
      if (writes_open + reads_open > 1) error("more than one AXI transaction accepted");
    end
  end

  // segment starts planned ahead
  always @(negedge clk_core) merge_seg_start = cycle < MAX_CYCLES ? seg_plan[cycle] : 1'b0;

  // TIME

  task automatic next_cycle();
    @(negedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) @(negedge clk_core);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
    @(negedge clk_core);
  endtask

  // AXI MASTER

  // Inputs change just after a clk_cfg edge; outputs are those sampled at the edge.
  realtime slot_time = -1.0;

  task automatic cfg_step();
    int guard = 0;
    do begin
      @(negedge clk_core);
      guard++;
    end while (!cfg_edge_q && guard < 64);
    if (!cfg_edge_q) fatal("clk_cfg does not run");
    slot_time = $realtime;
  endtask

  task automatic cfg_align();
    if ($realtime != slot_time) cfg_step();
  endtask

  task automatic axi_transfer(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] resp, output logic [31:0] read_data);
    int guard = 0;
    cfg_align();
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      do begin
        cfg_step();
        guard++;
      end while (!(awready_q && wready_q) && guard < AXI_TIMEOUT);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      while (!bvalid_q && guard < AXI_TIMEOUT) begin
        cfg_step();
        guard++;
      end
      resp = bresp_q;
      read_data = '0;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1;
      do begin
        cfg_step();
        guard++;
      end while (!arready_q && guard < AXI_TIMEOUT);
      s_axi_arvalid = 0;
      while (!rvalid_q && guard < AXI_TIMEOUT) begin
        cfg_step();
        guard++;
      end
      resp = rresp_q;
      read_data = rdata_q;
    end
    if (guard >= AXI_TIMEOUT) fatal($sformatf("no answer to the %s of %h", write ? "write" : "read", addr));
  endtask

  // BUS REQUESTS

  // Register traffic and its checks run in one process that tasks post requests to, because Verilator
  // inlines every call of a task or function and the bench would otherwise take many minutes to compile.
  localparam int OP_ACCESS = 0;
  localparam int OP_CONFIG = 1;
  localparam int OP_POLL = 2;
  localparam int OP_SEGMENT = 3;

  int          bus_posted = 0;
  int          bus_done = 0;
  int          bus_op = OP_ACCESS;
  bit          bus_write = 0;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_data = '0;             // write data, expected read data or polled value
  logic [31:0] bus_mask = '0;             // read data bits compared
  logic [3:0]  bus_strobe = 4'hF;
  logic [1:0]  bus_expect = OKAY;
  bit          bus_any = 0;               // any response is fine
  int          bus_interval = 0;          // cycles between polls
  int          bus_start = 0;             // segment start to check
  bit          bus_loaded = 0;
  bit          bus_may_start_drain = 1;
  logic [1:0]  bus_resp = '0;
  logic [31:0] bus_rdata = '0;

  config_t     shadow;                    // what the shadow registers hold
  config_t     bus_config;
  config_t     armed_config;
  bit          commit_armed = 0;

  function automatic bit [15:0] coef_address(int k);
    return REG_COEF + 16'(4 * k);
  endfunction

  function automatic bit [15:0] tap_address(int f, int k);
    return REG_TAP + 16'(16 * f + 4 * k);
  endfunction

  task automatic bus_request(int op);
    bus_op = op;
    bus_posted++;
    wait (bus_done == bus_posted);
  endtask

  task automatic shadow_write(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    logic [31:0] unused;
    axi_transfer(1, addr, data, 4'hF, resp, unused);
    if (resp !== OKAY) error($sformatf("write of %h to %h answered %b", data, addr, resp));
  endtask

  initial begin : bus
    forever begin
      logic [1:0] resp;
      logic [31:0] data;
      logic [31:0] bitpos;
      int tries;
      int phase;
      int epoch;
      int lane;
      wait (bus_posted != bus_done);
      case (bus_op)
        OP_ACCESS: begin
          axi_transfer(bus_write, bus_addr, bus_data, bus_strobe, resp, data);
          if (!bus_any && resp !== bus_expect)
            error($sformatf("%s of %h answered %b, expected %b", bus_write ? "write" : "read", bus_addr, resp, bus_expect));
          if (!bus_write && resp != OKAY && data != 0) error($sformatf("refused read of %h returned %h", bus_addr, data));
          if (!bus_write && resp == OKAY && (data & bus_mask) !== (bus_data & bus_mask))
            error($sformatf("register %h reads %h, expected %h (mask %h)", bus_addr, data, bus_data, bus_mask));
          bus_resp = resp;
          bus_rdata = data;
        end

        OP_CONFIG: begin
          if (control_register(bus_config) != control_register(shadow))
            shadow_write(REG_CONTROL, control_register(bus_config));
          for (int k = 0; k < 16; k++)
            if (coef_of(bus_config, k) != coef_of(shadow, k)) shadow_write(coef_address(k), 32'(coef_of(bus_config, k)));
          for (int f = 0; f < 4; f++)
            for (int k = 0; k < taps_count; k++)
              if (tap_register(bus_config, f, k) != tap_register(shadow, f, k))
                shadow_write(tap_address(f, k), tap_register(bus_config, f, k));
          if (bus_config.pattern_last != shadow.pattern_last)
            shadow_write(REG_PATTERN_LAST, 32'(bus_config.pattern_last));
          shadow = bus_config;
        end

        OP_POLL: begin
          tries = 0;
          do begin
            repeat (bus_interval) @(negedge clk_core);
            axi_transfer(0, bus_addr, 0, 4'hF, resp, data);
            tries++;
          end while ((resp != OKAY || (data & bus_mask) != bus_data) && tries < 200);
          if (resp != OKAY || (data & bus_mask) != bus_data)
            fatal($sformatf("register %h reads %h, waiting for %h under mask %h", bus_addr, data, bus_data, bus_mask));
          bus_rdata = data;
        end

        // SEG_STATUS and SEG_BITPOS of a segment start: frame phase, load flag and lane drain position
        OP_SEGMENT: begin
          wait_until(bus_start + 6);
          axi_transfer(0, REG_SEG_STATUS, 0, 4'hF, resp, data);
          if (resp != OKAY) error($sformatf("SEG_STATUS answered %b", resp));
          axi_transfer(0, REG_SEG_BITPOS, 0, 4'hF, resp, bitpos);
          if (resp != OKAY) error($sformatf("SEG_BITPOS answered %b", resp));
          phase = int'(data[3:1]);
          epoch = epoch_of(bus_start + 2);
          lane = lane_count - 1;
          if (data[4] !== bus_loaded)
            error($sformatf("segment at %0d: SEG_STATUS %h, expected load %0d", bus_start, data, bus_loaded));
          if (phase > 4) error($sformatf("segment at %0d: frame phase %0d", bus_start, phase));
          if (!phase_known[epoch]) begin
            phase_known[epoch] = 1;
            phase_cycle[epoch] = bus_start + 2;
            phase_value[epoch] = phase;
          end else if (phase != phase_of(bus_start + 2)) begin
            error($sformatf("segment at %0d: frame phase %0d, expected %0d", bus_start, phase, phase_of(bus_start + 2)));
          end
          while (lane > 0 && lane_from[lane] > bus_start + 2) lane--;
          if (!data[0]) begin
            if (lane_kind[lane] == LANE_STREAM) error($sformatf("segment at %0d: the lanes stopped draining", bus_start));
          end else if (!lanes_running || (!bus_may_start_drain && lane_kind[lane] != LANE_STREAM)) begin
            error($sformatf("segment at %0d: draining, not expected", bus_start));
          end else if (lane_kind[lane] != LANE_STREAM || 64'(bitpos) != drain_position(bus_start + 2, lane_start[lane])) begin
            if (lane_kind[lane] == LANE_STREAM)
              error($sformatf("segment at %0d: SEG_BITPOS %0d, expected %0d", bus_start, bitpos,
                              drain_position(bus_start + 2, lane_start[lane])));
            if (int'(bitpos) < 12 * phase || (int'(bitpos) - 12 * phase) % 52 != 0) begin
              error($sformatf("segment at %0d: SEG_BITPOS %0d does not fit frame phase %0d", bus_start, bitpos, phase));
            end else begin
              // A new drain, or a restart that the model then follows, from the phase-0 cycle that gives this position.
              lane = bus_start + 2 - 5 * ((int'(bitpos) - 12 * phase) / 52) - phase;
              check_drain_start(lane, $sformatf("segment at %0d", bus_start));
              record_lanes(lane, LANE_STREAM, lane, aligned_period(lane));
            end
          end
        end
        default: ;
      endcase
      bus_done++;
    end
  end

  task automatic access(bit write, logic [15:0] addr, logic [31:0] data, logic [31:0] mask, logic [1:0] expected,
                        logic [3:0] strobe = 4'hF, bit any = 0);
    bus_write = write;
    bus_addr = addr;
    bus_data = data;
    bus_mask = mask;
    bus_expect = expected;
    bus_strobe = strobe;
    bus_any = any;
    bus_request(OP_ACCESS);
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data, logic [1:0] expected = OKAY);
    access(1, addr, data, '0, expected);
  endtask

  task automatic check_reg(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    access(0, addr, expected, mask, OKAY);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    access(0, addr, '0, '0, OKAY);
    data = bus_rdata;
  endtask

  // a read with any answer
  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    access(0, addr, '0, '0, OKAY, 4'hF, 1);
    data = bus_rdata;
    resp = bus_resp;
  endtask

  task automatic refused_read(logic [15:0] addr);
    access(0, addr, '0, '0, SLVERR);
  endtask

  task automatic refused_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    access(1, addr, data, '0, SLVERR, strobe);
  endtask

  task automatic poll(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, int interval);
    bus_addr = addr;
    bus_mask = mask;
    bus_data = value;
    bus_interval = interval;
    bus_request(OP_POLL);
  endtask

  task automatic write_config(config_t cfg);
    bus_config = cfg;
    bus_request(OP_CONFIG);
  endtask

  task automatic commit();
    write_reg(REG_COMMIT, 1);
    commit_armed = 1;
    armed_config = shadow;
  endtask

  task automatic wait_ready();
    poll(REG_COMMIT, 32'h3, 32'h3, 0);
  endtask

  task automatic wait_commit_clear();
    poll(REG_COMMIT, 32'h1, 32'h0, 0);
  endtask

  task automatic check_segment(int start, bit loaded, bit may_start_drain = 1);
    bus_start = start;
    bus_loaded = loaded;
    bus_may_start_drain = may_start_drain;
    bus_request(OP_SEGMENT);
  endtask

  // SEGMENTS

  // Start a segment in the current cycle; loads says whether it takes the armed COMMIT.
  function automatic int start_now(bit loads);
    seg_plan[cycle] = 1;
    merge_seg_start = 1;
    if (loads) begin
      record_load(cycle, armed_config);
      commit_armed = 0;
    end
    return cycle;
  endfunction

  function automatic void schedule_start(int at);
    if (at <= cycle) error($sformatf("segment start planned for cycle %0d is late", at));
    else seg_plan[at] = 1;
  endfunction

  function automatic int phase_after(int from, int phase);
    int at = from;
    if (phase_of(from) < 0) error("frame phase not known");
    while (phase_of(at) != phase && at < from + 5) at++;
    return at;
  endfunction

  // Load a configuration: write the differences, arm, wait until ready and start.
  task automatic apply_config(config_t cfg, output int start);
    if (commit_armed) fatal("load requested while a COMMIT is armed");
    wait_commit_clear();
    write_config(cfg);
    commit();
    wait_ready();
    start = start_now(1);
  endtask

  // A segment start that loads nothing, to learn the frame phase and the lane position.
  task automatic probe_segment();
    int start;
    next_cycle();
    start = start_now(0);
    check_segment(start, 0);
  endtask

  // RESETS AND SETUP

  task automatic power_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 0;
    wait (clocks_ready);
    wait_ns(3.0 * NOMINAL_LANE_NS);
    core_down[0] = 0;
    phase_known[0] = 0;
    record_lanes(0, LANE_ZERO, 0);
    core_rst_n = 1;
    cfg_rst_n = 1;
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 1;
    core_up[0] = cycle;
    core_count = 1;
    check_from = cycle;
    wait_cycles(8);
  endtask

  // BFLY_TAPS of the design, from the tap addresses that it accepts
  task automatic find_taps();
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(tap_address(0, 2), data, resp);
    taps_count = resp == OKAY ? 3 : 2;
    shadow = default_config();
  endtask

  logic [29:0]  dist_file [256];
  logic [27:0]  predist_file [512];
  logic [127:0] pattern_file [256];

  task automatic write_dist(int addr, logic [29:0] value);
    write_reg(REG_DIST + 16'(4 * addr), 32'(value));
    record_write(WRITE_DIST, addr, 128'(value));
  endtask

  task automatic write_pattern(int word, logic [127:0] value);
    for (int q = 0; q < 4; q++) write_reg(REG_PATTERN + 16'(16 * word + 4 * q), value[32*q +: 32]);
    record_write(WRITE_PATTERN, word, value);
  endtask

  task automatic write_predist(int index, logic [27:0] value, input logic [1:0] expected = OKAY);
    write_reg(REG_PREDIST + 16'(4 * index), 32'(value), expected);
    if (expected == OKAY) record_write(WRITE_PREDIST, index, 128'(value));
  endtask

  task automatic load_tables(int pattern_words);
    $readmemh("tests/cases/dist_table.hex", dist_file);
    $readmemh("tests/cases/predist.hex", predist_file);
    $readmemh("tests/cases/pattern.hex", pattern_file);
    for (int a = 0; a < 256; a++) write_dist(a, dist_file[a]);
    for (int w = 0; w < pattern_words; w++) write_pattern(w, pattern_file[w]);
    for (int i = 0; i < 512; i++) write_predist(i, predist_file[i]);
  endtask

  task automatic wait_aligned();
    poll(REG_STATUS, 32'h6, 32'h6, 16);
  endtask

  task automatic check_counters(int relock, int underrun, int discard, int loss);
    check_reg(REG_RELOCK, relock);
    check_reg(REG_UNDERRUN, underrun);
    check_reg(REG_DISCARD, discard);
    for (int lane = 0; lane < 4; lane++) check_reg(REG_LOSS + 16'(4 * lane), loss);
  endtask

  task automatic clear_counters();
    write_reg(REG_RELOCK, 0);
    write_reg(REG_UNDERRUN, 0);
    write_reg(REG_DISCARD, 0);
    for (int lane = 0; lane < 4; lane++) write_reg(REG_LOSS + 16'(4 * lane), 0);
  endtask

  // Common start: reset, tables, lanes if asked, and the frame phase.
  task automatic setup(bit with_lanes, int pattern_words);
    $readmemh("tests/cases/lane_data.hex", lane_words);
    power_on();
    find_taps();
    if (with_lanes) lanes_up(FIRST_SLOT);
    load_tables(pattern_words);
    if (with_lanes) begin
      wait_aligned();
      check_counters(0, 0, START_DISCARDS, 0);
    end
    probe_segment();
  endtask

  // RESULT CHECKS


  function automatic void note_latency(int start, int latency);
    if (latency < 0) return;
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency != 17) error($sformatf("segment at %0d: first sample after %0d cycles", start, latency));
  endfunction

  // Compare every recorded cycle with the bench model and measure each load's latency.
  function automatic void check_outputs(int last, bit measure_latency);
    int shown = 0;
    model_run(last);
    for (int c = check_from; c <= last; c++) begin
      bit bad;
      if (dont_care[c]) continue;
      bad = seen_valid[c] !== expect_valid[c] || (!expect_valid[c] && seen_sample[c] !== '0)
            || (expect_valid[c] && expect_known[c] && seen_sample[c] !== expect_sample[c]);
      if (bad) begin
        errors++;
        if (shown++ < 10)
          $display("ERROR cycle %0d: merge_valid %b merge_sample %h, expected %b %h%s", c, seen_valid[c], seen_sample[c],
                   expect_valid[c], expect_sample[c], expect_known[c] ? "" : " (sample not modelled)");
      end
    end
    for (int j = 0; j < load_count && measure_latency; j++) begin
      int start = load_start[j];
      int latency = -1;
      if (start + 20 > last || !variant_known[j][0] || variant[j][0] == {expect_valid[start+17], expect_sample[start+17]})
        continue;
      for (int offset = 14; offset <= 20 && latency < 0; offset++) begin
        logic [64:0] reference = offset < 17 ? {expect_valid[start+offset], expect_sample[start+offset]}
                                             : variant[j][offset-17];
        if ({seen_valid[start+offset], seen_sample[start+offset]} !== reference) latency = offset;
      end
      note_latency(start, latency);
    end
  endfunction

  function automatic void print_figures(int from, int to);
    int words = 0;
    int first = -1;
    int last = -1;
    for (int c = from; c <= to; c++)
      if (seen_valid[c]) begin
        if (first < 0) first = c;
        last = c;
      end
    if (first < 0) begin
      error("no output words");
      return;
    end
    for (int c = first; c <= last; c++) words += int'(seen_valid[c]);
    $display("FIGURE words_per_kcycle %0d", longint'(words) * 1000 / (last - first + 1));
    if (latency_count == 0) error("no segment showed its latency");
    else $display("FIGURE segment_latency_cycles %0d", latency_max);
    $display("segments measured %0d, output words %0d over %0d cycles", latency_count, words, last - first + 1);
  endfunction

  // STRETCH SUMMARY

  // Output differences per stretch of a run, each stretch from its start to the next one. A stretch with a label also
  // counts its wrong rows: the rows of a seen drain that the differing samples were taken from, and one row for each
  // burst of differences where the bench saw no drain, which is a drain shorter than the probe interval.
  localparam int WINDOWS = 512;

  int    window_from [WINDOWS];
  int    window_mark [WINDOWS];           // the first difference is given from this cycle
  int    window_tag [WINDOWS];
  string window_label [WINDOWS];
  int    window_count = 0;
  string window_name = "stretch";

  function automatic void report_windows(int last);
    string failed = "";
    int record = 0;
    int failing = 0;
    int rows_total = 0;
    for (int w = 0; w < window_count; w++) begin
      int to = w + 1 < window_count ? window_from[w+1] - 1 : last;
      int cycles = 0;
      int bits = 0;
      int first = -1;
      int rows = 0;
      int unseen = 0;
      int last_unseen = -100;
      int last_record = -1;
      longint last_row = -1;
      for (int c = window_from[w]; c <= to; c++) begin
        if (dont_care[c]) continue;
        if (seen_valid[c] !== expect_valid[c] || (!expect_valid[c] && seen_sample[c] !== '0)
            || (expect_valid[c] && expect_known[c] && seen_sample[c] !== expect_sample[c])) begin
          int t = c - 15;
          cycles++;
          if (first < 0) first = c;
          if (expect_valid[c] && expect_known[c]) bits += $countones(seen_sample[c] ^ expect_sample[c]);

          // lane record of the cycle whose bits gave this sample
          while (record + 1 < lane_count && lane_from[record+1] <= t) record++;
          if (lane_count > 0 && lane_from[record] <= t && lane_kind[record] == LANE_STREAM && t >= lane_start[record]) begin
            longint row = drain_position(t, lane_start[record]) / 160;
            if (record != last_record || row != last_row) rows++;
            last_record = record;
            last_row = row;
          end else begin
            if (c - last_unseen > 16) unseen++;
            last_unseen = c;
          end
        end
      end
      if (cycles > 0 && window_label[w].len() > 0) begin
        $display("%s %s: wrong rows %0d (%0d where no drain was seen), %0d cycles differ, the first %0d cycles after cycle %0d, %0d sample bits wrong",
                 window_name, window_label[w], rows + unseen, unseen, cycles, first - window_mark[w], window_mark[w], bits);
        failing++;
        rows_total += rows + unseen;
      end else if (cycles > 0) begin
        $display("%s %0d: %0d cycles differ, the first %0d cycles after cycle %0d (%h, expected %h), %0d sample bits wrong",
                 window_name, window_tag[w], cycles, first - window_mark[w], window_mark[w], seen_sample[first],
                 expect_sample[first], bits);
      end
      if (cycles > 0) failed = {failed, $sformatf(" %0d", window_tag[w])};
    end
    $display("%s with output differences:%s", window_name, failed.len() > 0 ? failed : " none");
    if (window_label[0].len() > 0)
      $display("%s cases with output differences: %0d of %0d, wrong rows %0d", window_name, failing, window_count, rows_total);
  endfunction

  `include "txdsp_tb_runs.svh"

  // Note that the results are checked in one place only, because Verilator inlines every call of a function.
  task automatic finish_run();
    if (result_last < 0) result_last = cycle - 1;
    check_outputs(result_last, result_latency);
    if (window_count > 0) report_windows(result_last);
    if (case_lines > 0) check_case_vectors();
    if (result_figures) print_figures(figure_from, figure_to);
    if (drains_seen > 0) $display("drain starts timed from row 3: %0d of %0d", drains_timed, drains_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // RUN SELECTION

  initial begin
    for (int c = 0; c < MAX_CYCLES; c++) begin
      seg_plan[c] = 0;
      dont_care[c] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_core period %0.6f ns", test_name, core_period);
    case (test_name)
      "workload": run_workload();
      "lanes": run_lanes();
      "switch": run_switch();
      "saturate": run_saturate();
      "axi": run_axi();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "lane_reset": run_lane_reset();
      "lane_errors": run_lane_errors();
      "lane_restart": run_lane_restart();
      "lane_skew": run_lane_skew();
      "lane_stop": run_lane_stop();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // The wander cases of test=lane_skew raise the limit.
  int watchdog_cycles = (1 << 19) - 1024;

  initial begin
    wait (clocks_ready);
    while (cycle < watchdog_cycles) #(1024 * core_period);
    fatal("watchdog expired");
  end

endmodule
