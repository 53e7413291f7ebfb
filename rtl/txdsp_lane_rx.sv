// Elastic buffer of one lane, eight words on the lane clock and a head register on clk_core.
module txdsp_lane_rx (
  // LANE CLOCK SIDE
  input  logic        lane_rclk,
  input  logic        lane_valid,
  input  logic [39:0] lane_data,
  input  logic        wr_clear,         // clk_core flop, active high
  input  logic        lane_rst_n,       // lane reset port, used in scan_mode only
  input  logic        scan_mode,
  input  logic        scan_en,

  // CORE CLOCK SIDE
  input  logic        clk_core,
  // The read pointer takes rd_rst_n asynchronously, the head register synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rd_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        pop,
  output logic        head_valid,
  output logic [39:0] head_data,
  output logic        head_marker,
  output logic        head_after_loss,
  output logic        backlog_full,     // eight words wait behind the head, as the core sees it
  output logic        backlog_high      // six or more, registered
);

  localparam logic [39:0] ALIGN_MARKER = 40'hC3_5A_96_0F_E1;

  // WRITE SIDE RESET

  logic wr_clear_n;
  logic wr_rst_synced_n;
  // The pointers take the write-side reset asynchronously, the loss flag synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic wr_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  assign wr_clear_n = !wr_clear;

  txdsp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_wr_rst_sync (
    .clk   (lane_rclk),
    .rst_n (wr_clear_n),
    .d     (1'b1),
    .q     (wr_rst_synced_n)
  );

  // In scan_mode the lane reset port clears the write side directly, so the tester holds
  // the clear without clocking it through the core handshake and the synchronizer.
  assign wr_rst_n = scan_mode ? lane_rst_n : wr_rst_synced_n;

  // WRITE POINTER

  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_sync;
  logic       full;
  logic       write;

  assign full = (wr_gray == (rd_gray_sync ^ 4'b1100));
  assign write = lane_valid && wr_rst_n && !full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge lane_rclk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // LOSS FLAG
  // A dropped word, or a gap after the first valid word, marks the next stored word.

  logic started;
  logic loss_pending;

  always_ff @(posedge lane_rclk) begin
    if (!wr_rst_n) begin
      started <= 1'b0;
      loss_pending <= 1'b0;
    end else begin
      if (lane_valid) begin
        started <= 1'b1;
      end
      if (write) begin
        loss_pending <= 1'b0;
      end else if (lane_valid || started) begin
        loss_pending <= 1'b1;
      end
    end
  end

  // BUFFER WORDS

  logic [41:0]      word_in;
  logic [7:0][41:0] buffer;

  assign word_in = {loss_pending, lane_data == ALIGN_MARKER, lane_data};

  for (genvar i = 0; i < 8; i++) begin : g_word
    logic        word_select;
    logic        word_clk;
    logic [41:0] word_q;

    assign word_select = write && (wr_bin[2:0] == 3'(i));

    txdsp_clock_gate u_word_gate (
      .clk         (lane_rclk),
      .enable      (word_select),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= word_in;
    end

    assign buffer[i] = word_q;
  end

  // READ POINTER
  // The read pointer counts words moved into the head register, so a buffer entry is free for
  // the lane side as soon as its word has been fetched.

  logic [3:0] wr_gray_sync;
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray;
  logic       available;
  logic       head_full;
  logic       fetch;

  txdsp_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_wr_ptr_sync (
    .clk   (clk_core),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign available = (rd_gray != wr_gray_sync);
  assign backlog_full = (wr_gray_sync == (rd_gray ^ 4'b1100));
  assign fetch = available && (!head_full || pop);
  assign rd_bin_next = rd_bin + 4'd1;

  // BACKLOG DEPTH
  // A marker waiting at the head expires at six words behind it. The write side sees the freed
  // entries two lane cycles late and stores at most two more words, so the lane never drops one.

  logic [3:0] wr_bin_sync;
  logic [3:0] waiting;

  assign wr_bin_sync = {wr_gray_sync[3], ^wr_gray_sync[3:2], ^wr_gray_sync[3:1], ^wr_gray_sync};
  assign waiting = wr_bin_sync - rd_bin;

  always_ff @(posedge clk_core) begin
    if (!rd_rst_n) begin
      backlog_high <= 1'b0;
    end else begin
      backlog_high <= (waiting >= 4'd6);
    end
  end

  // rd_rst_n is a clk_core flop, so this clear is synchronous in effect.
  always_ff @(posedge clk_core or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (fetch) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // READ POINTER INTO LANE CLOCK

  txdsp_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_rd_ptr_sync (
    .clk   (lane_rclk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // HEAD REGISTER
  // Apart from the write pointer synchronizer, this is the only clk_core logic that lane-clock
  // flops reach, and only through the 8:1 entry select. A word is written on the same lane edge as
  // its write pointer, so it has been stable for two core edges when the synchronized pointer admits
  // it, and its entry is not rewritten until the read pointer has moved past it.
  // The head flops are clocked only in a fetch cycle, so they never sample an entry that the lane
  // side may be writing while the buffer is empty.

  logic        head_clk;
  logic [41:0] head_word;

  always_ff @(posedge clk_core) begin
    if (!rd_rst_n) begin
      head_full <= 1'b0;
    end else if (fetch) begin
      head_full <= 1'b1;
    end else if (pop) begin
      head_full <= 1'b0;
    end
  end

  txdsp_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= buffer[rd_bin[2:0]];
  end

  assign head_valid = head_full;
  assign head_data = head_word[39:0];
  assign head_marker = head_full && head_word[40];
  assign head_after_loss = head_full && head_word[41];

endmodule
