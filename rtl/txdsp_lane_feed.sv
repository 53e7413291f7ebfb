// Lane alignment, lane reservoir and lane counters on clk_core.
module txdsp_lane_feed (
  input  logic         clk_core,
  // The lock state and the lane clears take core reset asynchronously, all else synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n_sync,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0]   lane_rst_core_n,
  input  logic         scan_en,

  // LANE BUFFER HEADS
  input  logic [3:0]   head_valid,
  input  logic [159:0] head_data,
  input  logic [3:0]   head_marker,
  input  logic [3:0]   head_after_loss,
  input  logic [3:0]   backlog_full,
  input  logic [3:0]   backlog_high,
  output logic [3:0]   pop,
  output logic [3:0]   wr_clear,
  output logic [3:0]   rd_rst_n,

  // SHAPER SIDE
  input  logic [2:0]   frame_phase,
  input  logic         seg_capture,
  output logic [11:0]  lane_bits,

  // STATUS AND COUNTERS
  input  logic         counter_clear,
  output logic         aligned,
  output logic         draining,
  output logic [31:0]  drain_pos,
  output logic [31:0]  seg_bitpos,
  output logic         seg_draining,
  output logic [15:0]  relock_count,
  output logic [15:0]  underrun_count,
  output logic [15:0]  discard_count,
  output logic [63:0]  loss_count
);

  localparam int ROW_SLOTS = 6;
  localparam int ROW_NIBBLES = 40;
  localparam int ROWS_PER_MARKER = 17;
  localparam int MARKER_WAIT = 5;

  // LANE RESET HANDSHAKE
  // These flops drive asynchronous clears in the lane buffers. Core reset sets or clears them
  // at once, and they stay out of the scan chains.

  always_ff @(posedge clk_core or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      wr_clear <= 4'hF;
      rd_rst_n <= 4'h0;
    end else begin
      wr_clear <= ~lane_rst_core_n;
      rd_rst_n <= lane_rst_core_n;
    end
  end

  // RESTART WAIT
  // The reset drain is held until the reset lane's first word reaches its head. A lane whose
  // clock is stopped leaves write-side reset only after two edges of its own clock, and until
  // then the other lanes would wait at a marker that it has already missed.

  logic [3:0] restart_wait;

  always_ff @(posedge clk_core) begin
    restart_wait <= ~rd_rst_n | (restart_wait & ~head_valid);
  end

  // BACKLOG FLUSH
  // A lane buffer that the core sees full has waited about eight words without a pop, and words
  // may have been dropped behind its head. The markers at the heads are then older than their
  // wait at the head shows, so every marker expires until all four heads have run empty together.

  logic backlog_flush;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      backlog_flush <= 1'b0;
    end else begin
      backlog_flush <= |backlog_full || (backlog_flush && |head_valid);
    end
  end

  // HEAD CONDITIONS

  logic [3:0] present;
  logic [3:0] marker_held;
  logic       lane_reset_seen;
  logic       reset_drain;
  logic       all_present;
  logic       all_marker;
  logic       any_loss;

  assign present = head_valid & lane_rst_core_n;
  assign marker_held = present & head_marker;
  assign lane_reset_seen = !(&lane_rst_core_n);
  assign reset_drain = lane_reset_seen || !(&rd_rst_n) || |(restart_wait & ~head_valid);
  assign all_present = &present;
  assign all_marker = &marker_held;
  assign any_loss = |head_after_loss;

  // MARKER AGE
  // A marker waiting at a lane head is dropped once another lane has popped more than
  // MARKER_WAIT words past it. Without this, a lane that missed a marker (lane reset, stopped
  // clock, marker left out by the PCS) locks one marker period away from the others. A marker
  // also expires once six words wait behind it, so that its lane never fills while the others
  // pop. An expired marker is dropped even in a cycle in which all four heads are markers.

  logic [3:0] marker_expired;
  logic       any_expired;

  for (genvar lane = 0; lane < 4; lane++) begin : g_marker_age
    logic [3:0] other_limit;

    for (genvar other = 0; other < 4; other++) begin : g_other
      if (other == lane) begin : g_self
        assign other_limit[other] = 1'b0;
      end else begin : g_count
        logic [2:0] popped;

        always_ff @(posedge clk_core) begin
          if (!core_rst_n_sync || !marker_held[lane] || pop[lane]) begin
            popped <= '0;
          end else if (pop[other] && popped != 3'(MARKER_WAIT + 1)) begin
            popped <= popped + 3'd1;
          end
        end

        assign other_limit[other] = (popped == 3'(MARKER_WAIT + 1));
      end
    end

    assign marker_expired[lane] = marker_held[lane] && (|other_limit || backlog_flush || backlog_high[lane]);
  end

  assign any_expired = |marker_expired;

  // ALIGNMENT
  // The lanes confirm an alignment at the next marker position before any row is stored. A lane
  // data word can equal the marker, and an alignment taken on one would otherwise drain rows that
  // join words of different stream positions. Once confirming, a marker-valued head at a row
  // position is data, and only the loss flag or the marker position can end the lock.

  logic       aligned_q;
  logic       confirm_q;
  logic       locked;
  logic [4:0] row_count;
  logic       marker_slot;
  logic       marker_ok;
  logic       room;
  logic       row_ready;
  logic       take_row;
  logic       skip_row;
  logic       take_marker;
  logic       lock_error;
  logic       flush;
  logic [3:0] discard;
  logic [2:0] rows_stored;

  assign locked = aligned_q || confirm_q;
  assign marker_slot = (row_count == 5'(ROWS_PER_MARKER));
  assign marker_ok = all_marker && !any_loss;
  assign room = (rows_stored < 3'(ROW_SLOTS));
  assign row_ready = !marker_slot && all_present && !any_loss;
  assign take_row = aligned_q && row_ready && room;
  assign skip_row = confirm_q && row_ready;
  assign take_marker = locked ? (marker_slot && marker_ok) : (all_marker && !any_expired);
  assign lock_error = locked && all_present && (marker_slot ? !marker_ok : ((room || confirm_q) && any_loss));
  assign flush = lock_error || lane_reset_seen;

  // From a read-side reset until the reset lane shows its first word, every word is dropped,
  // markers too, so no lane waits at a marker that the reset lane may never see. A lock error
  // at the marker position drops the markers as well, since the lane without one will not show
  // it, and markers kept there would wait on top of the lanes' lead and overflow the earliest.
  always_comb begin
    if (!locked) begin
      discard = reset_drain ? present : present & (~head_marker | marker_expired);
    end else if (skip_row) begin
      discard = present;
    end else if (!lock_error) begin
      discard = 4'h0;
    end else if (marker_slot) begin
      discard = present;
    end else begin
      discard = present & ~(head_marker & head_after_loss);
    end
  end

  assign pop = discard | {4{take_row || take_marker}};

  always_ff @(posedge clk_core or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      aligned_q <= 1'b0;
      confirm_q <= 1'b0;
      row_count <= '0;
    end else if (flush) begin
      aligned_q <= 1'b0;
      confirm_q <= 1'b0;
      row_count <= '0;
    end else if (take_marker) begin
      aligned_q <= locked;
      confirm_q <= !locked;
      row_count <= '0;
    end else if (take_row || skip_row) begin
      row_count <= row_count + 5'd1;
    end
  end

  assign aligned = aligned_q;

  // DRAIN CONTROL
  // The fill in bits is 160 * rows_stored - 4 * read_offset, so the fill thresholds are
  // decoded from the row count and the nibble offset.

  logic       drain_q;
  logic [5:0] read_offset;
  logic       long_cycle;
  logic       start_fill_met;
  logic       drain_start;
  logic       short_of_bits;
  logic       underrun;
  logic       consume;

  assign long_cycle = (frame_phase != 3'd4);
  assign start_fill_met = (rows_stored > 3'd4) || (rows_stored == 3'd4 && read_offset == 6'd0);
  assign drain_start = aligned_q && !drain_q && frame_phase == 3'd0 && start_fill_met;
  assign draining = drain_q || drain_start;
  assign short_of_bits = (rows_stored == 3'd0) || (long_cycle && rows_stored == 3'd1 && read_offset > 6'd37);
  assign underrun = draining && short_of_bits;
  assign consume = draining && !short_of_bits;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync || flush) begin
      drain_q <= 1'b0;
    end else if (drain_start) begin
      drain_q <= 1'b1;
    end
  end

  // RESERVOIR ROWS
  // The row slots form a ring with one-hot write and read selects. Rows are never moved, which
  // keeps the row load and the head select off the wide shift muxes.

  logic [ROW_SLOTS-1:0][159:0] slot;
  logic [ROW_SLOTS-1:0]        write_slot;
  logic [ROW_SLOTS-1:0]        read_slot;
  logic                        head_done;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync || flush) begin
      rows_stored <= '0;
      write_slot <= ROW_SLOTS'(1);
      read_slot <= ROW_SLOTS'(1);
    end else begin
      rows_stored <= rows_stored + {2'd0, take_row} - {2'd0, head_done};
      if (take_row) begin
        write_slot <= {write_slot[ROW_SLOTS-2:0], write_slot[ROW_SLOTS-1]};
      end
      if (head_done) begin
        read_slot <= {read_slot[ROW_SLOTS-2:0], read_slot[ROW_SLOTS-1]};
      end
    end
  end

  // Each slot loads through its own clock gate, which also opens in core reset to clear the row.
  logic [159:0] row_in;

  assign row_in = core_rst_n_sync ? head_data : '0;

  for (genvar s = 0; s < ROW_SLOTS; s++) begin : g_slot
    logic         row_enable;
    logic         row_clk;
    logic [159:0] row_q;

    assign row_enable = (take_row && write_slot[s]) || !core_rst_n_sync;

    txdsp_clock_gate u_row_gate (
      .clk         (clk_core),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_in;
    end

    assign slot[s] = row_q;
  end

  // RESERVOIR READ

  logic [ROW_SLOTS-1:0][167:0] slot_window;
  logic [ROW_NIBBLES+1:0][3:0] window;
  logic [3:0]                  nibble_0;
  logic [3:0]                  nibble_1;
  logic [3:0]                  nibble_2;
  logic [5:0]                  offset_sum;

  for (genvar s = 0; s < ROW_SLOTS; s++) begin : g_window
    assign slot_window[s] = {168{read_slot[s]}} & {slot[(s + 1) % ROW_SLOTS][7:0], slot[s]};
  end

  always_comb begin
    window = '0;
    for (int s = 0; s < ROW_SLOTS; s++) begin
      window = window | slot_window[s];
    end
  end

  assign nibble_0 = window[read_offset];
  assign nibble_1 = window[read_offset + 6'd1];
  assign nibble_2 = window[read_offset + 6'd2];

  always_comb begin
    if (!consume) begin
      lane_bits = '0;
    end else if (long_cycle) begin
      lane_bits = {nibble_2, nibble_1, nibble_0};
    end else begin
      lane_bits = {8'd0, nibble_0};
    end
  end

  assign offset_sum = read_offset + (long_cycle ? 6'd3 : 6'd1);
  assign head_done = consume && offset_sum >= 6'(ROW_NIBBLES);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync || flush) begin
      read_offset <= '0;
    end else if (head_done) begin
      read_offset <= offset_sum - 6'(ROW_NIBBLES);
    end else if (consume) begin
      read_offset <= offset_sum;
    end
  end

  // DRAIN POSITION AND SEGMENT CAPTURE
  // The position is summed one cycle late from registered copies of consume and the cycle
  // length, and drain_pos is that sum plus the pending step. This keeps the 32-bit carry off the
  // fill decode without changing the value seen in any cycle.

  logic        consume_q;
  logic        long_cycle_q;
  logic [31:0] drain_sum;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync || flush) begin
      consume_q <= 1'b0;
      long_cycle_q <= 1'b0;
    end else begin
      consume_q <= consume;
      long_cycle_q <= long_cycle;
    end
  end

  assign drain_pos = drain_sum + (!consume_q ? 32'd0 : long_cycle_q ? 32'd12 : 32'd4);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync || flush) begin
      drain_sum <= '0;
    end else begin
      drain_sum <= drain_pos;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      seg_bitpos <= '0;
      seg_draining <= 1'b0;
    end else if (seg_capture) begin
      seg_bitpos <= drain_pos;
      seg_draining <= draining;
    end
  end

  // COUNTERS
  // Events are registered and counted one cycle later to keep the adders off the alignment
  // path. A clear wins over an event counted in the same cycle.

  logic        relock_event;
  logic        underrun_event;
  logic [3:0]  discard_event;
  logic [3:0]  loss_event;
  logic [2:0]  discard_words;
  logic [16:0] discard_sum;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync) begin
      relock_event <= 1'b0;
      underrun_event <= 1'b0;
      discard_event <= '0;
      loss_event <= '0;
    end else begin
      relock_event <= lock_error && aligned_q;
      underrun_event <= underrun;
      discard_event <= discard;
      loss_event <= pop & head_after_loss;
    end
  end

  assign discard_words = 3'(discard_event[0]) + 3'(discard_event[1]) + 3'(discard_event[2]) + 3'(discard_event[3]);
  assign discard_sum = {1'b0, discard_count} + 17'(discard_words);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n_sync || counter_clear) begin
      relock_count <= '0;
      underrun_count <= '0;
      discard_count <= '0;
    end else begin
      if (relock_event && relock_count != 16'hFFFF) begin
        relock_count <= relock_count + 16'd1;
      end
      if (underrun_event && underrun_count != 16'hFFFF) begin
        underrun_count <= underrun_count + 16'd1;
      end
      discard_count <= discard_sum[16] ? 16'hFFFF : discard_sum[15:0];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_loss
    logic [15:0] count;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n_sync || counter_clear) begin
        count <= '0;
      end else if (loss_event[lane] && count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign loss_count[16*lane +: 16] = count;
  end

endmodule
