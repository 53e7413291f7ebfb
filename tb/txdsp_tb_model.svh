  // CONFIGURATION SETS

  typedef struct packed {
    logic         run;
    logic         source;                 // 1 = pattern
    logic [1:0]   table_sel;
    logic [7:0]   pattern_last;           // taken at a pattern restart only
    logic [159:0] coefs;                  // coefficient k at [10k +: 10]
    logic [143:0] taps;                   // sub-filter f, tap k at [12*(3f+k) +: 12], {im, re}
  } config_t;

  localparam int DEFAULT_COEF [16] = '{10, -8, -17, 29, 24, -77, -29, 279, 480, 279, -29, -77, 24, 29, -17, -8};

  int taps_count = 3;

  function automatic int coef_of(config_t cfg, int k);
    return int'($signed(cfg.coefs[10*k +: 10]));
  endfunction

  function automatic int tap_re(config_t cfg, int f, int k);
    return int'($signed(cfg.taps[12*(3*f+k) +: 6]));
  endfunction

  function automatic int tap_im(config_t cfg, int f, int k);
    return int'($signed(cfg.taps[12*(3*f+k)+6 +: 6]));
  endfunction

  function automatic logic [31:0] tap_register(config_t cfg, int f, int k);
    logic [11:0] tap = cfg.taps[12*(3*f+k) +: 12];
    return {18'd0, tap[11:6], 2'b00, tap[5:0]};
  endfunction

  function automatic logic [31:0] control_register(config_t cfg);
    return {28'd0, cfg.table_sel, cfg.source, cfg.run};
  endfunction

  function automatic void set_tap(ref config_t cfg, input int f, input int k, input int re, input int im);
    cfg.taps[12*(3*f+k) +: 12] = {im[5:0], re[5:0]};
  endfunction

  function automatic void set_coef(ref config_t cfg, input int k, input int value);
    cfg.coefs[10*k +: 10] = value[9:0];
  endfunction

  function automatic config_t default_config();
    config_t cfg = '0;
    for (int k = 0; k < 16; k++) set_coef(cfg, k, DEFAULT_COEF[k]);
    set_tap(cfg, 0, taps_count / 2, 16, 0);
    set_tap(cfg, 3, taps_count / 2, 16, 0);
    return cfg;
  endfunction

  // EVENT RECORD

  localparam int LANE_ZERO = 0;           // not draining, lane bits are zero
  localparam int LANE_STREAM = 1;         // draining from stream index 0 at lane_start
  localparam int LANE_UNKNOWN = 2;        // disturbed, outputs are not compared

  localparam int WRITE_DIST = 0;
  localparam int WRITE_PATTERN = 1;
  localparam int WRITE_PREDIST = 2;

  config_t     load_config [1024];
  int          load_start [1024];
  int          load_count = 0;

  int          core_down [32];            // cycle in which core_rst_n fell
  int          core_up [32];              // cycle in which it rose
  int          phase_cycle [32];
  int          phase_value [32];
  bit          phase_known [32];
  int          core_count = 0;

  localparam int LANE_RECORDS = 2048;

  int          lane_from [LANE_RECORDS];
  int          lane_kind [LANE_RECORDS];
  int          lane_start [LANE_RECORDS];
  int          lane_base [LANE_RECORDS];  // marker period of stream row 0
  int          lane_count = 0;

  int          write_cycle [4096];
  int          write_kind [4096];
  int          write_addr [4096];
  logic [127:0] write_data [4096];
  int          write_count = 0;

  logic [39:0] lane_words [68];           // word r of lane L at 17*L + r
  bit          period_stamp = 0;          // data words carry their marker period
  logic [39:0] planted [longint];         // word of lane L at slot s, at 4 * s + L

  function automatic void record_load(int start, config_t cfg);
    load_start[load_count] = start;
    load_config[load_count] = cfg;
    load_count++;
  endfunction

  function automatic void record_write(int kind, int addr, logic [127:0] data);
    write_cycle[write_count] = cycle;
    write_kind[write_count] = kind;
    write_addr[write_count] = addr;
    write_data[write_count] = data;
    write_count++;
  endfunction

  function automatic void record_lanes(int from, int kind, int start, int base = 0);
    if (lane_count > 0 && from < lane_from[lane_count-1]) begin
      error($sformatf("lane record out of order at cycle %0d", from));
      return;
    end
    if (lane_count == LANE_RECORDS) begin
      error("lane record full");
      return;
    end
    lane_from[lane_count] = from;
    lane_kind[lane_count] = kind;
    lane_start[lane_count] = start;
    lane_base[lane_count] = base;
    lane_count++;
  endfunction

  function automatic int epoch_of(int t);
    int epoch = 0;
    while (epoch + 1 < core_count && t >= core_down[epoch+1]) epoch++;
    return epoch;
  endfunction

  function automatic int modulo5(int value);
    return ((value % 5) + 5) % 5;
  endfunction

  // frame phase of cycle t, or -1 while unknown
  function automatic int phase_of(int t);
    int epoch = epoch_of(t);
    if (!phase_known[epoch]) return -1;
    return modulo5(phase_value[epoch] + t - phase_cycle[epoch]);
  endfunction

  function automatic int bits_in_phase(int phase);
    return phase == 4 ? 4 : 12;
  endfunction

  // stream index at the start of cycle t of a drain that began in cycle start
  function automatic longint drain_position(int t, int start);
    int k = t - start;
    return 64'(52 * (k / 5) + 12 * (k % 5));
  endfunction

  // Data word at a position (1 to 17) of a marker period. A stamped word never becomes the marker, and only a
  // planted word does.
  function automatic logic [39:0] lane_data_word(int lane, int period, int position);
    logic [39:0] word = lane_words[17*lane + position - 1];
    logic [39:0] stamped = word ^ (40'(period) * 40'h9E_3779_B97F);
    longint key = 4 * (18 * longint'(period) + position) + lane;
    if (planted.num() > 0 && planted.exists(key)) return planted[key];
    return period_stamp && stamped != ALIGN_MARKER ? stamped : word;
  endfunction

  function automatic logic [11:0] lane_stream_bits(longint position, int count, int base);
    logic [11:0] bits = '0;
    for (int i = 0; i < count; i++) begin
      longint index = position + i;
      int row = int'(index / 160);
      int bit_in_row = int'(index % 160);
      bits[i] = lane_data_word(bit_in_row / 40, base + row / 17, row % 17 + 1)[bit_in_row % 40];
    end
    return bits;
  endfunction

  // MODEL STATE

  typedef struct {
    int      carry [4];
    int      carry_count;
    int      symbol [8][4];
    int      x_re [3];
    int      x_im [3];
    int      y_re [3];
    int      y_im [3];
    int      pattern_position;
    int      pattern_last;
    config_t active;
    int      taint_until;
    int      epoch;
    int      lane_index;
    int      write_index;
  } model_state_t;

  model_state_t state;
  logic [29:0]  model_dist [256];
  logic [127:0] model_pattern [256];
  logic [27:0]  model_predist [8][64];

  bit           expect_valid [MAX_CYCLES];
  logic [63:0]  expect_sample [MAX_CYCLES];
  bit           expect_known [MAX_CYCLES];
  bit           dont_care [MAX_CYCLES];
  logic [64:0]  variant [1024][4];        // output 17..20 cycles after a loading start, had it loaded nothing
  bit           variant_known [1024][4];

  function automatic void reset_state(int epoch, int t);
    for (int i = 0; i < 4; i++) state.carry[i] = 0;
    state.carry_count = 0;
    for (int k = 0; k < 8; k++)
      for (int d = 0; d < 4; d++) state.symbol[k][d] = 0;
    for (int k = 0; k < 3; k++) begin
      state.x_re[k] = 0;
      state.x_im[k] = 0;
      state.y_re[k] = 0;
      state.y_im[k] = 0;
    end
    state.pattern_position = 0;
    state.pattern_last = 0;
    state.active = default_config();
    state.taint_until = (core_up[epoch] > t ? core_up[epoch] : t) + 16;
    state.epoch = epoch;
  endfunction

  function automatic void apply_writes(int t);
    while (state.write_index < write_count && write_cycle[state.write_index] <= t) begin
      int i = state.write_index;
      case (write_kind[i])
        WRITE_DIST: model_dist[write_addr[i]] = write_data[i][29:0];
        WRITE_PATTERN: model_pattern[write_addr[i]] = write_data[i];
        default: model_predist[write_addr[i] / 64][write_addr[i] % 64] = write_data[i][27:0];
      endcase
      state.write_index++;
    end
  endfunction

  function automatic logic [11:0] take_pattern(int count);
    int loop_bits = 128 * (state.pattern_last + 1);
    logic [11:0] bits = '0;
    for (int i = 0; i < count; i++) begin
      int index = (state.pattern_position + i) % loop_bits;
      bits[i] = model_pattern[index / 128][index % 128];
    end
    state.pattern_position = (state.pattern_position + count) % loop_bits;
    return bits;
  endfunction

  function automatic logic [11:0] take_lanes(int t, int phase, int count);
    while (state.lane_index + 1 < lane_count && lane_from[state.lane_index+1] <= t) state.lane_index++;
    if (lane_count == 0 || lane_from[state.lane_index] > t) return '0;
    case (lane_kind[state.lane_index])
      LANE_ZERO: return '0;
      LANE_STREAM: begin
        if (t < lane_start[state.lane_index]) return '0;
        if (modulo5(t - lane_start[state.lane_index]) != phase) state.taint_until = t + 12;
        return lane_stream_bits(drain_position(t, lane_start[state.lane_index]), count, lane_base[state.lane_index]);
      end
      default: begin
        state.taint_until = t + 12;
        return '0;
      end
    endcase
  endfunction

  function automatic int saturate(int value, int width);
    int high = (1 << (width - 1)) - 1;
    int low = -(1 << (width - 1));
    return value > high ? high : (value < low ? low : value);
  endfunction

  function automatic int predistort(int sample, int table_index);
    int offset = sample + 2048;
    logic [27:0] entry = model_predist[table_index][offset >> 6];
    int value = int'($signed(entry[27:12]));
    int slope = int'($signed(entry[11:0]));
    int acc = value * 64 + slope * (offset & 63);
    return saturate((acc + 8192) >>> 14, 8);
  endfunction

  // One cycle of the datapath: the bits taken in cycle t and the sample they give in cycle t + 15.
  function automatic void model_cycle(int t, output bit valid, output logic [63:0] sample, output bit known);
    int phase = phase_of(t);
    int count;
    logic [11:0] bits;
    int fresh [5];
    int fresh_count = 0;
    int queue [9];
    int queue_count = 0;
    logic [3:0] signs;
    int pulse [4][2];
    config_t cfg = state.active;

    if (phase < 0) begin
      state.taint_until = t + 12;
      phase = 0;
    end
    count = bits_in_phase(phase);
    bits = cfg.source ? take_pattern(count) : take_lanes(t, phase, count);

    // amplitude schedule
    if (state.carry_count != phase) begin
      state.carry_count = phase;
      state.taint_until = t + 12;
    end
    if (phase < 4) begin
      logic [9:0] field_bits = model_dist[bits[7:0]][10*cfg.table_sel +: 10];
      for (int j = 0; j < 5; j++) fresh[j] = int'(field_bits[2*j +: 2]);
      fresh_count = 5;
      signs = bits[11:8];
    end else begin
      signs = bits[3:0];
    end
    for (int i = 0; i < state.carry_count; i++) queue[queue_count++] = state.carry[i];
    for (int i = 0; i < fresh_count; i++) queue[queue_count++] = fresh[i];
    for (int k = 7; k > 0; k--)
      for (int d = 0; d < 4; d++) state.symbol[k][d] = state.symbol[k-1][d];
    for (int d = 0; d < 4; d++) state.symbol[0][d] = signs[d] ? -(2 * queue[d] + 1) : 2 * queue[d] + 1;
    state.carry_count = queue_count - 4;
    for (int i = 0; i < state.carry_count; i++) state.carry[i] = queue[4 + i];

    // pulse shaper
    for (int d = 0; d < 4; d++)
      for (int p = 0; p < 2; p++) begin
        int total = 0;
        for (int k = 0; k < 8; k++) total += coef_of(cfg, 2 * k + p) * state.symbol[k][d];
        pulse[d][p] = saturate((total + 8) >>> 4, 10);
      end

    // butterfly and predistorter
    sample = '0;
    for (int p = 0; p < 2; p++) begin
      int out [4];
      for (int k = 2; k > 0; k--) begin
        state.x_re[k] = state.x_re[k-1];
        state.x_im[k] = state.x_im[k-1];
        state.y_re[k] = state.y_re[k-1];
        state.y_im[k] = state.y_im[k-1];
      end
      state.x_re[0] = pulse[0][p];
      state.x_im[0] = pulse[1][p];
      state.y_re[0] = pulse[2][p];
      state.y_im[0] = pulse[3][p];
      for (int half = 0; half < 2; half++) begin
        int sum_re = 0;
        int sum_im = 0;
        for (int k = 0; k < taps_count; k++) begin
          int wr = tap_re(cfg, 2 * half, k);
          int wi = tap_im(cfg, 2 * half, k);
          int vr = tap_re(cfg, 2 * half + 1, k);
          int vi = tap_im(cfg, 2 * half + 1, k);
          sum_re += wr * state.x_re[k] - wi * state.x_im[k] + vr * state.y_re[k] - vi * state.y_im[k];
          sum_im += wr * state.x_im[k] + wi * state.x_re[k] + vr * state.y_im[k] + vi * state.y_re[k];
        end
        out[2*half] = saturate((sum_re + 2) >>> 2, 12);
        out[2*half+1] = saturate((sum_im + 2) >>> 2, 12);
      end
      for (int d = 0; d < 4; d++) sample[8*(2*d+p) +: 8] = 8'(predistort(out[d], 2 * d + p));
    end

    valid = cfg.run;
    if (!valid) sample = '0;
    known = t > state.taint_until;
  endfunction

  function automatic void activate(int index);
    state.active = load_config[index];
    if (load_config[index].source) begin
      state.pattern_position = 0;
      state.pattern_last = int'(load_config[index].pattern_last);
    end
  endfunction

  // Expected output for every cycle up to last, from the recorded events.
  function automatic void model_run(int last);
    int next_load = 0;
    model_state_t saved;
    reset_state(0, 0);
    state.lane_index = 0;
    state.write_index = 0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      expect_valid[c] = 0;
      expect_sample[c] = '0;
      expect_known[c] = 1;
    end
    for (int t = 0; t + 15 <= last; t++) begin
      bit valid;
      bit known;
      logic [63:0] sample;
      int passes = 1;
      int epoch = epoch_of(t);
      if (epoch != state.epoch) reset_state(epoch, t);
      apply_writes(t);
      while (next_load < load_count && load_start[next_load] + 2 < t) next_load++;
      // a load runs four cycles first without it, for the latency measurement
      if (next_load < load_count && load_start[next_load] + 2 == t) begin
        saved = state;
        passes = 5;
      end
      for (int pass = 0; pass < passes; pass++) begin
        if (pass == 4) begin
          state = saved;
          activate(next_load);
        end
        model_cycle(pass == 4 ? t : t + pass, valid, sample, known);
        if (passes == 5 && pass < 4) begin
          variant[next_load][pass] = {valid, sample};
          variant_known[next_load][pass] = known;
        end
      end
      expect_valid[t+15] = valid;
      expect_sample[t+15] = sample;
      expect_known[t+15] = known;
    end
    // core reset: outputs low from the cycle after it asserts
    for (int epoch = 1; epoch < core_count; epoch++)
      for (int c = core_down[epoch]; c <= core_down[epoch] + 16 && c < MAX_CYCLES; c++) begin
        dont_care[c] = c == core_down[epoch];
        expect_valid[c] = 0;
        expect_sample[c] = '0;
      end
  endfunction
