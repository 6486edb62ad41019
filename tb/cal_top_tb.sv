module cal_top_tb;

  // PORTS

  logic         clk_smp;
  logic         rst_smp_n;
  logic [191:0] in_data;
  logic [3:0]   in_valid;
  logic [191:0] out_data;
  logic [3:0]   out_valid;
  logic [159:0] trim_data;
  logic         clk_trim_out;
  logic         clk_ring;
  logic         rst_ring_n;
  logic [47:0]  ring_in_data;
  logic         ring_in_valid;
  logic [47:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  cal_top dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .trim_data     (trim_data),
    .clk_trim_out  (clk_trim_out),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RING WORD AND REGISTERS

  localparam logic [1:0] CMD_NONE     = 2'd0;
  localparam logic [1:0] CMD_READ     = 2'd1;
  localparam logic [1:0] CMD_WRITE    = 2'd2;
  localparam logic [1:0] CMD_RESERVED = 2'd3;

  localparam logic [2:0] STATUS_NONE  = 3'd0;
  localparam logic [2:0] STATUS_OK    = 3'd1;
  localparam logic [2:0] STATUS_BUSY  = 3'd2;
  localparam logic [2:0] STATUS_ERROR = 3'd3;
  localparam logic [2:0] STATUS_LOST  = 3'd7;  // dropped by a ring reset

  localparam int NODE_TOP = 0;

  localparam int ADDR_TRIM           = 'h00;
  localparam int ADDR_RUN            = 'h10;
  localparam int ADDR_CAPTURE        = 'h11;
  localparam int ADDR_READBACK       = 'h12;
  localparam int ADDR_READBACK_LOW   = 'h18;
  localparam int ADDR_READBACK_HIGH  = 'h19;
  localparam int ADDR_SNAPSHOT       = 'h1E;
  localparam int ADDR_NODE_STATUS    = 'h1F;
  localparam int ADDR_JITTER         = 'h20;
  localparam int ADDR_CAPTURE_STATUS = 'h30;
  localparam int ADDR_CONFIG         = 'h00;
  localparam int ADDR_SKEW           = 'h20;
  localparam int ADDR_EPOCH          = 'h24;
  localparam int ADDR_GRADIENT       = 'h30;
  localparam int ADDR_SLOPE_POWER    = 'h38;

  localparam logic [31:0] CONFIG_RESET = 32'h08A0;
  localparam logic [31:0] CONFIG_BYPASS = 32'h0002;
  localparam logic [9:0]  TRIM_RESET   = 10'h200;

  // TIMING RULES

  localparam real RST_SMP_MIN_NS       = 50.0;
  localparam real RST_RING_MIN_NS      = 60.0;
  localparam int  FIRST_SAMPLE_EDGE    = 5;   // clk_smp edge after rst_smp_n rises
  localparam int  FIRST_TRIM_EDGE      = 12;  // clk_smp edge after rst_smp_n rises
  localparam int  OLD_PHASE_EDGE       = 4;
  localparam int  TRIM_PERIOD          = 8;
  localparam int  RING_PASS            = 6;   // clk_ring cycles from ring_in to ring_out
  localparam int  RING_FIRST_EDGE      = 5;   // clk_ring edge after rst_ring_n rises
  localparam int  READ_OK_EDGE         = 11;  // clk_ring edge at ring_in after a reset pin rises
  localparam int  WRITE_OK_EDGE        = 14;
  localparam int  COPY_EDGES           = 5;   // after the answer edge A
  localparam int  NEXT_WRITE_EDGES     = 9;
  localparam int  TRIM_EFFECT_CYCLES   = 20;  // clk_smp cycles after A
  localparam int  READY_EDGES          = 8;
  localparam int  CAPTURE_WORDS        = 256;
  localparam int  LOG_WORDS            = 128;
  localparam int  LOOP_LIMIT           = 20;
  localparam int  BYPASS_FIRST_EDGE    = 5;   // clk_smp edge after A of the first out_data word with a new bypass
  localparam int  BYPASS_LAST_EDGE     = 6;
  localparam int  PIN_TO_OUT_EDGES     = 9;   // staging register to out_data

  // Outputs are judged only once a reset has reached them: three synchroniser stages, the copies in the top
  // and the lane, and the lane pipeline flushing behind them.
  localparam int  SMP_RESET_SETTLE     = 16;
  localparam int  RING_RESET_SETTLE    = 5;

  // RUN SETTINGS

  string test_name;
  string op_name;
  string case_name;
  string case_dir;
  string then_name;
  int    seed = 0;
  real   smp_period_ns = 0.0;
  real   ring_period_ns = 0.0;
  real   ring_spread_ns = 0.0;
  real   ring_phase_ns = 0.0;
  real   watchdog_us = 0.0;
  bit    settings_done = 1'b0;
  int    error_count = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("op=%s", op_name)) begin
      op_name = "write";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "gaps";
    end
    if (!$value$plusargs("then=%s", then_name)) begin
      then_name = "";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", smp_period_ns)) begin
      smp_period_ns = 0.94118;
    end
    if (!$value$plusargs("ring_ns=%f", ring_period_ns)) begin
      ring_period_ns = 10.0;
    end
    if (!$value$plusargs("ring_spread_ns=%f", ring_spread_ns)) begin
      ring_spread_ns = 0.0;
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 200.0;
    end
    void'($urandom(seed));
    ring_phase_ns = 0.1 + ($urandom % 9000) / 1000.0;
    settings_done = 1'b1;
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // CLOCKS

  initial begin
    real high_ns;
    real low_ns;
    clk_smp = 1'b0;
    wait (settings_done);
    high_ns = $rtoi(smp_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = smp_period_ns - high_ns;
    forever begin
      #(low_ns);
      clk_smp = 1'b1;
      #(high_ns);
      clk_smp = 1'b0;
    end
  end

  // ring clock with period spread
  initial begin
    real this_period_ns;
    int  draw;
    clk_ring = 1'b0;
    wait (settings_done);
    #(ring_phase_ns);
    forever begin
      this_period_ns = ring_period_ns;
      if (ring_spread_ns > 0.0) begin
        draw = $urandom % 2001;
        this_period_ns += ring_spread_ns * (draw - 1000) / 1000.0;
      end
      #(this_period_ns / 2.0);
      clk_ring = 1'b1;
      #(this_period_ns / 2.0);
      clk_ring = 1'b0;
    end
  end

  localparam int SMP_HISTORY = 16384;

  int  smp_cycle = 0;
  int  ring_cycle = 0;
  real ring_edge_ns [256] = '{default: 0.0};
  real smp_edge_ns [SMP_HISTORY];

  always @(posedge clk_smp) begin
    smp_cycle++;
    smp_edge_ns[smp_cycle % SMP_HISTORY] = $realtime;
  end

  always @(posedge clk_ring) begin
    ring_cycle++;
    ring_edge_ns[ring_cycle % 256] = $realtime;
  end

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(negedge clk_smp);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // WATCHDOG

  initial begin
    wait (settings_done);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL watchdog, %0d errors", error_count);
    $finish;
  end

  // RESET STATE

  int smp_fall_cycle = 0;
  int smp_release_cycle = 0;
  int ring_fall_cycle = 0;
  int ring_release_cycle = 0;
  int accept_from_cycle = 32'h7fff_ffff;  // first clk_smp edge whose samples the lanes take
  bit powered_up = 1'b0;         // both resets have acted once

  initial begin
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // CASE FILES

  localparam int MAX_CLOCKS  = 16384;
  localparam int MAX_OUTPUTS = 16384;
  localparam int MAX_EPOCHS  = 256;

  logic [199:0] case_in [MAX_CLOCKS];     // valid in [195:192], data below, bit 199 set for an empty row
  logic [51:0]  case_out0 [MAX_OUTPUTS];
  logic [51:0]  case_out1 [MAX_OUTPUTS];
  logic [51:0]  case_out2 [MAX_OUTPUTS];
  logic [51:0]  case_out3 [MAX_OUTPUTS];
  logic [515:0] case_epoch0 [MAX_EPOCHS];
  logic [515:0] case_epoch1 [MAX_EPOCHS];
  logic [515:0] case_epoch2 [MAX_EPOCHS];
  logic [515:0] case_epoch3 [MAX_EPOCHS];
  logic [387:0] case_sums0 [MAX_EPOCHS];
  logic [387:0] case_sums1 [MAX_EPOCHS];
  logic [387:0] case_sums2 [MAX_EPOCHS];
  logic [387:0] case_sums3 [MAX_EPOCHS];
  int           case_clocks = 0;
  int           case_outputs [4] = '{default: 0};
  int           case_epochs [4] = '{default: 0};

  task automatic load_case(input string name);
    logic [51:0]  output_row;
    logic [515:0] epoch_row;
    for (int i = 0; i < MAX_CLOCKS; i++) begin
      case_in[i] = {1'b1, 199'b0};
    end
    for (int i = 0; i < MAX_OUTPUTS; i++) begin
      case_out0[i] = {1'b1, 51'b0};
      case_out1[i] = {1'b1, 51'b0};
      case_out2[i] = {1'b1, 51'b0};
      case_out3[i] = {1'b1, 51'b0};
    end
    for (int i = 0; i < MAX_EPOCHS; i++) begin
      case_epoch0[i] = {1'b1, 515'b0};
      case_epoch1[i] = {1'b1, 515'b0};
      case_epoch2[i] = {1'b1, 515'b0};
      case_epoch3[i] = {1'b1, 515'b0};
      case_sums0[i] = {1'b1, 387'b0};
      case_sums1[i] = {1'b1, 387'b0};
      case_sums2[i] = {1'b1, 387'b0};
      case_sums3[i] = {1'b1, 387'b0};
    end
    $readmemh({case_dir, "/", name, "_in.hex"}, case_in);
    $readmemh({case_dir, "/", name, "_out_lane0.hex"}, case_out0);
    $readmemh({case_dir, "/", name, "_out_lane1.hex"}, case_out1);
    $readmemh({case_dir, "/", name, "_out_lane2.hex"}, case_out2);
    $readmemh({case_dir, "/", name, "_out_lane3.hex"}, case_out3);
    $readmemh({case_dir, "/", name, "_epoch_lane0.hex"}, case_epoch0);
    $readmemh({case_dir, "/", name, "_epoch_lane1.hex"}, case_epoch1);
    $readmemh({case_dir, "/", name, "_epoch_lane2.hex"}, case_epoch2);
    $readmemh({case_dir, "/", name, "_epoch_lane3.hex"}, case_epoch3);
    $readmemh({case_dir, "/", name, "_sums_lane0.hex"}, case_sums0);
    $readmemh({case_dir, "/", name, "_sums_lane1.hex"}, case_sums1);
    $readmemh({case_dir, "/", name, "_sums_lane2.hex"}, case_sums2);
    $readmemh({case_dir, "/", name, "_sums_lane3.hex"}, case_sums3);
    case_clocks = 0;
    while (case_clocks < MAX_CLOCKS && case_in[case_clocks][199] == 1'b0) begin
      case_clocks++;
    end
    for (int c = 0; c < 4; c++) begin
      case_outputs[c] = 0;
      output_row = case_output(c, 0);
      while (case_outputs[c] < MAX_OUTPUTS - 1 && output_row[51] == 1'b0) begin
        case_outputs[c]++;
        output_row = case_output(c, case_outputs[c]);
      end
      case_epochs[c] = 0;
      epoch_row = case_epoch(c, 0);
      while (case_epochs[c] < MAX_EPOCHS - 1 && epoch_row[515] == 1'b0) begin
        case_epochs[c]++;
        epoch_row = case_epoch(c, case_epochs[c]);
      end
    end
    $display("case %s: %0d clocks, outputs %0d %0d %0d %0d, epochs %0d %0d %0d %0d", name, case_clocks,
             case_outputs[0], case_outputs[1], case_outputs[2], case_outputs[3],
             case_epochs[0], case_epochs[1], case_epochs[2], case_epochs[3]);
    if (case_clocks == 0) begin
      fail($sformatf("case %s has no input rows", name));
    end
  endtask

  function automatic logic [51:0] case_output(input int c, input int index);
    case (c)
      0: return case_out0[index];
      1: return case_out1[index];
      2: return case_out2[index];
      default: return case_out3[index];
    endcase
  endfunction

  function automatic logic [515:0] case_epoch(input int c, input int index);
    case (c)
      0: return case_epoch0[index];
      1: return case_epoch1[index];
      2: return case_epoch2[index];
      default: return case_epoch3[index];
    endcase
  endfunction

  // gradient sums, then slope power sums
  function automatic logic [387:0] case_sums(input int c, input int index);
    case (c)
      0: return case_sums0[index];
      1: return case_sums1[index];
      2: return case_sums2[index];
      default: return case_sums3[index];
    endcase
  endfunction

  // error powers, slope powers, estimates, figures
  function automatic logic [15:0] epoch_skew(input int c, input int epoch, input int k);
    logic [515:0] row;
    row = case_epoch(c, epoch);
    return row[384 + 16 * k +: 16];
  endfunction

  function automatic logic [15:0] epoch_figure(input int c, input int epoch, input int k);
    logic [515:0] row;
    row = case_epoch(c, epoch);
    return row[448 + 16 * k +: 16];
  endfunction

  // SAMPLE SOURCES

  localparam int SOURCE_RANDOM   = 0;
  localparam int SOURCE_RAMP     = 1;
  localparam int SOURCE_CASE     = 2;
  localparam int SOURCE_TONE     = 3;
  localparam int SOURCE_TABLE    = 4;

  int          source_kind [4] = '{default: 0};
  int          source_index [4] = '{default: 0};   // words of this source driven so far
  int          burst_left [4] = '{default: 0};     // clocks still to drive, -1 for no end
  logic [31:0] random_state [4] = '{default: '0};
  int          ramp_start [4] = '{default: -1800};
  int          ramp_step [4] = '{default: 1};      // LSB per sample
  int          perturb_word [4] = '{default: -1};   // word with a changed sample
  int          perturb_sub [4] = '{default: 0};
  int          perturb_amount [4] = '{default: 0};
  int          perturb_edge [4] = '{default: -1};   // port edge that took the changed word
  real         tone_amplitude [4] = '{default: 1800.0};
  real         tone_step [4] = '{default: 0.3};      // radians per sample
  int          tone_noise [4][4] = '{default: '{default: 1}};  // uniform in -N..N LSB
  bit          plant_slopes [4] = '{default: 1'b0};
  logic [47:0] table_word [4][$];
  bit          expect_model [4] = '{default: 1'b0};  // outputs from the model instead of the inputs
  int          last_edge [4] = '{default: 0};

  initial begin
    in_data = '0;
    in_valid = '0;
    for (int c = 0; c < 4; c++) begin
      random_state[c] = 32'h1234_5678 + 32'(c);
    end
  end

  function automatic logic [11:0] saturate12(input int value);
    if (value > 2047) begin
      return 12'h7FF;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Full-scale samples of alternating sign, flipped at one sample of word 8p + 4 (sub-ADC p mod 4), give that
  // sample a slope of 7,878, which sets the top bits of its square.
  function automatic int planted_sample(input int sample, input int value);
    int block;
    int offset;
    block = sample / 32;
    offset = sample - (32 * block + 16 + block % 4);
    if (offset == 0 || offset < -3 || offset > 3) begin
      return value;
    end
    if (offset > 0) begin
      return (offset % 2 == 1) ? 2047 : -2048;
    end
    return (offset % 2 == 0) ? 2047 : -2048;
  endfunction

  function automatic logic [47:0] source_word(input int c);
    logic [47:0] word;
    int sample;
    int value;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      sample = 4 * source_index[c] + k;
      case (source_kind[c])
        SOURCE_RAMP: value = ramp_start[c] + sample * ramp_step[c];
        SOURCE_TONE: begin
          random_state[c] = random_state[c] ^ (random_state[c] << 13);
          random_state[c] = random_state[c] ^ (random_state[c] >> 17);
          random_state[c] = random_state[c] ^ (random_state[c] << 5);
          value = int'(tone_amplitude[c] * $sin(tone_step[c] * sample));
          value += int'(random_state[c] % 32'(2 * tone_noise[c][k] + 1)) - tone_noise[c][k];
        end
        default: begin
          random_state[c] = random_state[c] ^ (random_state[c] << 13);
          random_state[c] = random_state[c] ^ (random_state[c] >> 17);
          random_state[c] = random_state[c] ^ (random_state[c] << 5);
          value = int'($signed(random_state[c][11:0]));
        end
      endcase
      if (plant_slopes[c] && source_kind[c] == SOURCE_RANDOM) begin
        value = planted_sample(sample, value);
      end
      if (source_index[c] == perturb_word[c] && k == perturb_sub[c]) begin
        value += perturb_amount[c];
      end
      word[12 * k +: 12] = saturate12(value);
    end
    return word;
  endfunction

  // INPUT DRIVER

  logic [47:0] expected [4][$];
  int          expected_edge [4][$];  // port edge that took each expected word

  // Words each lane has taken since rst_smp, one invalid entry standing for every gap.
  localparam int STREAM_WORDS = 24576;

  logic [47:0] stream_word [5][STREAM_WORDS];
  bit          stream_valid [5][STREAM_WORDS];
  int          stream_size [5] = '{default: 0};

  function automatic void stream_push(input int c, input logic [47:0] word, input bit valid);
    if (stream_size[c] < STREAM_WORDS) begin
      stream_word[c][stream_size[c]] = word;
      stream_valid[c][stream_size[c]] = valid;
      stream_size[c]++;
    end
  endfunction

  always @(negedge clk_smp) begin
    logic [47:0] word;
    logic        valid;
    bit          appended;
    for (int c = 0; c < 4; c++) begin
      valid = 1'b0;
      word = '0;
      if (burst_left[c] != 0) begin
        if (source_kind[c] == SOURCE_CASE) begin
          if (source_index[c] < case_clocks) begin
            valid = case_in[source_index[c]][192 + c];
            word = case_in[source_index[c]][48 * c +: 48];
          end
        end else if (source_kind[c] == SOURCE_TABLE) begin
          if (source_index[c] < table_word[c].size()) begin
            valid = 1'b1;
            word = table_word[c][source_index[c]];
          end
        end else begin
          valid = 1'b1;
          word = source_word(c);
          if (source_index[c] == perturb_word[c]) begin
            perturb_edge[c] = smp_cycle + 1;
          end
        end
        source_index[c]++;
        if (burst_left[c] > 0) begin
          burst_left[c]--;
        end
      end
      in_valid[c] <= valid;
      in_data[48 * c +: 48] <= word;
      if (valid && source_kind[c] != SOURCE_CASE && !expect_model[c] && rst_smp_n && smp_cycle + 1 >= accept_from_cycle) begin
        expected[c].push_back(word);
        expected_edge[c].push_back(smp_cycle + 1);
      end
      appended = 1'b0;
      if (rst_smp_n && smp_cycle + 1 >= accept_from_cycle) begin
        if (valid) begin
          stream_push(c, word, 1'b1);
          appended = 1'b1;
        end else if (stream_size[c] > 0 && stream_valid[c][stream_size[c] - 1]) begin
          stream_push(c, '0, 1'b0);
          appended = 1'b1;
        end

        // a corrected word is known once the word after it is in
        if (expect_model[c] && appended && stream_size[c] >= 2 && stream_valid[c][stream_size[c] - 2]) begin
          expected[c].push_back(model_output(c, stream_size[c] - 2));
          expected_edge[c].push_back(last_edge[c]);
        end
        if (valid) begin
          last_edge[c] = smp_cycle + 1;
        end
      end
    end
  end

  task automatic start_burst(input int c, input int clocks);
    burst_left[c] = clocks;
  endtask

  task automatic wait_bursts_done();
    while (burst_left[0] > 0 || burst_left[1] > 0 || burst_left[2] > 0 || burst_left[3] > 0) begin
      @(negedge clk_smp);
    end
  endtask

  task automatic expect_case_outputs();
    for (int c = 0; c < 4; c++) begin
      expected[c].delete();
      expected_edge[c].delete();
      for (int i = 0; i < case_outputs[c]; i++) begin
        expected[c].push_back(case_output(c, i)[47:0]);
      end
    end
  endtask

  // OUTPUT SCOREBOARD

  localparam int OUT_CHECK  = 0;
  localparam int OUT_LOOP   = 1;  // differences logged, not failed
  localparam int OUT_EITHER = 2;  // corrected or raw, judged later against the CONFIG writes

  localparam int WORD_CORRECTED = 1;
  localparam int WORD_RAW       = 2;
  localparam int WORD_BOTH      = 3;  // the two are equal

  logic [47:0] pin_word [4][SMP_HISTORY];   // in_data as the staging register took it
  bit          pin_valid [4][SMP_HISTORY];
  int          either_edge [4][$];
  int          either_kind [4][$];

  int          out_mode [4] = '{default: 0};
  int          outputs_checked [4] = '{default: 0};
  int          latency_min [4] = '{default: 1000};
  int          latency_max [4] = '{default: 0};
  int          valid_words_counted = 0;
  bit          counting_valid = 1'b0;
  int          departure_edge [4][$];
  int          departure_sub [4][$];
  int          departure_input_edge [4][$];

  function automatic string sample_text(input logic [47:0] word);
    return $sformatf("%03h %03h %03h %03h", word[47:36], word[35:24], word[23:12], word[11:0]);
  endfunction

  // The raw sample of a word on out_data is the one that the staging register took PIN_TO_OUT_EDGES earlier.
  function automatic void sort_word(input int c, input logic [47:0] got, input logic [47:0] want);
    int pin;
    int kind;
    pin = (smp_cycle - PIN_TO_OUT_EDGES) % SMP_HISTORY;
    kind = 0;
    if (got === want) begin
      kind |= WORD_CORRECTED;
    end
    if (pin_valid[c][pin] && got === pin_word[c][pin]) begin
      kind |= WORD_RAW;
    end
    if (kind == 0) begin
      fail($sformatf("lane %0d output %0d: got %s, neither the corrected %s nor the sample %s taken %0d edges before",
                     c, outputs_checked[c], sample_text(got), sample_text(want), sample_text(pin_word[c][pin]),
                     PIN_TO_OUT_EDGES));
    end
    either_edge[c].push_back(smp_cycle);
    either_kind[c].push_back(kind);
  endfunction

  always @(negedge clk_smp) begin
    logic [47:0] want;
    logic [47:0] got;
    int          edge_in;
    int          latency;
    for (int c = 0; c < 4; c++) begin
      pin_word[c][smp_cycle % SMP_HISTORY] = in_data[48 * c +: 48];
      pin_valid[c][smp_cycle % SMP_HISTORY] = in_valid[c] === 1'b1 && rst_smp_n === 1'b1 &&
                                              smp_cycle >= accept_from_cycle;
    end
    for (int c = 0; c < 4; c++) begin
      got = out_data[48 * c +: 48];
      if (counting_valid && out_valid[c] === 1'b1) begin
        valid_words_counted++;
      end
      if (!powered_up) begin
        continue;
      end
      if (!rst_smp_n) begin
        if (smp_cycle - smp_fall_cycle >= SMP_RESET_SETTLE && out_valid[c] !== 1'b0) begin
          fail($sformatf("lane %0d: out_valid is %b during rst_smp", c, out_valid[c]));
        end
        continue;
      end
      if (out_valid[c] === 1'b1) begin
        if (expected[c].size() == 0) begin
          fail($sformatf("lane %0d: output %s with nothing expected", c, sample_text(got)));
          continue;
        end
        want = expected[c].pop_front();
        edge_in = -1;
        if (expected_edge[c].size() > 0) begin
          edge_in = expected_edge[c].pop_front();
          latency = smp_cycle - edge_in + 1;
          if (latency < latency_min[c]) begin
            latency_min[c] = latency;
          end
          if (latency > latency_max[c]) begin
            latency_max[c] = latency;
          end
        end
        if (out_mode[c] == OUT_EITHER) begin
          sort_word(c, got, want);
        end else if (got !== want) begin
          if (out_mode[c] == OUT_LOOP) begin
            for (int k = 0; k < 4; k++) begin
              if (got[12 * k +: 12] !== want[12 * k +: 12]) begin
                departure_edge[c].push_back(smp_cycle);
                departure_sub[c].push_back(k);
                departure_input_edge[c].push_back(edge_in);
              end
            end
          end else begin
            fail($sformatf("lane %0d output %0d: got %s, expected %s", c, outputs_checked[c], sample_text(got),
                           sample_text(want)));
          end
        end
        outputs_checked[c]++;
      end else if (out_valid[c] !== 1'b0) begin
        fail($sformatf("lane %0d: out_valid is %b", c, out_valid[c]));
      end
    end
  end

  task automatic drain_outputs(input int limit_cycles);
    int waited;
    waited = 0;
    while (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() > 0 && waited < limit_cycles) begin
      @(negedge clk_smp);
      waited++;
    end
    for (int c = 0; c < 4; c++) begin
      if (expected[c].size() > 0) begin
        fail($sformatf("lane %0d: %0d expected samples never came out", c, expected[c].size()));
        expected[c].delete();
        expected_edge[c].delete();
      end
    end
    wait_smp(12);
  endtask

  // RING DRIVER AND MONITOR

  logic [47:0] ring_send_word [$];
  int          ring_send_ticket [$];
  logic [47:0] ring_pending_word [$];
  int          ring_pending_ticket [$];
  bit          ring_pending_lossy [$];
  logic [47:0] ring_reply [int];
  int          ring_entry_edge [int];  // clk_ring edge at which node 0 took the word
  int          ring_next_ticket = 0;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
  end

  function automatic logic [47:0] ring_word(input logic [1:0] command, input int node, input int address,
                                            input logic [31:0] data);
    logic [47:0] word;
    word = '0;
    word[47:46] = command;
    word[45:43] = node[2:0];
    word[42:35] = address[7:0];
    word[34:32] = STATUS_NONE;
    word[31:0] = data;
    return word;
  endfunction

  always @(negedge clk_ring) begin
    if (ring_send_word.size() > 0 && rst_ring_n && ring_cycle + 1 >= ring_release_cycle + RING_FIRST_EDGE) begin
      ring_in_data <= ring_send_word[0];
      ring_in_valid <= 1'b1;
      ring_pending_word.push_back(ring_send_word[0]);
      ring_pending_ticket.push_back(ring_send_ticket[0]);
      ring_pending_lossy.push_back(1'b0);
      ring_entry_edge[ring_send_ticket[0]] = ring_cycle + 1;
      void'(ring_send_word.pop_front());
      void'(ring_send_ticket.pop_front());
    end else begin
      ring_in_data <= '0;
      ring_in_valid <= 1'b0;
    end
  end

  // Replies come back in the order sent, exactly RING_PASS cycles later. A word that was in flight when
  // rst_ring_n fell may have been dropped, so such words are skipped while they do not match.
  always @(negedge clk_ring) begin
    logic [47:0] reply;
    bit          matched;
    int          ticket;
    if (powered_up && !rst_ring_n && ring_cycle - ring_fall_cycle >= RING_RESET_SETTLE && ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid is %b during rst_ring", ring_out_valid));
    end else if (powered_up && ring_out_valid !== 1'b0) begin
      reply = ring_out_data;
      matched = 1'b0;
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end else begin
        while (!matched && ring_pending_word.size() > 0) begin
          ticket = ring_pending_ticket[0];
          if (ring_pending_word[0][47:35] == reply[47:35] && ring_cycle - ring_entry_edge[ticket] + 1 == RING_PASS) begin
            ring_reply[ticket] = reply;
            matched = 1'b1;
            if (reply[34:32] == STATUS_NONE && reply[31:0] !== ring_pending_word[0][31:0]) begin
              fail($sformatf("ring word %012h came back unanswered but changed to %012h", ring_pending_word[0], reply));
            end
          end else if (ring_pending_lossy[0]) begin
            ring_reply[ticket] = {ring_pending_word[0][47:35], STATUS_LOST, 32'h0};
          end else begin
            break;
          end
          void'(ring_pending_word.pop_front());
          void'(ring_pending_ticket.pop_front());
          void'(ring_pending_lossy.pop_front());
        end
        if (!matched) begin
          fail($sformatf("ring_out word %012h answers no request %0d cycles after it was sent", reply, RING_PASS));
        end
      end
    end
  end

  task automatic ring_mark_lossy();
    for (int i = 0; i < ring_pending_lossy.size(); i++) begin
      ring_pending_lossy[i] = 1'b1;
    end
  endtask

  task automatic ring_drop_lossy();
    while (ring_pending_word.size() > 0 && ring_pending_lossy[0]) begin
      ring_reply[ring_pending_ticket[0]] = {ring_pending_word[0][47:35], STATUS_LOST, 32'h0};
      void'(ring_pending_word.pop_front());
      void'(ring_pending_ticket.pop_front());
      void'(ring_pending_lossy.pop_front());
    end
  endtask

  function automatic int ring_post(input logic [1:0] command, input int node, input int address,
                                   input logic [31:0] data);
    int ticket;
    ticket = ring_next_ticket;
    ring_next_ticket++;
    ring_send_word.push_back(ring_word(command, node, address, data));
    ring_send_ticket.push_back(ticket);
    return ticket;
  endfunction

  function automatic int answer_edge(input int ticket, input int node);
    return ring_entry_edge[ticket] + node;
  endfunction

  task automatic ring_wait(input int ticket, output logic [2:0] status, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!ring_reply.exists(ticket) && waited < 200) begin
      @(negedge clk_ring);
      waited++;
    end
    if (!ring_reply.exists(ticket)) begin
      fail($sformatf("ring request %0d got no reply", ticket));
      status = STATUS_LOST;
      data = '0;
      return;
    end
    status = ring_reply[ticket][34:32];
    data = ring_reply[ticket][31:0];
    ring_reply.delete(ticket);
  endtask

  task automatic ring_access(input logic [1:0] command, input int node, input int address, input logic [31:0] data,
                             output logic [2:0] status, output logic [31:0] read_data, output int ticket);
    ticket = ring_post(command, node, address, data);
    ring_wait(ticket, status, read_data);
  endtask

  task automatic ring_write_ok(input int node, input int address, input logic [31:0] data, output int edge_a);
    logic [2:0]  status;
    logic [31:0] ignored;
    int          ticket;
    int          tries;
    tries = 0;
    edge_a = 0;
    do begin
      ring_access(CMD_WRITE, node, address, data, status, ignored, ticket);
      tries++;
    end while (status == STATUS_BUSY && tries < 60);
    edge_a = answer_edge(ticket, node);
    if (status != STATUS_OK) begin
      fail($sformatf("write node %0d address %02h = %08h: status %0d after %0d tries", node, address, data, status, tries));
    end
  endtask

  task automatic write_ok(input int node, input int address, input logic [31:0] data);
    int edge_a;
    ring_write_ok(node, address, data, edge_a);
  endtask

  task automatic read_ok(input int node, input int address, output logic [31:0] data);
    logic [2:0] status;
    int         ticket;
    int         tries;
    tries = 0;
    do begin
      ring_access(CMD_READ, node, address, 32'h0, status, data, ticket);
      tries++;
    end while (status == STATUS_BUSY && tries < 60);
    if (status != STATUS_OK) begin
      fail($sformatf("read node %0d address %02h: status %0d after %0d tries", node, address, status, tries));
    end
  endtask

  task automatic expect_read(input int node, input int address, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_ok(node, address, data);
    if (data !== want) begin
      fail($sformatf("%s: node %0d address %02h reads %08h, expected %08h", what, node, address, data, want));
    end
  endtask

  task automatic expect_status(input logic [1:0] command, input int node, input int address, input logic [31:0] data,
                               input logic [2:0] want, input string what);
    logic [2:0]  status;
    logic [31:0] ignored;
    int          ticket;
    ring_access(command, node, address, data, status, ignored, ticket);
    if (status != want) begin
      fail($sformatf("%s: command %0d node %0d address %02h answered %0d, expected %0d", what, command, node, address,
                     status, want));
    end
  endtask

  task automatic wait_node_idle(input int node);
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      read_ok(node, ADDR_NODE_STATUS, data);
      tries++;
    end while (data[1:0] != 2'b00 && tries < 60);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("node %0d NODE_STATUS stays %08h", node, data));
    end
  endtask

  task automatic snapshot(input int node);
    write_ok(node, ADDR_SNAPSHOT, 32'h1);
    wait_node_idle(node);
  endtask

  // TRIM MONITOR

  // trim_old may still show until trim_deadline_cycle
  logic [9:0] trim_new [16] = '{default: TRIM_RESET};
  logic [9:0] trim_old [16] = '{default: TRIM_RESET};
  int         trim_deadline_cycle [16] = '{default: 0};
  int         trim_free_until [16] = '{default: 0};      // any code may show before this clk_smp edge
  bit         trim_settled [16] = '{default: 1'b1};       // false while a write's outcome is unknown
  real        trim_edge_ns = -100.0;
  bit         trim_edge_seen = 1'b0;
  bit         trim_checked = 1'b0;       // from the first release
  bit         trim_phase_known = 1'b0;
  int         trim_last_edge = -1;
  int         trim_edges = 0;
  int         trim_first_edges_checked = 0;

  always @(posedge clk_trim_out) begin
    trim_edge_ns = $realtime;
    trim_edge_seen = trim_checked;
  end

  // The simulation has no cell delays, so trim_data may change only in the time step of a clk_trim_out edge.
  always @(trim_data) begin
    if (trim_checked && $realtime - trim_edge_ns > 0.001) begin
      fail($sformatf("trim_data changed %0.3f ns after the last clk_trim_out edge", $realtime - trim_edge_ns));
    end
  end

  // Edges are 8 clk_smp cycles apart, also during rst_smp. Only the gap across the realignment after a
  // release is longer: one edge of the old phase may still come up to edge 4, and the new phase starts at 12.
  // The divider has no reset, so its phase is unknown until the first realignment after power-up.
  always @(negedge clk_smp) begin
    logic [9:0] code;
    int         since_release;
    since_release = smp_cycle - smp_release_cycle;
    if (trim_checked && trim_edge_seen) begin
      trim_edge_seen = 1'b0;
      trim_edges++;
      if (!trim_phase_known) begin
        trim_phase_known = rst_smp_n && since_release == FIRST_TRIM_EDGE;
      end else if (trim_last_edge >= 0 && smp_cycle - trim_last_edge < TRIM_PERIOD) begin
        fail($sformatf("clk_trim_out edges %0d clk_smp cycles apart", smp_cycle - trim_last_edge));
      end else if (trim_last_edge >= 0 && smp_cycle - trim_last_edge != TRIM_PERIOD &&
                   !(rst_smp_n && since_release == FIRST_TRIM_EDGE)) begin
        fail($sformatf("clk_trim_out edges %0d clk_smp cycles apart, %0d cycles after rst_smp_n rose",
                       smp_cycle - trim_last_edge, since_release));
      end
      if (rst_smp_n && since_release > OLD_PHASE_EDGE && since_release < FIRST_TRIM_EDGE) begin
        fail($sformatf("clk_trim_out rose at clk_smp edge %0d after rst_smp_n rose", since_release));
      end
      trim_last_edge = smp_cycle;
      for (int i = 0; i < 16; i++) begin
        code = trim_data[10 * i +: 10];
        if ((smp_cycle < trim_free_until[i] || !rst_smp_n) && code !== 10'bx) begin
          continue;
        end
        if (code === trim_new[i]) begin
          if (trim_settled[i]) begin
            trim_old[i] = trim_new[i];
          end
        end else if (code !== trim_old[i] || (trim_settled[i] && smp_cycle >= trim_deadline_cycle[i])) begin
          fail($sformatf("trim_data field %0d is %03h, expected %03h (or %03h before clk_smp edge %0d)", i, code,
                         trim_new[i], trim_old[i], trim_deadline_cycle[i]));
          trim_old[i] = code;
        end
      end
    end
    if (trim_checked && rst_smp_n && since_release == FIRST_TRIM_EDGE) begin
      if (trim_last_edge != smp_cycle) begin
        fail($sformatf("no clk_trim_out edge at clk_smp edge %0d after rst_smp_n rose", FIRST_TRIM_EDGE));
      end
      trim_first_edges_checked++;
    end
  end

  function automatic int trim_deadline(input int edge_a);
    return smp_cycle + TRIM_EFFECT_CYCLES - $rtoi(($realtime - ring_edge_ns[edge_a % 256]) / smp_period_ns);
  endfunction

  // A write can show on trim_data before its answer is back at ring_out, so the code is expected from the
  // moment the write is sent, and withdrawn if the answer is BUSY.
  task automatic trim_pending(input int index, input logic [9:0] code);
    if (trim_settled[index]) begin
      trim_old[index] = trim_new[index];
    end
    trim_new[index] = code;
    trim_settled[index] = 1'b0;
  endtask

  task automatic trim_refused(input int index);
    trim_new[index] = trim_old[index];
    trim_settled[index] = 1'b1;
  endtask

  task automatic trim_free(input int index);
    trim_free_until[index] = 32'h7fff_ffff;
  endtask

  task automatic trim_settle(input int index, input logic [9:0] code);
    trim_new[index] = code;
    trim_old[index] = code;
    trim_settled[index] = 1'b1;
    trim_free_until[index] = smp_cycle + 1;
  endtask

  task automatic trim_written(input int index, input logic [9:0] code, input int edge_a);
    trim_new[index] = code;
    trim_deadline_cycle[index] = trim_deadline(edge_a);
    trim_settled[index] = 1'b1;
  endtask

  task automatic trim_write(input int index, input logic [9:0] code);
    logic [2:0]  status;
    logic [31:0] ignored;
    int          ticket;
    int          tries;
    tries = 0;
    do begin
      trim_pending(index, code);
      ring_access(CMD_WRITE, NODE_TOP, ADDR_TRIM + index, {22'b0, code}, status, ignored, ticket);
      if (status != STATUS_OK) begin
        trim_refused(index);
      end
      tries++;
    end while (status == STATUS_BUSY && tries < 60);
    if (status != STATUS_OK) begin
      fail($sformatf("TRIM%0d write answered %0d after %0d tries", index, status, tries));
    end else begin
      trim_written(index, code, answer_edge(ticket, NODE_TOP));
    end
  endtask

  // RESETS

  // Pins rise on a clk_smp falling edge, so that edge counts after the release are exact.
  task automatic release_resets(input bit smp, input bit ring);
    @(negedge clk_smp);
    if (smp) begin
      smp_release_cycle = smp_cycle;
      accept_from_cycle = smp_cycle + FIRST_SAMPLE_EDGE;
      if (trim_checked && trim_data !== {16{TRIM_RESET}}) begin
        fail($sformatf("trim_data is %040h when rst_smp_n rises, not the reset codes", trim_data));
      end
      rst_smp_n = 1'b1;
      trim_checked = 1'b1;
    end
    if (ring) begin
      ring_release_cycle = ring_cycle;
      rst_ring_n = 1'b1;
    end
  endtask

  task automatic assert_resets(input bit smp, input bit ring);
    if (smp) begin
      smp_fall_cycle = smp_cycle;
      accept_from_cycle = 32'h7fff_ffff;
      rst_smp_n = 1'b0;
      for (int c = 0; c < 4; c++) begin
        expected[c].delete();
        expected_edge[c].delete();
        stream_size[c] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        trim_new[i] = TRIM_RESET;
        trim_old[i] = TRIM_RESET;
        trim_settled[i] = 1'b1;
        trim_deadline_cycle[i] = 0;
        trim_free_until[i] = 0;
      end
    end
    if (ring) begin
      ring_fall_cycle = ring_cycle;
      ring_mark_lossy();
      rst_ring_n = 1'b0;
    end
  endtask

  task automatic pulse_resets(input bit smp, input bit ring, input real length_ns);
    assert_resets(smp, ring);
    #(length_ns);
    release_resets(smp, ring);
    if (ring) begin
      wait_ring(RING_FIRST_EDGE);
      ring_drop_lossy();
    end
  endtask

  // power-up reset
  task automatic start_up();
    #(2.0 * RST_RING_MIN_NS);
    powered_up = 1'b1;
    #(RST_RING_MIN_NS);
    release_resets(1'b1, 1'b1);
    wait_ring(RING_FIRST_EDGE);
    for (int node = 0; node < 5; node++) begin
      wait_node_idle(node);
    end
  endtask

  task automatic set_config(input int lane, input logic [31:0] value);
    write_ok(lane + 1, ADDR_CONFIG, value);
  endtask

  task automatic set_config_all(input logic [31:0] value);
    for (int c = 0; c < 4; c++) begin
      set_config(c, value);
    end
    for (int c = 0; c < 4; c++) begin
      wait_node_idle(c + 1);
      expect_read(c + 1, ADDR_CONFIG, value, "CONFIG after write");
    end
  endtask

  function automatic logic [31:0] config_word(input bit freeze, input int mu_shift, input int epoch_log2);
    return {19'b0, epoch_log2[4:0], mu_shift[3:0], 3'b0, freeze};
  endfunction

  // WORKLOAD RUN

  task automatic run_workload();
    int window_start;
    int window_clocks;
    real rate;
    start_up();
    load_case("workload");
    set_config_all(config_word(1'b0, 8, 8));
    expect_case_outputs();
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_CASE;
      source_index[c] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      start_burst(c, case_clocks);
    end
    wait_smp(200);
    window_start = smp_cycle;
    valid_words_counted = 0;
    counting_valid = 1'b1;
    wait_smp(case_clocks - 400);
    counting_valid = 1'b0;
    window_clocks = smp_cycle - window_start;
    wait_bursts_done();
    drain_outputs(400);
    rate = 4.0 * valid_words_counted / window_clocks;
    $display("workload: %0d clocks fed, %0d words out per lane, window %0d clocks", case_clocks, outputs_checked[0],
             window_clocks);
    $display("FIGURE samples_per_clock %0.3f", rate);
    if (rate < 16.0) begin
      fail($sformatf("%0.3f corrected samples per clock, expected 16", rate));
    end
  endtask

  // PAUSE RUN

  // Each lane gets bursts with gaps swept across the point where its clock stops, so some burst starts in
  // the first cycle after the pause has taken effect, whatever that cycle is.
  task automatic pause_sweep(input int c);
    for (int gap = 1; gap <= 44; gap++) begin
      start_burst(c, 1 + (gap * 7 + c * 5) % 23);
      while (burst_left[c] != 0) begin
        @(posedge clk_smp);
      end
      repeat (gap) @(posedge clk_smp);
    end
  endtask

  task automatic pause_sweeps();
    fork
      pause_sweep(0);
      pause_sweep(1);
      pause_sweep(2);
      pause_sweep(3);
    join
    drain_outputs(200);
  endtask

  // The sweeps run twice, the second time with RUN set for lanes 0 and 2, whose clocks must then run through
  // every gap while lanes 1 and 3 pause again. Every lane must show the latency of its first sweep.
  localparam logic [3:0] PAUSE_RUN_LANES = 4'b0101;

  task automatic run_pause();
    int paused_min [4];
    int paused_max [4];
    int checked [4];
    start_up();
    set_config_all(config_word(1'b1, 12, 8));
    for (int c = 0; c < 4; c++) begin
      random_state[c] = 32'h9e37_79b9 * 32'(c + 1) + 32'(seed);
    end
    pause_sweeps();
    for (int c = 0; c < 4; c++) begin
      $display("lane %0d: %0d samples through, latency %0d to %0d clocks", c, outputs_checked[c], latency_min[c],
               latency_max[c]);
      if (outputs_checked[c] == 0) begin
        fail($sformatf("lane %0d passed no samples", c));
      end
      paused_min[c] = latency_min[c];
      paused_max[c] = latency_max[c];
      checked[c] = outputs_checked[c];
      latency_min[c] = 1000;
      latency_max[c] = 0;
    end

    // RUN set
    write_ok(NODE_TOP, ADDR_RUN, 32'(PAUSE_RUN_LANES));
    wait_node_idle(NODE_TOP);
    pause_sweeps();
    write_ok(NODE_TOP, ADDR_RUN, 32'h0);
    wait_node_idle(NODE_TOP);
    wait_smp(100);
    for (int c = 0; c < 4; c++) begin
      $display("lane %0d with RUN %04b: %0d samples through, latency %0d to %0d clocks", c, PAUSE_RUN_LANES,
               outputs_checked[c] - checked[c], latency_min[c], latency_max[c]);
      if (outputs_checked[c] == checked[c]) begin
        fail($sformatf("lane %0d passed no samples with RUN %04b", c, PAUSE_RUN_LANES));
      end else if (latency_min[c] != paused_min[c] || latency_max[c] != paused_max[c]) begin
        fail($sformatf("lane %0d latency %0d to %0d clocks with RUN %04b, %0d to %0d when paused", c, latency_min[c],
                       latency_max[c], PAUSE_RUN_LANES, paused_min[c], paused_max[c]));
      end
    end
  endtask

  // RING RUN

  logic [31:0] config_now [4] = '{default: CONFIG_RESET};

  // Reads that reach the node from A+5 on must show the new value. Earlier ones may show either, but the
  // copy never goes back.
  task automatic write_then_read_copies(input int node, input int address, input logic [31:0] previous,
                                        input logic [31:0] value);
    int          write_ticket;
    int          status_ticket;
    int          read_ticket [7];
    logic [2:0]  status;
    logic [31:0] data;
    int          edge_a;
    bit          seen_new;
    if (node == NODE_TOP && address < 16) begin
      trim_pending(address, value[9:0]);
    end
    write_ticket = ring_post(CMD_WRITE, node, address, value);
    status_ticket = ring_post(CMD_READ, node, ADDR_NODE_STATUS, 32'h0);
    for (int j = 0; j < 7; j++) begin
      read_ticket[j] = ring_post(CMD_READ, node, address, 32'h0);
    end
    ring_wait(write_ticket, status, data);
    edge_a = answer_edge(write_ticket, node);
    if (status != STATUS_OK) begin
      fail($sformatf("write to idle node %0d address %02h answered %0d", node, address, status));
    end
    if (node == NODE_TOP && address < 16) begin
      trim_written(address, value[9:0], edge_a);
    end
    ring_wait(status_ticket, status, data);
    if (status != STATUS_OK || data[0] !== 1'b1) begin
      fail($sformatf("node %0d NODE_STATUS right behind an accepted write: status %0d data %08h", node, status, data));
    end
    seen_new = 1'b0;
    for (int j = 0; j < 7; j++) begin
      ring_wait(read_ticket[j], status, data);
      if (status != STATUS_OK) begin
        fail($sformatf("read of node %0d address %02h during its handshake answered %0d", node, address, status));
      end else if (data === value) begin
        seen_new = 1'b1;
      end else if (data !== previous || seen_new || answer_edge(read_ticket[j], node) >= edge_a + COPY_EDGES) begin
        fail($sformatf("node %0d address %02h read %08h at A+%0d, old %08h, written %08h", node, address, data,
                       answer_edge(read_ticket[j], node) - edge_a, previous, value));
      end
    end
  endtask

  task automatic two_writes(input int node, input int first_address, input int second_address, input logic [31:0] first,
                            input logic [31:0] second, input int spacing);
    int          first_ticket;
    int          second_ticket;
    logic [2:0]  status;
    logic [31:0] data;
    int          edge_a;
    int          edge_b;
    if (node == NODE_TOP && first_address < 16) begin
      trim_pending(first_address, first[9:0]);
      if (second_address != first_address) begin
        trim_pending(second_address, second[9:0]);
      end else begin
        trim_free(first_address);
      end
    end
    first_ticket = ring_post(CMD_WRITE, node, first_address, first);
    for (int j = 1; j < spacing; j++) begin
      void'(ring_post(CMD_NONE, 7, 0, 32'h0));
    end
    second_ticket = ring_post(CMD_WRITE, node, second_address, second);
    ring_wait(first_ticket, status, data);
    edge_a = answer_edge(first_ticket, node);
    if (status != STATUS_OK) begin
      fail($sformatf("first of two writes to node %0d answered %0d", node, status));
    end
    if (node == NODE_TOP && first_address < 16) begin
      trim_written(first_address, first[9:0], edge_a);
    end
    ring_wait(second_ticket, status, data);
    edge_b = answer_edge(second_ticket, node);
    if (edge_b - edge_a < NEXT_WRITE_EDGES - 8 && status != STATUS_BUSY) begin
      fail($sformatf("write %0d cycles behind an accepted one answered %0d, expected BUSY", edge_b - edge_a, status));
    end
    if (edge_b - edge_a >= NEXT_WRITE_EDGES && status != STATUS_OK) begin
      fail($sformatf("write %0d cycles behind an accepted one answered %0d, expected OK", edge_b - edge_a, status));
    end
    if (node == NODE_TOP && second_address < 16 && second_address != first_address) begin
      if (status == STATUS_OK) begin
        trim_written(second_address, second[9:0], edge_b);
      end else begin
        trim_refused(second_address);
      end
    end
    wait_node_idle(node);
    if (first_address != second_address) begin
      expect_read(node, second_address, status == STATUS_OK ? second : (node == NODE_TOP ? {22'b0, trim_new[second_address]} : first),
                  "second of two writes");
    end else begin
      expect_read(node, first_address, status == STATUS_OK ? second : first, "second of two writes to one register");
      if (node == NODE_TOP && first_address < 16) begin
        trim_settle(first_address, status == STATUS_OK ? second[9:0] : first[9:0]);
      end
    end
  endtask

  // A word that arrives already answered passes every node unchanged and executes nowhere.
  task automatic expect_passed(input logic [1:0] command, input int node, input int address, input logic [2:0] sent,
                               input logic [31:0] data);
    logic [47:0] word;
    logic [2:0]  status;
    logic [31:0] returned;
    int          ticket;
    word = ring_word(command, node, address, data);
    word[34:32] = sent;
    ticket = ring_next_ticket;
    ring_next_ticket++;
    ring_send_word.push_back(word);
    ring_send_ticket.push_back(ticket);
    ring_wait(ticket, status, returned);
    if (status != sent || returned !== data) begin
      fail($sformatf("word %012h with status %0d came back with status %0d and data %08h", word, sent, status, returned));
    end
  endtask

  task automatic check_errors();
    logic [2:0] status;
    for (int node = 0; node < 5; node++) begin
      expect_passed(CMD_READ, node, node == NODE_TOP ? ADDR_RUN : ADDR_CONFIG, 3'(1 + node % 3), 32'h1357_9BDF);
      expect_passed(CMD_WRITE, node, node == NODE_TOP ? ADDR_RUN : ADDR_CONFIG, 3'(7 - node % 4),
                    node == NODE_TOP ? 32'hF : config_word(1'b0, 15, 16));
      expect_passed(CMD_READ, node, ADDR_NODE_STATUS, STATUS_BUSY, 32'h0);
    end
    expect_read(NODE_TOP, ADDR_RUN, 32'h0, "RUN after answered words");
    expect_status(CMD_WRITE, 1, ADDR_SKEW, 32'h1, STATUS_ERROR, "write to a snapshot register");
    expect_status(CMD_WRITE, 2, ADDR_EPOCH, 32'h1, STATUS_ERROR, "write to EPOCH");
    expect_status(CMD_WRITE, 3, ADDR_NODE_STATUS, 32'h0, STATUS_ERROR, "write to NODE_STATUS");
    expect_status(CMD_READ, 4, ADDR_SNAPSHOT, 32'h0, STATUS_ERROR, "read of SNAPSHOT");
    expect_status(CMD_READ, 1, 'h05, 32'h0, STATUS_ERROR, "read of an unused lane address");
    expect_status(CMD_WRITE, 1, 'h7F, 32'h0, STATUS_ERROR, "write to an unused lane address");
    expect_status(CMD_RESERVED, 2, ADDR_CONFIG, 32'h0, STATUS_ERROR, "reserved command");
    expect_status(CMD_WRITE, 3, ADDR_CONFIG, config_word(1'b1, 12, 7), STATUS_ERROR, "epoch length 2^7");
    expect_status(CMD_WRITE, 4, ADDR_CONFIG, config_word(1'b1, 12, 17), STATUS_ERROR, "epoch length 2^17");
    expect_status(CMD_WRITE, 1, ADDR_CONFIG, config_word(1'b0, 7, 8), STATUS_ERROR, "mu shift 7");
    expect_status(CMD_WRITE, NODE_TOP, ADDR_CAPTURE, 32'h0, STATUS_ERROR, "capture of no lane");
    expect_status(CMD_WRITE, NODE_TOP, ADDR_READBACK, 32'h900, STATUS_ERROR, "readback select 9");
    expect_status(CMD_WRITE, NODE_TOP, ADDR_READBACK, 32'h880, STATUS_ERROR, "log readback of word 128");
    expect_status(CMD_WRITE, NODE_TOP, ADDR_JITTER, 32'h0, STATUS_ERROR, "write to a jitter figure");
    expect_status(CMD_WRITE, NODE_TOP, ADDR_READBACK_LOW, 32'h0, STATUS_ERROR, "write to READBACK_LOW");
    expect_status(CMD_READ, NODE_TOP, 'h13, 32'h0, STATUS_ERROR, "read of an unused top address");
    expect_status(CMD_READ, 5, ADDR_CONFIG, 32'h0, STATUS_NONE, "read of node 5");
    expect_status(CMD_WRITE, 7, ADDR_CONFIG, 32'h0, STATUS_NONE, "write to node 7");
    expect_status(CMD_NONE, 1, ADDR_CONFIG, 32'h0, STATUS_NONE, "command 0");
    for (int c = 0; c < 4; c++) begin
      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after refused writes");
    end
  endtask

  // A write cut by rst_ring_n has run once or not at all, and the read after the reset tells which.
  task automatic ring_reset_in_handshake(input int node, input int d, input logic [31:0] value, input logic [31:0] later);
    int          ticket;
    logic [2:0]  status;
    logic [31:0] data;
    logic [31:0] previous;
    bit          known;
    bit          is_trim;
    int          index;
    is_trim = (node == NODE_TOP);
    index = d % 16;
    previous = is_trim ? {22'b0, trim_new[index]} : config_now[node - 1];
    ticket = ring_post(CMD_WRITE, node, is_trim ? ADDR_TRIM + index : ADDR_CONFIG, value);
    if (is_trim) begin
      trim_pending(index, value[9:0]);
    end
    at_ring_edge(ticket, d);
    known = ring_reply.exists(ticket);
    pulse_resets(1'b0, 1'b1, RST_RING_MIN_NS);
    ring_wait(ticket, status, data);
    read_ok(node, is_trim ? ADDR_TRIM + index : ADDR_CONFIG, data);
    if (known && status == STATUS_OK && data !== value) begin
      fail($sformatf("write answered OK before rst_ring is not in effect: node %0d reads %08h, expected %08h", node, data,
                     value));
    end else if (known && status == STATUS_BUSY && data !== previous) begin
      fail($sformatf("write answered BUSY before rst_ring took effect: node %0d reads %08h, expected %08h", node, data,
                     previous));
    end else if (data !== value && data !== previous) begin
      fail($sformatf("after rst_ring at cycle %0d node %0d reads %08h, neither %08h nor %08h", d, node, data, previous, value));
    end
    if (is_trim) begin
      trim_settle(index, data[9:0]);
      trim_write(index, later[9:0]);
    end else begin
      write_ok(node, ADDR_CONFIG, later);
      config_now[node - 1] = later;
    end
    wait_node_idle(node);
    wait_ring(30);
    expect_read(node, is_trim ? ADDR_TRIM + index : ADDR_CONFIG, later, "write after rst_ring, 30 cycles on");
  endtask

  task automatic run_ring();
    logic [31:0] value;
    start_up();

    // paused lanes before any burst
    for (int c = 0; c < 4; c++) begin
      value = config_word(1'b1, 8 + c, 8 + 2 * c);
      write_then_read_copies(c + 1, ADDR_CONFIG, config_now[c], value);
      config_now[c] = value;
      snapshot(c + 1);
      expect_read(c + 1, ADDR_EPOCH, 32'h0, "EPOCH before any burst");
      for (int k = 0; k < 4; k++) begin
        expect_read(c + 1, ADDR_SKEW + k, 32'h0, "SKEW before any burst");
      end
    end
    for (int i = 0; i < 16; i++) begin
      write_then_read_copies(NODE_TOP, ADDR_TRIM + i, {22'b0, trim_new[i]}, 32'((i * 83 + 17) % 1024));
    end
    write_then_read_copies(NODE_TOP, ADDR_RUN, 32'h0, 32'h5);
    write_ok(NODE_TOP, ADDR_RUN, 32'h0);
    wait_node_idle(NODE_TOP);
    check_errors();

    // writes that meet
    two_writes(2, ADDR_CONFIG, ADDR_CONFIG, config_word(1'b1, 9, 9), config_word(1'b1, 10, 10), 1);
    config_now[1] = config_word(1'b1, 9, 9);
    two_writes(3, ADDR_CONFIG, ADDR_CONFIG, config_word(1'b1, 11, 11), config_word(1'b1, 13, 12), 12);
    config_now[2] = config_word(1'b1, 13, 12);
    two_writes(NODE_TOP, ADDR_TRIM + 5, ADDR_TRIM + 6, 32'h155, 32'h2AA, 2);
    two_writes(NODE_TOP, ADDR_TRIM + 7, ADDR_TRIM + 7, 32'h0F0, 32'h30F, 14);

    // ring reset within a handshake
    for (int d = 0; d < 16; d++) begin
      ring_reset_in_handshake(1 + d % 4, d, config_word(1'b1, 8 + d % 8, 8 + d % 9), config_word(1'b1, 8 + (d + 5) % 8, 8));
    end
    for (int d = 0; d < 16; d += 3) begin
      ring_reset_in_handshake(NODE_TOP, d, 32'((d * 61 + 3) % 1024), 32'((d * 29 + 100) % 1024));
    end

    // burst with frozen lanes
    for (int c = 0; c < 4; c++) begin
      value = config_word(1'b1, 8, 8);
      write_ok(c + 1, ADDR_CONFIG, value);
      config_now[c] = value;
    end
    for (int c = 0; c < 4; c++) begin
      start_burst(c, 64);
    end
    wait_bursts_done();
    drain_outputs(200);
  endtask

  // Returns 1 ns after the clk_ring falling edge before edge E + d, E being the edge that took the word.
  task automatic at_ring_edge(input int ticket, input int d);
    forever begin
      if (ring_entry_edge.exists(ticket) && ring_cycle >= ring_entry_edge[ticket] + d - 1) begin
        break;
      end
      @(negedge clk_ring);
      #(1.0);
    end
  endtask


  // RESETS RUN

  localparam int KIND_RING = 0;
  localparam int KIND_SMP  = 1;
  localparam int KIND_BOTH = 2;

  int valid_words_since_reset [4] = '{default: 0};
  int epoch_seen [4] = '{default: 0};

  always @(posedge clk_smp) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_smp_n) begin
        valid_words_since_reset[c] = 0;
      end else if (in_valid[c] === 1'b1) begin
        valid_words_since_reset[c]++;
      end
    end
  end

  task automatic check_status_value(input int node, input logic [31:0] data, input bit smp, input string what);
    int lane;
    if (node == NODE_TOP) begin
      if (smp && data !== 32'h0) begin
        fail($sformatf("%s: CAPTURE_STATUS reads %08h after rst_smp, expected 0", what, data));
      end else if (data[0] !== 1'b0 || data[4] !== 1'b0) begin
        fail($sformatf("%s: CAPTURE_STATUS reads %08h with no capture and no overflow", what, data));
      end
      return;
    end
    lane = node - 1;
    if (smp && data !== 32'h0) begin
      fail($sformatf("%s: lane %0d EPOCH reads %08h after rst_smp, expected 0", what, lane, data));
    end else if (int'(data) < epoch_seen[lane] || int'(data) > valid_words_since_reset[lane] / 256 + 1) begin
      fail($sformatf("%s: lane %0d EPOCH reads %0d, last seen %0d, at most %0d", what, lane, data, epoch_seen[lane],
                     valid_words_since_reset[lane] / 256 + 1));
    end
    epoch_seen[lane] = int'(data);
  endtask

  // In odd iterations the traffic stops at the reset and starts again on the first clk_smp edge that takes
  // samples, to test in_valid in the first cycle after rst_smp.
  task automatic reset_in_handshake(input int kind, input int d, input bit snapshot_op, input int node);
    bit          smp;
    bit          ring;
    bit          restart;
    int          index;
    int          write_address;
    int          read_address;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] probe_value;
    logic [31:0] allowed_before;
    int          op_ticket;
    bit          known;
    logic [2:0]  op_status;
    logic [31:0] data;
    int          rise_ring_edge;
    int          tickets [14];
    logic [2:0]  status;
    int          relative;
    bit          write_taken;
    int          write_edge;
    bit          seen_probe;
    real         fall_ns;

    smp = (kind != KIND_RING);
    ring = (kind != KIND_SMP);
    restart = (d % 2 == 1) && smp;
    index = (d * 5 + kind) % 16;
    write_address = (node == NODE_TOP) ? ADDR_TRIM + index : ADDR_CONFIG;
    previous = (node == NODE_TOP) ? {22'b0, trim_new[index]} : config_now[node - 1];
    value = (node == NODE_TOP) ? 32'((d * 97 + kind * 31 + 1) % 1024) : config_word(1'b1, 8 + (d + kind) % 8, 8 + d % 3);
    probe_value = (node == NODE_TOP) ? 32'((d * 13 + kind * 7 + 500) % 1024) : config_word(1'b1, 8 + (d + 3) % 8, 8);
    read_address = snapshot_op ? ((node == NODE_TOP) ? ADDR_CAPTURE_STATUS : ADDR_EPOCH) : write_address;

    for (int c = 0; c < 4; c++) begin
      start_burst(c, -1);
    end
    wait_smp(16);

    // operation cut by the reset
    if (snapshot_op) begin
      op_ticket = ring_post(CMD_WRITE, node, ADDR_SNAPSHOT, 32'h1);
    end else begin
      op_ticket = ring_post(CMD_WRITE, node, write_address, value);
      if (node == NODE_TOP) begin
        trim_pending(index, value[9:0]);
      end
    end
    at_ring_edge(op_ticket, d);
    known = ring_reply.exists(op_ticket);
    if (restart) begin
      for (int c = 0; c < 4; c++) begin
        burst_left[c] = 0;
      end
    end

    // each pin at its own minimum
    fall_ns = $realtime;
    assert_resets(smp, ring);
    if (smp) begin
      #(RST_SMP_MIN_NS);
      release_resets(1'b1, 1'b0);
      if (restart) begin
        repeat (FIRST_SAMPLE_EDGE - 1) @(posedge clk_smp);
        for (int c = 0; c < 4; c++) begin
          start_burst(c, -1);
        end
      end
    end
    if (ring) begin
      #(fall_ns + RST_RING_MIN_NS - $realtime);
      release_resets(1'b0, 1'b1);
    end
    rise_ring_edge = ring_cycle;
    if (ring) begin
      ring_drop_lossy();
    end
    fork
      begin
        wait_smp(120);
        for (int c = 0; c < 4; c++) begin
          burst_left[c] = 0;
        end
      end
    join_none
    ring_wait(op_ticket, op_status, data);

    // values the register may hold
    if (smp) begin
      allowed_before = (node == NODE_TOP) ? {22'b0, TRIM_RESET} : CONFIG_RESET;
      for (int c = 0; c < 4; c++) begin
        config_now[c] = CONFIG_RESET;
        epoch_seen[c] = 0;
      end
    end else if (snapshot_op || (known && op_status == STATUS_BUSY)) begin
      allowed_before = previous;
    end else if (known && op_status == STATUS_OK) begin
      allowed_before = value;
    end else begin
      allowed_before = 32'hFFFF_FFFF;
    end

    // read and write after the reset
    if (node == NODE_TOP) begin
      trim_free(index);
    end
    for (int j = 0; j < 14; j++) begin
      if (j % 2 == 0) begin
        tickets[j] = ring_post(CMD_READ, node, read_address, 32'h0);
      end else begin
        tickets[j] = ring_post(CMD_WRITE, node, write_address, probe_value);
      end
    end
    write_taken = 1'b0;
    write_edge = 0;
    seen_probe = 1'b0;
    for (int j = 0; j < 14; j++) begin
      ring_wait(tickets[j], status, data);
      relative = ring_entry_edge[tickets[j]] - rise_ring_edge;
      if (j % 2 == 0) begin
        if (status == STATUS_BUSY) begin
          if (relative >= READ_OK_EDGE) begin
            fail($sformatf("read answered BUSY at clk_ring edge %0d after the reset (kind %0d, d %0d)", relative, kind, d));
          end
        end else if (status != STATUS_OK) begin
          fail($sformatf("read after the reset answered %0d (kind %0d, d %0d)", status, kind, d));
        end else if (snapshot_op) begin
          check_status_value(node, data, smp, "status read after the reset");
        end else if (data === probe_value && write_taken) begin
          seen_probe = 1'b1;
        end else if (seen_probe || (write_taken && answer_edge(tickets[j], node) >= write_edge + COPY_EDGES)) begin
          fail($sformatf("read %08h after the probe write took effect (kind %0d, d %0d)", data, kind, d));
        end else if (data !== allowed_before && !(allowed_before === 32'hFFFF_FFFF && (data === previous || data === value))) begin
          fail($sformatf("node %0d reads %08h after the reset, not the value in effect (kind %0d, d %0d)", node, data,
                         kind, d));
        end else begin
          allowed_before = data;
        end
      end else begin
        if (status == STATUS_OK) begin
          if (write_taken && answer_edge(tickets[j], node) < write_edge + NEXT_WRITE_EDGES - 8) begin
            fail($sformatf("second write accepted while the first one's handshake is open (kind %0d, d %0d)", kind, d));
          end
          if (!write_taken) begin
            write_taken = 1'b1;
            write_edge = answer_edge(tickets[j], node);
          end
        end else if (status == STATUS_BUSY) begin
          if (relative >= WRITE_OK_EDGE && !write_taken) begin
            fail($sformatf("write answered BUSY at clk_ring edge %0d after the reset (kind %0d, d %0d)", relative, kind, d));
          end
        end else begin
          fail($sformatf("write after the reset answered %0d (kind %0d, d %0d)", status, kind, d));
        end
      end
    end
    if (!write_taken) begin
      fail($sformatf("no write accepted after the reset (kind %0d, d %0d)", kind, d));
      write_ok(node, write_address, probe_value);
    end

    // probe write in effect, once
    if (node != NODE_TOP) begin
      config_now[node - 1] = probe_value;
    end
    wait_node_idle(node);
    expect_read(node, write_address, probe_value, "write after the reset");
    if (node == NODE_TOP) begin
      trim_settle(index, probe_value[9:0]);
    end
    wait_ring(24);
    expect_read(node, write_address, probe_value, "write after the reset, 24 cycles on");
    if (snapshot_op) begin
      snapshot(node);
      read_ok(node, read_address, data);
      check_status_value(node, data, 1'b0, "status after a fresh snapshot");
    end

    // drain and freeze again
    for (int c = 0; c < 4; c++) begin
      burst_left[c] = 0;
    end
    if (smp) begin
      for (int c = 0; c < 4; c++) begin
        if (config_now[c][0] == 1'b0) begin
          write_ok(c + 1, ADDR_CONFIG, config_word(1'b1, 12, 8));
          config_now[c] = config_word(1'b1, 12, 8);
        end
      end
    end
    drain_outputs(200);
  endtask

  task automatic run_resets(input bit snapshot_op);
    start_up();
    for (int c = 0; c < 4; c++) begin
      config_now[c] = config_word(1'b1, 12, 8);
    end
    set_config_all(config_word(1'b1, 12, 8));
    for (int kind = KIND_RING; kind <= KIND_BOTH; kind++) begin
      for (int d = 0; d < 16; d++) begin
        reset_in_handshake(kind, d, snapshot_op, NODE_TOP);
        reset_in_handshake(kind, d, snapshot_op, 1 + (d + kind) % 4);
      end
    end
    modeled_epochs_after_reset();
    reset_edge_cases(snapshot_op);
    $display("resets: %0d first clk_trim edges checked, lane 0 passed %0d samples", trim_first_edges_checked,
             outputs_checked[0]);
  endtask

  // RESET EDGES AND CUT HANDSHAKES

  int reset_end_words [3] = '{default: 0};  // answered OK, answered BUSY, dropped
  int cut_copies [3] = '{default: 0};       // copy unchanged, written value shown, reset value shown

  // Lane 0 gets a read and a write of CONFIG in the clk_ring cycles before, at and after the end of a reset.
  // The end of rst_smp_n is the first clk_ring edge after the pin rises, and that of rst_ring_n is edge
  // RING_FIRST_EDGE. A word sent one edge before RING_FIRST_EDGE is dropped.
  task automatic access_at_reset_end(input int kind, input bit write_first, input bit bypass);
    bit          smp;
    bit          ring;
    int          ticket [3];
    bit          is_write [3];
    logic [31:0] value [3];
    logic [31:0] in_effect;
    logic [31:0] before_write;
    int          write_edge;
    logic [2:0]  status;
    logic [31:0] data;
    int          relative;

    smp = (kind != KIND_RING);
    ring = (kind != KIND_SMP);
    wait_node_idle(1);
    in_effect = smp ? CONFIG_RESET : config_now[0];
    for (int p = 0; p < 3; p++) begin
      is_write[p] = (p % 2 == 0) == write_first;
      value[p] = config_word(1'b1, 8 + (kind * 3 + p + write_first) % 8, 8 + p + kind) |
                 (bypass ? CONFIG_BYPASS : 32'h0);
    end

    assert_resets(smp, ring);
    #(ring ? RST_RING_MIN_NS : RST_SMP_MIN_NS);
    if (ring) begin
      release_resets(smp, 1'b1);
      ring_release_cycle--;
    end
    for (int p = 0; p < 3; p++) begin
      ticket[p] = ring_post(is_write[p] ? CMD_WRITE : CMD_READ, 1, ADDR_CONFIG, is_write[p] ? value[p] : 32'h0);
    end
    while (!ring_entry_edge.exists(ticket[0])) begin
      @(negedge clk_ring);
      #(1.0);
    end
    if (ring) begin
      ring_pending_lossy[ring_pending_lossy.size() - 1] = 1'b1;
      ring_release_cycle++;
    end else begin
      @(posedge clk_ring);
      #(3.0);
      release_resets(1'b1, 1'b0);
    end

    before_write = in_effect;
    write_edge = -COPY_EDGES;
    for (int p = 0; p < 3; p++) begin
      ring_wait(ticket[p], status, data);
      relative = ring_entry_edge[ticket[p]] - ring_entry_edge[ticket[0]] - 1;
      if (ring && p == 0) begin
        if (status != STATUS_LOST) begin
          fail($sformatf("word sent at clk_ring edge %0d after the reset (kind %0d) answered %0d", RING_FIRST_EDGE - 1,
                         kind, status));
        end
        reset_end_words[2]++;
        continue;
      end
      if (status == STATUS_BUSY) begin
        reset_end_words[1]++;
        continue;
      end
      reset_end_words[0]++;
      if (status != STATUS_OK || (!ring && relative < 0)) begin
        fail($sformatf("%s of CONFIG %0d clk_ring cycles from the end of reset kind %0d answered %0d",
                       is_write[p] ? "write" : "read", relative, kind, status));
      end else if (is_write[p]) begin
        before_write = in_effect;
        in_effect = value[p];
        write_edge = answer_edge(ticket[p], 1);
      end else if (data !== in_effect &&
                   !(data === before_write && answer_edge(ticket[p], 1) < write_edge + COPY_EDGES)) begin
        fail($sformatf("read of CONFIG %0d clk_ring cycles from the end of reset kind %0d returned %08h, expected %08h",
                       relative, kind, data, in_effect));
      end
    end

    wait_node_idle(1);
    expect_read(1, ADDR_CONFIG, in_effect, "write at the end of a reset");
    if (smp) begin
      for (int c = 0; c < 4; c++) begin
        config_now[c] = CONFIG_RESET;
      end
    end
    config_now[0] = in_effect;
  endtask

  // The pin falls the given number of clk_smp cycles after the write enters the ring, so that the reset reaches
  // lane 0 before, during and after the settling cycles and the load of the copies. A read in every clk_ring
  // cycle behind the write watches the copy.
  task automatic smp_reset_across_write(input int delay, input bit running, input bit bypass);
    int          write_ticket;
    int          read_ticket [24];
    logic [2:0]  status;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] shown;
    bit          changed;
    bit          busy_seen;
    int          relative;
    int          rise_edge;

    if (running) begin
      write_ok(NODE_TOP, ADDR_RUN, 32'h1);
      wait_node_idle(NODE_TOP);
    end
    wait_node_idle(1);
    shown = config_now[0];
    value = config_word(1'b1, 8 + delay % 8, 9 + delay % 7) | (bypass ? CONFIG_BYPASS : 32'h0);
    write_ticket = ring_post(CMD_WRITE, 1, ADDR_CONFIG, value);
    for (int j = 0; j < 24; j++) begin
      read_ticket[j] = ring_post(CMD_READ, 1, ADDR_CONFIG, 32'h0);
    end
    while (!ring_entry_edge.exists(write_ticket)) begin
      @(negedge clk_ring);
      #(1.0);
    end
    @(posedge clk_ring);
    wait_smp(delay);
    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
    rise_edge = ring_cycle;

    ring_wait(write_ticket, status, data);
    if (status != STATUS_OK) begin
      fail($sformatf("write to idle lane 0 answered %0d", status));
    end
    changed = 1'b0;
    busy_seen = 1'b0;
    for (int j = 0; j < 24; j++) begin
      ring_wait(read_ticket[j], status, data);
      relative = ring_entry_edge[read_ticket[j]] - rise_edge;
      if (status == STATUS_BUSY) begin
        busy_seen = 1'b1;
        if (relative >= READ_OK_EDGE) begin
          fail($sformatf("read answered BUSY at clk_ring edge %0d after rst_smp_n rose (delay %0d)", relative, delay));
        end
      end else if (status != STATUS_OK) begin
        fail($sformatf("read behind a write cut by rst_smp answered %0d (delay %0d)", status, delay));
      end else if (busy_seen) begin
        if (data !== CONFIG_RESET) begin
          fail($sformatf("CONFIG reads %08h after the reload, expected %08h (delay %0d)", data, CONFIG_RESET, delay));
        end
      end else if (data !== shown) begin
        if (changed || (data !== value && data !== CONFIG_RESET)) begin
          fail($sformatf("CONFIG copy went from %08h to %08h before rst_smp was seen, written %08h (delay %0d)",
                         shown, data, value, delay));
        end
        shown = data;
        changed = 1'b1;
      end
    end
    if (!busy_seen) begin
      fail($sformatf("no read behind the write answered BUSY for rst_smp (delay %0d)", delay));
    end
    cut_copies[!changed ? 0 : (shown === value ? 1 : 2)]++;
    expect_read(1, ADDR_CONFIG, CONFIG_RESET, "write cut by rst_smp");
    for (int c = 0; c < 4; c++) begin
      config_now[c] = CONFIG_RESET;
    end
  endtask

  // The write run sends write, read, write at each reset's end and cuts writes to a running lane. The snapshot run
  // sends read, write, read and cuts writes to a paused lane.
  task automatic reset_edge_cases(input bit paused);
    for (int kind = KIND_RING; kind <= KIND_BOTH; kind++) begin
      access_at_reset_end(kind, !paused, 1'b0);
    end
    for (int delay = 4; delay <= 20; delay++) begin
      smp_reset_across_write(delay, !paused, 1'b0);
    end
    for (int delay = 22; delay <= 64; delay += 3) begin
      smp_reset_across_write(delay, !paused, 1'b0);
    end
    expect_read(1, ADDR_CONFIG, CONFIG_RESET, "CONFIG after the cut writes");
    $display("reset ends: %0d words answered OK, %0d BUSY, %0d dropped", reset_end_words[0], reset_end_words[1],
             reset_end_words[2]);
    $display("writes cut by rst_smp: copy kept %0d, written value shown %0d, reset value shown %0d", cut_copies[0],
             cut_copies[1], cut_copies[2]);
  endtask

  // TRIM RUN

  task automatic run_trim();
    int first_edges;
    start_up();
    for (int i = 0; i < 16; i++) begin
      trim_write(i, 10'((i * 37 + 5) % 1024));
    end
    for (int i = 0; i < 16; i++) begin
      wait_node_idle(NODE_TOP);
      expect_read(NODE_TOP, ADDR_TRIM + i, 32'((i * 37 + 5) % 1024), "TRIM read back");
    end
    two_writes(NODE_TOP, ADDR_TRIM + 2, ADDR_TRIM + 9, 32'h3FF, 32'h000, 1);
    two_writes(NODE_TOP, ADDR_TRIM + 15, ADDR_TRIM + 15, 32'h001, 32'h3FE, 11);
    wait_smp(40);

    // rst_smp_n at several divider phases
    for (int n = 0; n < 6; n++) begin
      wait_smp(n * 3 + 1);
      #(0.13 * n);
      pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS + 3.0 * n);
      wait_smp(30);
      wait_node_idle(NODE_TOP);
      for (int i = 0; i < 16; i += 5) begin
        expect_read(NODE_TOP, ADDR_TRIM + i, {22'b0, TRIM_RESET}, "TRIM after rst_smp");
      end
      trim_write(n, 10'(n * 111 + 7));
    end

    // rst_ring_n alone
    pulse_resets(1'b0, 1'b1, RST_RING_MIN_NS);
    wait_node_idle(NODE_TOP);
    expect_read(NODE_TOP, ADDR_TRIM + 5, 32'(5 * 111 + 7), "TRIM after rst_ring");
    wait_smp(64);
    first_edges = trim_first_edges_checked;
    $display("trim: %0d clk_trim_out edges, %0d first edges after rst_smp_n", trim_edges, first_edges);
    if (first_edges != 7) begin
      fail($sformatf("%0d first clk_trim edges seen after 7 releases of rst_smp_n", first_edges));
    end
  endtask

  // READBACK

  task automatic read_block(input int node, input int first_address, input int count, output logic [31:0] data [16]);
    int         tickets [16];
    logic [2:0] status;
    for (int j = 0; j < count; j++) begin
      tickets[j] = ring_post(CMD_READ, node, first_address + j, 32'h0);
    end
    for (int j = 0; j < count; j++) begin
      ring_wait(tickets[j], status, data[j]);
      if (status != STATUS_OK) begin
        fail($sformatf("read node %0d address %02h answered %0d", node, first_address + j, status));
      end
    end
  endtask

  task automatic readback(input int select, input int address, input bit prompt, output logic [63:0] word,
                          output real ready_ns);
    int          edge_a;
    int          ticket;
    int          tries;
    logic [2:0]  status;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int          low_ticket;
    int          high_ticket;
    ring_write_ok(NODE_TOP, ADDR_READBACK, {20'b0, select[3:0], address[7:0]}, edge_a);
    tries = 0;
    ready_ns = 0.0;
    do begin
      ring_access(CMD_READ, NODE_TOP, ADDR_NODE_STATUS, 32'h0, status, data, ticket);
      tries++;
      if (prompt && data[2] !== 1'b1 && answer_edge(ticket, NODE_TOP) >= edge_a + READY_EDGES) begin
        fail($sformatf("readback ready bit still low %0d cycles after the OK", answer_edge(ticket, NODE_TOP) - edge_a));
        prompt = 1'b0;
      end
    end while (data[2] !== 1'b1 && tries < 200);
    ready_ns = ring_edge_ns[answer_edge(ticket, NODE_TOP) % 256];
    if (data[2] !== 1'b1) begin
      fail($sformatf("readback of select %0d word %0d never ready", select, address));
    end
    low_ticket = ring_post(CMD_READ, NODE_TOP, ADDR_READBACK_LOW, 32'h0);
    high_ticket = ring_post(CMD_READ, NODE_TOP, ADDR_READBACK_HIGH, 32'h0);
    ring_wait(low_ticket, status, low);
    if (status != STATUS_OK) begin
      fail($sformatf("READBACK_LOW answered %0d", status));
    end
    ring_wait(high_ticket, status, high);
    if (status != STATUS_OK) begin
      fail($sformatf("READBACK_HIGH answered %0d", status));
    end
    word = {high, low};
  endtask

  // FINAL STATE AGAINST THE MODEL

  function automatic logic [63:0] epoch_skews(input int c, input int epoch);
    logic [515:0] row;
    row = case_epoch(c, epoch);
    return row[384 +: 64];
  endfunction

  // The rounded estimates of an exactly zero-sum set of accumulators, each holding half an LSB of bias,
  // add up to -1, 0, 1 or 2.
  int skew_sum_count [4] = '{default: 0};

  task automatic check_lane_snapshot(input int c, input bit final_state, input int tolerance_from,
                                     input int tolerance, input int injected [4][4]);
    logic [31:0] data [16];
    int          epoch;
    int          sum;
    logic [15:0] want;
    logic [387:0] sums;
    logic [47:0] gradient;
    logic [47:0] slope_power;
    snapshot(c + 1);
    read_block(c + 1, ADDR_SKEW, 5, data);
    epoch = int'(data[4]);
    if (final_state && epoch != case_epochs[c]) begin
      fail($sformatf("lane %0d EPOCH reads %0d at the end, the model has %0d", c, epoch, case_epochs[c]));
    end
    if (epoch > case_epochs[c]) begin
      fail($sformatf("lane %0d EPOCH reads %0d, beyond the model's %0d", c, epoch, case_epochs[c]));
      return;
    end
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      want = (epoch == 0) ? 16'h0 : epoch_skew(c, epoch - 1, k);
      if (data[k] !== {{16{want[15]}}, want}) begin
        fail($sformatf("lane %0d epoch %0d SKEW%0d reads %08h, model %04h", c, epoch, k, data[k], want));
      end
      sum += int'($signed(data[k]));
      if (tolerance > 0 && epoch >= tolerance_from && (int'($signed(data[k])) - injected[c][k] > tolerance ||
                                                       injected[c][k] - int'($signed(data[k])) > tolerance)) begin
        fail($sformatf("lane %0d epoch %0d SKEW%0d is %0d, injected %0d, beyond %0d", c, epoch, k,
                       int'($signed(data[k])), injected[c][k], tolerance));
      end
    end
    if (sum < -1 || sum > 2) begin
      fail($sformatf("lane %0d epoch %0d estimates add up to %0d", c, epoch, sum));
    end else begin
      skew_sum_count[sum + 1]++;
    end

    // epoch sums of the same snapshot
    read_block(c + 1, ADDR_GRADIENT, 16, data);
    sums = (epoch == 0) ? 388'b0 : case_sums(c, epoch - 1);
    for (int k = 0; k < 4; k++) begin
      gradient = sums[48 * k +: 48];
      slope_power = sums[192 + 48 * k +: 48];
      if ({data[2 * k + 1], data[2 * k]} !== {{16{gradient[47]}}, gradient}) begin
        fail($sformatf("lane %0d epoch %0d GRADIENT%0d reads %08h %08h, model %012h", c, epoch, k, data[2 * k + 1],
                       data[2 * k], gradient));
      end
      if ({data[2 * k + 9], data[2 * k + 8]} !== {16'b0, slope_power}) begin
        fail($sformatf("lane %0d epoch %0d SLOPE_POWER%0d reads %08h %08h, model %012h", c, epoch, k, data[2 * k + 9],
                       data[2 * k + 8], slope_power));
      end
    end
  endtask

  task automatic check_jitter_snapshot(input bit final_state);
    logic [31:0] data [16];
    int          c;
    int          tag;
    logic [15:0] want;
    snapshot(NODE_TOP);
    read_block(NODE_TOP, ADDR_JITTER, 16, data);
    for (int i = 0; i < 16; i++) begin
      c = i / 4;
      tag = int'(data[i][23:16]);
      if (data[i][31:24] !== 8'h0) begin
        fail($sformatf("JITTER%0d reads %08h", i, data[i]));
      end
      if (final_state && tag != case_epochs[c] % 256) begin
        fail($sformatf("JITTER%0d has tag %0d at the end, the model has %0d epochs", i, tag, case_epochs[c]));
      end
      if (tag == 0) begin
        if (data[i][15:0] !== 16'h0) begin
          fail($sformatf("JITTER%0d reads %04h before any epoch", i, data[i][15:0]));
        end
      end else if (tag > case_epochs[c]) begin
        fail($sformatf("JITTER%0d has tag %0d, beyond the model's %0d epochs", i, tag, case_epochs[c]));
      end else begin
        want = epoch_figure(c, tag - 1, i % 4);
        if (data[i][15:0] !== want) begin
          fail($sformatf("JITTER%0d epoch %0d reads %04h, model %04h", i, tag, data[i][15:0], want));
        end
      end
    end
  endtask

  int  injected_none [4][4] = '{default: '{default: 0}};
  bit  case_running = 1'b0;
  bit  case_bypass = 1'b0;

  task automatic feed_case(input bit watch, input int tolerance_from, input int tolerance, input int injected [4][4]);
    int rounds;
    set_config_all(config_word(1'b0, 8, 8) | (case_bypass ? CONFIG_BYPASS : 32'h0));
    expect_case_outputs();
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_CASE;
      source_index[c] = 0;
      start_burst(c, case_clocks);
    end
    case_running = 1'b1;
    rounds = 0;
    fork
      begin
        wait_bursts_done();
        drain_outputs(400);
        case_running = 1'b0;
      end
      begin
        while (watch && case_running) begin
          for (int c = 0; c < 4 && case_running; c++) begin
            check_lane_snapshot(c, 1'b0, tolerance_from, tolerance, injected);
          end
          if (case_running) begin
            check_jitter_snapshot(1'b0);
          end
          rounds++;
        end
      end
    join
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_RANDOM;
    end

    // divider finishes all sixteen figures
    wait_smp(800);
    for (int c = 0; c < 4; c++) begin
      check_lane_snapshot(c, 1'b1, tolerance_from, tolerance, injected);
    end
    check_jitter_snapshot(1'b1);
    $display("%0d rounds of snapshots while the case ran; estimate sums -1, 0, 1, 2 seen %0d, %0d, %0d, %0d times",
             rounds, skew_sum_count[0], skew_sum_count[1], skew_sum_count[2], skew_sum_count[3]);
  endtask

  // LANE MODEL

  // While the estimates stay constant, every output and sum of a lane follows from the words it took since
  // rst_smp. Stream 4 is a scratch copy for building stimulus.
  localparam int     MODEL_EPOCHS = 8;
  localparam longint JIT_FLOOR    = 15951;
  localparam int     SCRATCH      = 4;

  int          diff_tap [3] = '{3162, -689, 89};
  int          jitter_tap [5] = '{54614, -31208, 11703, -2601, 260};
  int          model_estimate [5][4] = '{default: '{default: 0}};
  longint      model_gradient [4][MODEL_EPOCHS][4];
  longint      model_power [4][MODEL_EPOCHS][4];
  logic [15:0] model_figure [4][MODEL_EPOCHS][4];
  int          model_epochs [4] = '{default: 0};
  int          epoch_base [4] = '{default: 0};   // epochs the lane counted before the modeled ones
  int          model_large_slopes [4][4] = '{default: '{default: 0}};  // counted slopes of 6,144 or more

  function automatic longint stream_sample(input int c, input int n);
    logic [47:0] word;
    if (n < 0 || (n >> 2) >= stream_size[c]) begin
      return 0;
    end
    word = stream_word[c][n >> 2];
    return longint'($signed(word[12 * (n & 3) +: 12]));
  endfunction

  function automatic longint model_slope(input int c, input int n);
    longint slope;
    slope = 1024;
    for (int j = 1; j <= 3; j++) begin
      slope += diff_tap[j - 1] * (stream_sample(c, n + j) - stream_sample(c, n - j));
    end
    return slope >>> 11;
  endfunction

  // corrected sample y, or yj in 1/16 LSB
  function automatic longint model_corrected(input int c, input int estimate_lane, input int n, input bit fine);
    longint total;
    longint value;
    total = (stream_sample(c, n) <<< 16) - longint'(model_estimate[estimate_lane][n & 3]) * model_slope(c, n);
    if (fine) begin
      value = (total + 2048) >>> 12;
      return (value > 32767) ? 32767 : ((value < -32768) ? -32768 : value);
    end
    value = (total + 32768) >>> 16;
    return (value > 2047) ? 2047 : ((value < -2048) ? -2048 : value);
  endfunction

  function automatic longint model_loop_error(input int c, input int n);
    return 6 * model_corrected(c, c, n, 1'b0) - 4 * (model_corrected(c, c, n - 1, 1'b0) + model_corrected(c, c, n + 1, 1'b0)) +
           model_corrected(c, c, n - 2, 1'b0) + model_corrected(c, c, n + 2, 1'b0);
  endfunction

  function automatic longint model_jitter(input int c, input int n);
    longint total;
    longint value;
    total = model_corrected(c, c, n, 1'b1) <<< 16;
    for (int i = 1; i <= 5; i++) begin
      total -= jitter_tap[i - 1] * (model_corrected(c, c, n + i, 1'b1) + model_corrected(c, c, n - i, 1'b1));
    end
    value = (total + 2048) >>> 12;
    return (value > 32767) ? 32767 : ((value < -32768) ? -32768 : value);
  endfunction

  function automatic logic [47:0] model_output(input int c, input int m);
    logic [47:0] word;
    for (int k = 0; k < 4; k++) begin
      word[12 * k +: 12] = 12'(model_corrected(c, c, 4 * m + k, 1'b0));
    end
    return word;
  endfunction

  function automatic logic [15:0] divider_figure(input longint error_power, input longint slope_power);
    longint unsigned numerator;
    if (error_power < 0) begin
      error_power = 0;
    end
    if (slope_power == 0 || error_power >= slope_power) begin
      return 16'hFFFF;
    end
    numerator = longint'(error_power) << 16;
    return 16'(numerator / longint'(slope_power));
  endfunction

  // Epochs of lane c from stream word first on, where its epoch counter stands at zero.
  task automatic run_model(input int c, input int first, input int epoch_log2);
    longint gradient [4];
    longint power [4];
    longint error_power [4];
    longint slope_power [4];
    longint slope [4];
    longint jitter;
    longint floor_start;
    bit     counted;
    int     words;
    int     index;
    int     rotation;
    int     n;
    floor_start = -JIT_FLOOR * (longint'(1) << (epoch_log2 - 2));
    for (int k = 0; k < 4; k++) begin
      gradient[k] = 0;
      power[k] = 0;
      error_power[k] = floor_start;
      slope_power[k] = 0;
      model_large_slopes[c][k] = 0;
    end
    model_epochs[c] = 0;
    index = 0;
    words = stream_size[c];
    for (int m = (first > 3 ? first : 3); m + 3 < words; m++) begin
      counted = 1'b1;
      for (int d = -3; d <= 3; d++) begin
        counted &= stream_valid[c][m + d];
      end
      if (!counted) begin
        continue;
      end

      // epoch sums of the four sub-ADCs
      for (int k = 0; k < 4; k++) begin
        n = 4 * m + k;
        slope[k] = model_slope(c, n);
        gradient[k] += model_loop_error(c, n) * slope[k];
        power[k] += slope[k] * slope[k];
        if (slope[k] >= 6144 || slope[k] <= -6144) begin
          model_large_slopes[c][k]++;
        end
      end

      // jitter error of the rotated sample
      rotation = index % 4;
      jitter = model_jitter(c, 4 * m + rotation);
      error_power[rotation] += jitter * jitter;
      slope_power[rotation] += slope[rotation] * slope[rotation];

      index++;
      if (index == (1 << epoch_log2)) begin
        if (model_epochs[c] < MODEL_EPOCHS) begin
          for (int k = 0; k < 4; k++) begin
            model_gradient[c][model_epochs[c]][k] = gradient[k];
            model_power[c][model_epochs[c]][k] = power[k];
            model_figure[c][model_epochs[c]][k] = divider_figure(error_power[k], slope_power[k]);
          end
        end
        model_epochs[c]++;
        index = 0;
        for (int k = 0; k < 4; k++) begin
          gradient[k] = 0;
          power[k] = 0;
          error_power[k] = floor_start;
          slope_power[k] = 0;
        end
      end
    end
  endtask

  // SNAPSHOT WITH WATCHED COPIES

  // Every copy of a node loads on one clk_ring edge, so two copies read in turn right behind the SNAPSHOT
  // write must change from the old to the new values together.
  int watch_calls = 0;

  task automatic snapshot_watch(input int node, input int watched [3]);
    localparam int READS = 12;
    logic [31:0] old_value [2];
    logic [31:0] new_value [2];
    logic [31:0] data;
    logic [2:0]  status;
    int          write_ticket;
    int          tickets [READS];
    int          last_old [2];
    int          first_new [2];
    int          address [2];
    int          tries;
    int          which;
    int          relative;

    // pair and order rotate, so that every copy meets the others on both parities
    address[watch_calls % 2] = watched[(watch_calls / 2) % 3];
    address[1 - watch_calls % 2] = watched[(watch_calls / 2 + 1) % 3];
    watch_calls++;
    read_ok(node, address[0], old_value[0]);
    read_ok(node, address[1], old_value[1]);
    tries = 0;
    do begin
      write_ticket = ring_post(CMD_WRITE, node, ADDR_SNAPSHOT, 32'h1);
      for (int j = 0; j < READS; j++) begin
        tickets[j] = ring_post(CMD_READ, node, address[j % 2], 32'h0);
      end
      ring_wait(write_ticket, status, data);
      tries++;
      if (status != STATUS_OK) begin
        for (int j = 0; j < READS; j++) begin
          ring_wait(tickets[j], status, data);
        end
        status = STATUS_BUSY;
      end
    end while (status == STATUS_BUSY && tries < 20);
    if (tries >= 20) begin
      fail($sformatf("SNAPSHOT of node %0d never accepted", node));
      return;
    end
    wait_node_idle(node);
    read_ok(node, address[0], new_value[0]);
    read_ok(node, address[1], new_value[1]);
    last_old = '{-1, -1};
    first_new = '{1 << 30, 1 << 30};
    for (int j = 0; j < READS; j++) begin
      which = j % 2;
      relative = answer_edge(tickets[j], node) - answer_edge(write_ticket, node);
      ring_wait(tickets[j], status, data);
      if (status != STATUS_OK) begin
        fail($sformatf("read of node %0d address %02h during a snapshot answered %0d", node, address[which], status));
      end else if (data === new_value[which] && new_value[which] !== old_value[which]) begin
        if (first_new[which] > relative) begin
          first_new[which] = relative;
        end
      end else if (data === old_value[which] && relative < COPY_EDGES) begin
        last_old[which] = relative;
      end else begin
        fail($sformatf("node %0d address %02h read %08h at A+%0d of a snapshot, old %08h, new %08h", node,
                       address[which], data, relative, old_value[which], new_value[which]));
      end
    end
    if (new_value[0] !== old_value[0] && new_value[1] !== old_value[1] &&
        (last_old[0] > first_new[1] || last_old[1] > first_new[0])) begin
      fail($sformatf("node %0d copies of %02h and %02h load on different edges (old until A+%0d and A+%0d, new from A+%0d and A+%0d)",
                     node, address[0], address[1], last_old[0], last_old[1], first_new[0], first_new[1]));
    end
  endtask

  // Snapshot registers read their reset values after rst_smp until the next snapshot.
  task automatic expect_snapshot_reset();
    logic [31:0] data [16];
    for (int node = 0; node < 5; node++) begin
      wait_node_idle(node);
      if (node == NODE_TOP) begin
        read_block(node, ADDR_JITTER, 16, data);
      end else begin
        read_block(node, ADDR_GRADIENT, 16, data);
      end
      for (int j = 0; j < 16; j++) begin
        if (data[j] !== 32'h0) begin
          fail($sformatf("node %0d snapshot register %02h reads %08h after rst_smp", node,
                         (node == NODE_TOP ? ADDR_JITTER : ADDR_GRADIENT) + j, data[j]));
        end
      end
      if (node == NODE_TOP) begin
        read_block(node, ADDR_READBACK_LOW, 2, data);
        data[2] = 32'h0;
        read_ok(node, ADDR_CAPTURE_STATUS, data[3]);
      end else begin
        read_block(node, ADDR_SKEW, 5, data);
      end
      for (int j = 0; j < (node == NODE_TOP ? 4 : 5); j++) begin
        if (data[j] !== 32'h0) begin
          fail($sformatf("node %0d status word %0d reads %08h after rst_smp", node, j, data[j]));
        end
      end
    end
  endtask

  // MODELED EPOCHS

  task automatic check_model_lane(input int c);
    logic [31:0] data [16];
    int          epoch;
    longint      want;
    snapshot_watch(c + 1, '{ADDR_EPOCH, ADDR_GRADIENT, ADDR_SLOPE_POWER});
    read_block(c + 1, ADDR_SKEW, 5, data);
    for (int k = 0; k < 4; k++) begin
      if (data[k] !== 32'(model_estimate[c][k])) begin
        fail($sformatf("frozen lane %0d SKEW%0d reads %08h, expected %08h", c, k, data[k], 32'(model_estimate[c][k])));
      end
    end
    if (int'(data[4]) != epoch_base[c] + model_epochs[c]) begin
      fail($sformatf("lane %0d EPOCH reads %0d, expected %0d", c, data[4], epoch_base[c] + model_epochs[c]));
    end
    if (model_epochs[c] == 0 || model_epochs[c] > MODEL_EPOCHS) begin
      return;
    end
    epoch = model_epochs[c] - 1;
    read_block(c + 1, ADDR_GRADIENT, 16, data);
    for (int k = 0; k < 4; k++) begin
      want = model_gradient[c][epoch][k];
      if ({data[2 * k + 1], data[2 * k]} !== 64'(want)) begin
        fail($sformatf("lane %0d epoch %0d GRADIENT%0d reads %08h %08h, expected %016h", c, epoch + 1, k,
                       data[2 * k + 1], data[2 * k], 64'(want)));
      end
      want = model_power[c][epoch][k];
      if ({data[2 * k + 9], data[2 * k + 8]} !== 64'(want)) begin
        fail($sformatf("lane %0d epoch %0d SLOPE_POWER%0d reads %08h %08h, expected %016h", c, epoch + 1, k,
                       data[2 * k + 9], data[2 * k + 8], 64'(want)));
      end
    end
  endtask

  task automatic check_model_figures();
    logic [31:0] data [16];
    logic [15:0] want;
    int          c;
    int          tag;
    snapshot_watch(NODE_TOP, '{ADDR_CAPTURE_STATUS, ADDR_JITTER, ADDR_JITTER + 13});
    read_block(NODE_TOP, ADDR_JITTER, 16, data);
    for (int i = 0; i < 16; i++) begin
      c = i / 4;
      tag = int'(data[i][23:16]);
      want = (model_epochs[c] == 0) ? 16'h0 : model_figure[c][model_epochs[c] - 1][i % 4];
      if (tag != (epoch_base[c] + model_epochs[c]) % 256 || data[i][15:0] !== want || data[i][31:24] !== 8'h0) begin
        fail($sformatf("JITTER%0d reads %08h, expected figure %04h of epoch %0d", i, data[i], want,
                       epoch_base[c] + model_epochs[c]));
      end
    end
  endtask

  // Tones of different levels and frequencies, and noise of different levels, make every figure differ.
  task automatic modeled_epoch(input int kind);
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = kind;
      source_index[c] = 0;
      random_state[c] = 32'h2545_f491 * 32'(c + 1) + 32'(seed);
      tone_amplitude[c] = 1900.0 - 50.0 * c;
      tone_step[c] = 0.45 - 0.04 * c;
      for (int k = 0; k < 4; k++) begin
        tone_noise[c][k] = 1 + (c + k) % 2;
      end
      plant_slopes[c] = 1'b1;
      start_burst(c, (1 << 8) + 6);
    end
    wait_bursts_done();
    drain_outputs(200);

    // divider finishes all sixteen figures
    wait_smp(800);
    for (int c = 0; c < 4; c++) begin
      run_model(c, 0, 8);
      check_model_lane(c);
    end
    check_model_figures();
  endtask

  // The tone epoch keeps the figures inside the divider's range, and the random epoch reaches the top bits of
  // the slope squares.
  task automatic modeled_epochs_after_reset();
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_RANDOM;
      start_burst(c, 150);
    end
    wait_bursts_done();
    drain_outputs(200);
    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
    expect_snapshot_reset();
    for (int c = 0; c < 4; c++) begin
      config_now[c] = config_word(1'b1, 12, 8);
    end
    set_config_all(config_word(1'b1, 12, 8));
    modeled_epoch(SOURCE_TONE);
    modeled_epoch(SOURCE_RANDOM);
    for (int c = 0; c < 4; c++) begin
      plant_slopes[c] = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      $display("lane %0d: %0d epochs modeled, slopes of 6,144 or more %0d %0d %0d %0d", c, model_epochs[c],
               model_large_slopes[c][0], model_large_slopes[c][1], model_large_slopes[c][2], model_large_slopes[c][3]);
    end
  endtask

  // CAPTURE OF RANDOM WORDS

  // loop error and slope of stream word m
  function automatic logic [127:0] model_capture_word(input int c, input int m);
    logic [63:0] error_word;
    logic [63:0] slope_word;
    for (int k = 0; k < 4; k++) begin
      error_word[16 * k +: 16] = 16'(model_loop_error(c, 4 * m + k));
      slope_word[16 * k +: 16] = 16'(model_slope(c, 4 * m + k));
    end
    return {slope_word, error_word};
  endfunction

  logic [63:0] hist_word [8][256];   // buffer contents the bench knows
  bit          hist_known [8][256] = '{default: '{default: 1'b0}};

  // A stuck address bit folds a later word onto an address where that bit is 0, so word 0 of every captured
  // buffer is read, and located in the stream.
  task automatic capture_random(input logic [3:0] lanes, input logic [31:0] config_value);
    int          spread [14];
    int          unchanged [3];
    int          start;
    logic [63:0] word;
    logic [63:0] slope_first;
    logic [127:0] pair;
    real         ready_ns;
    spread = '{0, 1, 2, 3, 4, 8, 16, 32, 64, 100, 127, 128, 200, 255};
    unchanged = '{0, 137, 255};
    set_config_all(config_value);
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_RANDOM;
      random_state[c] = 32'h6a09_e667 + 32'(c * 977 + lanes * 31 + seed);
      start_burst(c, 600);
    end
    wait_smp(40);
    write_ok(NODE_TOP, ADDR_CAPTURE, {28'b0, lanes});
    wait_bursts_done();
    drain_outputs(200);

    for (int c = 0; c < 4; c++) begin
      if (!lanes[c]) begin
        for (int i = 0; i < 3; i++) begin
          for (int select = c; select < 8; select += 4) begin
            readback(select, unchanged[i], 1'b1, word, ready_ns);
            if (hist_known[select][unchanged[i]] && word !== hist_word[select][unchanged[i]]) begin
              fail($sformatf("capture of lanes %04b changed select %0d word %0d to %016h from %016h", lanes, select,
                             unchanged[i], word, hist_word[select][unchanged[i]]));
            end
          end
        end
        continue;
      end

      // first word located in the stream
      readback(c, 0, 1'b1, word, ready_ns);
      readback(c + 4, 0, 1'b1, slope_first, ready_ns);
      start = -1;
      for (int m = 1; m + 1 < stream_size[c] && start < 0; m++) begin
        if (stream_valid[c][m - 1] && stream_valid[c][m] && stream_valid[c][m + 1] &&
            model_capture_word(c, m) === {slope_first, word}) begin
          start = m;
        end
      end
      if (start < 0) begin
        fail($sformatf("lane %0d capture word 0 (error %016h, slope %016h) matches no word driven", c, word, slope_first));
        continue;
      end
      for (int a = 0; a < 256; a++) begin
        pair = model_capture_word(c, start + a);
        hist_word[c][a] = pair[63:0];
        hist_word[c + 4][a] = pair[127:64];
        hist_known[c][a] = 1'b1;
        hist_known[c + 4][a] = 1'b1;
      end
      for (int i = 1; i < 14; i++) begin
        for (int select = c; select < 8; select += 4) begin
          readback(select, spread[i], 1'b1, word, ready_ns);
          if (word !== hist_word[select][spread[i]]) begin
            fail($sformatf("lane %0d capture select %0d word %0d reads %016h, expected %016h", c, select, spread[i],
                           word, hist_word[select][spread[i]]));
          end
        end
      end
    end
  endtask

  // LOG READBACK AGAINST EPOCH ENDS

  // counted words of a lane of the loaded case
  function automatic int case_counted(input int c);
    int  count;
    bit  counted;
    count = 0;
    for (int i = 3; i + 3 < case_clocks; i++) begin
      counted = 1'b1;
      for (int d = -3; d <= 3; d++) begin
        counted &= case_in[i + d][192 + c];
      end
      count += counted;
    end
    return count;
  endfunction

  // A log write and a log readback meet in one clk_smp cycle only. Zero-valued words end one lane's epoch on
  // a clock the bench sets, and the readback of an entry that no epoch end writes is swept across it in
  // half-cycle steps. Zero words keep every estimate where it is.
  localparam int SWEEP_TRIALS = 61;

  task automatic log_sweep(input logic [63:0] entries [LOG_WORDS], input int pointer);
    int          burst;
    int          lane;
    int          address;
    int          first_pointer;
    int          ring_target;
    int          smp_target;
    int          ticket;
    int          tries;
    real         offset;
    real         target_ns;
    logic [2:0]  status;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;

    // epochs closed, zero words from here on
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_RAMP;
      ramp_start[c] = 0;
      ramp_step[c] = 0;
      source_index[c] = 0;
      burst = (1 << 8) - case_counted(c) % (1 << 8);
      start_burst(c, burst + 6);
    end
    wait_bursts_done();
    drain_outputs(200);
    pointer = (pointer + 4) % LOG_WORDS;
    first_pointer = pointer;

    for (int i = 0; i < SWEEP_TRIALS; i++) begin
      lane = i % 4;
      offset = 0.5 * i;
      address = (first_pointer + 100 + i % 20) % LOG_WORDS;
      wait_node_idle(NODE_TOP);

      // word 258 of a 262-word burst is the last counted word of the epoch
      @(posedge clk_ring);
      ring_target = ring_cycle + 30;
      target_ns = $realtime + 30.0 * ring_period_ns - offset * smp_period_ns;
      @(posedge clk_smp);
      smp_target = smp_cycle + $rtoi((target_ns - $realtime) / smp_period_ns);
      fork
        begin
          while (smp_cycle < smp_target - 259) begin
            @(posedge clk_smp);
          end
          #(0.1);
          start_burst(lane, (1 << 8) + 6);
        end
        begin
          while (ring_cycle < ring_target - 1) begin
            @(posedge clk_ring);
          end
          #(0.1);
          ticket = ring_post(CMD_WRITE, NODE_TOP, ADDR_READBACK, {20'b0, 4'd8, 1'b0, address[6:0]});
        end
      join
      ring_wait(ticket, status, data);
      if (status != STATUS_OK) begin
        fail($sformatf("sweep readback %0d answered %0d", i, status));
        continue;
      end
      tries = 0;
      do begin
        read_ok(NODE_TOP, ADDR_NODE_STATUS, data);
        tries++;
      end while (data[2] !== 1'b1 && tries < 40);
      read_ok(NODE_TOP, ADDR_READBACK_LOW, low);
      read_ok(NODE_TOP, ADDR_READBACK_HIGH, high);
      if ({high, low} !== entries[address]) begin
        fail($sformatf("log entry %0d read %0.1f clk_smp cycles after an epoch end of lane %0d reads %016h, expected %016h",
                       address, offset, lane, {high, low}, entries[address]));
      end
      wait_bursts_done();
      pointer = (pointer + 1) % LOG_WORDS;
    end
    drain_outputs(200);
  endtask

  // EPOCH WITH HELD ESTIMATES

  function automatic void set_scratch_sample(input int n, input longint value);
    logic [47:0] word;
    word = stream_word[SCRATCH][n / 4];
    word[12 * (n % 4) +: 12] = 12'(value);
    stream_word[SCRATCH][n / 4] = word;
  endfunction

  // The tone is sampled at the held skews, so the correction turns it back into the tone. Rounding of the
  // jitter error hides a fault in the last bit of a pair sum, so at every thirteenth word the samples next to
  // the rotated one are moved by a few LSB until the interpolator's sum lies exactly on a rounding step, with
  // an odd pair sum. The samples five away are the next words' rotated samples and stay as they are.
  // Scratch word m + 1 is table word m, whose rotation is (m - 3) mod 4.
  localparam int TABLE_WORDS = (1 << 8) + 6;

  task automatic build_table(input int c, output int hits, output int odd_pairs [5]);
    int          n;
    longint      value;
    longint      slope;
    longint      around [17];
    longint      sample [17];
    longint      estimate [17];
    longint      fine [11];
    longint      sum;
    bit          found;
    logic [4:0]  odd;
    logic [47:0] word;
    stream_size[SCRATCH] = 0;
    stream_push(SCRATCH, '0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      model_estimate[SCRATCH][k] = model_estimate[c][k];
    end
    for (int m = 0; m < TABLE_WORDS; m++) begin
      for (int k = 0; k < 4; k++) begin
        random_state[c] = random_state[c] ^ (random_state[c] << 13);
        random_state[c] = random_state[c] ^ (random_state[c] >> 17);
        random_state[c] = random_state[c] ^ (random_state[c] << 5);
        value = int'(tone_amplitude[c] * $sin(tone_step[c] * (4 * m + k + model_estimate[c][k] / 32768.0)));
        value += int'(random_state[c] % 32'(2 * tone_noise[c][k] + 1)) - tone_noise[c][k];
        word[12 * k +: 12] = 12'(value);
      end
      stream_push(SCRATCH, word, 1'b1);
    end
    stream_push(SCRATCH, '0, 1'b0);

    hits = 0;
    odd_pairs = '{default: 0};
    for (int target = 0; 9 + 13 * target <= TABLE_WORDS - 13; target++) begin
      n = 4 * (10 + 13 * target) + (6 + 13 * target) % 4;
      for (int i = -8; i <= 8; i++) begin
        around[i + 8] = stream_sample(SCRATCH, n + i);
        sample[i + 8] = around[i + 8];
      end
      for (int i = 3; i <= 13; i++) begin
        estimate[i] = model_estimate[c][(n + i) & 3];
      end
      found = 1'b0;
      sample[8] = around[8] + 3;
      for (int plus_two = -2; plus_two <= 2 && !found; plus_two++) begin
        sample[10] = around[10] + plus_two;
        for (int plus_one = -8; plus_one <= 8 && !found; plus_one++) begin
          sample[9] = around[9] + plus_one;
          for (int minus_one = -8; minus_one <= 8 && !found; minus_one++) begin
            sample[7] = around[7] + minus_one;
            for (int minus_two = -2; minus_two <= 2 && !found; minus_two++) begin
              sample[6] = around[6] + minus_two;

              // jitter samples n - 5 to n + 5, as model_corrected forms them
              for (int i = 3; i <= 13; i++) begin
                slope = (1024 + 3162 * (sample[i + 1] - sample[i - 1]) - 689 * (sample[i + 2] - sample[i - 2]) +
                         89 * (sample[i + 3] - sample[i - 3])) >>> 11;
                value = ((sample[i] <<< 16) - estimate[i] * slope + 2048) >>> 12;
                fine[i - 3] = (value > 32767) ? 32767 : ((value < -32768) ? -32768 : value);
              end
              sum = (fine[5] <<< 16) + 2048;
              for (int i = 1; i <= 5; i++) begin
                sum -= jitter_tap[i - 1] * (fine[5 + i] + fine[5 - i]);
                odd[i - 1] = fine[5 + i][0] ^ fine[5 - i][0];
              end
              found = (sum[11:0] == 12'd0) && (odd != 5'b0);
            end
          end
        end
      end
      if (found) begin
        hits++;
        for (int i = 0; i < 5; i++) begin
          odd_pairs[i] += odd[i];
        end
        for (int d = -2; d <= 2; d++) begin
          set_scratch_sample(n + d, sample[d + 8]);
        end
      end
    end
    table_word[c].delete();
    for (int m = 0; m < TABLE_WORDS; m++) begin
      table_word[c].push_back(stream_word[SCRATCH][m + 1]);
    end
  endtask

  task automatic held_estimate_table(input int c, output int hits, output int odd_pairs [5]);
    random_state[c] = 32'h3c6e_f372 * 32'(c + 1) + 32'(seed);
    tone_amplitude[c] = 1900.0 - 40.0 * c;
    tone_step[c] = 0.60 - 0.03 * c;
    for (int k = 0; k < 4; k++) begin
      tone_noise[c][k] = 1;
    end
    build_table(c, hits, odd_pairs);
  endtask

  // The zero words left every estimate where the model case put it, and the last epoch end shows them in SKEW.
  task automatic estimate_epoch();
    logic [31:0] data [16];
    int          first [4];
    int          hits [4];
    int          odd_pairs [4][5];
    for (int c = 0; c < 4; c++) begin
      snapshot(c + 1);
      read_block(c + 1, ADDR_SKEW, 5, data);
      for (int k = 0; k < 4; k++) begin
        model_estimate[c][k] = int'($signed(data[k]));
      end
      epoch_base[c] = int'(data[4]);
    end
    set_config_all(config_word(1'b1, 12, 8));
    for (int c = 0; c < 4; c++) begin
      held_estimate_table(c, hits[c], odd_pairs[c]);
    end
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_TABLE;
      source_index[c] = 0;
      expect_model[c] = 1'b1;
      first[c] = stream_size[c];
      start_burst(c, TABLE_WORDS);
    end
    wait_bursts_done();
    drain_outputs(200);
    wait_smp(800);
    for (int c = 0; c < 4; c++) begin
      expect_model[c] = 1'b0;
      run_model(c, first[c], 8);
      check_model_lane(c);
    end
    check_model_figures();
    for (int c = 0; c < 4; c++) begin
      $display("lane %0d: %0d jitter sums on a rounding step, odd pair sums of taps 1 to 5: %0d %0d %0d %0d %0d", c,
               hits[c], odd_pairs[c][0], odd_pairs[c][1], odd_pairs[c][2], odd_pairs[c][3], odd_pairs[c][4]);
    end
  endtask

  // CAPTURE AND LOG RUN

  task automatic run_capture();
    int          steps [4];
    int          addresses [8];
    int          edge_capture;
    real         capture_ns;
    real         ready_ns;
    logic [63:0] word;
    logic [63:0] want;
    logic [31:0] data;
    int          total;
    int          entry;
    int          lane;
    int          epoch;
    logic [63:0] log_entries [LOG_WORDS];
    steps = '{1, -1, 2, -2};
    addresses = '{0, 1, 2, 85, 128, 200, 254, 255};
    start_up();

    // ramps with slope twice the step and zero loop error
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_RAMP;
      ramp_step[c] = steps[c];
      ramp_start[c] = steps[c] > 0 ? -1900 : 1900;
      source_index[c] = 0;
      start_burst(c, 460);
    end
    wait_smp(40);
    ring_write_ok(NODE_TOP, ADDR_CAPTURE, 32'hF, edge_capture);
    capture_ns = ring_edge_ns[edge_capture % 256];

    // readback during the capture
    readback(4, 100, 1'b0, word, ready_ns);
    if (ready_ns < capture_ns + CAPTURE_WORDS * smp_period_ns) begin
      fail($sformatf("readback ready %0.1f ns after the capture started, before its %0d clocks", ready_ns - capture_ns,
                     CAPTURE_WORDS));
    end
    if (ready_ns > capture_ns + (CAPTURE_WORDS + 40) * smp_period_ns + (READY_EDGES + 8) * ring_period_ns) begin
      fail($sformatf("readback ready only %0.1f ns after the capture started", ready_ns - capture_ns));
    end
    want = {4{16'(2 * steps[0])}};
    if (word !== want) begin
      fail($sformatf("slope word 100 of lane 0 reads %016h, expected %016h", word, want));
    end
    wait_bursts_done();
    drain_outputs(200);
    write_ok(NODE_TOP, ADDR_RUN, 32'h0);
    expect_read(NODE_TOP, ADDR_CAPTURE, 32'hF, "CAPTURE after a start");

    // every history buffer
    for (int select = 0; select < 8; select++) begin
      for (int a = 0; a < 8; a++) begin
        readback(select, addresses[a], 1'b1, word, ready_ns);
        want = (select < 4) ? 64'h0 : {4{16'(2 * steps[select - 4])}};
        if (word !== want) begin
          fail($sformatf("readback select %0d word %0d reads %016h, expected %016h", select, addresses[a], word, want));
        end
      end
      for (int a = 0; a < 256; a++) begin
        hist_word[select][a] = (select < 4) ? 64'h0 : {4{16'(2 * steps[select - 4])}};
        hist_known[select][a] = 1'b1;
      end
    end

    // one epoch per lane on the ramp
    snapshot(NODE_TOP);
    read_ok(NODE_TOP, ADDR_CAPTURE_STATUS, data);
    if (data !== 32'h0000_0400) begin
      fail($sformatf("CAPTURE_STATUS reads %08h after one epoch of four lanes, expected 00000400", data));
    end
    for (int a = 0; a < 4; a++) begin
      readback(8, a, 1'b1, word, ready_ns);
      if (word !== 64'h0) begin
        fail($sformatf("log entry %0d reads %016h after a ramp, expected 0", a, word));
      end
    end

    // random words, two lanes at a time
    capture_random(4'b0110, config_word(1'b1, 12, 8));
    capture_random(4'b1001, config_word(1'b1, 12, 8));

    // two paused lanes, whose clocks only the capture keeps running
    write_ok(NODE_TOP, ADDR_CAPTURE, 32'h5);
    wait_smp(CAPTURE_WORDS + 40);
    snapshot(NODE_TOP);
    read_ok(NODE_TOP, ADDR_CAPTURE_STATUS, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("capture of paused lanes 0 and 2 still busy %0d clocks after its start", CAPTURE_WORDS + 40));
    end
    for (int select = 0; select < 8; select += 2) begin
      hist_known[select] = '{default: 1'b0};
    end

    // model case that wraps the log
    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
    wait_node_idle(NODE_TOP);
    load_case("workload");
    feed_case(1'b0, 0, 0, injected_none);
    total = 0;
    for (int c = 0; c < 4; c++) begin
      total += case_epochs[c];
      if (case_epochs[c] != case_epochs[0]) begin
        fail("the log run needs equal epoch counts in all lanes");
      end
    end
    if (total <= LOG_WORDS) begin
      fail($sformatf("the case ends %0d epochs in all, too few to wrap the log", total));
    end
    snapshot(NODE_TOP);
    read_ok(NODE_TOP, ADDR_CAPTURE_STATUS, data);
    if (data !== {17'b0, 7'(total % LOG_WORDS), 8'h00}) begin
      fail($sformatf("CAPTURE_STATUS reads %08h after %0d log words", data, total));
    end
    for (int i = 0; i < LOG_WORDS; i++) begin
      entry = i + LOG_WORDS * ((total - 1 - i) / LOG_WORDS);
      lane = entry % 4;
      epoch = entry / 4;
      readback(8, i, 1'b1, word, ready_ns);
      want = epoch_skews(lane, epoch);
      if (word !== want) begin
        fail($sformatf("log entry %0d (lane %0d, epoch %0d) reads %016h, model %016h", i, lane, epoch + 1, word, want));
      end
      log_entries[i] = want;
    end
    log_sweep(log_entries, total % LOG_WORDS);
    estimate_epoch();
  endtask

  // JITTER AND CONVERGENCE RUNS

  task automatic run_jitter();
    start_up();
    load_case(case_name);
    feed_case(1'b1, 0, 0, injected_none);
    if (case_name == "blips") run_steps();
  endtask

  // Injected skews of the workload case, in units of 2^-15 of the 235.294 ps sample period. From the second
  // epoch on every estimate must lie within 26 units (0.19 ps) of them.
  task automatic run_converge();
    int injected [4][4];
    real skew_ps [4][4];
    skew_ps = '{'{5.0, -3.0, -1.0, -1.0}, '{-2.0, 4.0, -3.0, 1.0}, '{1.5, 1.5, -1.5, -1.5}, '{-6.0, 2.0, 2.0, 2.0}};
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        injected[c][k] = $rtoi(skew_ps[c][k] * 32768.0 / 235.294 + (skew_ps[c][k] > 0.0 ? 0.5 : -0.5));
      end
    end
    start_up();
    load_case("workload");
    feed_case(1'b1, 2, 26, injected);
  endtask

  // STEPS CASE

  // The steps case runs after the blips case, from a new rst_smp. In its first epoch sub-ADCs 0 and 3 of every
  // lane get saturated figures and sub-ADCs 1 and 2 do not, and the divider samples each figure while the one
  // before it is dividing. Those figures are read while the second epoch runs, when all sixteen registers must
  // still hold the first epoch's. The later epochs take every skew accumulator of every lane exactly to both
  // bounds, and most landings and refused updates show only in the estimates held at one epoch end, so all of
  // them are read back from the estimate log. The lanes share their valid words and end every epoch together.
  // Snapshots started from case clock 540 to 660 found all sixteen tags at 1, so the middle is taken.
  localparam int STEPS_FIGURES_CLOCK = 600;

  task automatic run_steps();
    logic [31:0] data [16];
    logic [63:0] word;
    logic [63:0] want;
    real         ready_ns;
    int          total;
    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
    wait_node_idle(NODE_TOP);
    load_case("steps");
    fork
      feed_case(1'b0, 0, 0, injected_none);
      begin
        wait (case_running);
        wait (source_index[0] >= STEPS_FIGURES_CLOCK);
        check_jitter_snapshot(1'b0);
        read_block(NODE_TOP, ADDR_JITTER, 16, data);
        for (int i = 0; i < 16; i++) begin
          if (data[i][23:16] !== 8'd1) begin
            fail($sformatf("JITTER%0d has tag %0d at case clock %0d, expected the first epoch's", i, data[i][23:16],
                           STEPS_FIGURES_CLOCK));
          end
        end
      end
    join

    // estimates held at every epoch end
    total = 4 * case_epochs[0];
    for (int c = 1; c < 4; c++) begin
      if (case_epochs[c] != case_epochs[0]) begin
        fail("the steps case needs equal epoch counts in all lanes");
      end
    end
    if (total > LOG_WORDS) begin
      fail($sformatf("the steps case ends %0d epochs in all, more than the log holds", total));
      total = LOG_WORDS;
    end
    snapshot(NODE_TOP);
    read_ok(NODE_TOP, ADDR_CAPTURE_STATUS, data[0]);
    if (data[0] !== {17'b0, 7'(total), 8'h00}) begin
      fail($sformatf("CAPTURE_STATUS reads %08h after the steps case, expected %0d log words", data[0], total));
    end
    for (int i = 0; i < total; i++) begin
      readback(8, i, 1'b1, word, ready_ns);
      want = epoch_skews(i % 4, i / 4);
      for (int k = 0; k < 4; k++) begin
        if (word[16 * k +: 16] !== want[16 * k +: 16]) begin
          fail($sformatf("lane %0d epoch %0d SKEW%0d in the log reads %04h, model %04h", i % 4, i / 4 + 1, k,
                         word[16 * k +: 16], want[16 * k +: 16]));
        end
      end
    end
    $display("steps case: %0d log entries read", total);
  endtask

  // LOOP RUN

  // Lanes 0 and 2 get ramp segments of 30 words, 30 LSB a sample, with one idle clock between segments. No
  // word near a segment end counts, so every counted word has zero loop error and the estimates stay exactly
  // zero. In segment 13 one sample of sub-ADC 1 is raised by 91 LSB. Its error then moves the estimate by
  // about 2,100 units and the output by about 2 LSB at the largest legal mu, while the smaller terms from its
  // neighbours stay below half an LSB. Lane 0 runs on, and lane 2 is woken for that segment after a pause.
  localparam int LOOP_SEGMENTS   = 16;
  localparam int LOOP_WORDS      = 30;
  localparam int LOOP_SEGMENT    = 13;

  int loop_clocks [4] = '{default: -1};

  task automatic loop_segments(input int c, input int word, input int pause_clocks);
    for (int segment = 0; segment < LOOP_SEGMENTS; segment++) begin
      if (segment == LOOP_SEGMENT) begin
        repeat (pause_clocks) @(posedge clk_smp);
      end
      source_index[c] = 0;
      perturb_word[c] = (segment == LOOP_SEGMENT) ? word : -1;
      start_burst(c, LOOP_WORDS);
      while (burst_left[c] != 0) begin
        @(posedge clk_smp);
      end
      @(posedge clk_smp);
    end
  endtask

  task automatic measure_loop(input int c, output int clocks);
    int edge_first;
    int persist;
    clocks = -1;
    edge_first = -1;
    for (int i = 0; i < departure_edge[c].size(); i++) begin
      if (departure_input_edge[c][i] < perturb_edge[c]) begin
        fail($sformatf("lane %0d output from port edge %0d departs before the changed sample", c,
                       departure_input_edge[c][i]));
      end else if (departure_sub[c][i] == perturb_sub[c] && edge_first < 0) begin
        edge_first = departure_edge[c][i];
      end
    end
    if (edge_first < 0) begin
      fail($sformatf("lane %0d: the changed sample never reached the output of its sub-ADC", c));
      return;
    end
    persist = 0;
    for (int i = 0; i < departure_edge[c].size(); i++) begin
      if (departure_sub[c][i] == perturb_sub[c] && departure_edge[c][i] > edge_first &&
          departure_edge[c][i] <= edge_first + 3) begin
        persist++;
      end
    end
    clocks = edge_first - perturb_edge[c] + 1;
    $display("lane %0d: sample taken at port edge %0d, its sub-ADC's output departs at edge %0d, loop %0d clocks",
             c, perturb_edge[c], edge_first, clocks);
    if (persist < 3) begin
      fail($sformatf("lane %0d: the departure at edge %0d does not persist", c, edge_first));
    end
  endtask

  task automatic run_loop();
    int worst;
    start_up();
    set_config(0, config_word(1'b0, 8, 8));
    set_config(2, config_word(1'b0, 8, 8));
    wait_node_idle(1);
    wait_node_idle(3);
    for (int c = 0; c < 4; c += 2) begin
      source_kind[c] = SOURCE_RAMP;
      ramp_start[c] = -1800;
      ramp_step[c] = 30;
      perturb_sub[c] = 1;
      perturb_amount[c] = 91;
      out_mode[c] = OUT_LOOP;
    end
    fork
      loop_segments(0, 10, 0);
      loop_segments(2, 4, 400);
    join
    drain_outputs(200);
    measure_loop(0, loop_clocks[0]);
    measure_loop(2, loop_clocks[2]);
    worst = loop_clocks[0] > loop_clocks[2] ? loop_clocks[0] : loop_clocks[2];
    if (loop_clocks[0] < 0 || loop_clocks[2] < 0) begin
      worst = 99;
    end
    $display("output latency %0d clocks from the pins", latency_max[0]);
    $display("FIGURE loop_clocks %0d", worst);
    if (worst > LOOP_LIMIT) begin
      fail($sformatf("loop of %0d clocks, the limit is %0d", worst, LOOP_LIMIT));
    end
  endtask

  // BYPASS

  function automatic logic [31:0] bypass_config(input bit bypass, input bit freeze, input int mu_shift,
                                                input int epoch_log2);
    return config_word(freeze, mu_shift, epoch_log2) | (bypass ? CONFIG_BYPASS : 32'h0);
  endfunction

  function automatic bit follows(input string host);
    if (test_name != host) begin
      fail($sformatf("follow-on run %s needs +test=%s, not %s", then_name, host, test_name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // The stream arrays drop words silently once full, and the model would then read zeros.
  task automatic check_streams();
    for (int c = 0; c < 4; c++) begin
      if (stream_size[c] >= STREAM_WORDS) begin
        fail($sformatf("lane %0d took more words since rst_smp than the bench's stream holds", c));
      end
    end
  endtask

  // SWITCHES IN TRAFFIC

  real switch_ns [4][$];     // answer edge A of each CONFIG write
  int  switch_to [4][$];     // WORD_CORRECTED or WORD_RAW
  int  setting_before [4];
  int  switch_edges [2] = '{0, 0};  // first new word at edge 5, at edge 6

  // A coincident clk_smp edge is not counted, so edges within 0.5 ps of A are taken as before it.
  function automatic int edges_after(input real answer_ns, input int edge_index);
    int count;
    count = 0;
    while (count < BYPASS_LAST_EDGE + 2 && smp_edge_ns[(edge_index - count) % SMP_HISTORY] > answer_ns + 0.0005) begin
      count++;
    end
    return count;
  endfunction

  function automatic string kind_text(input int kind);
    case (kind)
      WORD_CORRECTED: return "corrected";
      WORD_RAW: return "raw";
      WORD_BOTH: return "corrected or raw";
      default: return "neither";
    endcase
  endfunction

  // Up to edge 4 after A every word has the old setting, from edge 6 on the new one, and edge 5 may have either.
  // Each switch must show an unambiguous word at edges 4 and 6, or the traffic did not test it.
  task automatic judge_switches(input string what);
    int  allowed;
    int  count;
    int  last;
    int  kind;
    int  edge_index;
    bit  seen_old [$];
    bit  seen_new [$];
    int  first_new [$];
    for (int c = 0; c < 4; c++) begin
      seen_old.delete();
      seen_new.delete();
      first_new.delete();
      for (int i = 0; i < switch_ns[c].size(); i++) begin
        seen_old.push_back(1'b0);
        seen_new.push_back(1'b0);
        first_new.push_back(BYPASS_LAST_EDGE + 1);
      end
      for (int w = 0; w < either_edge[c].size(); w++) begin
        edge_index = either_edge[c][w];
        kind = either_kind[c][w];
        allowed = setting_before[c];
        last = -1;
        for (int i = 0; i < switch_ns[c].size(); i++) begin
          count = edges_after(switch_ns[c][i], edge_index);
          if (count > 0) begin
            last = i;
          end
          if (count >= BYPASS_LAST_EDGE) begin
            allowed = switch_to[c][i];
          end else if (count == BYPASS_FIRST_EDGE) begin
            allowed |= switch_to[c][i];
          end
          if (count == BYPASS_FIRST_EDGE - 1 && kind != WORD_BOTH) begin
            seen_old[i] = 1'b1;
          end
          if (count == BYPASS_LAST_EDGE && kind != WORD_BOTH) begin
            seen_new[i] = 1'b1;
          end
          if (count >= BYPASS_FIRST_EDGE && count <= BYPASS_LAST_EDGE && kind == switch_to[c][i] &&
              count < first_new[i]) begin
            first_new[i] = count;
          end
        end
        if ((kind & allowed) == 0) begin
          fail($sformatf("%s: lane %0d word at clk_smp edge %0d after the OK of write %0d is %s, expected %s", what, c,
                         last < 0 ? 0 : edges_after(switch_ns[c][last], edge_index), last, kind_text(kind),
                         kind_text(allowed)));
        end
      end
      for (int i = 0; i < switch_ns[c].size(); i++) begin
        if (first_new[i] <= BYPASS_LAST_EDGE) begin
          switch_edges[first_new[i] - BYPASS_FIRST_EDGE]++;
        end
        if (!seen_old[i] || !seen_new[i]) begin
          fail($sformatf("%s: lane %0d write %0d shows no clear word at edge %0d or %0d after its OK", what, c, i,
                         BYPASS_FIRST_EDGE - 1, BYPASS_LAST_EDGE));
        end
      end
    end
  endtask

  task automatic start_sorting();
    for (int c = 0; c < 4; c++) begin
      out_mode[c] = OUT_EITHER;
      either_edge[c].delete();
      either_kind[c].delete();
      switch_ns[c].delete();
      switch_to[c].delete();
      setting_before[c] = config_now[c][1] ? WORD_RAW : WORD_CORRECTED;
    end
  endtask

  task automatic stop_sorting(input string what);
    judge_switches(what);
    for (int c = 0; c < 4; c++) begin
      out_mode[c] = OUT_CHECK;
    end
  endtask

  // All four lanes are written in one ring pass, and each answer edge is kept for its lane.
  task automatic write_all_lanes(input logic [31:0] value [4]);
    int          tickets [4];
    logic [2:0]  status;
    logic [31:0] data;
    for (int c = 0; c < 4; c++) begin
      tickets[c] = ring_post(CMD_WRITE, c + 1, ADDR_CONFIG, value[c]);
    end
    for (int c = 0; c < 4; c++) begin
      ring_wait(tickets[c], status, data);
      if (status != STATUS_OK) begin
        fail($sformatf("CONFIG write %08h to idle lane %0d answered %0d", value[c], c, status));
        continue;
      end
      config_now[c] = value[c];
      switch_ns[c].push_back(ring_edge_ns[answer_edge(tickets[c], c + 1) % 256]);
      switch_to[c].push_back(value[c][1] ? WORD_RAW : WORD_CORRECTED);
    end
  endtask

  // The caller sets the sources and expect_model, so that the corrected words are known.
  task automatic toggle_in_traffic(input int rounds);
    logic [31:0] value [4];
    start_sorting();
    for (int c = 0; c < 4; c++) begin
      start_burst(c, -1);
    end
    wait_smp(40);
    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < 4; c++) begin
        value[c] = config_now[c] ^ CONFIG_BYPASS;
      end
      write_all_lanes(value);
      wait_smp(100 + (round * 29) % 41);
    end
    for (int c = 0; c < 4; c++) begin
      burst_left[c] = 0;
    end
    drain_outputs(200);
    stop_sorting($sformatf("bypass toggled %0d times in traffic", rounds));
    $display("bypass switches: first new word at clk_smp edge 5 after A %0d times, at edge 6 %0d times",
             switch_edges[0], switch_edges[1]);
  endtask

  // Traffic whose every word must leave raw, with the corrected words known and different.
  task automatic expect_raw_traffic(input int words, input string what);
    int clear_words;
    start_sorting();
    for (int c = 0; c < 4; c++) begin
      if (setting_before[c] != WORD_RAW) begin
        fail($sformatf("%s: lane %0d has bypass clear", what, c));
      end
      start_burst(c, words);
    end
    wait_bursts_done();
    drain_outputs(200);
    clear_words = 0;
    for (int c = 0; c < 4; c++) begin
      foreach (either_kind[c][w]) begin
        clear_words += (either_kind[c][w] == WORD_RAW);
      end
    end
    stop_sorting(what);
    $display("%s: %0d words raw where the corrected word differs", what, clear_words);
    if (clear_words == 0) begin
      fail($sformatf("%s: no word tells raw from corrected", what));
    end
  endtask

  // EPOCH WITH BYPASS

  task automatic read_epoch_results(output logic [31:0] sums [4][16], output logic [31:0] figures [16]);
    logic [31:0] data [16];
    for (int c = 0; c < 4; c++) begin
      snapshot(c + 1);
      read_block(c + 1, ADDR_GRADIENT, 16, data);
      sums[c] = data;
    end
    snapshot(NODE_TOP);
    read_block(NODE_TOP, ADDR_JITTER, 16, figures);
  endtask

  // The held-estimate table is fed again with bypass set, to lanes whose epoch count stands at an epoch end.
  // Sums and figures must equal those of the epoch with bypass clear, and the tags must be one higher. The sums
  // do not change across the snapshot, so they are read plainly and not watched as check_model_lane does.
  task automatic bypass_epoch();
    logic [31:0] sums_clear [4][16];
    logic [31:0] figures_clear [16];
    logic [31:0] sums_bypass [4][16];
    logic [31:0] figures_bypass [16];
    logic [31:0] data [16];
    int          first [4];
    int          hits [4];
    int          odd_pairs [4][5];
    read_epoch_results(sums_clear, figures_clear);
    for (int c = 0; c < 4; c++) begin
      read_block(c + 1, ADDR_SKEW, 5, data);
      for (int k = 0; k < 4; k++) begin
        if (data[k] !== 32'(model_estimate[c][k])) begin
          fail($sformatf("frozen lane %0d SKEW%0d reads %08h before the bypass epoch, expected %08h", c, k, data[k],
                         32'(model_estimate[c][k])));
        end
      end
      epoch_base[c] = int'(data[4]);
      config_now[c] = bypass_config(1'b1, 1'b1, 12, 8);
    end
    set_config_all(bypass_config(1'b1, 1'b1, 12, 8));
    for (int c = 0; c < 4; c++) begin
      held_estimate_table(c, hits[c], odd_pairs[c]);
      source_kind[c] = SOURCE_TABLE;
      source_index[c] = 0;
      expect_model[c] = 1'b0;
      first[c] = stream_size[c];
      start_burst(c, TABLE_WORDS);
    end
    wait_bursts_done();
    drain_outputs(200);
    wait_smp(800);
    for (int c = 0; c < 4; c++) begin
      run_model(c, first[c], 8);
    end
    check_model_figures();
    read_epoch_results(sums_bypass, figures_bypass);
    for (int c = 0; c < 4; c++) begin
      read_block(c + 1, ADDR_SKEW, 5, data);
      for (int k = 0; k < 4; k++) begin
        if (data[k] !== 32'(model_estimate[c][k])) begin
          fail($sformatf("frozen lane %0d SKEW%0d reads %08h after the bypass epoch, expected %08h", c, k, data[k],
                         32'(model_estimate[c][k])));
        end
        if ({sums_bypass[c][2 * k + 1], sums_bypass[c][2 * k]} !== 64'(model_gradient[c][0][k]) ||
            {sums_bypass[c][2 * k + 9], sums_bypass[c][2 * k + 8]} !== 64'(model_power[c][0][k])) begin
          fail($sformatf("lane %0d sums of sub-ADC %0d after the bypass epoch differ from the model", c, k));
        end
      end
      if (model_epochs[c] != 1 || int'(data[4]) != epoch_base[c] + 1) begin
        fail($sformatf("lane %0d EPOCH reads %0d after the bypass epoch, expected %0d (%0d modeled)", c, data[4],
                       epoch_base[c] + 1, model_epochs[c]));
      end
      for (int j = 0; j < 16; j++) begin
        if (sums_bypass[c][j] !== sums_clear[c][j]) begin
          fail($sformatf("lane %0d epoch sum word %0d reads %08h with bypass, %08h without", c, j, sums_bypass[c][j],
                         sums_clear[c][j]));
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (figures_bypass[i][15:0] !== figures_clear[i][15:0] ||
          figures_bypass[i][23:16] !== figures_clear[i][23:16] + 8'd1) begin
        fail($sformatf("JITTER%0d reads %08h after the bypass epoch, %08h after the same epoch without", i,
                       figures_bypass[i], figures_clear[i]));
      end
    end
  endtask

  // FULL RANGE

  // Each lane takes every 12-bit value once, in an order with large slopes, and then words at both ends of the
  // range in every field.
  task automatic bypass_full_range();
    int          factor [4];
    logic [47:0] word;
    factor = '{1031, 1033, 1039, 1049};
    for (int c = 0; c < 4; c++) begin
      table_word[c].delete();
      for (int m = 0; m < 1024; m++) begin
        for (int k = 0; k < 4; k++) begin
          word[12 * k +: 12] = 12'(((4 * m + k) * factor[c]) % 4096 - 2048);
        end
        table_word[c].push_back(word);
      end
      table_word[c].push_back({4{12'h800}});
      table_word[c].push_back({4{12'h7FF}});
      table_word[c].push_back({12'h800, 12'h7FF, 12'h800, 12'h7FF});
      table_word[c].push_back({12'h7FF, 12'h800, 12'h7FF, 12'h800});
      source_kind[c] = SOURCE_TABLE;
      source_index[c] = 0;
      expect_model[c] = 1'b1;
    end
    expect_raw_traffic(table_word[0].size(), "full range with bypass");
  endtask

  // FOLLOW-ON RUNS

  // After the capture run the lanes are frozen with estimates that the bench knows, so the corrected words are
  // known and differ from the raw ones.
  task automatic run_bypass_traffic();
    logic [31:0] value [4];
    bypass_epoch();

    // set and cleared in traffic
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_RANDOM;
      random_state[c] = 32'hbb67_ae85 * 32'(c + 1) + 32'(seed);
      expect_model[c] = 1'b1;
    end
    toggle_in_traffic(4);
    bypass_full_range();

    // refused writes leave bypass set
    for (int c = 0; c < 4; c++) begin
      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, config_word(1'b1, 7, 8), STATUS_ERROR, "mu shift 7, bypass clear");
      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, bypass_config(1'b1, 1'b0, 12, 17), STATUS_ERROR,
                    "epoch length 2^17, bypass set");
      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after refused writes with bypass set");
      source_kind[c] = SOURCE_RANDOM;
    end
    expect_raw_traffic(200, "traffic after refused CONFIG writes");

    // captures with bypass clear and set
    for (int c = 0; c < 4; c++) begin
      expect_model[c] = 1'b1;
      config_now[c] = config_word(1'b1, 12, 8);
    end
    capture_random(4'b0110, config_word(1'b1, 12, 8));
    for (int c = 0; c < 4; c++) begin
      expect_model[c] = 1'b0;
      config_now[c] = bypass_config(1'b1, 1'b1, 12, 8);
    end
    capture_random(4'b0110, bypass_config(1'b1, 1'b1, 12, 8));
    capture_random(4'b1001, bypass_config(1'b1, 1'b1, 12, 8));

    // rst_ring alone keeps bypass
    access_at_reset_end(KIND_RING, 1'b0, 1'b1);
    for (int c = 0; c < 4; c++) begin
      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after rst_ring alone");
      source_kind[c] = SOURCE_RANDOM;
      expect_model[c] = 1'b1;
    end
    expect_raw_traffic(200, "traffic after rst_ring alone");
    for (int c = 0; c < 4; c++) begin
      expect_model[c] = 1'b0;
    end
    check_streams();
  endtask

  // rst_smp clears bypass and rst_ring keeps it. Lane 0 gets reads and writes in the clk_ring cycles around the end
  // of each reset, and every lane's CONFIG is read after the reload.
  task automatic run_bypass_resets();
    for (int kind = KIND_RING; kind <= KIND_SMP; kind++) begin
      for (int write_first = 0; write_first < 2; write_first++) begin
        for (int c = 0; c < 4; c++) begin
          write_ok(c + 1, ADDR_CONFIG, bypass_config(1'b1, c % 2 == 0, 8 + (c + kind + write_first) % 8, 8 + c));
          config_now[c] = bypass_config(1'b1, c % 2 == 0, 8 + (c + kind + write_first) % 8, 8 + c);
        end
        for (int c = 0; c < 4; c++) begin
          wait_node_idle(c + 1);
          expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG with bypass before a reset");
        end
        access_at_reset_end(kind, write_first, 1'b1);
        for (int c = 1; c < 4; c++) begin
          expect_read(c + 1, ADDR_CONFIG, config_now[c], kind == KIND_RING ? "CONFIG after rst_ring alone" :
                      "CONFIG after rst_smp alone");
        end
      end
    end

    // writes with bypass cut by rst_smp
    for (int delay = 4; delay <= 20; delay += 4) begin
      write_ok(1, ADDR_CONFIG, bypass_config(1'b1, 1'b1, 12, 8));
      config_now[0] = bypass_config(1'b1, 1'b1, 12, 8);
      smp_reset_across_write(delay, 1'b0, 1'b1);
    end
  endtask

  // CONFIG holds bit 1 as written beside every other field, unused bits stay 0, and refused writes change nothing.
  task automatic run_bypass_config();
    logic [31:0] value;
    pulse_resets(1'b1, 1'b1, RST_RING_MIN_NS);
    for (int node = 0; node < 5; node++) begin
      wait_node_idle(node);
    end
    for (int c = 0; c < 4; c++) begin
      expect_read(c + 1, ADDR_CONFIG, CONFIG_RESET, "CONFIG after both resets");
      config_now[c] = CONFIG_RESET;
    end

    for (int c = 0; c < 4; c++) begin
      for (int setting = 0; setting < 4; setting++) begin
        value = bypass_config(setting != 1 && setting != 2, setting != 0 && setting != 2, 8 + (c + setting) % 8,
                              8 + (3 * c + setting) % 9);
        write_then_read_copies(c + 1, ADDR_CONFIG, config_now[c], value);
        config_now[c] = value;
        wait_node_idle(c + 1);
      end
      write_ok(c + 1, ADDR_CONFIG, config_now[c] | 32'hFFFF_E00C);
      wait_node_idle(c + 1);
      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after a write with every unused bit set");
      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, config_word(1'b0, 7, 8), STATUS_ERROR, "mu shift 7, bypass clear");
      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, bypass_config(1'b1, 1'b0, 12, 7), STATUS_ERROR,
                    "epoch length 2^7, bypass set");
      expect_status(CMD_WRITE, c + 1, ADDR_CONFIG, config_word(1'b1, 15, 17), STATUS_ERROR,
                    "epoch length 2^17, bypass clear");
      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after refused writes with bypass set");
    end

    // writes that meet, and rst_ring within a handshake
    two_writes(2, ADDR_CONFIG, ADDR_CONFIG, bypass_config(1'b0, 1'b1, 9, 9), bypass_config(1'b1, 1'b1, 10, 10), 1);
    config_now[1] = bypass_config(1'b0, 1'b1, 9, 9);
    for (int d = 0; d < 8; d++) begin
      ring_reset_in_handshake(1 + d % 4, d, config_now[d % 4] ^ CONFIG_BYPASS, bypass_config(d % 2 == 0, 1'b1, 8, 8));
    end
  endtask

  // Freeze and bypass written together in the middle of a model case: corrected words up to the stated edge, raw
  // ones from it. The estimates then stay where they were, and clearing bypass in traffic brings back words
  // corrected with them.
  localparam int FREEZE_CASE_CLOCKS = 1200;
  localparam int FREEZE_WRITE_CLOCK = 900;

  task automatic run_bypass_freeze();
    logic [31:0] value [4];
    logic [31:0] data [16];
    int          taken;
    int          epoch_held [4];
    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
    wait_node_idle(NODE_TOP);
    load_case("workload");
    set_config_all(config_word(1'b0, 8, 8));
    expect_case_outputs();
    for (int c = 0; c < 4; c++) begin
      config_now[c] = config_word(1'b0, 8, 8);
      taken = 0;
      for (int i = 0; i < FREEZE_CASE_CLOCKS; i++) begin
        taken += case_in[i][192 + c];
      end
      while (expected[c].size() > taken) begin
        void'(expected[c].pop_back());
      end
      source_kind[c] = SOURCE_CASE;
      source_index[c] = 0;
      value[c] = bypass_config(1'b1, 1'b1, 8, 8);
    end
    start_sorting();
    for (int c = 0; c < 4; c++) begin
      start_burst(c, FREEZE_CASE_CLOCKS);
    end
    wait (source_index[0] >= FREEZE_WRITE_CLOCK);
    write_all_lanes(value);
    wait_bursts_done();
    drain_outputs(200);
    stop_sorting("freeze and bypass written together in a model case");

    // estimates held over two epoch ends
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SOURCE_RANDOM;
      random_state[c] = 32'h3c6e_f372 * 32'(c + 7) + 32'(seed);
      expect_model[c] = 1'b0;
      start_burst(c, 600);
    end
    wait_bursts_done();
    drain_outputs(200);
    for (int c = 0; c < 4; c++) begin
      snapshot(c + 1);
      read_block(c + 1, ADDR_SKEW, 5, data);
      for (int k = 0; k < 4; k++) begin
        model_estimate[c][k] = int'($signed(data[k]));
      end
      epoch_held[c] = int'(data[4]);
      start_burst(c, 300);
    end
    wait_bursts_done();
    drain_outputs(200);
    for (int c = 0; c < 4; c++) begin
      snapshot(c + 1);
      read_block(c + 1, ADDR_SKEW, 5, data);
      if (int'(data[4]) <= epoch_held[c]) begin
        fail($sformatf("lane %0d ended no epoch in 300 words (EPOCH %0d)", c, data[4]));
      end
      for (int k = 0; k < 4; k++) begin
        if (int'($signed(data[k])) != model_estimate[c][k]) begin
          fail($sformatf("frozen lane %0d with bypass: SKEW%0d went from %0d to %0d", c, k, model_estimate[c][k],
                         int'($signed(data[k]))));
        end
      end
    end

    // bypass cleared in traffic, freeze kept
    for (int c = 0; c < 4; c++) begin
      expect_model[c] = 1'b1;
    end
    toggle_in_traffic(1);
    for (int c = 0; c < 4; c++) begin
      expect_model[c] = 1'b0;
    end
    check_streams();
  endtask

  // CASE WITH BYPASS

  task automatic load_outputs(input string name);
    logic [51:0] output_row;
    for (int i = 0; i < MAX_OUTPUTS; i++) begin
      case_out0[i] = {1'b1, 51'b0};
      case_out1[i] = {1'b1, 51'b0};
      case_out2[i] = {1'b1, 51'b0};
      case_out3[i] = {1'b1, 51'b0};
    end
    $readmemh({case_dir, "/", name, "_out_lane0.hex"}, case_out0);
    $readmemh({case_dir, "/", name, "_out_lane1.hex"}, case_out1);
    $readmemh({case_dir, "/", name, "_out_lane2.hex"}, case_out2);
    $readmemh({case_dir, "/", name, "_out_lane3.hex"}, case_out3);
    for (int c = 0; c < 4; c++) begin
      case_outputs[c] = 0;
      output_row = case_output(c, 0);
      while (case_outputs[c] < MAX_OUTPUTS - 1 && output_row[51] == 1'b0) begin
        case_outputs[c]++;
        output_row = case_output(c, case_outputs[c]);
      end
    end
    $display("outputs %s: %0d %0d %0d %0d", name, case_outputs[0], case_outputs[1], case_outputs[2], case_outputs[3]);
    for (int c = 0; c < 4; c++) begin
      if (case_outputs[c] == 0) begin
        fail($sformatf("no outputs of lane %0d in %s/%s_out_lane%0d.hex", c, case_dir, name, c));
      end
    end
  endtask

  task automatic read_lane_results(output logic [31:0] results [4][21], output logic [31:0] figures [16]);
    logic [31:0] data [16];
    for (int c = 0; c < 4; c++) begin
      snapshot(c + 1);
      read_block(c + 1, ADDR_SKEW, 5, data);
      for (int j = 0; j < 5; j++) begin
        results[c][j] = data[j];
      end
      read_block(c + 1, ADDR_GRADIENT, 16, data);
      for (int j = 0; j < 16; j++) begin
        results[c][5 + j] = data[j];
      end
    end
    snapshot(NODE_TOP);
    read_block(NODE_TOP, ADDR_JITTER, 16, figures);
  endtask

  // Lanes that end an epoch on the same clock are logged in lane order, and the lanes are fed from the same case
  // clock, so the log holds the epoch ends sorted by the case clock of their last counted word.
  task automatic check_case_log();
    int          end_clock [4][$];
    int          count;
    int          next [4];
    int          lane;
    int          total;
    bit          counted;
    logic [63:0] word;
    real         ready_ns;
    total = 0;
    for (int c = 0; c < 4; c++) begin
      count = 0;
      for (int i = 3; i + 3 < case_clocks; i++) begin
        counted = 1'b1;
        for (int d = -3; d <= 3; d++) begin
          counted &= case_in[i + d][192 + c];
        end
        count += counted;
        if (counted && count % 256 == 0) begin
          end_clock[c].push_back(i);
        end
      end
      if (end_clock[c].size() != case_epochs[c]) begin
        fail($sformatf("lane %0d: %0d epoch ends counted in the case, the model has %0d", c, end_clock[c].size(),
                       case_epochs[c]));
      end
      total += end_clock[c].size();
      next[c] = 0;
    end
    if (total > LOG_WORDS) begin
      fail($sformatf("%0d epoch ends do not fit the log", total));
      total = LOG_WORDS;
    end
    for (int i = 0; i < total; i++) begin
      lane = -1;
      for (int c = 0; c < 4; c++) begin
        if (next[c] < end_clock[c].size() && (lane < 0 || end_clock[c][next[c]] < end_clock[lane][next[lane]])) begin
          lane = c;
        end
      end
      readback(8, i, 1'b1, word, ready_ns);
      if (word !== epoch_skews(lane, next[lane])) begin
        fail($sformatf("log entry %0d (lane %0d, epoch %0d) reads %016h with bypass, model %016h", i, lane,
                       next[lane] + 1, word, epoch_skews(lane, next[lane])));
      end
      next[lane]++;
    end
    $display("bypass case: %0d log entries read", total);
  endtask

  // The top reads a lane's figures only after an epoch end, so a figure left over from before a reset shows only
  // at the lane pins, which the figure monitor around this testbench watches. Here the divider has taken every
  // figure, so fig_sel is where the reset leaves it, and no epoch ends after the reset.
  task automatic figure_after_reset();
    logic [31:0] data [16];
    int          figures;
    snapshot(NODE_TOP);
    read_block(NODE_TOP, ADDR_JITTER, 16, data);
    figures = 0;
    for (int i = 0; i < 16; i++) begin
      figures += (data[i][23:16] != 8'h0 && data[i][15:0] != 16'h0);
    end
    if (figures != 16) begin
      fail($sformatf("only %0d of 16 figures are nonzero before the reset", figures));
    end
    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
    for (int c = 0; c < 4; c++) begin
      config_now[c] = CONFIG_RESET;
      source_kind[c] = SOURCE_RANDOM;
      random_state[c] = 32'h510e_527f * 32'(c + 1) + 32'(seed);
      start_burst(c, 100);
    end
    wait_bursts_done();
    drain_outputs(200);
    snapshot(NODE_TOP);
    read_block(NODE_TOP, ADDR_JITTER, 16, data);
    for (int i = 0; i < 16; i++) begin
      if (data[i] !== 32'h0) begin
        fail($sformatf("JITTER%0d reads %08h after rst_smp with no epoch end", i, data[i]));
      end
    end
    for (int c = 0; c < 4; c++) begin
      snapshot(c + 1);
      expect_read(c + 1, ADDR_EPOCH, 32'h0, "EPOCH after rst_smp and 100 words");
    end
  endtask

  // The case of the jitter run again from rst_smp, with bypass set before its first word. Outputs come from the
  // model's bypass vectors, and every estimate, sum and figure must equal those of the run without bypass.
  task automatic run_bypass_case();
    logic [31:0] results_clear [4][21];
    logic [31:0] figures_clear [16];
    logic [31:0] results_bypass [4][21];
    logic [31:0] figures_bypass [16];
    if (case_name != "gaps") begin
      fail($sformatf("no bypass vectors for case %s", case_name));
      return;
    end
    read_lane_results(results_clear, figures_clear);
    pulse_resets(1'b1, 1'b0, RST_SMP_MIN_NS);
    wait_node_idle(NODE_TOP);
    load_case(case_name);
    load_outputs({case_name, "_bypass"});
    case_bypass = 1'b1;
    feed_case(1'b1, 0, 0, injected_none);
    case_bypass = 1'b0;
    for (int c = 0; c < 4; c++) begin
      config_now[c] = bypass_config(1'b1, 1'b0, 8, 8);
      expect_read(c + 1, ADDR_CONFIG, config_now[c], "CONFIG after the case with bypass");
    end
    read_lane_results(results_bypass, figures_bypass);
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 21; j++) begin
        if (results_bypass[c][j] !== results_clear[c][j]) begin
          fail($sformatf("lane %0d status word %0d reads %08h with bypass, %08h without", c, j, results_bypass[c][j],
                         results_clear[c][j]));
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (figures_bypass[i] !== figures_clear[i]) begin
        fail($sformatf("JITTER%0d reads %08h with bypass, %08h without", i, figures_bypass[i], figures_clear[i]));
      end
    end
    check_case_log();
    figure_after_reset();
  endtask

  // MAIN

  // run_done lets a monitor around the testbench give its verdict before this one.
  bit run_done = 1'b0;

  initial begin
    wait (settings_done);
    $display("run %s: clk_smp %0.5f ns, clk_ring %0.3f ns +- %0.3f ns, phase %0.3f ns, seed %0d", test_name,
             smp_period_ns, ring_period_ns, ring_spread_ns, ring_phase_ns, seed);
    case (test_name)
      "workload": run_workload();
      "loop": run_loop();
      "resets": run_resets(op_name == "snapshot");
      "ring": run_ring();
      "pause": run_pause();
      "capture": run_capture();
      "trim": run_trim();
      "jitter": run_jitter();
      "converge": run_converge();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    case (then_name)
      "": ;
      "bypass_config": if (follows("ring")) run_bypass_config();
      "bypass_resets": if (follows("resets")) run_bypass_resets();
      "bypass_traffic": if (follows("capture")) run_bypass_traffic();
      "bypass_case": if (follows("jitter")) run_bypass_case();
      "bypass_freeze": if (follows("converge")) run_bypass_freeze();
      default: fail($sformatf("no follow-on run named %s", then_name));
    endcase
    run_done = 1'b1;
    #(2.0 * smp_period_ns);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
