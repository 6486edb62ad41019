diff -ruN a/tb/cal_top_figures_tb.sv b/tb/cal_top_figures_tb.sv
--- a/tb/cal_top_figures_tb.sv
+++ b/tb/cal_top_figures_tb.sv
@@ -0,0 +1,66 @@
+// The top testbench with a monitor of each lane's figure outputs, which the top reads only after an epoch end.
+module cal_top_figures_tb;
+
+  cal_top_tb tb ();
+
+  int lanes_found = 0;
+  int edges_judged = 0;
+
+  task automatic miss(input string text);
+    tb.fail($sformatf("figure rule: %s", text));
+  endtask
+
+  // Printed before the testbench's verdict. A missing monitor, or a run that judged no edge, is a miss.
+  always @(posedge tb.run_done) begin
+    $display("figure rule: %0d lanes watched, %0d lane clock edges judged after a reset", lanes_found, edges_judged);
+    if (lanes_found != 4) begin
+      miss($sformatf("%0d of 4 lanes watched", lanes_found));
+    end
+    if (edges_judged == 0) begin
+      miss("no lane clock edge was judged after a reset");
+    end
+  end
+
+endmodule
+
+// After rst_smp the hold registers are zero, so both figure outputs must read 0 whatever fig_sel is, until the lane
+// ends an epoch. Values are taken at the lane's clock edge, as its own flops take them.
+module lane_figure_rule (
+  input logic        clk_smp,
+  input logic        rst_smp,
+  input logic [47:0] fig_err_pow,
+  input logic [47:0] fig_slope_pow,
+  input logic [7:0]  fig_epoch
+);
+
+  bit reset_seen = 1'b0;
+  int misses = 0;
+
+  initial begin
+    cal_top_figures_tb.lanes_found++;
+  end
+
+  always @(posedge clk_smp) begin
+    if (rst_smp === 1'b1) begin
+      reset_seen = 1'b1;
+    end else if (reset_seen && fig_epoch !== 8'h0) begin
+      reset_seen = 1'b0;
+    end else if (reset_seen) begin
+      cal_top_figures_tb.edges_judged++;
+      if ((fig_err_pow !== 48'h0 || fig_slope_pow !== 48'h0) && misses < 4) begin
+        misses++;
+        cal_top_figures_tb.miss($sformatf("%m: fig_err_pow %012h and fig_slope_pow %012h after rst_smp, before an epoch end",
+                                          fig_err_pow, fig_slope_pow));
+      end
+    end
+  end
+
+endmodule
+
+bind cal_lane lane_figure_rule u_figure_rule (
+  .clk_smp      (clk_smp),
+  .rst_smp      (rst_smp),
+  .fig_err_pow  (fig_err_pow),
+  .fig_slope_pow(fig_slope_pow),
+  .fig_epoch    (fig_epoch)
+);
diff -ruN a/tb/cal_top_tb.sv b/tb/cal_top_tb.sv
--- a/tb/cal_top_tb.sv
+++ b/tb/cal_top_tb.sv
@@ -72,6 +72,7 @@
   localparam int ADDR_SLOPE_POWER    = 'h38;
 
   localparam logic [31:0] CONFIG_RESET = 32'h08A0;
+  localparam logic [31:0] CONFIG_BYPASS = 32'h0002;
   localparam logic [9:0]  TRIM_RESET   = 10'h200;
 
   // TIMING RULES
@@ -93,6 +94,9 @@
   localparam int  CAPTURE_WORDS        = 256;
   localparam int  LOG_WORDS            = 128;
   localparam int  LOOP_LIMIT           = 20;
+  localparam int  BYPASS_FIRST_EDGE    = 5;   // clk_smp edge after A of the first out_data word with a new bypass
+  localparam int  BYPASS_LAST_EDGE     = 6;
+  localparam int  PIN_TO_OUT_EDGES     = 9;   // staging register to out_data
 
   // Outputs are judged only once a reset has reached them: three synchroniser stages, the copies in the top
   // and the lane, and the lane pipeline flushing behind them.
@@ -104,6 +108,8 @@
   string test_name;
   string op_name;
   string case_name;
+  string case_dir;
+  string then_name;
   int    seed = 0;
   real   smp_period_ns = 0.0;
   real   ring_period_ns = 0.0;
@@ -123,6 +129,12 @@
     if (!$value$plusargs("case=%s", case_name)) begin
       case_name = "gaps";
     end
+    if (!$value$plusargs("then=%s", then_name)) begin
+      then_name = "";
+    end
+    if (!$value$plusargs("cases=%s", case_dir)) begin
+      case_dir = "tests/cases";
+    end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
@@ -187,12 +199,16 @@
     end
   end
 
+  localparam int SMP_HISTORY = 16384;
+
   int  smp_cycle = 0;
   int  ring_cycle = 0;
   real ring_edge_ns [256] = '{default: 0.0};
+  real smp_edge_ns [SMP_HISTORY];
 
   always @(posedge clk_smp) begin
     smp_cycle++;
+    smp_edge_ns[smp_cycle % SMP_HISTORY] = $realtime;
   end
 
   always @(posedge clk_ring) begin
@@ -279,19 +295,19 @@
       case_sums2[i] = {1'b1, 387'b0};
       case_sums3[i] = {1'b1, 387'b0};
     end
-    $readmemh({"tests/cases/", name, "_in.hex"}, case_in);
-    $readmemh({"tests/cases/", name, "_out_lane0.hex"}, case_out0);
-    $readmemh({"tests/cases/", name, "_out_lane1.hex"}, case_out1);
-    $readmemh({"tests/cases/", name, "_out_lane2.hex"}, case_out2);
-    $readmemh({"tests/cases/", name, "_out_lane3.hex"}, case_out3);
-    $readmemh({"tests/cases/", name, "_epoch_lane0.hex"}, case_epoch0);
-    $readmemh({"tests/cases/", name, "_epoch_lane1.hex"}, case_epoch1);
-    $readmemh({"tests/cases/", name, "_epoch_lane2.hex"}, case_epoch2);
-    $readmemh({"tests/cases/", name, "_epoch_lane3.hex"}, case_epoch3);
-    $readmemh({"tests/cases/", name, "_sums_lane0.hex"}, case_sums0);
-    $readmemh({"tests/cases/", name, "_sums_lane1.hex"}, case_sums1);
-    $readmemh({"tests/cases/", name, "_sums_lane2.hex"}, case_sums2);
-    $readmemh({"tests/cases/", name, "_sums_lane3.hex"}, case_sums3);
+    $readmemh({case_dir, "/", name, "_in.hex"}, case_in);
+    $readmemh({case_dir, "/", name, "_out_lane0.hex"}, case_out0);
+    $readmemh({case_dir, "/", name, "_out_lane1.hex"}, case_out1);
+    $readmemh({case_dir, "/", name, "_out_lane2.hex"}, case_out2);
+    $readmemh({case_dir, "/", name, "_out_lane3.hex"}, case_out3);
+    $readmemh({case_dir, "/", name, "_epoch_lane0.hex"}, case_epoch0);
+    $readmemh({case_dir, "/", name, "_epoch_lane1.hex"}, case_epoch1);
+    $readmemh({case_dir, "/", name, "_epoch_lane2.hex"}, case_epoch2);
+    $readmemh({case_dir, "/", name, "_epoch_lane3.hex"}, case_epoch3);
+    $readmemh({case_dir, "/", name, "_sums_lane0.hex"}, case_sums0);
+    $readmemh({case_dir, "/", name, "_sums_lane1.hex"}, case_sums1);
+    $readmemh({case_dir, "/", name, "_sums_lane2.hex"}, case_sums2);
+    $readmemh({case_dir, "/", name, "_sums_lane3.hex"}, case_sums3);
     case_clocks = 0;
     while (case_clocks < MAX_CLOCKS && case_in[case_clocks][199] == 1'b0) begin
       case_clocks++;
@@ -553,8 +569,18 @@
 
   // OUTPUT SCOREBOARD
 
-  localparam int OUT_CHECK = 0;
-  localparam int OUT_LOOP  = 1;  // differences logged, not failed
+  localparam int OUT_CHECK  = 0;
+  localparam int OUT_LOOP   = 1;  // differences logged, not failed
+  localparam int OUT_EITHER = 2;  // corrected or raw, judged later against the CONFIG writes
+
+  localparam int WORD_CORRECTED = 1;
+  localparam int WORD_RAW       = 2;
+  localparam int WORD_BOTH      = 3;  // the two are equal
+
+  logic [47:0] pin_word [4][SMP_HISTORY];   // in_data as the staging register took it
+  bit          pin_valid [4][SMP_HISTORY];
+  int          either_edge [4][$];
+  int          either_kind [4][$];
 
   int          out_mode [4] = '{default: 0};
   int          outputs_checked [4] = '{default: 0};
@@ -570,12 +596,38 @@
     return $sformatf("%03h %03h %03h %03h", word[47:36], word[35:24], word[23:12], word[11:0]);
   endfunction
 
+  // The raw sample of a word on out_data is the one that the staging register took PIN_TO_OUT_EDGES earlier.
+  function automatic void sort_word(input int c, input logic [47:0] got, input logic [47:0] want);
+    int pin;
+    int kind;
+    pin = (smp_cycle - PIN_TO_OUT_EDGES) % SMP_HISTORY;
+    kind = 0;
+    if (got === want) begin
+      kind |= WORD_CORRECTED;
+    end
+    if (pin_valid[c][pin] && got === pin_word[c][pin]) begin
+      kind |= WORD_RAW;
+    end
+    if (kind == 0) begin
+      fail($sformatf("lane %0d output %0d: got %s, neither the corrected %s nor the sample %s taken %0d edges before",
+                     c, outputs_checked[c], sample_text(got), sample_text(want), sample_text(pin_word[c][pin]),
+                     PIN_TO_OUT_EDGES));
+    end
+    either_edge[c].push_back(smp_cycle);
+    either_kind[c].push_back(kind);
+  endfunction
+
   always @(negedge clk_smp) begin
     logic [47:0] want;
     logic [47:0] got;
     int          edge_in;
     int          latency;
     for (int c = 0; c < 4; c++) begin
+      pin_word[c][smp_cycle % SMP_HISTORY] = in_data[48 * c +: 48];
+      pin_valid[c][smp_cycle % SMP_HISTORY] = in_valid[c] === 1'b1 && rst_smp_n === 1'b1 &&
+                                              smp_cycle >= accept_from_cycle;
+    end
+    for (int c = 0; c < 4; c++) begin
       got = out_data[48 * c +: 48];
       if (counting_valid && out_valid[c] === 1'b1) begin
         valid_words_counted++;
@@ -606,7 +658,9 @@
             latency_max[c] = latency;
           end
         end
-        if (got !== want) begin
+        if (out_mode[c] == OUT_EITHER) begin
+          sort_word(c, got, want);
+        end else if (got !== want) begin
           if (out_mode[c] == OUT_LOOP) begin
             for (int k = 0; k < 4; k++) begin
               if (got[12 * k +: 12] !== want[12 * k +: 12]) begin
@@ -1698,7 +1752,7 @@
   // Lane 0 gets a read and a write of CONFIG in the clk_ring cycles before, at and after the end of a reset.
   // The end of rst_smp_n is the first clk_ring edge after the pin rises, and that of rst_ring_n is edge
   // RING_FIRST_EDGE. A word sent one edge before RING_FIRST_EDGE is dropped.
-  task automatic access_at_reset_end(input int kind, input bit write_first);
+  task automatic access_at_reset_end(input int kind, input bit write_first, input bit bypass);
     bit          smp;
     bit          ring;
     int          ticket [3];
@@ -1717,7 +1771,8 @@
     in_effect = smp ? CONFIG_RESET : config_now[0];
     for (int p = 0; p < 3; p++) begin
       is_write[p] = (p % 2 == 0) == write_first;
-      value[p] = config_word(1'b1, 8 + (kind * 3 + p + write_first) % 8, 8 + p + kind);
+      value[p] = config_word(1'b1, 8 + (kind * 3 + p + write_first) % 8, 8 + p + kind) |
+                 (bypass ? CONFIG_BYPASS : 32'h0);
     end
 
     assert_resets(smp, ring);
@@ -1787,7 +1842,7 @@
   // The pin falls the given number of clk_smp cycles after the write enters the ring, so that the reset reaches
   // lane 0 before, during and after the settling cycles and the load of the copies. A read in every clk_ring
   // cycle behind the write watches the copy.
-  task automatic smp_reset_across_write(input int delay, input bit running);
+  task automatic smp_reset_across_write(input int delay, input bit running, input bit bypass);
     int          write_ticket;
     int          read_ticket [24];
     logic [2:0]  status;
@@ -1805,7 +1860,7 @@
     end
     wait_node_idle(1);
     shown = config_now[0];
-    value = config_word(1'b1, 8 + delay % 8, 9 + delay % 7);
+    value = config_word(1'b1, 8 + delay % 8, 9 + delay % 7) | (bypass ? CONFIG_BYPASS : 32'h0);
     write_ticket = ring_post(CMD_WRITE, 1, ADDR_CONFIG, value);
     for (int j = 0; j < 24; j++) begin
       read_ticket[j] = ring_post(CMD_READ, 1, ADDR_CONFIG, 32'h0);
@@ -1862,13 +1917,13 @@
   // sends read, write, read and cuts writes to a paused lane.
   task automatic reset_edge_cases(input bit paused);
     for (int kind = KIND_RING; kind <= KIND_BOTH; kind++) begin
-      access_at_reset_end(kind, !paused);
+      access_at_reset_end(kind, !paused, 1'b0);
     end
     for (int delay = 4; delay <= 20; delay++) begin
-      smp_reset_across_write(delay, !paused);
+      smp_reset_across_write(delay, !paused, 1'b0);
     end
     for (int delay = 22; delay <= 64; delay += 3) begin
-      smp_reset_across_write(delay, !paused);
+      smp_reset_across_write(delay, !paused, 1'b0);
     end
     expect_read(1, ADDR_CONFIG, CONFIG_RESET, "CONFIG after the cut writes");
     $display("reset ends: %0d words answered OK, %0d BUSY, %0d dropped", reset_end_words[0], reset_end_words[1],
@@ -2073,10 +2128,11 @@
 
   int  injected_none [4][4] = '{default: '{default: 0}};
   bit  case_running = 1'b0;
+  bit  case_bypass = 1'b0;
 
   task automatic feed_case(input bit watch, input int tolerance_from, input int tolerance, input int injected [4][4]);
     int rounds;
-    set_config_all(config_word(1'b0, 8, 8));
+    set_config_all(config_word(1'b0, 8, 8) | (case_bypass ? CONFIG_BYPASS : 32'h0));
     expect_case_outputs();
     for (int c = 0; c < 4; c++) begin
       source_kind[c] = SOURCE_CASE;
@@ -2503,7 +2559,7 @@
 
   // A stuck address bit folds a later word onto an address where that bit is 0, so word 0 of every captured
   // buffer is read, and located in the stream.
-  task automatic capture_random(input logic [3:0] lanes);
+  task automatic capture_random(input logic [3:0] lanes, input logic [31:0] config_value);
     int          spread [14];
     int          unchanged [3];
     int          start;
@@ -2513,7 +2569,7 @@
     real         ready_ns;
     spread = '{0, 1, 2, 3, 4, 8, 16, 32, 64, 100, 127, 128, 200, 255};
     unchanged = '{0, 137, 255};
-    set_config_all(config_word(1'b1, 12, 8));
+    set_config_all(config_value);
     for (int c = 0; c < 4; c++) begin
       source_kind[c] = SOURCE_RANDOM;
       random_state[c] = 32'h6a09_e667 + 32'(c * 977 + lanes * 31 + seed);
@@ -2774,6 +2830,16 @@
     end
   endtask
 
+  task automatic held_estimate_table(input int c, output int hits, output int odd_pairs [5]);
+    random_state[c] = 32'h3c6e_f372 * 32'(c + 1) + 32'(seed);
+    tone_amplitude[c] = 1900.0 - 40.0 * c;
+    tone_step[c] = 0.60 - 0.03 * c;
+    for (int k = 0; k < 4; k++) begin
+      tone_noise[c][k] = 1;
+    end
+    build_table(c, hits, odd_pairs);
+  endtask
+
   // The zero words left every estimate where the model case put it, and the last epoch end shows them in SKEW.
   task automatic estimate_epoch();
     logic [31:0] data [16];
@@ -2790,13 +2856,7 @@
     end
     set_config_all(config_word(1'b1, 12, 8));
     for (int c = 0; c < 4; c++) begin
-      random_state[c] = 32'h3c6e_f372 * 32'(c + 1) + 32'(seed);
-      tone_amplitude[c] = 1900.0 - 40.0 * c;
-      tone_step[c] = 0.60 - 0.03 * c;
-      for (int k = 0; k < 4; k++) begin
-        tone_noise[c][k] = 1;
-      end
-      build_table(c, hits[c], odd_pairs[c]);
+      held_estimate_table(c, hits[c], odd_pairs[c]);
     end
     for (int c = 0; c < 4; c++) begin
       source_kind[c] = SOURCE_TABLE;
@@ -2899,8 +2959,8 @@
     end
 
     // random words, two lanes at a time
-    capture_random(4'b0110);
-    capture_random(4'b1001);
+    capture_random(4'b0110, config_word(1'b1, 12, 8));
+    capture_random(4'b1001, config_word(1'b1, 12, 8));
 
     // two paused lanes, whose clocks only the capture keeps running
     write_ok(NODE_TOP, ADDR_CAPTURE, 32'h5);
@@ -3132,6 +3192,703 @@
     end
   endtask
 
+  // BYPASS
+
+  function automatic logic [31:0] bypass_config(input bit bypass, input bit freeze, input int mu_shift,
+                                                input int epoch_log2);
+    return config_word(freeze, mu_shift, epoch_log2) | (bypass ? CONFIG_BYPASS : 32'h0);
+  endfunction
+
+  function automatic bit follows(input string host);
+    if (test_name != host) begin
+      fail($sformatf("follow-on run %s needs +test=%s, not %s", then_name, host, test_name));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // The stream arrays drop words silently once full, and the model would then read zeros.
+  task automatic check_streams();
+    for (int c = 0; c < 4; c++) begin
+      if (stream_size[c] >= STREAM_WORDS) begin
+        fail($sformatf("lane %0d took more words since rst_smp than the bench's stream holds", c));
+      end
+    end
+  endtask
+
+  // SWITCHES IN TRAFFIC
+
+  real switch_ns [4][$];     // answer edge A of each CONFIG write
+  int  switch_to [4][$];     // WORD_CORRECTED or WORD_RAW
+  int  setting_before [4];
+  int  switch_edges [2] = '{0, 0};  // first new word at edge 5, at edge 6
+
+  // A coincident clk_smp edge is not counted, so edges within 0.5 ps of A are taken as before it.
+  function automatic int edges_after(input real answer_ns, input int edge_index);
+    int count;
+    count = 0;
+    while (count < BYPASS_LAST_EDGE + 2 && smp_edge_ns[(edge_index - count) % SMP_HISTORY] > answer_ns + 0.0005) begin
+      count++;
+    end
+    return count;
+  endfunction
+
+  function automatic string kind_text(input int kind);
+    case (kind)
+      WORD_CORRECTED: return "corrected";
+      WORD_RAW: return "raw";
+      WORD_BOTH: return "corrected or raw";
+      default: return "neither";
+    endcase
+  endfunction
+
+  // Up to edge 4 after A every word has the old setting, from edge 6 on the new one, and edge 5 may have either.
+  // Each switch must show an unambiguous word at edges 4 and 6, or the traffic did not test it.
+  task automatic judge_switches(input string what);
+    int  allowed;
+    int  count;
+    int  last;
+    int  kind;
+    int  edge_index;
+    bit  seen_old [$];
+    bit  seen_new [$];
+    int  first_new [$];
+    for (int c = 0; c < 4; c++) begin
+      seen_old.delete();
+      seen_new.delete();
+      first_new.delete();
+      for (int i = 0; i < switch_ns[c].size(); i++) begin
+        seen_old.push_back(1'b0);
+        seen_new.push_back(1'b0);
+        first_new.push_back(BYPASS_LAST_EDGE + 1);
+      end
+      for (int w = 0; w < either_edge[c].size(); w++) begin
+        edge_index = either_edge[c][w];
+        kind = either_kind[c][w];
+        allowed = setting_before[c];
+        last = -1;
+        for (int i = 0; i < switch_ns[c].size(); i++) begin
+          count = edges_after(switch_ns[c][i], edge_index);
+          if (count > 0) begin
+            last = i;
+          end
+          if (count >= BYPASS_LAST_EDGE) begin
+            allowed = switch_to[c][i];
+          end else if (count == BYPASS_FIRST_EDGE) begin
+            allowed |= switch_to[c][i];
+          end
+          if (count == BYPASS_FIRST_EDGE - 1 && kind != WORD_BOTH) begin
+            seen_old[i] = 1'b1;
+          end
+          if (count == BYPASS_LAST_EDGE && kind != WORD_BOTH) begin
+            seen_new[i] = 1'b1;
+          end
+          if (count >= BYPASS_FIRST_EDGE && count <= BYPASS_LAST_EDGE && kind == switch_to[c][i] &&
+              count < first_new[i]) begin
+            first_new[i] = count;
+          end
+        end
+        if ((kind & allowed) == 0) begin
+          fail($sformatf("%s: lane %0d word at clk_smp edge %0d after the OK of write %0d is %s, expected %s", what, c,
+                         last < 0 ? 0 : edges_after(switch_ns[c][last], edge_index), last, kind_text(kind),
+                         kind_text(allowed)));
+        end
+      end
+      for (int i = 0; i < switch_ns[c].size(); i++) begin
+        if (first_new[i] <= BYPASS_LAST_EDGE) begin
+          switch_edges[first_new[i] - BYPASS_FIRST_EDGE]++;
+        end
+        if (!seen_old[i] || !seen_new[i]) begin
+          fail($sformatf("%s: lane %0d write %0d shows no clear word at edge %0d or %0d after its OK", what, c, i,
+                         BYPASS_FIRST_EDGE - 1, BYPASS_LAST_EDGE));
+        end
+      end
+    end
+  endtask
+
+  task automatic start_sorting();
+    for (int c = 0; c < 4; c++) begin
+      out_mode[c] = OUT_EITHER;
+      either_edge[c].delete();
+      either_kind[c].delete();
+      switch_ns[c].delete();
+      switch_to[c].delete();
+      setting_before[c] = config_now[c][1] ? WORD_RAW : WORD_CORRECTED;
+    end
+  endtask
+
+  task automatic stop_sorting(input string what);
+    judge_switches(what);
+    for (int c = 0; c < 4; c++) begin
+      out_mode[c] = OUT_CHECK;
+    end
+  endtask
+
+  // All four lanes are written in one ring pass, and each answer edge is kept for its lane.
+  task automatic write_all_lanes(input logic [31:0] value [4]);
+    int          tickets [4];
+    logic [2:0]  status;
+    logic [31:0] data;
+    for (int c = 0; c < 4; c++) begin
+      tickets[c] = ring_post(CMD_WRITE, c + 1, ADDR_CONFIG, value[c]);
+    end
+    for (int c = 0; c < 4; c++) begin
+      ring_wait(tickets[c], status, data);
+      if (status != STATUS_OK) begin
+        fail($sformatf("CONFIG write %08h to idle lane %0d answered %0d", value[c], c, status));
+        continue;
+      end
+      config_now[c] = value[c];
+      switch_ns[c].push_back(ring_edge_ns[answer_edge(tickets[c], c + 1) % 256]);
+      switch_to[c].push_back(value[c][1] ? WORD_RAW : WORD_CORRECTED);
+    end
+  endtask
+
+  // The caller sets the sources and expect_model, so that the corrected words are known.
+  task automatic toggle_in_traffic(input int rounds);
+    logic [31:0] value [4];
+    start_sorting();
+    for (int c = 0; c < 4; c++) begin
+      start_burst(c, -1);
+    end
+    wait_smp(40);
+    for (int round = 0; round < rounds; round++) begin
+      for (int c = 0; c < 4; c++) begin
+        value[c] = config_now[c] ^ CONFIG_BYPASS;
+      end
+      write_all_lanes(value);
+      wait_smp(100 + (round * 29) % 41);
+    end
+    for (int c = 0; c < 4; c++) begin
+      burst_left[c] = 0;
+    end
+    drain_outputs(200);
+    stop_sorting($sformatf("bypass toggled %0d times in traffic", rounds));
+    $display("bypass switches: first new word at clk_smp edge 5 after A %0d times, at edge 6 %0d times",
+             switch_edges[0], switch_edges[1]);
+  endtask
+
+  // Traffic whose every word must leave raw, with the corrected words known and different.
+  task automatic expect_raw_traffic(input int words, input string what);
+    int clear_words;
+    start_sorting();
+    for (int c = 0; c < 4; c++) begin
+      if (setting_before[c] != WORD_RAW) begin
+        fail($sformatf("%s: lane %0d has bypass clear", what, c));
+      end
+      start_burst(c, words);
+    end
+    wait_bursts_done();
+    drain_outputs(200);
+    clear_words = 0;
+    for (int c = 0; c < 4; c++) begin
+      foreach (either_kind[c][w]) begin
+        clear_words += (either_kind[c][w] == WORD_RAW);
+      end
+    end
+    stop_sorting(what);
+    $display("%s: %0d words raw where the corrected word differs", what, clear_words);
+    if (clear_words == 0) begin
+      fail($sformatf("%s: no word tells raw from corrected", what));
+    end
+  endtask
+
+  // EPOCH WITH BYPASS
+
+  task automatic read_epoch_results(output logic [31:0] sums [4][16], output logic [31:0] figures [16]);
+    logic [31:0] data [16];
+    for (int c = 0; c < 4; c++) begin
+      snapshot(c + 1);
+      read_block(c + 1, ADDR_GRADIENT, 16, data);
+      sums[c] = data;
+    end
+    snapshot(NODE_TOP);
+    read_block(NODE_TOP, ADDR_JITTER, 16, figures);
+  endtask
+
+  // The held-estimate table is fed again with bypass set, to lanes whose epoch count stands at an epoch end.
+  // Sums and figures must equal those of the epoch with bypass clear, and the tags must be one higher. The sums
+  // do not change across the snapshot, so they are read plainly and not watched as check_model_lane does.
+  task automatic bypass_epoch();
+    logic [31:0] sums_clear [4][16];
+    logic [31:0] figures_clear [16];
+    logic [31:0] sums_bypass [4][16];
+    logic [31:0] figures_bypass [16];
+    logic [31:0] data [16];
+    int          first [4];
+    int          hits [4];
+    int          odd_pairs [4][5];
+    read_epoch_results(sums_clear, figures_clear);
+    for (int c = 0; c < 4; c++) begin
+      read_block(c + 1, ADDR_SKEW, 5, data);
+      for (int k = 0; k < 4; k++) begin
+        if (data[k] !== 32'(model_estimate[c][k])) begin
+          fail($sformatf("frozen lane %0d SKEW%0d reads %08h before the bypass epoch, expected %08h", c, k, data[k],
+                         32'(model_estimate[c][k])));
+        end
+      end
+      epoch_base[c] = int'(data[4]);
+      config_now[c] = bypass_config(1'b1, 1'b1, 12, 8);
+    end
+    set_config_all(bypass_config(1'b1, 1'b1, 12, 8));
+    for (int c = 0; c < 4; c++) begin
+      held_estimate_table(c, hits[c], odd_pairs[c]);
+      source_kind[c] = SOURCE_TABLE;
+      source_index[c] = 0;
+      expect_model[c] = 1'b0;
+      first[c] = stream_size[c];
+      start_burst(c, TABLE_WORDS);
+    end
+    wait_bursts_done();
+    drain_outputs(200);
+    wait_smp(800);
+    for (int c = 0; c < 4; c++) begin
+      run_model(c, first[c], 8);
+    end
+    check_model_figures();
+    read_epoch_results(sums_bypass, figures_bypass);
+    for (int c = 0; c < 4; c++) begin
+      read_block(c + 1, ADDR_SKEW, 5, data);
+      for (int k = 0; k < 4; k++) begin
+        if (data[k] !== 32'(model_estimate[c][k])) begin
+          fail($sformatf("frozen lane %0d SKEW%0d reads %08h after the bypass epoch, expected %08h", c, k, data[k],
+                         32'(model_estimate[c][k])));
+        end
+        if ({sums_bypass[c][2 * k + 1], sums_bypass[c][2 * k]} !== 64'(model_gradient[c][0][k]) ||
+            {sums_bypass[c][2 * k + 9], sums_bypass[c][2 * k + 8]} !== 64'(model_power[c][0][k])) begin
+          fail($sformatf("lane %0d sums of sub-ADC %0d after the bypass epoch differ from the model", c, k));
+        end
+      end
+      if (model_epochs[c] != 1 || int'(data[4]) != epoch_base[c] + 1) begin
+        fail($sformatf("lane %0d EPOCH reads %0d after the bypass epoch, expected %0d (%0d modeled)", c, data[4],
+                       epoch_base[c] + 1, model_epochs[c]));
+      end
+      for (int j = 0; j < 16; j++) begin
+        if (sums_bypass[c][j] !== sums_clear[c][j]) begin
+          fail($sformatf("lane %0d epoch sum word %0d reads %08h with bypass, %08h without", c, j, sums_bypass[c][j],
+                         sums_clear[c][j]));
+        end
+      end
+    end
+    for (int i = 0; i < 16; i++) begin
+      if (figures_bypass[i][15:0] !== figures_clear[i][15:0] ||
+          figures_bypass[i][23:16] !== figures_clear[i][23:16] + 8'd1) begin
+        fail($sformatf("JITTER%0d reads %08h after the bypass epoch, %08h after the same epoch without", i,
+                       figures_bypass[i], figures_clear[i]));
+      end
+    end
+  endtask
+
+  // FULL RANGE
+
+  // Each lane takes every 12-bit value once, in an order with large slopes, and then words at both ends of the
+  // range in every field.
+  task automatic bypass_full_range();
+    int          factor [4];
+    logic [47:0] word;
+    factor = '{1031, 1033, 1039, 1049};
+    for (int c = 0; c < 4; c++) begin
+      table_word[c].delete();
+      for (int m = 0; m < 1024; m++) begin
+        for (int k = 0; k < 4; k++) begin
+          word[12 * k +: 12] = 12'(((4 * m + k) * factor[c]) % 4096 - 2048);
+        end
+        table_word[c].push_back(word);
+      end
+      table_word[c].push_back({4{12'h800}});
+      table_word[c].push_back({4{12'h7FF}});
+      table_word[c].push_back({12'h800, 12'h7FF, 12'h800, 12'h7FF});
+      table_word[c].push_back({12'h7FF, 12'h800, 12'h7FF, 12'h800});
+      source_kind[c] = SOURCE_TABLE;
+      source_index[c] = 0;
+      expect_model[c] = 1'b1;
+    end
+    expect_raw_traffic(table_word[0].size(), "full range with bypass");
+  endtask
+
+  // FOLLOW-ON RUNS
+
+  // After the capture run the lanes are frozen with estimates that the bench knows, so the corrected words are
+  // known and differ from the raw ones.
+  task automatic run_bypass_traffic();
+    logic [31:0] value [4];
+    bypass_epoch();
+
+    // set and cleared in traffic
+    for (int c = 0; c < 4; c++) begin
+      source_kind[c] = SOURCE_RANDOM;
+      random_state[c] = 32'hbb67_ae85 * 32'(c + 1) + 32'(seed);
+      expect_model[c] = 1'b1;
+    end
+    toggle_in_traffic(4);
+    bypass_full_range();
+
+    // refused writes leave bypass set
+    for (int c = 0; c < 4; c++) begin
+      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, config_word(1'b1, 7, 8), STATUS_ERROR, "mu shift 7, bypass clear");
+      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, bypass_config(1'b1, 1'b0, 12, 17), STATUS_ERROR,
+                    "epoch length 2^17, bypass set");
+      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after refused writes with bypass set");
+      source_kind[c] = SOURCE_RANDOM;
+    end
+    expect_raw_traffic(200, "traffic after refused CONFIG writes");
+
+    // captures with bypass clear and set
+    for (int c = 0; c < 4; c++) begin
+      expect_model[c] = 1'b1;
+      config_now[c] = config_word(1'b1, 12, 8);
+    end
+    capture_random(4'b0110, config_word(1'b1, 12, 8));
+    for (int c = 0; c < 4; c++) begin
+      expect_model[c] = 1'b0;
+      config_now[c] = bypass_config(1'b1, 1'b1, 12, 8);
+    end
+    capture_random(4'b0110, bypass_config(1'b1, 1'b1, 12, 8));
+    capture_random(4'b1001, bypass_config(1'b1, 1'b1, 12, 8));
+
+    // rst_ring alone keeps bypass
+    access_at_reset_end(KIND_RING, 1'b0, 1'b1);
+    for (int c = 0; c < 4; c++) begin
+      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after rst_ring alone");
+      source_kind[c] = SOURCE_RANDOM;
+      expect_model[c] = 1'b1;
+    end
+    expect_raw_traffic(200, "traffic after rst_ring alone");
+    for (int c = 0; c < 4; c++) begin
+      expect_model[c] = 1'b0;
+    end
+    check_streams();
+  endtask
+
+  // rst_smp clears bypass and rst_ring keeps it. Lane 0 gets reads and writes in the clk_ring cycles around the end
+  // of each reset, and every lane's CONFIG is read after the reload.
+  task automatic run_bypass_resets();
+    for (int kind = KIND_RING; kind <= KIND_SMP; kind++) begin
+      for (int write_first = 0; write_first < 2; write_first++) begin
+        for (int c = 0; c < 4; c++) begin
+          write_ok(c + 1, ADDR_CONFIG, bypass_config(1'b1, c % 2 == 0, 8 + (c + kind + write_first) % 8, 8 + c));
+          config_now[c] = bypass_config(1'b1, c % 2 == 0, 8 + (c + kind + write_first) % 8, 8 + c);
+        end
+        for (int c = 0; c < 4; c++) begin
+          wait_node_idle(c + 1);
+          expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG with bypass before a reset");
+        end
+        access_at_reset_end(kind, write_first, 1'b1);
+        for (int c = 1; c < 4; c++) begin
+          expect_read(c + 1, ADDR_CONFIG, config_now[c], kind == KIND_RING ? "CONFIG after rst_ring alone" :
+                      "CONFIG after rst_smp alone");
+        end
+      end
+    end
+
+    // writes with bypass cut by rst_smp
+    for (int delay = 4; delay <= 20; delay += 4) begin
+      write_ok(1, ADDR_CONFIG, bypass_config(1'b1, 1'b1, 12, 8));
+      config_now[0] = bypass_config(1'b1, 1'b1, 12, 8);
+      smp_reset_across_write(delay, 1'b0, 1'b1);
+    end
+  endtask
+
+  // CONFIG holds bit 1 as written beside every other field, unused bits stay 0, and refused writes change nothing.
+  task automatic run_bypass_config();
+    logic [31:0] value;
+    pulse_resets(1'b1, 1'b1, RST_RING_MIN_NS);
+    for (int node = 0; node < 5; node++) begin
+      wait_node_idle(node);
+    end
+    for (int c = 0; c < 4; c++) begin
+      expect_read(c + 1, ADDR_CONFIG, CONFIG_RESET, "CONFIG after both resets");
+      config_now[c] = CONFIG_RESET;
+    end
+
+    for (int c = 0; c < 4; c++) begin
+      for (int setting = 0; setting < 4; setting++) begin
+        value = bypass_config(setting != 1 && setting != 2, setting != 0 && setting != 2, 8 + (c + setting) % 8,
+                              8 + (3 * c + setting) % 9);
+        write_then_read_copies(c + 1, ADDR_CONFIG, config_now[c], value);
+        config_now[c] = value;
+        wait_node_idle(c + 1);
+      end
+      write_ok(c + 1, ADDR_CONFIG, config_now[c] | 32'hFFFF_E00C);
+      wait_node_idle(c + 1);
+      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after a write with every unused bit set");
+      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, config_word(1'b0, 7, 8), STATUS_ERROR, "mu shift 7, bypass clear");
+      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, bypass_config(1'b1, 1'b0, 12, 7), STATUS_ERROR,
+                    "epoch length 2^7, bypass set");
+      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, config_word(1'b1, 15, 17), STATUS_ERROR,
+                    "epoch length 2^17, bypass clear");
+      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after refused writes with bypass set");
+    end
+
+    // writes that meet, and rst_ring within a handshake
+    two_writes(2, ADDR_CONFIG, ADDR_CONFIG, bypass_config(1'b0, 1'b1, 9, 9), bypass_config(1'b1, 1'b1, 10, 10), 1);
+    config_now[1] = bypass_config(1'b0, 1'b1, 9, 9);
+    for (int d = 0; d < 8; d++) begin
+      ring_reset_in_handshake(1 + d % 4, d, config_now[d % 4] ^ CONFIG_BYPASS, bypass_config(d % 2 == 0, 1'b1, 8, 8));
+    end
+  endtask
+
+  // Freeze and bypass written together in the middle of a model case: corrected words up to the stated edge, raw
+  // ones from it. The estimates then stay where they were, and clearing bypass in traffic brings back words
+  // corrected with them.
+  localparam int FREEZE_CASE_CLOCKS = 1200;
+  localparam int FREEZE_WRITE_CLOCK = 900;
+
+  task automatic run_bypass_freeze();
+    logic [31:0] value [4];
+    logic [31:0] data [16];
+    int          taken;
+    int          epoch_held [4];
+    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
+    wait_node_idle(NODE_TOP);
+    load_case("workload");
+    set_config_all(config_word(1'b0, 8, 8));
+    expect_case_outputs();
+    for (int c = 0; c < 4; c++) begin
+      config_now[c] = config_word(1'b0, 8, 8);
+      taken = 0;
+      for (int i = 0; i < FREEZE_CASE_CLOCKS; i++) begin
+        taken += case_in[i][192 + c];
+      end
+      while (expected[c].size() > taken) begin
+        void'(expected[c].pop_back());
+      end
+      source_kind[c] = SOURCE_CASE;
+      source_index[c] = 0;
+      value[c] = bypass_config(1'b1, 1'b1, 8, 8);
+    end
+    start_sorting();
+    for (int c = 0; c < 4; c++) begin
+      start_burst(c, FREEZE_CASE_CLOCKS);
+    end
+    wait (source_index[0] >= FREEZE_WRITE_CLOCK);
+    write_all_lanes(value);
+    wait_bursts_done();
+    drain_outputs(200);
+    stop_sorting("freeze and bypass written together in a model case");
+
+    // estimates held over two epoch ends
+    for (int c = 0; c < 4; c++) begin
+      source_kind[c] = SOURCE_RANDOM;
+      random_state[c] = 32'h3c6e_f372 * 32'(c + 7) + 32'(seed);
+      expect_model[c] = 1'b0;
+      start_burst(c, 600);
+    end
+    wait_bursts_done();
+    drain_outputs(200);
+    for (int c = 0; c < 4; c++) begin
+      snapshot(c + 1);
+      read_block(c + 1, ADDR_SKEW, 5, data);
+      for (int k = 0; k < 4; k++) begin
+        model_estimate[c][k] = int'($signed(data[k]));
+      end
+      epoch_held[c] = int'(data[4]);
+      start_burst(c, 300);
+    end
+    wait_bursts_done();
+    drain_outputs(200);
+    for (int c = 0; c < 4; c++) begin
+      snapshot(c + 1);
+      read_block(c + 1, ADDR_SKEW, 5, data);
+      if (int'(data[4]) <= epoch_held[c]) begin
+        fail($sformatf("lane %0d ended no epoch in 300 words (EPOCH %0d)", c, data[4]));
+      end
+      for (int k = 0; k < 4; k++) begin
+        if (int'($signed(data[k])) != model_estimate[c][k]) begin
+          fail($sformatf("frozen lane %0d with bypass: SKEW%0d went from %0d to %0d", c, k, model_estimate[c][k],
+                         int'($signed(data[k]))));
+        end
+      end
+    end
+
+    // bypass cleared in traffic, freeze kept
+    for (int c = 0; c < 4; c++) begin
+      expect_model[c] = 1'b1;
+    end
+    toggle_in_traffic(1);
+    for (int c = 0; c < 4; c++) begin
+      expect_model[c] = 1'b0;
+    end
+    check_streams();
+  endtask
+
+  // CASE WITH BYPASS
+
+  task automatic load_outputs(input string name);
+    logic [51:0] output_row;
+    for (int i = 0; i < MAX_OUTPUTS; i++) begin
+      case_out0[i] = {1'b1, 51'b0};
+      case_out1[i] = {1'b1, 51'b0};
+      case_out2[i] = {1'b1, 51'b0};
+      case_out3[i] = {1'b1, 51'b0};
+    end
+    $readmemh({case_dir, "/", name, "_out_lane0.hex"}, case_out0);
+    $readmemh({case_dir, "/", name, "_out_lane1.hex"}, case_out1);
+    $readmemh({case_dir, "/", name, "_out_lane2.hex"}, case_out2);
+    $readmemh({case_dir, "/", name, "_out_lane3.hex"}, case_out3);
+    for (int c = 0; c < 4; c++) begin
+      case_outputs[c] = 0;
+      output_row = case_output(c, 0);
+      while (case_outputs[c] < MAX_OUTPUTS - 1 && output_row[51] == 1'b0) begin
+        case_outputs[c]++;
+        output_row = case_output(c, case_outputs[c]);
+      end
+    end
+    $display("outputs %s: %0d %0d %0d %0d", name, case_outputs[0], case_outputs[1], case_outputs[2], case_outputs[3]);
+    for (int c = 0; c < 4; c++) begin
+      if (case_outputs[c] == 0) begin
+        fail($sformatf("no outputs of lane %0d in %s/%s_out_lane%0d.hex", c, case_dir, name, c));
+      end
+    end
+  endtask
+
+  task automatic read_lane_results(output logic [31:0] results [4][21], output logic [31:0] figures [16]);
+    logic [31:0] data [16];
+    for (int c = 0; c < 4; c++) begin
+      snapshot(c + 1);
+      read_block(c + 1, ADDR_SKEW, 5, data);
+      for (int j = 0; j < 5; j++) begin
+        results[c][j] = data[j];
+      end
+      read_block(c + 1, ADDR_GRADIENT, 16, data);
+      for (int j = 0; j < 16; j++) begin
+        results[c][5 + j] = data[j];
+      end
+    end
+    snapshot(NODE_TOP);
+    read_block(NODE_TOP, ADDR_JITTER, 16, figures);
+  endtask
+
+  // Lanes that end an epoch on the same clock are logged in lane order, and the lanes are fed from the same case
+  // clock, so the log holds the epoch ends sorted by the case clock of their last counted word.
+  task automatic check_case_log();
+    int          end_clock [4][$];
+    int          count;
+    int          next [4];
+    int          lane;
+    int          total;
+    bit          counted;
+    logic [63:0] word;
+    real         ready_ns;
+    total = 0;
+    for (int c = 0; c < 4; c++) begin
+      count = 0;
+      for (int i = 3; i + 3 < case_clocks; i++) begin
+        counted = 1'b1;
+        for (int d = -3; d <= 3; d++) begin
+          counted &= case_in[i + d][192 + c];
+        end
+        count += counted;
+        if (counted && count % 256 == 0) begin
+          end_clock[c].push_back(i);
+        end
+      end
+      if (end_clock[c].size() != case_epochs[c]) begin
+        fail($sformatf("lane %0d: %0d epoch ends counted in the case, the model has %0d", c, end_clock[c].size(),
+                       case_epochs[c]));
+      end
+      total += end_clock[c].size();
+      next[c] = 0;
+    end
+    if (total > LOG_WORDS) begin
+      fail($sformatf("%0d epoch ends do not fit the log", total));
+      total = LOG_WORDS;
+    end
+    for (int i = 0; i < total; i++) begin
+      lane = -1;
+      for (int c = 0; c < 4; c++) begin
+        if (next[c] < end_clock[c].size() && (lane < 0 || end_clock[c][next[c]] < end_clock[lane][next[lane]])) begin
+          lane = c;
+        end
+      end
+      readback(8, i, 1'b1, word, ready_ns);
+      if (word !== epoch_skews(lane, next[lane])) begin
+        fail($sformatf("log entry %0d (lane %0d, epoch %0d) reads %016h with bypass, model %016h", i, lane,
+                       next[lane] + 1, word, epoch_skews(lane, next[lane])));
+      end
+      next[lane]++;
+    end
+    $display("bypass case: %0d log entries read", total);
+  endtask
+
+  // The top reads a lane's figures only after an epoch end, so a figure left over from before a reset shows only
+  // at the lane pins, which the figure monitor around this testbench watches. Here the divider has taken every
+  // figure, so fig_sel is where the reset leaves it, and no epoch ends after the reset.
+  task automatic figure_after_reset();
+    logic [31:0] data [16];
+    int          figures;
+    snapshot(NODE_TOP);
+    read_block(NODE_TOP, ADDR_JITTER, 16, data);
+    figures = 0;
+    for (int i = 0; i < 16; i++) begin
+      figures += (data[i][23:16] != 8'h0 && data[i][15:0] != 16'h0);
+    end
+    if (figures != 16) begin
+      fail($sformatf("only %0d of 16 figures are nonzero before the reset", figures));
+    end
+    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
+    for (int c = 0; c < 4; c++) begin
+      config_now[c] = CONFIG_RESET;
+      source_kind[c] = SOURCE_RANDOM;
+      random_state[c] = 32'h510e_527f * 32'(c + 1) + 32'(seed);
+      start_burst(c, 100);
+    end
+    wait_bursts_done();
+    drain_outputs(200);
+    snapshot(NODE_TOP);
+    read_block(NODE_TOP, ADDR_JITTER, 16, data);
+    for (int i = 0; i < 16; i++) begin
+      if (data[i] !== 32'h0) begin
+        fail($sformatf("JITTER%0d reads %08h after rst_smp with no epoch end", i, data[i]));
+      end
+    end
+    for (int c = 0; c < 4; c++) begin
+      snapshot(c + 1);
+      expect_read(c + 1, ADDR_EPOCH, 32'h0, "EPOCH after rst_smp and 100 words");
+    end
+  endtask
+
+  // The case of the jitter run again from rst_smp, with bypass set before its first word. Outputs come from the
+  // model's bypass vectors, and every estimate, sum and figure must equal those of the run without bypass.
+  task automatic run_bypass_case();
+    logic [31:0] results_clear [4][21];
+    logic [31:0] figures_clear [16];
+    logic [31:0] results_bypass [4][21];
+    logic [31:0] figures_bypass [16];
+    if (case_name != "gaps") begin
+      fail($sformatf("no bypass vectors for case %s", case_name));
+      return;
+    end
+    read_lane_results(results_clear, figures_clear);
+    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
+    wait_node_idle(NODE_TOP);
+    load_case(case_name);
+    load_outputs({case_name, "_bypass"});
+    case_bypass = 1'b1;
+    feed_case(1'b1, 0, 0, injected_none);
+    case_bypass = 1'b0;
+    for (int c = 0; c < 4; c++) begin
+      config_now[c] = bypass_config(1'b1, 1'b0, 8, 8);
+      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after the case with bypass");
+    end
+    read_lane_results(results_bypass, figures_bypass);
+    for (int c = 0; c < 4; c++) begin
+      for (int j = 0; j < 21; j++) begin
+        if (results_bypass[c][j] !== results_clear[c][j]) begin
+          fail($sformatf("lane %0d status word %0d reads %08h with bypass, %08h without", c, j, results_bypass[c][j],
+                         results_clear[c][j]));
+        end
+      end
+    end
+    for (int i = 0; i < 16; i++) begin
+      if (figures_bypass[i] !== figures_clear[i]) begin
+        fail($sformatf("JITTER%0d reads %08h with bypass, %08h without", i, figures_bypass[i], figures_clear[i]));
+      end
+    end
+    check_case_log();
+    figure_after_reset();
+  endtask
+
   // MAIN
 
   // run_done lets a monitor around the testbench give its verdict before this one.
@@ -3153,6 +3910,15 @@
       "converge": run_converge();
       default: fail($sformatf("no run named %s", test_name));
     endcase
+    case (then_name)
+      "": ;
+      "bypass_config": if (follows("ring")) run_bypass_config();
+      "bypass_resets": if (follows("resets")) run_bypass_resets();
+      "bypass_traffic": if (follows("capture")) run_bypass_traffic();
+      "bypass_case": if (follows("jitter")) run_bypass_case();
+      "bypass_freeze": if (follows("converge")) run_bypass_freeze();
+      default: fail($sformatf("no follow-on run named %s", then_name));
+    endcase
     run_done = 1'b1;
     #(2.0 * smp_period_ns);
     if (error_count == 0) begin
