diff --git a/design.json b/design.json
index f5d59b4..65745a2 100644
--- a/design.json
+++ b/design.json
@@ -42,7 +42,7 @@
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=lanes", "+test=switch", "+test=saturate", "+test=axi",
                  "+test=core_reset", "+test=cfg_reset", "+test=lane_reset",
-                 "+test=lane_errors", "+test=lane_restart", "+test=lane_skew"]
+                 "+test=lane_errors", "+test=lane_restart", "+test=lane_skew", "+test=lane_stop"]
   },
   "spec": "doc/specification.rst",
   "model": "model/txdsp_model.py",
diff --git a/rtl/txdsp.sv b/rtl/txdsp.sv
index dde18b6..50d7fa6 100644
--- a/rtl/txdsp.sv
+++ b/rtl/txdsp.sv
@@ -101,6 +101,7 @@ module txdsp #(
   logic [159:0] head_data;
   logic [3:0]   head_marker;
   logic [3:0]   head_after_loss;
+  logic [3:0]   backlog_full;
 
   assign lane_rclk = {lane_rclk_3, lane_rclk_2, lane_rclk_1, lane_rclk_0};
   assign lane_valid = {lane_valid_3, lane_valid_2, lane_valid_1, lane_valid_0};
@@ -120,7 +121,8 @@ module txdsp #(
     .head_valid      (head_valid[0]),
     .head_data       (head_data[39:0]),
     .head_marker     (head_marker[0]),
-    .head_after_loss (head_after_loss[0])
+    .head_after_loss (head_after_loss[0]),
+    .backlog_full    (backlog_full[0])
   );
 
   txdsp_lane_rx u_lane_rx_1 (
@@ -137,7 +139,8 @@ module txdsp #(
     .head_valid      (head_valid[1]),
     .head_data       (head_data[79:40]),
     .head_marker     (head_marker[1]),
-    .head_after_loss (head_after_loss[1])
+    .head_after_loss (head_after_loss[1]),
+    .backlog_full    (backlog_full[1])
   );
 
   txdsp_lane_rx u_lane_rx_2 (
@@ -154,7 +157,8 @@ module txdsp #(
     .head_valid      (head_valid[2]),
     .head_data       (head_data[119:80]),
     .head_marker     (head_marker[2]),
-    .head_after_loss (head_after_loss[2])
+    .head_after_loss (head_after_loss[2]),
+    .backlog_full    (backlog_full[2])
   );
 
   txdsp_lane_rx u_lane_rx_3 (
@@ -171,7 +175,8 @@ module txdsp #(
     .head_valid      (head_valid[3]),
     .head_data       (head_data[159:120]),
     .head_marker     (head_marker[3]),
-    .head_after_loss (head_after_loss[3])
+    .head_after_loss (head_after_loss[3]),
+    .backlog_full    (backlog_full[3])
   );
 
   // LANE RESERVOIR
@@ -197,6 +202,7 @@ module txdsp #(
     .head_data       (head_data),
     .head_marker     (head_marker),
     .head_after_loss (head_after_loss),
+    .backlog_full    (backlog_full),
     .pop             (pop),
     .wr_clear        (wr_clear),
     .rd_rst_n        (rd_rst_n),
diff --git a/rtl/txdsp_lane_feed.sv b/rtl/txdsp_lane_feed.sv
index 669ff7d..c25e335 100644
--- a/rtl/txdsp_lane_feed.sv
+++ b/rtl/txdsp_lane_feed.sv
@@ -13,6 +13,7 @@ module txdsp_lane_feed (
   input  logic [159:0] head_data,
   input  logic [3:0]   head_marker,
   input  logic [3:0]   head_after_loss,
+  input  logic [3:0]   backlog_full,
   output logic [3:0]   pop,
   output logic [3:0]   wr_clear,
   output logic [3:0]   rd_rst_n,
@@ -65,6 +66,21 @@ module txdsp_lane_feed (
     restart_wait <= ~rd_rst_n | (restart_wait & ~head_valid);
   end
 
+  // BACKLOG FLUSH
+  // A lane buffer that the core sees full has waited about eight words without a pop, and words
+  // may have been dropped behind its head. The markers at the heads are then older than their
+  // wait at the head shows, so every marker expires until all four heads have run empty together.
+
+  logic backlog_flush;
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n_sync) begin
+      backlog_flush <= 1'b0;
+    end else begin
+      backlog_flush <= |backlog_full || (backlog_flush && |head_valid);
+    end
+  end
+
   // HEAD CONDITIONS
 
   logic [3:0] present;
@@ -115,7 +131,7 @@ module txdsp_lane_feed (
       end
     end
 
-    assign marker_expired[lane] = marker_held[lane] && |other_limit;
+    assign marker_expired[lane] = marker_held[lane] && (|other_limit || backlog_flush);
   end
 
   assign any_expired = |marker_expired;
diff --git a/rtl/txdsp_lane_rx.sv b/rtl/txdsp_lane_rx.sv
index 5e4484a..b5541d3 100644
--- a/rtl/txdsp_lane_rx.sv
+++ b/rtl/txdsp_lane_rx.sv
@@ -19,7 +19,8 @@ module txdsp_lane_rx (
   output logic        head_valid,
   output logic [39:0] head_data,
   output logic        head_marker,
-  output logic        head_after_loss
+  output logic        head_after_loss,
+  output logic        backlog_full      // eight words wait behind the head, as the core sees it
 );
 
   localparam logic [39:0] ALIGN_MARKER = 40'hC3_5A_96_0F_E1;
@@ -145,6 +146,7 @@ module txdsp_lane_rx (
   );
 
   assign available = (rd_gray != wr_gray_sync);
+  assign backlog_full = (wr_gray_sync == (rd_gray ^ 4'b1100));
   assign fetch = available && (!head_full || pop);
   assign rd_bin_next = rd_bin + 4'd1;
 
diff --git a/tb/txdsp_tb.sv b/tb/txdsp_tb.sv
index 284d2ba..d663936 100644
--- a/tb/txdsp_tb.sv
+++ b/tb/txdsp_tb.sv
@@ -2,7 +2,7 @@
 
 module txdsp_tb;
 
-  localparam int MAX_CYCLES = 1 << 17;
+  localparam int MAX_CYCLES = 1 << 19;
   localparam int WATCHDOG_CYCLES = MAX_CYCLES - 1024;
   localparam int AXI_TIMEOUT = 400;                   // clk_cfg cycles
   localparam logic [39:0] ALIGN_MARKER = 40'hC3_5A_96_0F_E1;
@@ -803,37 +803,70 @@ module txdsp_tb;
 
   // STRETCH SUMMARY
 
-  // Output differences per stretch of a run, each stretch from its start to the next one.
-  int    window_from [64];
-  int    window_mark [64];                // the first difference is given from this cycle
-  int    window_tag [64];
+  // Output differences per stretch of a run, each stretch from its start to the next one. A stretch with a label also
+  // counts its wrong rows: the rows of a seen drain that the differing samples were taken from, and one row for each
+  // burst of differences where the bench saw no drain, which is a drain shorter than the probe interval.
+  localparam int WINDOWS = 512;
+
+  int    window_from [WINDOWS];
+  int    window_mark [WINDOWS];           // the first difference is given from this cycle
+  int    window_tag [WINDOWS];
+  string window_label [WINDOWS];
   int    window_count = 0;
   string window_name = "stretch";
 
   function automatic void report_windows(int last);
     string failed = "";
+    int record = 0;
+    int failing = 0;
+    int rows_total = 0;
     for (int w = 0; w < window_count; w++) begin
       int to = w + 1 < window_count ? window_from[w+1] - 1 : last;
       int cycles = 0;
       int bits = 0;
       int first = -1;
+      int rows = 0;
+      int unseen = 0;
+      int last_unseen = -100;
+      int last_record = -1;
+      longint last_row = -1;
       for (int c = window_from[w]; c <= to; c++) begin
         if (dont_care[c]) continue;
         if (seen_valid[c] !== expect_valid[c] || (!expect_valid[c] && seen_sample[c] !== '0)
             || (expect_valid[c] && expect_known[c] && seen_sample[c] !== expect_sample[c])) begin
+          int t = c - 15;
           cycles++;
           if (first < 0) first = c;
           if (expect_valid[c] && expect_known[c]) bits += $countones(seen_sample[c] ^ expect_sample[c]);
+
+          // lane record of the cycle whose bits gave this sample
+          while (record + 1 < lane_count && lane_from[record+1] <= t) record++;
+          if (lane_count > 0 && lane_from[record] <= t && lane_kind[record] == LANE_STREAM && t >= lane_start[record]) begin
+            longint row = drain_position(t, lane_start[record]) / 160;
+            if (record != last_record || row != last_row) rows++;
+            last_record = record;
+            last_row = row;
+          end else begin
+            if (c - last_unseen > 16) unseen++;
+            last_unseen = c;
+          end
         end
       end
-      if (cycles > 0) begin
+      if (cycles > 0 && window_label[w].len() > 0) begin
+        $display("%s %s: wrong rows %0d (%0d where no drain was seen), %0d cycles differ, the first %0d cycles after cycle %0d, %0d sample bits wrong",
+                 window_name, window_label[w], rows + unseen, unseen, cycles, first - window_mark[w], window_mark[w], bits);
+        failing++;
+        rows_total += rows + unseen;
+      end else if (cycles > 0) begin
         $display("%s %0d: %0d cycles differ, the first %0d cycles after cycle %0d (%h, expected %h), %0d sample bits wrong",
                  window_name, window_tag[w], cycles, first - window_mark[w], window_mark[w], seen_sample[first],
                  expect_sample[first], bits);
-        failed = {failed, $sformatf(" %0d", window_tag[w])};
       end
+      if (cycles > 0) failed = {failed, $sformatf(" %0d", window_tag[w])};
     end
     $display("%s with output differences:%s", window_name, failed.len() > 0 ? failed : " none");
+    if (window_label[0].len() > 0)
+      $display("%s cases with output differences: %0d of %0d, wrong rows %0d", window_name, failing, window_count, rows_total);
   endfunction
 
   `include "txdsp_tb_runs.svh"
@@ -871,6 +904,7 @@ module txdsp_tb;
       "lane_errors": run_lane_errors();
       "lane_restart": run_lane_restart();
       "lane_skew": run_lane_skew();
+      "lane_stop": run_lane_stop();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/txdsp_tb_model.svh b/tb/txdsp_tb_model.svh
index b11b623..2eeadc9 100644
--- a/tb/txdsp_tb_model.svh
+++ b/tb/txdsp_tb_model.svh
@@ -71,7 +71,7 @@
   bit          phase_known [16];
   int          core_count = 0;
 
-  localparam int LANE_RECORDS = 256;
+  localparam int LANE_RECORDS = 2048;
 
   int          lane_from [LANE_RECORDS];
   int          lane_kind [LANE_RECORDS];
diff --git a/tb/txdsp_tb_runs.svh b/tb/txdsp_tb_runs.svh
index 1e07cf3..eca51d6 100644
--- a/tb/txdsp_tb_runs.svh
+++ b/tb/txdsp_tb_runs.svh
@@ -1251,3 +1251,268 @@
     check_counters(0, 0, 0, 0);
     result_latency = 1;
   endtask
+
+  // LANE CLOCK STOPPED WITHOUT A RESET
+
+  // Lengths in words around each edge of the windows of 14 to 17 and 19 to 22 words, and of the same shifted by 18
+  localparam int STOP_WORDS [14] = '{13, 14, 17, 18, 19, 22, 23, 31, 32, 35, 36, 37, 40, 41};
+
+  // Stopped lane, position in the marker period of the first word that it misses, and 1 where the pattern runs during
+  // the stop and the lanes come back at the relock
+  localparam int STOP_CASES [11][3] = '{'{0, 14, 0}, '{0, 13, 0}, '{0, 0, 1}, '{1, 13, 0}, '{1, 17, 1}, '{2, 15, 0},
+                                       '{2, 13, 0}, '{2, 11, 1}, '{3, 16, 0}, '{3, 13, 0}, '{3, 5, 1}};
+
+  // Waiting lane and its position when every other lane stops
+  localparam int WAITING_CASES [4][2] = '{'{0, 17}, '{1, 17}, '{2, 1}, '{3, 13}};
+
+  // Stopped lane, reset lane and two stop positions for a lane reset during the stop
+  localparam int RESET_CASES [4][4] = '{'{2, 0, 5, 12}, '{0, 3, 14, 0}, '{1, 2, 8, 17}, '{3, 1, 10, 3}};
+
+  int stop_lane = -1;                     // +lane, +position and +words pick cases
+  int stop_position = -1;
+  int stop_words = -1;
+  logic [31:0] case_counts [7];           // RELOCK, UNDERRUN, DISCARD and LOSS_0 to LOSS_3 at the end of a case
+
+  function automatic bit stop_selected(int lane, int position, int words);
+    return (stop_lane < 0 || lane == stop_lane) && (stop_position < 0 || position == stop_position)
+           && (stop_words < 0 || words == stop_words);
+  endfunction
+
+  task automatic wait_slot_start(int lane, int position);
+    while (lane_slot(lane) % 18 == position) next_cycle();
+    wait_slot(lane, position);
+  endtask
+
+  // Poll STATUS until aligned or draining reads low. A new lock can raise aligned again within a word, but a new drain
+  // waits for three rows, so that read lies between the first relock (or a lane reset) and any new drain. With
+  // keep_stream the lanes stay modelled until four cycles before the last read that found both bits high, which leaves
+  // a margin for the delay of STATUS.
+  task automatic wait_relock(string label, bit keep_stream);
+    logic [31:0] status;
+    int issued = cycle;
+    int last_high;
+    int limit = cycle + 2000;
+    do begin
+      last_high = issued;
+      issued = cycle;
+      read_reg(REG_STATUS, status);
+    end while (status[2:1] == 2'b11 && cycle < limit);
+    if (status[2:1] == 2'b11) error($sformatf("no relock with %s", label));
+    if (keep_stream) record_lanes(last_high - 4, LANE_UNKNOWN, 0);
+    record_lanes(cycle, LANE_ZERO, 0);
+  endtask
+
+  // Segment starts at most 40 cycles apart until a drain has run for a marker period. A drain that still runs at the
+  // next start is modelled from the position that SEG_BITPOS gives, and a shorter one shows as lane bits where zero is
+  // expected. Drains start at least three rows apart, so no two fall between a pair of starts. A drain that ends is left
+  // unknown from the last start that saw it to the first that saw it ended, because the relock that ended it lies
+  // between them.
+  task automatic follow_drain(string label);
+    logic [31:0] status;
+    logic [31:0] bitpos;
+    int drain = -1;
+    int last_start = cycle;
+    int last_probe = cycle;
+    int limit = cycle + 4000;
+    int start;
+    int phase;
+    int from;
+    while ((drain < 0 || cycle < drain + 280) && cycle < limit) begin
+      next_cycle();
+      start = start_now(0);
+      if (start - last_start > 40) error($sformatf("segment starts %0d cycles apart with %s", start - last_start, label));
+      last_start = start;
+      wait_until(start + 6);
+      read_reg(REG_SEG_STATUS, status);
+      phase = int'(status[3:1]);
+      if (phase != phase_of(start + 2))
+        error($sformatf("segment at %0d: frame phase %0d, expected %0d", start, phase, phase_of(start + 2)));
+
+      if (status[0]) begin
+        read_reg(REG_SEG_BITPOS, bitpos);
+        from = start + 2 - 5 * ((int'(bitpos) - 12 * phase) / 52) - phase;
+        if (int'(bitpos) < 12 * phase || (int'(bitpos) - 12 * phase) % 52 != 0) begin
+          error($sformatf("segment at %0d: SEG_BITPOS %0d does not fit frame phase %0d", start, bitpos, phase));
+        end else if (drain < 0) begin
+          drain = from;
+          record_lanes(drain, LANE_STREAM, drain, aligned_period(drain));
+        end else if (from != drain) begin
+          error($sformatf("segment at %0d: SEG_BITPOS %0d, expected %0d", start, bitpos, drain_position(start + 2, drain)));
+        end
+      end else if (drain >= 0) begin
+        record_lanes(last_probe + 1, LANE_UNKNOWN, 0);
+        record_lanes(start + 2, LANE_ZERO, 0);
+        drain = -1;
+      end
+      last_probe = start + 2;
+    end
+    if (drain < 0) error($sformatf("no drain that lasts after %s", label));
+  endtask
+
+  // Counters of a case, RELOCK exactly. They are then cleared for the next case.
+  task automatic close_case(string label, int relock);
+    for (int i = 0; i < 7; i++)
+      read_reg(i < 3 ? REG_RELOCK + 16'(4 * i) : REG_LOSS + 16'(4 * (i - 3)), case_counts[i]);
+    $display("%s %s: RELOCK %0d UNDERRUN %0d DISCARD %0d LOSS %0d %0d %0d %0d", window_name, label, case_counts[0],
+             case_counts[1], case_counts[2], case_counts[3], case_counts[4], case_counts[5], case_counts[6]);
+    if (case_counts[0] != relock) error($sformatf("RELOCK %0d with %s, expected %0d", case_counts[0], label, relock));
+    write_reg(REG_RELOCK, 0);
+  endtask
+
+  // pattern during the stop, lanes armed to come back
+  task automatic pattern_with_lanes_armed(ref config_t cfg);
+    int start;
+    cfg.source = 1;
+    apply_config(cfg, start);
+    cfg.source = 0;
+    wait_commit_clear();
+    write_config(cfg);
+    commit();
+    wait_ready();
+  endtask
+
+  task automatic open_case(string label);
+    window_from[window_count] = cycle;
+    window_mark[window_count] = cycle;
+    window_tag[window_count] = window_count;
+    window_label[window_count] = label;
+    window_count++;
+  endtask
+
+  // The stopped lane misses words, so the block must relock. Until the first relock the aligned lanes pair the
+  // restarted lane with words that the others sent before the stop, and the alignment rules cannot see this before a
+  // marker or a loss flag reaches a head, so the lane bits are not compared there. From the relock on, every sample
+  // must come from rows of one marker period or from lane bits of zero.
+  //
+  // Every stop here is long enough to fill the buffers of the waiting lanes. Their words with a loss flag then reach
+  // the heads only after the flush at the relock, while the lanes are unaligned, so each stop counts one relock. With
+  // others set, every lane but this one stops, and this lane alone waits.
+  task automatic stop_lane_clock(int lane, int position, int words, bit switch_source, bit others, ref config_t cfg);
+    int start;
+    string label = $sformatf("lane %0d at position %0d for %0d words", lane, position, words);
+    if (others)
+      label = $sformatf("every lane but %0d for %0d words from position %0d of lane %0d", lane, words, position, lane);
+    if (switch_source) begin
+      label = {label, ", pattern during the stop"};
+      pattern_with_lanes_armed(cfg);
+    end
+
+    wait_slot_start(lane, position);
+    open_case(label);
+    for (int other = 0; other < 4; other++) lane_stopped[other] = others ? other != lane : other == lane;
+    record_lanes(cycle, LANE_UNKNOWN, 0);
+    wait_ns(words * lane_period[lane]);
+    for (int other = 0; other < 4; other++) lane_stopped[other] = 0;
+
+    wait_relock(label, 0);
+    window_mark[window_count-1] = cycle;
+    if (switch_source) begin
+      start = start_now(1);
+      check_segment(start, 1);
+    end
+    follow_drain(label);
+    close_case(label, 1);
+  endtask
+
+  // A lane reset while another lane clock is stopped. The reset flushes and unaligns every lane, so from then on every
+  // sample must come from rows of one marker period or from lane bits of zero. Alignment lost to a lane reset counts no
+  // relock, and the loss flags of the waiting lanes reach their heads before the next lock, so the case counts none.
+  task automatic reset_during_stop(int lane, int reset_lane, int position, int words, bit switch_source, ref config_t cfg);
+    int start = -1;
+    realtime stopped;
+    string label = $sformatf("lane %0d at position %0d for %0d words, lane %0d reset", lane, position, words, reset_lane);
+    if (switch_source) begin
+      label = {label, ", pattern during the stop"};
+      pattern_with_lanes_armed(cfg);
+    end
+
+    wait_slot_start(lane, position);
+    open_case(label);
+    lane_stopped[lane] = 1;
+    stopped = $realtime;
+    record_lanes(cycle, LANE_UNKNOWN, 0);
+
+    // reset one word into the stop, for two words
+    wait_ns(lane_period[lane]);
+    lane_rst_n[reset_lane] = 0;
+    record_lanes(cycle + 8, LANE_ZERO, 0);
+    window_mark[window_count-1] = cycle + 8;
+    wait_ns(2.0 * lane_period[reset_lane]);
+    lane_rst_n[reset_lane] = 1;
+    if (switch_source) start = start_now(1);
+
+    // restart on time, and check the load after it
+    #(stopped + words * lane_period[lane] - $realtime);
+    lane_stopped[lane] = 0;
+
+    if (start >= 0) check_segment(start, 1);
+    wait_relock(label, 0);
+    follow_drain(label);
+    close_case(label, 0);
+  endtask
+
+  // Lane 3 trails lane 0 by about three words. After its missed marker it pops five data words before the markers of
+  // the other lanes expire, and lane 0 fills its buffer meanwhile and loses a word. The rows stay those of the model,
+  // but how many words the other lanes lose and discard depends on how stale markers are dropped.
+  task automatic marker_left_out();
+    string label = "marker left out on lane 3";
+    open_case(label);
+    lane_drop_slot[3] = slot_ahead(0);
+    wait_relock(label, 1);
+    window_mark[window_count-1] = cycle;
+    follow_drain(label);
+    close_case(label, 1);
+    if (case_counts[1] != 0) error($sformatf("UNDERRUN %0d with %s, expected 0", case_counts[1], label));
+    if (case_counts[2] == 0 || case_counts[3] == 0 || case_counts[6] == 0)
+      error($sformatf("DISCARD, LOSS_0 and LOSS_3 must be above 0 with %s", label));
+  endtask
+
+  task automatic run_lane_stop();
+    config_t cfg;
+    string stops = "all";
+    int start;
+    void'($value$plusargs("stops=%s", stops));
+    void'($value$plusargs("lane=%d", stop_lane));
+    void'($value$plusargs("position=%d", stop_position));
+    void'($value$plusargs("words=%d", stop_words));
+    period_stamp = 1;
+    window_name = "stop";
+    setup(1, 16);
+    cfg = shadow;
+    cfg.run = 1;
+    cfg.pattern_last = 15;
+    apply_config(cfg, start);
+    wait_cycles(150);
+    write_reg(REG_RELOCK, 0);
+
+    // clock stopped without a reset
+    if (stops == "all" || stops == "clock")
+      foreach (STOP_CASES[k])
+        foreach (STOP_WORDS[i])
+          if (stop_selected(STOP_CASES[k][0], STOP_CASES[k][1], STOP_WORDS[i]))
+            stop_lane_clock(STOP_CASES[k][0], STOP_CASES[k][1], STOP_WORDS[i], STOP_CASES[k][2] == 1, 0, cfg);
+
+    // Every lane but one stopped, so that the flush rests on the backlog_full of the waiting lane alone
+    if (stops == "all" || stops == "others")
+      foreach (WAITING_CASES[k])
+        foreach (STOP_WORDS[i])
+          if (stop_selected(WAITING_CASES[k][0], WAITING_CASES[k][1], STOP_WORDS[i]))
+            stop_lane_clock(WAITING_CASES[k][0], WAITING_CASES[k][1], STOP_WORDS[i], 0, 1, cfg);
+
+    // Lane reset during the stop. From 17 words on, the lengths put the restarted lane's first word at either end of
+    // the span from four words before its marker to the marker, and one word outside each end.
+    if (stops == "all" || stops == "reset")
+      foreach (RESET_CASES[k])
+        for (int p = 0; p < 2; p++)
+          for (int words = 17; words <= 41; words++)
+            if ((RESET_CASES[k][2+p] + words) % 18 inside {13, 14, 0, 1}
+                && stop_selected(RESET_CASES[k][0], RESET_CASES[k][2+p], words))
+              reset_during_stop(RESET_CASES[k][0], RESET_CASES[k][1], RESET_CASES[k][2+p], words, p == 1, cfg);
+
+    if (stops == "all" || stops == "marker") marker_left_out();
+
+    cfg.run = 0;
+    apply_config(cfg, start);
+    wait_cycles(40);
+    result_latency = 1;
+  endtask
