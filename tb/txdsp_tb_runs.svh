  // STIMULUS VALUES

  int unsigned random_state = 32'h2545_f491;

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic void random_taps(ref config_t cfg, input int center, input int spread);
    for (int f = 0; f < 4; f++)
      for (int k = 0; k < taps_count; k++)
        if ((f == 0 || f == 3) && k == taps_count / 2) set_tap(cfg, f, k, random_range(center - 4, center + 4), random_range(-3, 3));
        else set_tap(cfg, f, k, random_range(-spread, spread), random_range(-spread, spread));
  endfunction

  function automatic void random_coefs(ref config_t cfg);
    int scale = random_range(80, 105);
    for (int k = 0; k < 16; k++) begin
      int value = DEFAULT_COEF[k] * scale / 100 + random_range(-3, 3);
      set_coef(cfg, k, value > 511 ? 511 : (value < -512 ? -512 : value));
    end
  endfunction

  // gap between loads that is not a multiple of five
  function automatic int odd_gap(int low, int high);
    int gap = random_range(low, high);
    return gap % 5 == 0 ? gap + 1 : gap;
  endfunction

  // CASE VECTORS FROM THE PYTHON MODEL

  logic [31:0] plan [4096];
  logic [64:0] case_expect [16384];
  logic [64:0] case_probe [1024];
  string       case_name = "";
  int          case_lines = 0;
  int          case_first = 0;
  int          case_segments = 0;
  int          case_starts [128];

  task automatic run_case(string name, bit figures);
    int segments;
    int first_phase;
    int pattern_last;
    int lines;
    int block;
    int first_start = 0;
    int last_cycle;
    int slack = 1 << 30;
    $readmemh({"tests/cases/", name, "_plan.hex"}, plan);
    $readmemh({"tests/cases/", name, "_expect.hex"}, case_expect);
    $readmemh({"tests/cases/", name, "_probe.hex"}, case_probe);
    segments = int'(plan[1]);
    first_phase = int'(plan[2]);
    pattern_last = int'(plan[3]);
    lines = int'(plan[4]);
    setup(0, pattern_last + 1);
    if (int'(plan[0]) != taps_count)
      fatal($sformatf("%s vectors are for BFLY_TAPS %0d, the design has %0d (model/gen_cases.py --taps)",
                      name, plan[0], taps_count));
    block = 18 + 4 * taps_count;
    for (int i = 0; i < segments; i++) begin
      config_t cfg = shadow;
      int base = 5 + i * block;
      int start;
      cfg.run = plan[base+1][0];
      cfg.source = plan[base+1][1];
      cfg.table_sel = plan[base+1][3:2];
      cfg.pattern_last = 8'(pattern_last);
      for (int k = 0; k < 16; k++) set_coef(cfg, k, int'($signed(plan[base+2+k][9:0])));
      for (int f = 0; f < 4; f++)
        for (int k = 0; k < taps_count; k++) begin
          logic [31:0] value = plan[base+18+f*taps_count+k];
          set_tap(cfg, f, k, int'($signed(value[5:0])), int'($signed(value[13:8])));
        end
      if (i > 0) wait_commit_clear();
      write_config(cfg);
      commit();

      // a segment start right after the COMMIT finds it not ready
      if (i % 4 == 1) check_segment(start_now(0), 0);
      wait_ready();

      if (i == 0) first_start = phase_after(cycle + 3, first_phase) - 2;
      start = first_start + int'(plan[base]);
      if (start <= cycle)
        fatal($sformatf("%s segment %0d is ready in cycle %0d, after its planned start %0d", name, i, cycle, start));
      if (i > 0 && start - cycle < slack) slack = start - cycle;
      wait_until(start);
      void'(start_now(1));
      case_starts[i] = start;

      // back-to-back starts and short segments that load nothing
      case (i % 3)
        0: begin
          schedule_start(start + 1);
          schedule_start(start + 2);
        end
        1: begin
          schedule_start(start + 3);
          schedule_start(start + 10);
          schedule_start(start + 23);
        end
        default: ;
      endcase
      if (i % 3 == 2) check_segment(start, 1);
      else if (i % 6 == 1) check_segment(start + 23, 0);

      // table reads while the engine runs
      if (i % 2 == 0) begin
        int addr = random_range(0, 255);
        int word = random_range(0, pattern_last);
        int part = random_range(0, 3);
        check_reg(REG_DIST + 16'(4 * addr), 32'(dist_file[addr]));
        check_reg(REG_PATTERN + 16'(16 * word + 4 * part), pattern_file[word][32*part +: 32]);
      end
    end

    last_cycle = first_start + 17 + lines - 1;
    wait_until(last_cycle + 2);
    check_counters(0, 0, 0, 0);
    check_reg(REG_STATUS, 32'h08, 32'h1F);
    $display("%s: %0d segments, least slack before a planned start %0d cycles", name, segments, slack);
    case_name = name;
    case_lines = lines;
    case_first = first_start + 17;
    case_segments = segments;
    result_last = last_cycle;
    result_figures = figures;
    figure_from = first_start;
    figure_to = last_cycle;
  endtask

  // The output against the vectors, the bench model against them, and the latency of every load.
  function automatic void check_case_vectors();
    int shown = 0;
    for (int j = 0; j < case_lines; j++) begin
      int c = case_first + j;
      if ({seen_valid[c], seen_sample[c]} !== case_expect[j]) begin
        errors++;
        if (shown++ < 10)
          $display("ERROR cycle %0d: merge_valid %b merge_sample %h, %s vector %b %h", c, seen_valid[c], seen_sample[c],
                   case_name, case_expect[j][64], case_expect[j][63:0]);
      end
      if (expect_known[c] && {expect_valid[c], expect_sample[c]} !== case_expect[j])
        error($sformatf("bench model gives %b %h in cycle %0d, %s vector %h", expect_valid[c], expect_sample[c], c,
                        case_name, case_expect[j]));
    end
    for (int i = 0; i < case_segments; i++) begin
      int start = case_starts[i];
      int latency = -1;
      for (int offset = 14; offset <= 20 && latency < 0; offset++)
        if ({seen_valid[start+offset], seen_sample[start+offset]} !== case_probe[7*i+offset-14]) latency = offset;
      if (latency < 0) error($sformatf("segment at %0d does not show its load", start));
      note_latency(start, latency);
    end
  endfunction

  task automatic run_workload();
    run_case("workload", 1);
  endtask

  task automatic run_saturate();
    run_case("saturate", 0);
  endtask

  // SUSTAINED LANE WORKLOAD

  localparam int COEF_FLIPS [2] = '{'h0A, 'h15};

  task automatic run_lanes();
    config_t cfg;
    int start;
    setup(1, 16);
    cfg = shadow;
    cfg.run = 1;
    apply_config(cfg, start);
    check_segment(start, 1);
    for (int i = 0; i < 40; i++) begin
      wait_cycles(odd_gap(30, 150));
      case (i % 4)
        0: random_taps(cfg, 16, 4);
        1: random_coefs(cfg);
        2: cfg.table_sel = 2'((cfg.table_sel + 1) % 3);
        default: begin
          random_taps(cfg, 15, 5);
          cfg.table_sel = 2'((cfg.table_sel + 2) % 3);
        end
      endcase
      apply_config(cfg, start);
      if (i % 3 == 0) begin
        schedule_start(start + 1);
        schedule_start(start + 4);
        check_segment(start + 4, 0);
      end else if (i % 3 == 1) begin
        check_segment(start, 1);
      end
    end

    // The random sets stay close to the defaults and leave some low coefficient bits in one state (bit 4 of h[12] is
    // always set). Two loads flip the low five bits of every coefficient in two halves to run each bit both ways.
    foreach (COEF_FLIPS[i]) begin
      wait_cycles(101);
      for (int k = 0; k < 16; k++) set_coef(cfg, k, DEFAULT_COEF[k] ^ COEF_FLIPS[i]);
      apply_config(cfg, start);
    end
    wait_cycles(120);

    cfg.run = 0;
    apply_config(cfg, start);
    wait_cycles(40);
    check_counters(0, 0, START_DISCARDS, 0);
    result_latency = 1;
    result_figures = 1;
    figure_from = check_from;
    figure_to = cycle - 1;
  endtask

  // SOURCE, TABLE, TAP AND COEFFICIENT CHANGES

  localparam int ODD_GAPS [12] = '{1, 2, 3, 4, 6, 7, 8, 9, 11, 13, 17, 23};

  task automatic run_switch();
    config_t cfg;
    int start;
    int last;
    setup(1, 32);
    cfg = shadow;
    cfg.run = 1;
    apply_config(cfg, start);
    check_segment(start, 1);
    wait_cycles(97);

    // lanes to pattern
    cfg.source = 1;
    cfg.pattern_last = 3;
    cfg.table_sel = 1;
    apply_config(cfg, start);
    check_segment(start, 1);

    // a new PATTERN_LAST without a COMMIT leaves the running loop at four words
    cfg.pattern_last = 1;
    wait_commit_clear();
    write_config(cfg);
    wait_cycles(151);

    // a COMMIT armed while the pattern runs restarts it with the new loop; a start right after the COMMIT loads nothing
    random_coefs(cfg);
    wait_commit_clear();
    write_config(cfg);
    commit();
    check_segment(start_now(0), 0);
    wait_ready();
    start = start_now(1);
    check_segment(start, 1);
    wait_cycles(118);

    // pattern to lanes
    cfg.source = 0;
    random_taps(cfg, 16, 5);
    apply_config(cfg, start);
    wait_cycles(133);

    // three starts in a row, the first one loads
    cfg.source = 1;
    cfg.table_sel = 2;
    wait_commit_clear();
    write_config(cfg);
    commit();
    wait_ready();
    void'(start_now(1));
    next_cycle();
    void'(start_now(0));
    next_cycle();
    check_segment(start_now(0), 0);
    wait_cycles(139);

    // one-word and two-word pattern loops, each set while the lanes are selected
    cfg.source = 0;
    apply_config(cfg, start);
    wait_cycles(61);
    cfg.source = 1;
    cfg.pattern_last = 0;
    random_taps(cfg, 17, 3);
    apply_config(cfg, start);
    wait_cycles(172);
    cfg.source = 0;
    apply_config(cfg, start);
    wait_cycles(53);

    // pattern word 0 rewritten after the restart buffer has filled: the restart takes the new word
    cfg.source = 1;
    cfg.pattern_last = 1;
    cfg.table_sel = 0;
    wait_commit_clear();
    write_config(cfg);
    commit();
    wait_ready();
    write_pattern(0, ~pattern_file[0]);
    wait_ready();
    start = start_now(1);
    check_segment(start, 1);
    wait_cycles(202);

    // back to the lanes, then short segments of odd lengths
    cfg = default_config();
    cfg.run = 1;
    cfg.pattern_last = 1;
    apply_config(cfg, start);
    foreach (ODD_GAPS[i]) begin
      wait_cycles(ODD_GAPS[i]);
      last = start_now(0);
    end
    check_segment(last, 0);
    wait_cycles(100);
    cfg.run = 0;
    apply_config(cfg, start);
    wait_cycles(40);
    check_counters(0, 0, START_DISCARDS, 0);
    result_latency = 1;
  endtask

  // REGISTER MAP, REFUSALS AND TABLE ACCESS

  // last value written to a table entry
  function automatic logic [29:0] model_dist_now(int addr);
    logic [29:0] value = dist_file[addr];
    for (int i = 0; i < write_count; i++)
      if (write_kind[i] == WRITE_DIST && write_addr[i] == addr) value = write_data[i][29:0];
    return value;
  endfunction

  function automatic logic [127:0] model_pattern_now(int word);
    logic [127:0] value = pattern_file[word];
    for (int i = 0; i < write_count; i++)
      if (write_kind[i] == WRITE_PATTERN && write_addr[i] == word) value = write_data[i];
    return value;
  endfunction

  localparam int PREDIST_PROBES [5] = '{0, 63, 64, 300, 511};

  localparam logic [15:0] UNMAPPED [10] = '{16'h001C, 16'h002C, 16'h00C0, 16'h0100, 16'h03FC, 16'h2000,
                                           16'h4000, 16'h8000, 16'hFFFC, 16'h1FFE};

  // Start the access at a clk_cfg edge that falls in the given frame phase.
  task automatic align_phase(int phase);
    cfg_step();
    while (phase_of(cycle) != phase) cfg_step();
  endtask

  task automatic write_then_read(logic [15:0] addr, logic [31:0] data);
    int write_edge = -1;
    int read_edge = -1;
    int guard = 0;
    cfg_align();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    while ((write_edge < 0 || read_edge < 0 || !rvalid_q) && guard < AXI_TIMEOUT) begin
      cfg_step();
      guard++;
      if (write_edge < 0 && awready_q && wready_q) begin
        write_edge = guard;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
      if (read_edge < 0 && arready_q) begin
        read_edge = guard;
        s_axi_arvalid = 0;
      end
    end
    if (guard >= AXI_TIMEOUT) fatal("write and read together are not answered");
    if (write_edge < 0 || read_edge <= write_edge) error("a read went ahead of a write pending with it");
    if (rdata_q !== data) error($sformatf("read after a write pending with it returns %h, expected %h", rdata_q, data));
  endtask

  // Keep a COMMIT write on the bus across the clear of the COMMIT that the start in cycle start loads. The slave takes
  // a write every fourth clk_cfg edge, so the bus is phased for one refusal before the clear and one write executed at
  // the first clk_cfg edge after it.
  task automatic commit_retry(int start);
    int clear = start + 17;               // the clear edge ends this cycle
    int answers = 0;
    if ((cfg_phase ^ 1'((clear - cycle) % 2)) == 0) clear++;
    wait_until(clear - 11);
    s_axi_awaddr = REG_COMMIT;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    while (answers < 2 && cycle < clear + 16) begin
      cfg_step();
      if (bvalid_q) begin
        answers++;
        if (bresp_q !== (answers == 1 ? SLVERR : OKAY))
          error($sformatf("COMMIT write %0d around the clear in cycle %0d answered %b", answers, clear, bresp_q));
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    if (answers < 2) error("COMMIT writes around the clear are not answered");
    commit_armed = 1;
    armed_config = shadow;
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] resp;
    config_t cfg;
    int start;
    int open_cycle;
    bit phases_seen [5];
    $readmemh("tests/cases/lane_data.hex", lane_words);
    power_on();
    find_taps();

    // reset values
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_CONTROL, 0);
    check_reg(REG_COMMIT, 0);
    check_reg(REG_PATTERN_LAST, 0);
    for (int k = 0; k < 16; k++) check_reg(coef_address(k), 32'(DEFAULT_COEF[k]));
    for (int f = 0; f < 4; f++)
      for (int k = 0; k < taps_count; k++) check_reg(tap_address(f, k), tap_register(shadow, f, k));
    check_reg(REG_STATUS, 32'h08, 32'h1F);
    check_reg(REG_SEG_BITPOS, 0);
    check_reg(REG_SEG_STATUS, 0);
    check_counters(0, 0, 0, 0);

    // field widths, sign extension and unused bits
    write_reg(REG_CONTROL, 32'hFFFF_FFF3);
    check_reg(REG_CONTROL, 32'h3);
    write_reg(REG_CONTROL, 32'h8);
    check_reg(REG_CONTROL, 32'h8);
    write_reg(REG_PATTERN_LAST, 32'hABCD_EF17);
    check_reg(REG_PATTERN_LAST, 32'h17);
    write_reg(coef_address(5), 32'h0000_0200);
    check_reg(coef_address(5), 32'hFFFF_FE00);
    write_reg(coef_address(5), 32'hFFFF_F1FF);
    check_reg(coef_address(5), 32'h0000_01FF);
    write_reg(tap_address(1, 0), 32'hFFFF_FFFF);
    check_reg(tap_address(1, 0), 32'h0000_3F3F);
    write_reg(REG_CONTROL, 0);
    write_reg(REG_PATTERN_LAST, 0);
    write_reg(coef_address(5), 32'(DEFAULT_COEF[5]));
    write_reg(tap_address(1, 0), 0);

    // refused accesses
    refused_write(REG_CONTROL, 32'h4, 4'h1);
    refused_write(REG_CONTROL, 32'h4, 4'h0);
    refused_write(coef_address(2), 32'h55, 4'h7);
    check_reg(REG_CONTROL, 0);
    check_reg(coef_address(2), 32'(DEFAULT_COEF[2]));
    refused_write(16'h0005, 32'h1);
    refused_read(16'h0006);
    refused_read(REG_DIST + 16'h3);
    refused_write(REG_PATTERN + 16'h2, 32'h1);
    foreach (UNMAPPED[i]) begin
      refused_read(UNMAPPED[i]);
      refused_write(UNMAPPED[i], 32'hFFFF_FFFF);
    end
    for (int f = 0; f < 4; f++) begin
      refused_read(tap_address(f, taps_count));
      refused_write(tap_address(f, taps_count), 32'h10);
    end
    refused_write(REG_CONTROL, 32'hC);
    check_reg(REG_CONTROL, 0);

    // tables while stopped
    load_tables(32);
    foreach (PREDIST_PROBES[i]) check_reg(REG_PREDIST + 16'(4 * PREDIST_PROBES[i]), 32'(predist_file[PREDIST_PROBES[i]]));
    for (int part = 0; part < 4; part++) check_reg(REG_PATTERN + 16'(16 * 2 + 4 * part), pattern_file[2][32*part +: 32]);
    check_reg(REG_DIST + 16'(4 * 200), 32'(dist_file[200]));
    write_reg(REG_COMMIT, 0);
    check_reg(REG_COMMIT, 0);
    probe_segment();

    // an armed COMMIT without run leaves the engine stopped, and locks the shadow set
    cfg = shadow;
    cfg.table_sel = 2;
    write_config(cfg);
    commit();
    check_reg(REG_PREDIST + 16'(4 * 5), 32'(predist_file[5]));
    write_predist(5, predist_file[5]);
    refused_write(REG_COMMIT, 1);
    refused_write(REG_CONTROL, 32'h0);
    refused_write(REG_PATTERN_LAST, 32'h7);
    refused_write(coef_address(3), 32'd100);
    refused_write(tap_address(0, 0), 32'h5);
    check_reg(REG_CONTROL, 32'h8);
    check_reg(REG_PATTERN_LAST, 0);
    check_reg(coef_address(3), 32'(DEFAULT_COEF[3]));
    check_reg(tap_address(0, 0), tap_register(shadow, 0, 0));
    check_reg(REG_COMMIT, 32'h1, 32'h1);
    wait_ready();
    start = start_now(1);

    // COMMIT written again while that load completes: refused, then armed right after the clear and kept
    commit_retry(start);
    wait_cycles(40);
    check_reg(REG_COMMIT, 32'h1, 32'h1);
    wait_ready();
    check_segment(start_now(1), 1);

    // the predistorter is refused from the COMMIT with run on
    cfg.run = 1;
    cfg.source = 1;
    cfg.table_sel = 0;
    cfg.pattern_last = 3;
    wait_commit_clear();
    write_config(cfg);
    commit();
    refused_read(REG_PREDIST + 16'(4 * 9));
    refused_write(REG_PREDIST + 16'(4 * 9), 32'h0);
    check_reg(REG_STATUS, 32'h0, 32'h08);
    wait_ready();
    start = start_now(1);
    wait_until(start + 20);
    refused_read(REG_PREDIST + 16'(4 * 9));
    check_reg(REG_STATUS, 32'h1, 32'h09);

    // table and pattern accesses at every frame phase while the engine runs on table 0
    for (int i = 0; i < 10; i++) begin
      int addr = random_range(0, 255);
      int word = random_range(0, 31);
      int part = random_range(0, 3);
      logic [29:0] value;
      align_phase(i % 5);
      phases_seen[i % 5] = 1;
      check_reg(REG_DIST + 16'(4 * addr), 32'(model_dist_now(addr)));
      align_phase((i + 2) % 5);
      value = model_dist_now(addr);
      value[29:10] = 20'(random_range(0, 1048575));
      write_dist(addr, value);
      check_reg(REG_DIST + 16'(4 * addr), 32'(value));
      align_phase((i + 4) % 5);
      check_reg(REG_PATTERN + 16'(16 * word + 4 * part), model_pattern_now(word)[32*part +: 32]);
      align_phase((i + 1) % 5);
      write_pattern(20 + i, ~pattern_file[20 + i]);
      for (int q = 0; q < 4; q++) check_reg(REG_PATTERN + 16'(16 * (20 + i) + 4 * q), ~pattern_file[20 + i][32*q +: 32]);
    end
    foreach (phases_seen[i]) if (!phases_seen[i]) error($sformatf("no access in frame phase %0d", i));

    // a write and a read pending together: the write goes first
    write_then_read(coef_address(7), 32'd33);
    set_coef(shadow, 7, 33);
    cfg = shadow;

    // stop on the lanes; the predistorter opens only after merge_valid falls
    cfg.run = 0;
    cfg.source = 0;
    wait_commit_clear();
    write_config(cfg);
    commit();
    wait_ready();
    start = start_now(1);
    open_cycle = -1;
    while (open_cycle < 0 && cycle < start + 200) begin
      axi_read(REG_PREDIST + 16'(4 * 11), data, resp);
      if (resp == OKAY) begin
        open_cycle = cycle;
        if (data !== 32'(predist_file[11])) error($sformatf("PREDIST[11] reads %h", data));
      end
    end
    if (open_cycle < 0) error("the predistorter stays refused after the engine stopped");
    else if (open_cycle - 1 < start + 17)
      error($sformatf("predistorter accepted in cycle %0d, before merge_valid fell in cycle %0d", open_cycle - 1, start + 17));
    write_predist(11, 28'h7FF_F800);
    check_reg(REG_PREDIST + 16'(4 * 11), 32'h07FF_F800);
    check_reg(REG_STATUS, 32'h08, 32'h09);

    // the rewritten table fields and pattern words in use
    cfg.run = 1;
    cfg.source = 1;
    cfg.table_sel = 2;
    cfg.pattern_last = 29;
    apply_config(cfg, start);
    wait_cycles(300);
    cfg.run = 0;
    cfg.source = 0;
    apply_config(cfg, start);
    wait_cycles(40);
    result_latency = 1;
  endtask

  // CORE RESET

  function automatic void core_reset_now();
    if (core_count == $size(core_down)) error("core reset record full");
    core_rst_n = 0;
    core_down[core_count] = cycle;
    phase_known[core_count] = 0;
    record_lanes(cycle, LANE_ZERO, 0);
  endfunction

  task automatic core_reset_begin();
    next_cycle();
    core_reset_now();
  endtask

  // Assert core reset in the cycle after a macro access has reached the core, which is one clk_cfg edge after the
  // address handshake, so that the access is still waiting for its unit.
  task automatic core_reset_in_access(bit write);
    do next_cycle();
    while (!(cfg_edge_q && (write ? awready_q && wready_q : arready_q)));
    cfg_step();
    core_reset_now();
  endtask

  // The reset is held until the access has answered, so the answer must come soon.
  task automatic check_access_in_reset(string what);
    if (cycle - core_down[core_count] > 12)
      error($sformatf("%s caught by the core reset answered %0d cycles into it", what, cycle - core_down[core_count]));
  endtask

  function automatic int core_reset_end();
    core_rst_n = 1;
    core_up[core_count] = cycle;
    core_count++;
    return cycle;
  endfunction

  // Repeat a read until the core answers; the first answer must come soon after the reset.
  task automatic read_after_reset(logic [15:0] addr, int released, output logic [31:0] data);
    logic [1:0] resp;
    int refusals = 0;
    do begin
      axi_read(addr, data, resp);
      if (resp != OKAY) refusals++;
    end while (resp != OKAY && refusals < 20);
    if (resp != OKAY) error($sformatf("register %h refused %0d cycles after the core reset", addr, cycle - released));
  endtask

  task automatic run_core_reset();
    config_t cfg;
    logic [31:0] data;
    int start;
    int released;
    int first_phase_zero;
    setup(1, 16);
    cfg = shadow;
    cfg.run = 1;
    apply_config(cfg, start);
    wait_cycles(200);

    // a COMMIT armed and ready when the reset comes must wait for a start after it
    random_taps(cfg, 16, 4);
    wait_commit_clear();
    write_config(cfg);
    commit();
    wait_ready();

    // a table write waiting for the core when the reset starts
    fork
      refused_write(REG_DIST + 16'(4 * 3), 32'(dist_file[3]));
      core_reset_in_access(1);
    join
    check_access_in_reset("a table write");
    refused_read(REG_STATUS);
    refused_read(REG_SEG_BITPOS);
    refused_read(REG_SEG_STATUS);
    refused_read(REG_DISCARD);
    refused_write(REG_RELOCK, 0);
    refused_read(REG_LOSS + 16'h8);
    refused_read(REG_DIST + 16'(4 * 3));
    refused_write(REG_DIST + 16'(4 * 3), 32'h0);
    refused_read(REG_PATTERN + 16'h4);
    refused_write(REG_PATTERN + 16'hC, 32'h0);
    refused_read(REG_PREDIST);
    refused_write(REG_PREDIST, 32'h0);
    check_reg(REG_CONTROL, control_register(cfg));
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_COMMIT, 32'h1, 32'h3);
    void'(start_now(0));
    wait_cycles(7);
    void'(start_now(0));
    wait_until(core_down[core_count] + 60);
    released = core_reset_end();

    // segment starts and an access in the first cycles after the reset
    for (int i = 1; i <= 5; i++) schedule_start(released + i);
    read_after_reset(REG_DISCARD, released, data);
    if (data !== 0) error($sformatf("DISCARD reads %0d after the core reset", data));
    check_segment(released + 5, 0);
    first_phase_zero = released + 7 - phase_of(released + 7);
    if (first_phase_zero - released > 4) first_phase_zero -= 5;
    $display("frame phase 0 in cycle %0d after the core reset was released", first_phase_zero - released);
    if (first_phase_zero - released < 2 || first_phase_zero - released > 4)
      error($sformatf("frame starts %0d cycles after the core reset", first_phase_zero - released));
    check_reg(REG_RELOCK, 0);
    check_reg(REG_UNDERRUN, 0);
    for (int lane = 0; lane < 4; lane++) check_reg(REG_LOSS + 16'(4 * lane), 0);
    check_reg(REG_COMMIT, 32'h1, 32'h1);
    wait_ready();
    void'(start_now(1));
    wait_aligned();
    probe_segment();
    wait_cycles(400);
    read_reg(REG_DISCARD, data);
    if (data > 4 * (26 + 17)) error($sformatf("DISCARD %0d after the core reset", data));
    check_reg(REG_RELOCK, 0);
    check_reg(REG_UNDERRUN, 0);

    // a short pulse in mid-traffic
    core_reset_begin();
    wait_cycles(2);
    released = core_reset_end();
    schedule_start(released + 1);
    read_after_reset(REG_STATUS, released, data);
    if (data[0] !== 0) error("merge_valid high after the core reset");
    probe_segment();
    random_taps(cfg, 16, 4);
    apply_config(cfg, start);
    wait_aligned();
    probe_segment();
    wait_cycles(400);

    // a pattern read waiting for the core when the reset starts, shadow registers during the reset
    fork
      refused_read(REG_PATTERN + 16'(16 * 5 + 4 * 2));
      core_reset_in_access(0);
    join
    check_access_in_reset("a pattern read");
    check_reg(REG_ID, ID_VALUE);
    write_reg(coef_address(7), 32'd31);
    set_coef(shadow, 7, 31);
    check_reg(coef_address(7), 32'd31);
    wait_until(core_down[core_count] + 40);
    released = core_reset_end();

    // a lone start in cycle R, which begins at the second clk_core edge after the release, in frame phase 0
    schedule_start(released + 2);
    check_segment(released + 2, 0);
    if (phase_of(released + 2) != 0)
      error($sformatf("the start in cycle R after the core reset shows frame phase %0d there", phase_of(released + 2)));
    wait_aligned();
    probe_segment();
    wait_cycles(200);

    cfg.run = 0;
    apply_config(cfg, start);
    wait_cycles(40);
    check_reg(REG_RELOCK, 0);
    check_reg(REG_UNDERRUN, 0);
    result_latency = 1;
  endtask

  // CONFIGURATION RESET

  task automatic cfg_reset_begin();
    cfg_rst_n = 0;
    #(0.001);
    if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
      error("AXI ready or valid still high when cfg reset asserts");
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endtask

  task automatic cfg_reset_end(int low_cycles);
    wait_cycles(low_cycles);
    cfg_rst_n = 1;
    shadow = default_config();
    commit_armed = 0;
  endtask

  task automatic check_shadow_defaults();
    check_reg(REG_CONTROL, 0);
    check_reg(REG_COMMIT, 0);
    check_reg(REG_PATTERN_LAST, 0);
    for (int k = 0; k < 16; k++) check_reg(coef_address(k), 32'(DEFAULT_COEF[k]));
    for (int f = 0; f < 4; f++)
      for (int k = 0; k < taps_count; k++) check_reg(tap_address(f, k), tap_register(shadow, f, k));
  endtask

  // In test mode clk_cfg runs as clk_core and cfg_rst_n reaches the register file without its synchronizer, so the
  // handshakes are followed at every edge here instead of through the AXI master.
  task automatic test_mode_cfg_reset();
    int guard = 0;
    next_cycle();
    scan_mode = 1;
    wait_cycles(2);

    // a read held through the reset gets no handshake, which the AXI monitor checks at every edge
    cfg_rst_n = 0;
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1;
    wait_cycles(8);
    cfg_rst_n = 1;
    shadow = default_config();
    commit_armed = 0;

    // then it is served
    while (!arready_q && guard < 40) begin
      next_cycle();
      guard++;
    end
    s_axi_arvalid = 0;
    while (!rvalid_q && guard < 40) begin
      next_cycle();
      guard++;
    end
    if (guard >= 40) error("no answer to a read after cfg reset in test mode");
    else if (rresp_q !== OKAY || rdata_q !== ID_VALUE)
      error($sformatf("ID reads %h, response %b, after cfg reset in test mode", rdata_q, rresp_q));
    next_cycle();
    scan_mode = 0;
  endtask

  task automatic run_cfg_reset();
    config_t cfg;
    int start;
    int guard;
    setup(0, 4);
    cfg = shadow;
    cfg.run = 1;
    cfg.source = 1;
    random_coefs(cfg);
    apply_config(cfg, start);
    wait_cycles(150);

    // a write not yet accepted, then a read in the first cycle after the reset
    cfg_align();
    s_axi_awaddr = coef_address(2);
    s_axi_wdata = 32'd77;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    next_cycle();
    cfg_reset_begin();
    cfg_reset_end(12);
    check_reg(REG_CONTROL, 0);
    check_shadow_defaults();

    // a write accepted and not yet answered
    cfg_align();
    s_axi_awaddr = coef_address(4);
    s_axi_wdata = 32'd55;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    guard = 0;
    do begin
      cfg_step();
      guard++;
    end while (!(awready_q && wready_q) && guard < AXI_TIMEOUT);
    cfg_reset_begin();
    cfg_reset_end(10);
    check_reg(REG_COMMIT, 0);
    check_reg(coef_address(4), 32'(DEFAULT_COEF[4]));

    // a table read in flight
    cfg_align();
    s_axi_araddr = REG_DIST + 16'(4 * 9);
    s_axi_arvalid = 1;
    guard = 0;
    do begin
      cfg_step();
      guard++;
    end while (!arready_q && guard < AXI_TIMEOUT);
    s_axi_arvalid = 0;
    cfg_reset_begin();
    cfg_reset_end(10);
    check_reg(REG_DIST + 16'(4 * 9), 32'(dist_file[9]));

    // a reset just after a start that loads: the load completes with the old shadow set
    cfg = shadow;
    cfg.run = 1;
    cfg.source = 1;
    cfg.table_sel = 2;
    random_taps(cfg, 15, 6);
    random_coefs(cfg);
    write_config(cfg);
    commit();
    wait_ready();
    start = start_now(1);
    wait_cycles(3);
    cfg_reset_begin();
    cfg_reset_end(10);
    wait_until(start + 30);
    check_shadow_defaults();
    check_segment(start, 1);

    // a start while the reset lasts takes no COMMIT
    cfg = shadow;
    cfg.run = 1;
    cfg.source = 1;
    random_taps(cfg, 17, 2);
    write_config(cfg);
    commit();
    wait_ready();
    next_cycle();
    cfg_reset_begin();
    wait_cycles(4);
    start = start_now(0);
    cfg_reset_end(6);
    check_segment(start, 0);
    check_reg(REG_COMMIT, 0);

    // a short pulse of two clk_cfg edges
    cfg_step();
    cfg_reset_begin();
    cfg_reset_end(4);
    check_reg(REG_ID, ID_VALUE);

    cfg = shadow;
    cfg.run = 0;
    apply_config(cfg, start);
    wait_cycles(40);

    // test mode, where the reset comes straight from its port
    test_mode_cfg_reset();
    check_shadow_defaults();
    result_latency = 1;
  endtask

  // LANE RESETS AND A STOPPED LANE CLOCK

  task automatic wait_slot(int lane, int position);
    while (lane_slot(lane) % 18 != position) next_cycle();
  endtask

  // Relock, then a clean stretch with every counter at zero. DISCARD allows up to 36 words a lane before the marker
  // that the lanes confirm, and the 17 confirming rows.
  task automatic check_relock(string what, bit strict);
    logic [31:0] data;
    wait_aligned();
    probe_segment();
    read_reg(REG_DISCARD, data);
    $display("DISCARD %0d after %s", data, what);
    if (data == 0 || data > 4 * (36 + 17)) error($sformatf("DISCARD %0d after %s", data, what));
    if (strict) begin
      check_reg(REG_RELOCK, 0);
      check_reg(REG_UNDERRUN, 0);
      for (int lane = 0; lane < 4; lane++) check_reg(REG_LOSS + 16'(4 * lane), 0);
    end
    clear_counters();
    wait_cycles(400);
    check_counters(0, 0, 0, 0);
  endtask

  task automatic lane_reset(int lane, int periods);
    logic [31:0] status;
    int start;
    wait_slot(lane, 1);
    next_cycle();
    lane_rst_n[lane] = 0;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    record_lanes(cycle + 8, LANE_ZERO, 0);
    wait_ns(periods * lane_period[lane]);
    lane_rst_n[lane] = 1;
    start = start_now(0);
    read_reg(REG_STATUS, status);
    if (status[2:1] !== 2'b00) error($sformatf("STATUS %h just after lane %0d reset", status, lane));
    check_segment(start, 0, 0);
    check_relock($sformatf("lane %0d reset", lane), 1);
  endtask

  // A lane reset in test mode, where the write side is cleared straight from its port. All lane clocks first halt
  // after one slot, so every buffer is empty, and the lane under test has then stored about 5 words beyond a multiple
  // of 16 since power-on. A write pointer left uncleared would show those words to the reset read side, which would
  // pop and count them.
  task automatic test_mode_lane_reset(int lane);
    logic [31:0] status;
    int halt = earliest_slot() + 2;
    halt += ((5 - lane_sent[lane] - (halt - lane_slot(lane))) % 16 + 16) % 16;
    for (int other = 0; other < 4; other++) lane_halt_slot[other] = halt;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    while (latest_slot() <= halt) next_cycle();
    wait_cycles(100);
    $display("lane %0d reset in test mode after %0d words, %0d beyond a multiple of 16", lane, lane_sent[lane],
             lane_sent[lane] % 16);
    write_reg(REG_RELOCK, 0);

    next_cycle();
    scan_mode = 1;
    wait_cycles(2);
    lane_rst_n[lane] = 0;
    record_lanes(cycle + 8, LANE_ZERO, 0);
    wait_cycles(8);
    lane_rst_n[lane] = 1;
    wait_cycles(8);
    scan_mode = 0;

    read_reg(REG_STATUS, status);
    if (status[2:1] !== 2'b00) error($sformatf("STATUS %h after lane %0d reset in test mode", status, lane));
    check_reg(REG_DISCARD, 0);
    write_reg(REG_RELOCK, 0);
    for (int other = 0; other < 4; other++) lane_halt_slot[other] = 32'h7fff_ffff;
    check_relock($sformatf("lane %0d reset in test mode", lane), 1);
  endtask

  task automatic run_lane_reset();
    config_t cfg;
    int start;
    int stopped;
    setup(1, 16);
    cfg = shadow;
    cfg.run = 1;
    apply_config(cfg, start);
    wait_cycles(150);
    for (int lane = 0; lane < 4; lane++) test_mode_lane_reset(lane);
    for (int lane = 0; lane < 4; lane++) lane_reset(lane, 7);

    // a short pulse
    lane_reset(3, 2);

    // lane 2 clock stopped, its reset pulsed meanwhile
    wait_slot(2, 1);
    lane_stopped[2] = 1;
    stopped = cycle;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    wait_ns(2.0 * lane_period[2]);
    lane_rst_n[2] = 0;
    record_lanes(cycle + 8, LANE_ZERO, 0);
    wait_ns(20.0);
    lane_rst_n[2] = 1;
    wait_ns(4.0 * lane_period[2]);
    lane_stopped[2] = 0;
    $display("lane 2 clock stopped for %0d cycles", cycle - stopped);
    check_relock("the stopped lane clock", 0);

    cfg.run = 0;
    apply_config(cfg, start);
    wait_cycles(40);
    result_latency = 1;
  endtask

  // LANE ERRORS

  // first slot of lane 0 at the given position of a marker period, far enough ahead
  function automatic int slot_ahead(int position);
    int slot = lane_slot(0) + 20;
    return slot + (position - slot % 18 + 18) % 18;
  endfunction

  // DISCARD after a marker left out on one lane: the four heads popped at the relock, every data word up to the next
  // marker, one fewer in the lane that lost its marker, and the 17 rows that confirm that marker
  localparam int MARKER_CASE_DISCARD = 4 + 3 * 17 + 16 + 4 * 17;

  // Counters after a disturbance that relocks; a negative value is only required to be above zero.
  task automatic check_after_error(string what, int slot, int relock, int discard, int loss [4], int underrun);
    logic [31:0] data;
    while (lane_slot(3) < slot + 8) next_cycle();
    wait_aligned();
    probe_segment();
    read_reg(REG_RELOCK, data);
    if (relock < 0 ? data == 0 : data != relock) error($sformatf("RELOCK %0d after %s, expected %0d", data, what, relock));
    read_reg(REG_DISCARD, data);
    if (discard < 0 ? data == 0 : data != discard) error($sformatf("DISCARD %0d after %s, expected %0d", data, what, discard));
    read_reg(REG_UNDERRUN, data);
    if (underrun < 0 ? data == 0 : data != underrun) error($sformatf("UNDERRUN %0d after %s, expected %0d", data, what, underrun));
    for (int lane = 0; lane < 4; lane++) begin
      read_reg(REG_LOSS + 16'(4 * lane), data);
      if (loss[lane] < 0 ? data == 0 : data != loss[lane])
        error($sformatf("LOSS_%0d %0d after %s, expected %0d", lane, data, what, loss[lane]));
    end
    clear_counters();
    wait_cycles(300);
    check_counters(0, 0, 0, 0);
  endtask

  // A reset of one clk_core edge, which only test mode allows, during a lane underrun. The lane resets go with it
  // because in test mode the lane write sides are cleared from their own ports only. Test mode is kept until the
  // write-side synchronizers of the running lanes have released, so that the end of test mode resets nothing again.
  task automatic test_mode_core_reset();
    logic [31:0] data;
    int tries = 0;
    wait_slot(3, 2);
    lane_stopped[3] = 1;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    do begin
      wait_cycles(40);
      read_reg(REG_UNDERRUN, data);
      tries++;
    end while (data == 0 && tries < 20);
    if (data == 0) error("no underrun with the lane 3 clock stopped");

    // by now the reservoir is empty and every cycle underruns
    wait_cycles(20);
    scan_mode = 1;
    next_cycle();
    core_reset_now();
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 0;
    next_cycle();
    void'(core_reset_end());
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 1;
    wait_ns(3.0 * lane_period[0]);
    scan_mode = 0;

    // draining ended with the reset, and nothing counts again while lane 3 stays stopped
    check_reg(REG_UNDERRUN, 0);
    check_reg(REG_RELOCK, 0);
    lane_stopped[3] = 0;
    wait_aligned();
    probe_segment();
    clear_counters();
    wait_cycles(300);
    check_counters(0, 0, 0, 0);
  endtask

  task automatic run_lane_errors();
    config_t cfg;
    int start;
    int slot;
    int stopped;
    setup(1, 16);
    cfg = shadow;
    cfg.run = 1;
    apply_config(cfg, start);
    clear_counters();
    wait_cycles(200);

    // one word of lane 1 left out: its next word carries the loss
    slot = slot_ahead(6);
    lane_drop_slot[1] = slot;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    check_after_error("a lost word", slot, 1, -1, '{0, 1, 0, 0}, 0);

    // The marker of lane 2 left out. The relock pops all four heads, every lane then discards its words up to the next
    // marker, and the lanes are aligned one marker later.
    slot = slot_ahead(0);
    lane_drop_slot[2] = slot;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    check_after_error("a marker left out on lane 2", slot, 1, MARKER_CASE_DISCARD, '{0, 0, 1, 0}, 0);

    // marker values on every lane in a row position, carried in that row as data
    slot = slot_ahead(9);
    for (int lane = 0; lane < 4; lane++) plant_marker(lane, slot);
    check_after_error("markers in a row position", slot, 0, 0, '{0, 0, 0, 0}, 0);

    // Data in place of the markers on every lane. The relock pops the four heads, and the lanes discard the 17 data
    // words of each lane up to the next marker and the 17 rows that confirm it.
    slot = slot_ahead(0);
    for (int lane = 0; lane < 4; lane++) begin
      lane_swap_slot[lane] = slot;
      lane_swap_word[lane] = lane_words[17 * lane + 5];
    end
    record_lanes(cycle, LANE_UNKNOWN, 0);
    check_after_error("a missing marker", slot + 18, 1, 4 + 4 * 17 + 4 * 17, '{0, 0, 0, 0}, 0);

    // lane 3 clock stopped without a reset: underrun, then the other lanes overflow
    wait_slot(3, 2);
    lane_stopped[3] = 1;
    stopped = cycle;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    wait_ns(12.0 * lane_period[3]);
    lane_stopped[3] = 0;
    $display("lane 3 clock stopped for %0d cycles", cycle - stopped);
    check_after_error("a stopped lane clock", lane_slot(3) + 18, -1, -1, '{-1, -1, -1, 0}, -1);

    cfg.run = 0;
    apply_config(cfg, start);
    wait_cycles(40);
    test_mode_core_reset();
    result_latency = 1;
  endtask

  // LANE CLOCK STOPPED THROUGH ITS RESET

  // Lane 2 stops its clock as its reset asserts, four words before a marker, and restarts it 0 to 40 words after the
  // reset ends. Data words carry their marker period, so a lane that locks one period away from the others gives
  // wrong bits.
  localparam int RESTART_LANE = 2;

  task automatic run_lane_restart();
    config_t cfg;
    logic [31:0] counts [7];
    int start;
    period_stamp = 1;
    window_name = "restart offset";
    setup(1, 16);
    cfg = shadow;
    cfg.run = 1;
    apply_config(cfg, start);
    wait_cycles(150);
    for (int offset = 0; offset <= 40; offset++) begin
      wait_slot(RESTART_LANE, 14);
      next_cycle();
      lane_stopped[RESTART_LANE] = 1;
      lane_rst_n[RESTART_LANE] = 0;
      window_from[window_count] = cycle + 16;
      record_lanes(cycle, LANE_UNKNOWN, 0);
      record_lanes(cycle + 8, LANE_ZERO, 0);
      wait_ns(2.0 * lane_period[RESTART_LANE]);
      lane_rst_n[RESTART_LANE] = 1;
      wait_ns(offset * lane_period[RESTART_LANE]);
      lane_stopped[RESTART_LANE] = 0;
      window_mark[window_count] = cycle;
      window_tag[window_count] = offset;
      window_count++;

      // Lane bits stay zero until the new drain. The counters are shown, not checked, once a relock forced by a
      // loss flag would have come.
      wait_aligned();
      probe_segment();
      wait_cycles(100);
      for (int i = 0; i < 7; i++) read_reg(i < 3 ? REG_RELOCK + 16'(4 * i) : REG_LOSS + 16'(4 * (i - 3)), counts[i]);
      $display("restart offset %0d: RELOCK %0d UNDERRUN %0d DISCARD %0d LOSS %0d %0d %0d %0d", offset, counts[0],
               counts[1], counts[2], counts[3], counts[4], counts[5], counts[6]);

      // the drain then runs on without a break
      write_reg(REG_RELOCK, 0);
      wait_cycles(120);
      probe_segment();
      check_counters(0, 0, 0, 0);
    end

    cfg.run = 0;
    apply_config(cfg, start);
    wait_cycles(40);
    result_latency = 1;
  endtask

  // SKEW AT THE BUDGET

  // Lane 3 trails lane 0 by 4.5 words, the budgeted skew with wander, or by +skew_words. The lanes must start confirming
  // at the first marker that all of them present at power-on, after a lane reset and after a relock, and again at the
  // end of the run with the end lanes five words apart. Data words carry their marker period, so a lane that locks one
  // period away from the others gives wrong bits.
  task automatic run_lane_skew();
    config_t cfg;
    int start;
    int slot;
    period_stamp = 1;
    lane_skew[3] = int'($floor(skew_words));
    $display("lane 3 trails lane 0 by %0.3f words", skew_words);
    setup(1, 16);
    cfg = shadow;
    cfg.run = 1;
    apply_config(cfg, start);
    check_segment(start, 1);
    wait_cycles(300);
    clear_counters();

    lane_reset(0, 7);
    lane_reset(3, 7);

    // a word of lane 0 left out: the loss relocks the aligned lanes
    slot = slot_ahead(6);
    lane_drop_slot[0] = slot;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    check_after_error("a lost word", slot, 1, -1, '{1, 0, 0, 0}, 0);

    for (int i = 0; i < 4; i++) begin
      wait_cycles(odd_gap(60, 150));
      if (i % 2 == 0) random_taps(cfg, 16, 4);
      else random_coefs(cfg);
      apply_config(cfg, start);
    end
    wait_cycles(150);

    // phase wander with lanes locked to clk_core
    void'($value$plusargs("wander=%d", wander_pick));
    window_name = "wander";
    for (int k = 0; k < WANDER_CASES; k++)
      if (wander_pick < 0 || wander_pick == k) wander_case(k);

    five_word_lead(cfg);
    false_markers(cfg);

    cfg.run = 0;
    apply_config(cfg, start);
    wait_cycles(40);
    check_counters(0, 0, 0, 0);
    result_latency = 1;
  endtask

  // PHASE WANDER

  // Each case places the lanes while they are held in reset, and then moves them at 100 ppm from one word early to one
  // word late against their mean phase once the drain has started. A case gives where the edge at which the latest
  // lane sends row 3 of the marker period at which the lanes are aligned falls, in cycles after the clk_core edge that
  // ends a phase-0 cycle, and the lead of each lane on the latest lane in words.
  localparam int WANDER_CASES = 4;
  localparam int WANDER_CYCLES = 300000;  // one case at most

  // From 4.35 to 0.5 cycles a reservoir that starts draining at three rows underruns near the end of the drift. From 0
  // to 1 cycle the drain from four rows starts without waiting for frame phase 0, which gives the lowest fill.
  real wander_frame [WANDER_CASES] = '{4.4, 0.15, 0.45, 0.95};
  real wander_lead [WANDER_CASES][4] = '{'{0.0, 0.0, 0.0, 0.0}, '{0.5, 0.0, 0.25, 0.1}, '{0.0, 0.3, 0.5, 0.15},
                                         '{0.2, 0.1, 0.45, 0.0}};
  int wander_pick = -1;                   // +wander picks one case
  logic [31:0] wander_counts [7];

  function automatic bit lanes_settled();
    for (int lane = 0; lane < 4; lane++)
      if (wander_target[lane] - lane_wander[lane] > 1.0e-9 || lane_wander[lane] - wander_target[lane] > 1.0e-9) return 0;
    return 1;
  endfunction

  // time of the edge at which a lane sends a slot, from its last edge and with no wander in between
  function automatic real slot_edge(int lane, int slot);
    return lane_rise[lane] + (slot - lane_rise_slot[lane]) * lane_period[lane];
  endfunction

  // cycles from the clk_core edge that ends the latest phase-0 cycle before a time
  function automatic real frame_position(real at);
    real edges = at / core_period - 0.5;
    int c = int'($floor(edges));
    while (phase_of(c) != 0) c--;
    return edges - c;
  endfunction

  // Whole words move the slots that a lane sends and the rest moves its clock. Both jump, so this is done only while
  // every lane is in reset.
  task automatic place_lanes(int period, real frame, real lead [4]);
    int row_slot = 18 * period + 4;
    real row_time = slot_edge(0, row_slot);
    int c = int'($ceil(row_time / core_period - 0.5 - frame));
    while (phase_of(c) != 0) c++;
    row_time = (c + 0.5 + frame) * core_period;
    for (int lane = 0; lane < 4; lane++) begin
      real shift = (row_time - lead[lane] * lane_period[lane] - slot_edge(lane, row_slot)) / lane_period[lane];
      int whole = int'($floor(shift));
      lane_skew[lane] += whole;
      lane_wander[lane] = -1.0 - (shift - whole);
      wander_target[lane] = -1.0;
    end
    wander_ppm = 1.0e5;
    while (!lanes_settled()) next_cycle();
    wander_ppm = 100.0;
  endtask

  task automatic wander_case(int index);
    int period;
    int drain;
    int drift;
    int timed;
    real row_time = 0.0;
    string label = $sformatf("case %0d, row 3 at %0.2f cycles into the frame, leads %0.2f %0.2f %0.2f %0.2f", index,
                             wander_frame[index], wander_lead[index][0], wander_lead[index][1], wander_lead[index][2],
                             wander_lead[index][3]);
    if (cycle + WANDER_CYCLES > MAX_CYCLES) fatal($sformatf("no room for wander %s", label));
    watchdog_cycles = MAX_CYCLES - 1024;
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = core_period * LOCKED_RATIO;
      lane_drop_slot[lane] = -1;
    end
    wait_ns(2.0 * lane_period[0]);

    // Lanes placed one word early in reset and released eight words before the marker that they start confirming at.
    // They are aligned at the marker after it, whose row 3 is placed in the frame.
    next_cycle();
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 0;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    record_lanes(cycle + 8, LANE_ZERO, 0);
    wait_cycles(24);
    open_case(label);
    period = latest_slot() / 18 + 4;
    place_lanes(period, wander_frame[index], wander_lead[index]);
    while (latest_slot() < 18 * period - 26) next_cycle();
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 1;
    wait_aligned();
    timed = drains_timed;
    probe_segment();
    drain = lane_kind[lane_count-1] == LANE_STREAM ? lane_start[lane_count-1] : -1;
    if (drain < 0) fatal($sformatf("no drain seen in wander %s", label));
    if (drains_timed == timed) error($sformatf("wander %s: drain start at %0d not timed from row 3", label, drain));
    if (lane_base[lane_count-1] != period)
      error($sformatf("wander %s: aligned at marker period %0d, expected %0d", label, lane_base[lane_count-1], period));
    for (int lane = 0; lane < 4; lane++)
      if (slot_edge(lane, 18 * period + 4) > row_time) row_time = slot_edge(lane, 18 * period + 4);
    $display("wander %s: latest lane sends row 3 %0.2f cycles after a phase-0 cycle, the drain starts %0.2f cycles after that",
             label, frame_position(row_time), drain + 0.5 - row_time / core_period);
    clear_counters();

    // one word early to one word late
    window_mark[window_count-1] = cycle;
    drift = cycle;
    for (int lane = 0; lane < 4; lane++) wander_target[lane] = 1.0;
    while (!lanes_settled()) wait_cycles(1000);
    drift = cycle - drift;

    // 13 marker periods, after which the lane edges fall in the same places against clk_core again
    wait_cycles(3500);
    probe_segment();
    for (int i = 0; i < 7; i++)
      read_reg(i < 3 ? REG_RELOCK + 16'(4 * i) : REG_LOSS + 16'(4 * (i - 3)), wander_counts[i]);
    $display("wander %s: drift of %0d cycles, RELOCK %0d UNDERRUN %0d DISCARD %0d LOSS %0d %0d %0d %0d", label, drift,
             wander_counts[0], wander_counts[1], wander_counts[2], wander_counts[3], wander_counts[4], wander_counts[5],
             wander_counts[6]);
    foreach (wander_counts[i])
      if (wander_counts[i] != 0) error($sformatf("wander %s: counters not zero after the drift", label));
  endtask

  // LEAD OF FIVE WORDS

  // Three words of skew with lane 3 one word early and lane 1 one word late, phases held. Lane 3 leads lane 1 by
  // exactly five words, so lane 1 pops five data words while the marker of lane 3 waits, one short of expiring it.
  real lead_words [4] = '{0.14, 0.0, 3.665, 5.0};

  string lead_periods = "";

  // The aligning period is taken from the drain start, which the bench has timed from row 3.
  task automatic check_lock_period(string what, int period);
    if (lane_kind[lane_count-1] != LANE_STREAM || lane_base[lane_count-1] != period)
      error($sformatf("%s at a lead of five words: aligned at marker period %0d, expected %0d", what,
                      lane_base[lane_count-1], period));
    lead_periods = {lead_periods, $sformatf(" %0d", lane_base[lane_count-1])};
  endtask

  task automatic five_word_lead(ref config_t cfg);
    logic [31:0] status;
    logic [31:0] discard;
    int period;
    int start;
    int slot;
    string label = $sformatf("held at leads %0.3f %0.3f %0.3f %0.3f", lead_words[0], lead_words[1], lead_words[2],
                             lead_words[3]);
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = core_period * LOCKED_RATIO;
      lane_drop_slot[lane] = -1;
    end
    wait_ns(2.0 * lane_period[0]);

    // lanes placed in reset
    next_cycle();
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 0;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    record_lanes(cycle + 8, LANE_ZERO, 0);
    wait_cycles(24);
    open_case(label);

    // The core reset below restarts the frame, so the frame position given here only sets the lane phases.
    period = latest_slot() / 18 + 4;
    place_lanes(period, 2.5, lead_words);
    lanes_up(18 * period - 11);

    // power-on: every reset asserted and released together, and each lane sending from eleven words before its marker
    next_cycle();
    core_reset_now();
    cfg_reset_begin();
    if (latest_slot() >= 18 * period - 22) fatal($sformatf("no room for the power-on in wander %s", label));
    while (latest_slot() < 18 * period - 22) next_cycle();
    cfg_reset_end(0);
    void'(core_reset_end());
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 1;
    window_mark[window_count-1] = cycle;
    apply_config(cfg, start);
    check_segment(start, 1);

    // confirming two words after row 3 of the first marker period, and draining two words after row 3 of the next
    for (int next = 0; next < 2; next++) begin
      while (latest_slot() < 18 * (period + next) + 6) next_cycle();
      read_reg(REG_STATUS, status);
      if (status[2:1] != (next == 1 ? 2'b11 : 2'b00)) begin
        read_reg(REG_DISCARD, discard);
        error($sformatf("wander %s: STATUS %h and DISCARD %0d after power-on, two words after row 3 of marker period %0d",
                        label, status, discard, period + next));
      end
    end
    wait_aligned();
    check_counters(0, 0, START_DISCARDS, 0);
    probe_segment();
    check_lock_period("power-on", period + 1);
    clear_counters();
    wait_cycles(300);

    // each reset lane's first word comes before the next marker, which the lanes confirm
    for (int lane = 0; lane < 4; lane++) begin
      wait_slot(lane, 1);
      period = lane_slot(lane) / 18 + 2;
      lane_reset(lane, 7);
      check_lock_period($sformatf("lane %0d reset", lane), period);
    end

    // a word of lane 3 left out: the loss relocks the aligned lanes
    slot = slot_ahead(6);
    lane_drop_slot[3] = slot;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    check_after_error("a lost word at a lead of five words", slot, 1, -1, '{0, 0, 0, 1}, 0);
    check_lock_period("relock", slot / 18 + 2);
    $display("wander %s: aligned at marker periods%s (power-on, lane resets 0 to 3, relock)", label, lead_periods);
  endtask

  // LANE CLOCK STOPPED WITHOUT A RESET

  // Lengths in words around each edge of the windows of 14 to 17 and 19 to 22 words, and of the same shifted by 18
  localparam int STOP_WORDS [14] = '{13, 14, 17, 18, 19, 22, 23, 31, 32, 35, 36, 37, 40, 41};

  // Stopped lane, position in the marker period of the first word that it misses, and 1 where the pattern runs during
  // the stop and the lanes come back at the relock
  localparam int STOP_CASES [11][3] = '{'{0, 14, 0}, '{0, 13, 0}, '{0, 0, 1}, '{1, 13, 0}, '{1, 17, 1}, '{2, 15, 0},
                                       '{2, 13, 0}, '{2, 11, 1}, '{3, 16, 0}, '{3, 13, 0}, '{3, 5, 1}};

  // Waiting lane and its position when every other lane stops
  localparam int WAITING_CASES [4][2] = '{'{0, 17}, '{1, 17}, '{2, 1}, '{3, 13}};

  // Stopped lane, reset lane and two stop positions for a lane reset during the stop
  localparam int RESET_CASES [4][4] = '{'{2, 0, 5, 12}, '{0, 3, 14, 0}, '{1, 2, 8, 17}, '{3, 1, 10, 3}};

  int stop_lane = -1;                     // +lane, +position and +words pick cases
  int stop_position = -1;
  int stop_words = -1;
  logic [31:0] case_counts [7];           // RELOCK, UNDERRUN, DISCARD and LOSS_0 to LOSS_3 at the end of a case

  function automatic bit stop_selected(int lane, int position, int words);
    return (stop_lane < 0 || lane == stop_lane) && (stop_position < 0 || position == stop_position)
           && (stop_words < 0 || words == stop_words);
  endfunction

  task automatic wait_slot_start(int lane, int position);
    while (lane_slot(lane) % 18 == position) next_cycle();
    wait_slot(lane, position);
  endtask

  // Poll STATUS until aligned or draining reads low. A new lock can raise aligned again within a word, but a new drain
  // waits for four rows, so that read lies between the first relock (or a lane reset) and any new drain. With
  // keep_stream the lanes stay modelled until four cycles before the last read that found both bits high, which leaves
  // a margin for the delay of STATUS.
  task automatic wait_relock(string label, bit keep_stream);
    logic [31:0] status;
    int issued = cycle;
    int last_high;
    int limit = cycle + 2000;
    do begin
      last_high = issued;
      issued = cycle;
      read_reg(REG_STATUS, status);
    end while (status[2:1] == 2'b11 && cycle < limit);
    if (status[2:1] == 2'b11) error($sformatf("no relock with %s", label));
    if (keep_stream) record_lanes(last_high - 4, LANE_UNKNOWN, 0);
    record_lanes(cycle, LANE_ZERO, 0);
  endtask

  // Segment starts at most 40 cycles apart until a drain has run for a marker period. A drain that still runs at the
  // next start is modelled from the position that SEG_BITPOS gives, and a shorter one shows as lane bits where zero is
  // expected. Drains start at least four rows apart, so no two fall between a pair of starts. A drain that ends is left
  // unknown from the last start that saw it to the first that saw it ended, because the relock that ended it lies
  // between them.
  task automatic follow_drain(string label);
    logic [31:0] status;
    logic [31:0] bitpos;
    int drain = -1;
    int last_start = cycle;
    int last_probe = cycle;
    int limit = cycle + 4000;
    int start;
    int phase;
    int from;
    while ((drain < 0 || cycle < drain + 280) && cycle < limit) begin
      next_cycle();
      start = start_now(0);
      if (start - last_start > 40) error($sformatf("segment starts %0d cycles apart with %s", start - last_start, label));
      last_start = start;
      wait_until(start + 6);
      read_reg(REG_SEG_STATUS, status);
      phase = int'(status[3:1]);
      if (phase != phase_of(start + 2))
        error($sformatf("segment at %0d: frame phase %0d, expected %0d", start, phase, phase_of(start + 2)));

      if (status[0]) begin
        read_reg(REG_SEG_BITPOS, bitpos);
        from = start + 2 - 5 * ((int'(bitpos) - 12 * phase) / 52) - phase;
        if (int'(bitpos) < 12 * phase || (int'(bitpos) - 12 * phase) % 52 != 0) begin
          error($sformatf("segment at %0d: SEG_BITPOS %0d does not fit frame phase %0d", start, bitpos, phase));
        end else if (drain < 0) begin
          drain = from;
          check_drain_start(drain, label);
          record_lanes(drain, LANE_STREAM, drain, aligned_period(drain));
        end else if (from != drain) begin
          error($sformatf("segment at %0d: SEG_BITPOS %0d, expected %0d", start, bitpos, drain_position(start + 2, drain)));
        end
      end else if (drain >= 0) begin
        record_lanes(last_probe + 1, LANE_UNKNOWN, 0);
        record_lanes(start + 2, LANE_ZERO, 0);
        drain = -1;
      end
      last_probe = start + 2;
    end
    if (drain < 0) error($sformatf("no drain that lasts after %s", label));
  endtask

  // Counters of a case, RELOCK exactly. They are then cleared for the next case.
  task automatic close_case(string label, int relock);
    for (int i = 0; i < 7; i++)
      read_reg(i < 3 ? REG_RELOCK + 16'(4 * i) : REG_LOSS + 16'(4 * (i - 3)), case_counts[i]);
    $display("%s %s: RELOCK %0d UNDERRUN %0d DISCARD %0d LOSS %0d %0d %0d %0d", window_name, label, case_counts[0],
             case_counts[1], case_counts[2], case_counts[3], case_counts[4], case_counts[5], case_counts[6]);
    if (case_counts[0] != relock) error($sformatf("RELOCK %0d with %s, expected %0d", case_counts[0], label, relock));
    write_reg(REG_RELOCK, 0);
  endtask

  // pattern during the stop, lanes armed to come back
  task automatic pattern_with_lanes_armed(ref config_t cfg);
    int start;
    cfg.source = 1;
    apply_config(cfg, start);
    cfg.source = 0;
    wait_commit_clear();
    write_config(cfg);
    commit();
    wait_ready();
  endtask

  task automatic open_case(string label);
    window_from[window_count] = cycle;
    window_mark[window_count] = cycle;
    window_tag[window_count] = window_count;
    window_label[window_count] = label;
    window_count++;
  endtask

  // The stopped lane misses words, so the block must relock. Until the first relock the aligned lanes pair the
  // restarted lane with words that the others sent before the stop, and the alignment rules cannot see this before a
  // marker or a loss flag reaches a head, so the lane bits are not compared there. From the relock on, every sample
  // must come from rows of one marker period or from lane bits of zero.
  //
  // Every stop here is long enough to fill the buffers of the waiting lanes. Their words with a loss flag then reach
  // the heads only after the flush at the relock, while the lanes are unaligned, so each stop counts one relock. With
  // others set, every lane but this one stops, and this lane alone waits.
  task automatic stop_lane_clock(int lane, int position, int words, bit switch_source, bit others, ref config_t cfg);
    int start;
    string label = $sformatf("lane %0d at position %0d for %0d words", lane, position, words);
    if (others)
      label = $sformatf("every lane but %0d for %0d words from position %0d of lane %0d", lane, words, position, lane);
    if (switch_source) begin
      label = {label, ", pattern during the stop"};
      pattern_with_lanes_armed(cfg);
    end

    wait_slot_start(lane, position);
    open_case(label);
    for (int other = 0; other < 4; other++) lane_stopped[other] = others ? other != lane : other == lane;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    wait_ns(words * lane_period[lane]);
    for (int other = 0; other < 4; other++) lane_stopped[other] = 0;

    wait_relock(label, 0);
    window_mark[window_count-1] = cycle;
    if (switch_source) begin
      start = start_now(1);
      check_segment(start, 1);
    end
    follow_drain(label);
    close_case(label, 1);
  endtask

  // A lane reset while another lane clock is stopped. The reset flushes and unaligns every lane, so from then on every
  // sample must come from rows of one marker period or from lane bits of zero. Alignment lost to a lane reset counts no
  // relock, and the loss flags of the waiting lanes reach their heads before the next lock, so the case counts none.
  task automatic reset_during_stop(int lane, int reset_lane, int position, int words, bit switch_source, ref config_t cfg);
    int start = -1;
    realtime stopped;
    string label = $sformatf("lane %0d at position %0d for %0d words, lane %0d reset", lane, position, words, reset_lane);
    if (switch_source) begin
      label = {label, ", pattern during the stop"};
      pattern_with_lanes_armed(cfg);
    end

    wait_slot_start(lane, position);
    open_case(label);
    lane_stopped[lane] = 1;
    stopped = $realtime;
    record_lanes(cycle, LANE_UNKNOWN, 0);

    // reset one word into the stop, for two words
    wait_ns(lane_period[lane]);
    lane_rst_n[reset_lane] = 0;
    record_lanes(cycle + 8, LANE_ZERO, 0);
    window_mark[window_count-1] = cycle + 8;
    wait_ns(2.0 * lane_period[reset_lane]);
    lane_rst_n[reset_lane] = 1;
    if (switch_source) start = start_now(1);

    // restart on time, and check the load after it
    #(stopped + words * lane_period[lane] - $realtime);
    lane_stopped[lane] = 0;

    if (start >= 0) check_segment(start, 1);
    wait_relock(label, 0);
    follow_drain(label);
    close_case(label, 0);
  endtask

  // MARKER LEFT OUT

  // Lane 3 trails lane 0 by over three words here. The relock at the marker position pops all four heads, three
  // markers and the flagged first data word of lane 3, and the lanes start confirming at the next marker and are
  // aligned at the one after. Markers kept at that relock would wait for the expiry on top of the lead, and lane 0
  // would drop words from a lead of about 0.75 words, so the case checks that its lead is well above that.
  localparam real MARKER_CASE_LEAD = 2.0;                     // lane 0 on lane 3, in words

  task automatic marker_left_out();
    string label = "marker left out on lane 3";
    int slot = slot_ahead(0);
    real lead = (slot_edge(3, slot) - slot_edge(0, slot)) / lane_period[3];
    $display("%s %s: lane 0 leads lane 3 by %0.2f words", window_name, label, lead);
    if (lead < MARKER_CASE_LEAD)
      error($sformatf("lead of %0.2f words with %s, the case needs %0.2f", lead, label, MARKER_CASE_LEAD));

    open_case(label);
    lane_drop_slot[3] = slot;
    wait_relock(label, 1);
    window_mark[window_count-1] = cycle;
    follow_drain(label);
    close_case(label, 1);

    // counters and the aligning period
    if (case_counts[1] != 0) error($sformatf("UNDERRUN %0d with %s, expected 0", case_counts[1], label));
    if (case_counts[2] != MARKER_CASE_DISCARD)
      error($sformatf("DISCARD %0d with %s, expected %0d", case_counts[2], label, MARKER_CASE_DISCARD));
    for (int lane = 0; lane < 4; lane++)
      if (case_counts[3+lane] != 32'(lane == 3))
        error($sformatf("LOSS_%0d %0d with %s, expected %0d", lane, case_counts[3+lane], label, lane == 3));
    if (lane_kind[lane_count-1] != LANE_STREAM || lane_base[lane_count-1] != slot / 18 + 2)
      error($sformatf("%s: aligned at marker period %0d, expected %0d", label, lane_base[lane_count-1], slot / 18 + 2));
  endtask

  task automatic run_lane_stop();
    config_t cfg;
    string stops = "all";
    int start;
    void'($value$plusargs("stops=%s", stops));
    void'($value$plusargs("lane=%d", stop_lane));
    void'($value$plusargs("position=%d", stop_position));
    void'($value$plusargs("words=%d", stop_words));
    period_stamp = 1;
    window_name = "stop";
    setup(1, 16);
    cfg = shadow;
    cfg.run = 1;
    cfg.pattern_last = 15;
    apply_config(cfg, start);
    wait_cycles(150);
    write_reg(REG_RELOCK, 0);

    // clock stopped without a reset
    if (stops == "all" || stops == "clock")
      foreach (STOP_CASES[k])
        foreach (STOP_WORDS[i])
          if (stop_selected(STOP_CASES[k][0], STOP_CASES[k][1], STOP_WORDS[i]))
            stop_lane_clock(STOP_CASES[k][0], STOP_CASES[k][1], STOP_WORDS[i], STOP_CASES[k][2] == 1, 0, cfg);

    // Every lane but one stopped, so that the flush rests on the backlog_full of the waiting lane alone
    if (stops == "all" || stops == "others")
      foreach (WAITING_CASES[k])
        foreach (STOP_WORDS[i])
          if (stop_selected(WAITING_CASES[k][0], WAITING_CASES[k][1], STOP_WORDS[i]))
            stop_lane_clock(WAITING_CASES[k][0], WAITING_CASES[k][1], STOP_WORDS[i], 0, 1, cfg);

    // Lane reset during the stop. From 17 words on, the lengths put the restarted lane's first word at either end of
    // the span from five words before its marker to the marker, and one word outside each end.
    if (stops == "all" || stops == "reset")
      foreach (RESET_CASES[k])
        for (int p = 0; p < 2; p++)
          for (int words = 17; words <= 41; words++)
            if ((RESET_CASES[k][2+p] + words) % 18 inside {12, 13, 0, 1}
                && stop_selected(RESET_CASES[k][0], RESET_CASES[k][2+p], words))
              reset_during_stop(RESET_CASES[k][0], RESET_CASES[k][1], RESET_CASES[k][2+p], words, p == 1, cfg);

    if (stops == "all" || stops == "marker") marker_left_out();

    cfg.run = 0;
    apply_config(cfg, start);
    wait_cycles(40);
    result_latency = 1;
  endtask

  // MARKER VALUES IN LANE DATA

  // Marker values as data at every row position, spread over the lanes, then two lanes in one row and one lane on two
  // rows in a row, while a lane segment runs. The model carries each word in its row, and no counter may move.
  task automatic marker_values_in_rows();
    int slot = 18 * (earliest_slot() / 18 + 1);
    clear_counters();
    for (int position = 1; position <= 17; position++) begin
      slot = 18 * (slot / 18 + 1) + position;
      plant_marker(position % 4, slot);
    end
    slot = 18 * (slot / 18 + 1);
    plant_marker(0, slot + 17);
    plant_marker(3, slot + 17);
    plant_marker(2, slot + 16);
    plant_marker(2, slot + 17);
    plant_marker(1, slot + 19);
    plant_marker(1, slot + 20);
    while (latest_slot() <= slot + 20) next_cycle();
    wait_cycles(150);
    probe_segment();
    check_counters(0, 0, 0, 0);
  endtask

  // Lane with the false marker, and its words before the first marker that all four lanes present, at power-on and
  // after a relock
  localparam int FALSE_CASES = 18;
  localparam int FALSE_LANE [FALSE_CASES] = '{0, 1, 3, 0, 2, 1, 3, 0, 2, 1, 3, 0, 2, 1, 3, 2, 0, 3};
  localparam int FALSE_WORDS [FALSE_CASES][2] = '{'{1, 3}, '{2, 4}, '{5, 7}, '{6, 7}, '{7, 6}, '{5, 6}, '{1, 2},
                                                  '{2, 3}, '{8, 12}, '{10, 9}, '{11, 12}, '{4, 11}, '{3, 8}, '{6, 5},
                                                  '{7, 1}, '{12, 10}, '{9, 5}, '{7, 6}};

  // Lead of each lane on the latest in words, and the frame position of the placement, which sets the lane phases
  real false_lead [FALSE_CASES][4] = '{'{0.0, 0.0, 0.0, 0.0}, '{0.6, 1.2, 0.3, 0.0}, '{1.5, 0.4, 2.7, 0.0},
                                       '{0.0, 0.25, 0.5, 0.15}, '{4.8, 2.2, 0.0, 3.1}, '{0.0, 0.0, 0.0, 0.0},
                                       '{0.0, 1.2, 2.4, 4.6}, '{3.4, 1.0, 0.0, 2.2}, '{0.0, 0.7, 1.9, 0.35},
                                       '{2.5, 0.0, 1.3, 3.9}, '{0.9, 0.0, 0.45, 0.2}, '{1.75, 4.1, 0.0, 2.9},
                                       '{0.2, 0.1, 0.45, 0.0}, '{0.14, 0.0, 3.665, 5.0}, '{0.14, 0.0, 3.665, 5.0},
                                       '{3.0, 5.0, 0.0, 1.5}, '{0.0, 1.95, 3.9, 4.95}, '{1.2, 0.5, 2.0, 0.0}};
  real false_frame [FALSE_CASES] = '{0.5, 1.7, 3.1, 4.4, 0.15, 2.2, 0.95, 3.6, 1.2, 2.8, 4.0, 0.6, 2.5, 2.5, 2.5,
                                     1.9, 3.3, 4.7};
  int  false_pick = -1;                   // +case picks one
  int  false_late [3] = '{0, 0, 0};

  // DISCARD from a lock loss to the markers at which the lanes are aligned, late marker periods after the first marker
  // that all four present, where ahead is the words that each lane pops before that marker. Every word sent until then
  // is popped and counted except the markers popped together, four to start each confirmation and four to align. Only
  // a confirmation started on the false marker fails, and it is the one path that ends two periods late.
  function automatic int confirm_discard(int ahead, int late);
    return 4 * (ahead + 18 * (late + 1) + 1) - 4 * (late == 2 ? 3 : 2);
  endfunction

  task automatic check_false_lock(string what, int first, int ahead, int relock);
    logic [31:0] counts [7];
    int late = lane_base[lane_count-1] - first - 1;
    for (int i = 0; i < 7; i++)
      read_reg(i < 3 ? REG_RELOCK + 16'(4 * i) : REG_LOSS + 16'(4 * (i - 3)), counts[i]);
    $display("false marker %s: aligned %0d marker periods late, RELOCK %0d UNDERRUN %0d DISCARD %0d LOSS %0d %0d %0d %0d",
             what, late, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6]);
    if (lane_kind[lane_count-1] != LANE_STREAM) begin
      error($sformatf("false marker %s: no drain seen", what));
    end else if (late < 0 || late > 2) begin
      error($sformatf("false marker %s: aligned at marker period %0d, expected %0d to %0d", what, lane_base[lane_count-1],
                      first + 1, first + 3));
    end else begin
      false_late[late]++;
      if (counts[2] != confirm_discard(ahead, late))
        error($sformatf("false marker %s: DISCARD %0d, expected %0d", what, counts[2], confirm_discard(ahead, late)));
    end
    if (counts[0] != relock) error($sformatf("false marker %s: RELOCK %0d, expected %0d", what, counts[0], relock));
    if (counts[1] != 0) error($sformatf("false marker %s: UNDERRUN %0d", what, counts[1]));
    for (int lane = 0; lane < 4; lane++)
      if (counts[3+lane] != 0) error($sformatf("false marker %s: LOSS_%0d %0d", what, lane, counts[3+lane]));
  endtask

  task automatic false_marker_case(int index, ref config_t cfg);
    int lane = FALSE_LANE[index];
    int period;
    int slot;
    int start;
    realtime sent = 0.0;
    string label = $sformatf("case %0d, lane %0d, leads %0.2f %0.2f %0.2f %0.2f", index, lane, false_lead[index][0],
                             false_lead[index][1], false_lead[index][2], false_lead[index][3]);

    // lanes placed in reset
    next_cycle();
    for (int other = 0; other < 4; other++) lane_rst_n[other] = 0;
    record_lanes(cycle, LANE_UNKNOWN, 0);
    record_lanes(cycle + 8, LANE_ZERO, 0);
    wait_cycles(24);
    period = latest_slot() / 18 + 4;
    place_lanes(period, false_frame[index], false_lead[index]);
    lanes_up(18 * period - 17);
    plant_marker(lane, 18 * period - FALSE_WORDS[index][0]);

    // power-on, every lane sending from the word after a marker
    next_cycle();
    core_reset_now();
    cfg_reset_begin();
    if (latest_slot() >= 18 * period - 28) fatal($sformatf("no room for the power-on in false marker %s", label));
    while (latest_slot() < 18 * period - 28) next_cycle();
    cfg_reset_end(0);
    void'(core_reset_end());
    for (int other = 0; other < 4; other++) lane_rst_n[other] = 1;
    apply_config(cfg, start);
    check_segment(start, 1);
    wait_aligned();
    probe_segment();
    check_false_lock($sformatf("%s, %0d words ahead at power-on", label, FALSE_WORDS[index][0]), period, 17, 0);
    wait_cycles(150);

    // Data in place of the markers relock the lanes, and the false marker comes before the next marker. The drain
    // ends two to four cycles after the latest lane sends the data word.
    clear_counters();
    slot = 18 * (earliest_slot() / 18 + 2);
    for (int other = 0; other < 4; other++) begin
      lane_swap_slot[other] = slot;
      lane_swap_word[other] = lane_words[17 * other + 8];
      if (slot_edge(other, slot) > sent) sent = slot_edge(other, slot);
    end
    plant_marker(lane, slot + 18 - FALSE_WORDS[index][1]);
    record_lanes(int'($floor(sent / core_period)) - 1, LANE_UNKNOWN, 0);
    record_lanes(int'($floor(sent / core_period)) + 7, LANE_ZERO, 0);
    while (latest_slot() <= slot) next_cycle();
    wait_aligned();
    probe_segment();
    check_false_lock($sformatf("%s, %0d words ahead after a relock", label, FALSE_WORDS[index][1]), slot / 18 + 1, 18, 1);
    wait_cycles(150);
  endtask

  // Runs at the end of test=lane_skew, with the lane clocks locked to clk_core and the marker period coded into the
  // lane data. The last case leaves the lanes aligned with a lane segment running.
  task automatic false_markers(ref config_t cfg);
    void'($value$plusargs("case=%d", false_pick));
    for (int index = 0; index < FALSE_CASES; index++)
      if (false_pick < 0 || false_pick == index) false_marker_case(index, cfg);
    $display("false marker cases aligned 0, 1 and 2 marker periods late: %0d %0d %0d", false_late[0], false_late[1],
             false_late[2]);
    wait_cycles(200);
    marker_values_in_rows();
  endtask
