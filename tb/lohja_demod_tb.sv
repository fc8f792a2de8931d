// Lohja-DEMOD top-level testbench

`timescale 1ns/1ps

module lohja_demod_tb;

  localparam int WORDS_MAX      = 16384;
  localparam int CASE_BYTES_MAX = 4096;
  localparam int POSITIONS_MAX  = 40960;
  localparam int RECEIVED_MAX   = 40960;
  localparam int PASSES_MAX     = 16;
  localparam int RANGES_MAX     = 64;
  localparam int RING_LOG       = 64;
  localparam int SYMBOL_SAMPLES = 288;
  localparam int PREFIX         = 32;
  localparam int SYMBOL_BYTES   = 72;
  localparam int TRAINING       = 2;
  localparam int LEAD_IDLE      = 100;
  localparam int NODE           = 5;
  localparam int PRINT_LIMIT    = 12;
  localparam int COUNTERS       = 13;

  localparam real SAMPLE_CYCLES  = 3.75;
  localparam real LAST_BYTE_LIMIT = 2500.0;
  localparam real RING_PERIOD    = 100.0;
  localparam real RX_DRIVE       = 10.0;
  localparam real BYTE_OUTPUT_DELAY = 6.0;
  localparam real RING_DRIVE     = 30.0;
  localparam real RX_RESET_MIN   = 250.0;
  localparam real CORE_RESET_MIN = 400.0;
  localparam real RING_RESET_MIN = 400.0;

  // A copy under traffic is taken within one symbol period (14.4 us), and the handshake and the polling
  // reads add about a microsecond. A reset can lead to two copies, one at each end of the handshake.
  localparam real COPY_TIMEOUT   = 16_500.0;
  localparam real RECOVERY_TIMEOUT = 45_000.0;

  // register map
  localparam logic [7:0] CONTROL         = 8'h00;
  localparam logic [7:0] BLANK_THRESHOLD = 8'h01;
  localparam logic [7:0] TRACKING        = 8'h02;
  localparam logic [7:0] COMMIT          = 8'h08;
  localparam logic [7:0] SNAPSHOT        = 8'h09;
  localparam logic [7:0] SNAPSHOT_CLEAR  = 8'h0A;
  localparam logic [7:0] STATUS          = 8'h10;
  localparam logic [7:0] BLANK_COUNT0    = 8'h11;
  localparam logic [7:0] ALIGN_COUNT0    = 8'h14;
  localparam logic [7:0] DISCARD_COUNT0  = 8'h17;
  localparam logic [7:0] DROP_COUNT      = 8'h1A;
  localparam logic [7:0] GROUP_COUNT     = 8'h1B;
  localparam logic [7:0] FRAME_COUNT     = 8'h1C;
  localparam logic [7:0] BYTE_COUNT      = 8'h1D;
  localparam logic [7:0] ID              = 8'h1F;

  localparam logic [31:0] ID_VALUE          = 32'h4C4A0002;
  localparam logic [31:0] CONTROL_RESET     = 32'h00000001;
  localparam logic [31:0] BLANK_RESET       = 32'h000007FF;
  localparam logic [31:0] TRACKING_RESET    = 32'h00000034;
  localparam logic [31:0] NOT_READY         = 32'h80000000;
  localparam logic [31:0] SNAPSHOT_BUSY     = 32'h40000000;
  localparam logic [1:0]  OP_NONE           = 2'd0;
  localparam logic [1:0]  OP_READ           = 2'd1;
  localparam logic [1:0]  OP_WRITE          = 2'd2;
  localparam logic [1:0]  OP_OTHER          = 2'd3;

  // design ports
  logic        rx_clk [3];
  logic        rx_rst_n [3];
  logic [20:0] rx_data [3];
  logic        core_clk;
  logic        core_rst_n;
  logic [7:0]  byte_data;
  logic        byte_valid;
  logic        byte_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [15:0] ring_in_data;
  logic        ring_in_frame;
  logic [15:0] ring_out_data;
  logic        ring_out_frame;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  lohja_demod dut (
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .byte_data     (byte_data),
    .byte_valid    (byte_valid),
    .byte_ready    (byte_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         remote_period;
  real         watchdog_ns;
  bit          clocks_ready;

  // check counts
  int checks_passed;
  int checks_failed;
  int monitor_faults;

  // case data
  logic [31:0] lane_word0 [WORDS_MAX];
  logic [31:0] lane_word1 [WORDS_MAX];
  logic [31:0] lane_word2 [WORDS_MAX];
  logic [31:0] case_byte [CASE_BYTES_MAX];
  logic [31:0] case_info [16];
  int          words_per_lane;
  int          case_bytes;
  int          frames;
  int          data_symbols;
  int          skew [3];
  int          case_threshold;
  int          frame_samples;
  int          stray_frame;
  int          stray_symbol;
  int          impulse_count;
  int          frame_bytes;
  int          short_marker_lane;
  int          short_marker_symbol;
  int          decoder_errors;
  logic [31:0] decoded_byte [CASE_BYTES_MAX];

  // transmitter schedule, in samples from the start of playback
  int pass_start [PASSES_MAX];
  int pass_total;
  bit playback;

  // lane state
  int  lane_sample [3];
  real lane_edge_time [3];
  int  clock_stop [3] = '{-1, -1, -1};
  real lane_phase [3];

  // core side
  int     core_edges_since_release;

  // MAC side
  real ready_low_from;
  real ready_low_until;
  real ready_random_until;
  bit  ready_level;
  int  ready_burst;

  // received bytes
  logic [7:0] received_data [RECEIVED_MAX];
  real        received_time [RECEIVED_MAX];
  int         received_count;
  bit         byte_held;
  logic [7:0] byte_held_data;
  bit         outputs_checked;

  // core reset record, for the byte checker
  real core_reset_time [64];
  int  core_reset_total;
  int  bytes_at_core_release;

  // expectations, as byte position ranges [from, to)
  int required_from [RANGES_MAX];
  int required_to [RANGES_MAX];
  int required_total;
  int forbidden_from [RANGES_MAX];
  int forbidden_to [RANGES_MAX];
  int forbidden_total;
  real position_time [POSITIONS_MAX];
  bit  position_seen [POSITIONS_MAX];
  real playback_time;
  real latency_bound;

  // ring
  logic [16:0] ring_queue [$];
  int          ring_cycle;
  int          ring_monitor_cycle;
  int          ring_header_cycle;
  int          ring_check_from;
  bit          ring_busy;
  logic [15:0] ring_in_log [RING_LOG];
  logic        ring_frame_in_log [RING_LOG];
  logic        ring_reset_log [RING_LOG];
  logic [15:0] ring_out_log [RING_LOG];
  logic        ring_frame_out_log [RING_LOG];

  // ring register model and the last snapshot
  logic [31:0] model_control;
  logic [31:0] model_blank;
  logic [31:0] model_tracking;
  logic [31:0] bank [14];
  int          bank_bytes_low;
  int          bank_bytes_high;

  // MAC hold, which lets single bytes through at chosen core edges
  bit     ready_hold;
  longint core_edges;
  real    core_edge_time;
  longint ready_pulse_edge;
  real    ready_pulse_time;

  // words that take the place of the schedule on a lane
  int burst_left [3]       = '{0, 0, 0};
  int synthetic_left [3]   = '{0, 0, 0};
  int synthetic_sample [3] = '{0, 0, 0};

  // counter model for clearing snapshots, from the last core release
  int model_first_pass;
  int model_passes_released;
  int model_threshold;
  int model_cleared [COUNTERS];
  int moment_sample [2][3];
  int moment_bytes [2];

  // ALIGN_COUNT values and bank in the reset trials
  int trial_count [3];
  int trial_bank [3];

  // reporting

  function automatic string now_text();
    return $sformatf("%10.3f us", $realtime / 1000.0);
  endfunction

  task automatic note(input string text);
    $display("%s  %s", now_text(), text);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("%s  FAILED: %s", now_text(), what);
    end
  endtask

  task automatic monitor_fault(input string what);
    monitor_faults++;
    if (monitor_faults <= PRINT_LIMIT) begin
      $display("%s  FAILED: %s", now_text(), what);
    end
  endtask

  task automatic check_value(input logic [31:0] value, input logic [31:0] expected, input string what);
    check(value === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic check_range(input int value, input int low, input int high, input string what);
    check(value >= low && value <= high, $sformatf("%s: %0d, expected %0d to %0d", what, value, low, high));
  endtask

  // case files

  function automatic logic [20:0] case_word(input int lane, input int index);
    if (index < 0 || index >= words_per_lane) begin
      return '0;
    end
    case (lane)
      0:       return lane_word0[index][20:0];
      1:       return lane_word1[index][20:0];
      default: return lane_word2[index][20:0];
    endcase
  endfunction

  function automatic int sample_size(input logic [20:0] word);
    int i;
    int q;
    i = int'(signed'(word[9:0]));
    q = int'(signed'(word[19:10]));
    return (i < 0 ? -i : i) + (q < 0 ? -q : q);
  endfunction

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    bit    complete;

    folder = {"tests/cases/", name, "/"};
    foreach (case_info[k]) case_info[k] = 32'hFFFFFFFF;
    for (int k = 0; k < WORDS_MAX; k++) begin
      lane_word0[k] = 32'hFFFFFFFF;
      lane_word1[k] = 32'hFFFFFFFF;
      lane_word2[k] = 32'hFFFFFFFF;
    end
    for (int k = 0; k < CASE_BYTES_MAX; k++) begin
      case_byte[k] = 32'hFFFFFFFF;
    end

    // read the description first, then the sized files
    complete = file_exists({folder, "info.hex"}) && file_exists({folder, "bytes.hex"})
               && file_exists({folder, "lane0.hex"}) && file_exists({folder, "lane1.hex"})
               && file_exists({folder, "lane2.hex"});
    check(complete, {"case files present in ", folder});
    if (!complete) begin
      finish_run();
    end
    $readmemh({folder, "info.hex"}, case_info, 0, 12);
    words_per_lane = int'(case_info[0]);
    case_bytes     = int'(case_info[1]);
    frames         = int'(case_info[2]);
    data_symbols   = int'(case_info[3]);
    skew[0]        = int'(case_info[4]);
    skew[1]        = int'(case_info[5]);
    skew[2]        = int'(case_info[6]);
    case_threshold = int'(case_info[7]);
    frame_samples  = int'(case_info[9]);
    stray_frame    = int'(case_info[10]);
    stray_symbol   = int'(case_info[11]);
    impulse_count  = int'(case_info[12]);
    frame_bytes    = data_symbols * SYMBOL_BYTES;

    complete = case_info[12] != 32'hFFFFFFFF && words_per_lane > 0 && words_per_lane <= WORDS_MAX
               && case_bytes > 0 && case_bytes <= CASE_BYTES_MAX && case_bytes == frames * frame_bytes
               && frame_samples == (TRAINING + data_symbols) * SYMBOL_SAMPLES && case_info[8] == LEAD_IDLE;
    check(complete, $sformatf("case %s description is consistent", name));
    if (!complete) begin
      finish_run();
    end
    $readmemh({folder, "lane0.hex"}, lane_word0, 0, words_per_lane - 1);
    $readmemh({folder, "lane1.hex"}, lane_word1, 0, words_per_lane - 1);
    $readmemh({folder, "lane2.hex"}, lane_word2, 0, words_per_lane - 1);
    $readmemh({folder, "bytes.hex"}, case_byte, 0, case_bytes - 1);
    complete = lane_word0[words_per_lane - 1] != 32'hFFFFFFFF && lane_word1[words_per_lane - 1] != 32'hFFFFFFFF
               && lane_word2[words_per_lane - 1] != 32'hFFFFFFFF && case_byte[case_bytes - 1] != 32'hFFFFFFFF;
    check(complete, $sformatf("case %s files hold %0d words per lane and %0d bytes", name, words_per_lane,
                              case_bytes));
    if (!complete) begin
      finish_run();
    end
    note($sformatf("case %s: %0d frames of 2 + %0d symbols, skews %0d %0d %0d, %0d bytes", name, frames,
                   data_symbols, skew[0], skew[1], skew[2], case_bytes));
    check_markers();
  endtask

  // The marker must rise on the first sample of every symbol and stay high through the prefix of a
  // training symbol. The run names the one training symbol of frame 0 whose marker is high on its first
  // sample only, and the markers case adds one stray marker sample on lane 2.
  task automatic check_markers();
    int departures [3];
    int start;
    bit expected;
    for (int lane = 0; lane < 3; lane++) begin
      departures[lane] = 0;
      start = LEAD_IDLE + skew[lane];
      for (int index = 0; index < words_per_lane; index++) begin
        int offset;
        int symbol;
        offset = index - start;
        expected = 0;
        if (offset >= 0 && offset < frames * frame_samples) begin
          symbol = (offset % frame_samples) / SYMBOL_SAMPLES;
          expected = (offset % SYMBOL_SAMPLES == 0) || (symbol < TRAINING && offset % SYMBOL_SAMPLES < PREFIX);
          if (lane == short_marker_lane && offset / SYMBOL_SAMPLES == short_marker_symbol) begin
            expected = offset % SYMBOL_SAMPLES == 0;
          end
        end
        if (case_word(lane, index)[20] != expected) begin
          departures[lane]++;
        end
      end
    end
    if (stray_frame < 0) begin
      check(departures[0] == 0 && departures[1] == 0 && departures[2] == 0,
            $sformatf("markers follow the frame format (%0d %0d %0d departures)", departures[0], departures[1],
                      departures[2]));
    end else begin
      check(departures[0] == 0 && departures[1] == 0 && departures[2] == 1,
            $sformatf("markers follow the frame format but for one stray sample on lane 2 (%0d %0d %0d departures)",
                      departures[0], departures[1], departures[2]));
    end
    if (short_marker_lane >= 0) begin
      check(case_word(short_marker_lane, LEAD_IDLE + skew[short_marker_lane] + short_marker_symbol * SYMBOL_SAMPLES
                      + PREFIX - 1)[20] == 1'b0,
            $sformatf("training symbol %0d of lane %0d has a short marker", short_marker_symbol, short_marker_lane));
    end
  endtask

  // The expected stream of a decoded case is the output of the bit-accurate model chain, errors included.
  // It must differ from the payload, or the case would not test the decoder's soft input.
  task automatic load_decoded(input string name);
    string folder;
    bit    complete;
    folder = {"tests/cases/", name, "/"};
    for (int k = 0; k < CASE_BYTES_MAX; k++) begin
      decoded_byte[k] = 32'hFFFFFFFF;
    end
    complete = file_exists({folder, "decoded.hex"});
    check(complete, {"decoded bytes present in ", folder});
    if (!complete) begin
      finish_run();
      return;
    end
    $readmemh({folder, "decoded.hex"}, decoded_byte, 0, case_bytes - 1);
    check(decoded_byte[case_bytes - 1] != 32'hFFFFFFFF, $sformatf("case %s holds %0d decoded bytes", name, case_bytes));
    decoder_errors = 0;
    for (int k = 0; k < case_bytes; k++) begin
      if (decoded_byte[k][7:0] != case_byte[k][7:0]) begin
        decoder_errors++;
      end
      case_byte[k] = decoded_byte[k];
    end
    check(decoder_errors > 0 && decoder_errors < case_bytes / 2,
          $sformatf("the model decodes %0d of %0d bytes wrongly", decoder_errors, case_bytes));
    note($sformatf("expected stream: the bit-accurate model's bytes, %0d of them wrong", decoder_errors));
  endtask

  // Alignment errors that one pass gives on a lane: a rising marker that comes at any count other than
  // 288 samples after the start of the symbol before it. The first rising marker after a reset starts
  // the count.
  function automatic int alignment_errors(input int lane);
    int  errors;
    int  count;
    bit  started;
    bit  previous;
    logic marker;
    errors = 0;
    count = 0;
    started = 0;
    previous = 0;
    for (int index = 0; index < words_per_lane; index++) begin
      marker = case_word(lane, index)[20];
      if (marker && !previous) begin
        if (started && count != SYMBOL_SAMPLES) begin
          errors++;
        end
        started = 1;
        count = 0;
      end
      count++;
      previous = marker;
    end
    return errors;
  endfunction

  // samples of one lane that the threshold zeroes, over symbols [first, last] of every frame
  function automatic int blanked_samples(input int lane, input int threshold, input int first_symbol,
                                         input int last_symbol);
    int total;
    int base;
    total = 0;
    for (int f = 0; f < frames; f++) begin
      for (int j = first_symbol; j <= last_symbol; j++) begin
        base = LEAD_IDLE + skew[lane] + f * frame_samples + j * SYMBOL_SAMPLES;
        for (int k = PREFIX; k < SYMBOL_SAMPLES; k++) begin
          if (sample_size(case_word(lane, base + k)) > threshold) begin
            total++;
          end
        end
      end
    end
    return total;
  endfunction

  // A synthetic symbol has its marker on the first sample only. No sample of lane 1 is zero, while lanes
  // 0 and 2 also send zero samples and samples of -1 in Q alone, which lie on a threshold of 0. There are
  // twice as many zero samples, so that an error in the sign term can't cancel out over a symbol.
  function automatic logic [20:0] synthetic_word(input int lane, input int sample);
    int position;
    position = sample % SYMBOL_SAMPLES;
    if (lane != 1 && (position % 37 == 5 || position % 37 == 9)) begin
      return 21'd0;
    end
    if (lane != 1 && position % 37 == 6) begin
      return {1'b0, 10'h3FF, 10'd0};
    end
    return {1'(position == 0), 10'(-(position % 40)), 10'(1 + position % 300)};
  endfunction

  // samples blanked at a threshold of 0 among the first ones of a run of synthetic symbols
  function automatic int synthetic_blanked(input int lane, input int samples);
    int          total;
    logic [20:0] word;
    total = 0;
    for (int sample = 0; sample < samples; sample++) begin
      word = synthetic_word(lane, sample);
      if (sample % SYMBOL_SAMPLES >= PREFIX && word[19:0] != 20'd0) begin
        total++;
      end
    end
    return total;
  endfunction

  // transmitter schedule

  function automatic logic [20:0] scheduled_word(input int lane, input int sample);
    for (int p = pass_total - 1; p >= 0; p--) begin
      if (sample >= pass_start[p]) begin
        return case_word(lane, sample - pass_start[p]);
      end
    end
    return '0;
  endfunction

  function automatic int symbol_sample(input int pass, input int frame, input int symbol, input int lane);
    return pass_start[pass] + LEAD_IDLE + skew[lane] + frame * frame_samples + symbol * SYMBOL_SAMPLES;
  endfunction

  function automatic int pass_end(input int pass);
    return pass_start[pass] + words_per_lane;
  endfunction

  function automatic int frame_position(input int pass, input int frame);
    return (pass * frames + frame) * frame_bytes;
  endfunction

  function automatic int symbol_position(input int pass, input int frame, input int data_symbol);
    return frame_position(pass, frame) + data_symbol * SYMBOL_BYTES;
  endfunction

  function automatic logic [7:0] expected_byte(input int position);
    return case_byte[position % case_bytes][7:0];
  endfunction

  // passes back to back, with idle gaps
  task automatic schedule_passes(input int count, input int gap);
    for (int p = 0; p < count; p++) begin
      pass_start[p] = p * (words_per_lane + gap);
    end
    pass_total = count;
  endtask

  // next pass, started a few samples from now
  task automatic begin_pass();
    int start;
    start = lane_sample[0];
    for (int lane = 1; lane < 3; lane++) begin
      if (lane_sample[lane] > start) begin
        start = lane_sample[lane];
      end
    end
    start = start + 4;
    if (pass_total > 0 && start < pass_end(pass_total - 1)) begin
      start = pass_end(pass_total - 1);
    end
    pass_start[pass_total] = start;
    pass_total++;
    note($sformatf("pass %0d starts at sample %0d", pass_total - 1, start));
  endtask

  task automatic wait_lane_edge(input int lane);
    case (lane)
      0:       @(posedge rx_clk[0]);
      1:       @(posedge rx_clk[1]);
      default: @(posedge rx_clk[2]);
    endcase
  endtask

  function automatic bit clock_stopped(input int lane);
    return clock_stop[lane] >= 0 && lane_sample[lane] >= clock_stop[lane];
  endfunction

  task automatic wait_sample(input int lane, input int sample);
    while (lane_sample[lane] < sample && !clock_stopped(lane)) begin
      wait_lane_edge(lane);
    end
  endtask

  task automatic wait_until(input real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // estimated launch time of a later sample of one lane
  function automatic real sample_time(input int lane, input int sample);
    return lane_edge_time[lane] + real'(sample - lane_sample[lane]) * remote_period;
  endfunction

  // latest of the three lanes' samples of one symbol position
  task automatic wait_symbol(input int pass, input int frame, input int symbol);
    for (int lane = 0; lane < 3; lane++) begin
      wait_sample(lane, symbol_sample(pass, frame, symbol, lane));
    end
  endtask

  task automatic wait_pass_played(input int pass);
    for (int lane = 0; lane < 3; lane++) begin
      wait_sample(lane, pass_end(pass));
    end
  endtask

  // clocks and lanes

  initial begin : core_clock
    longint edges;
    core_clk = 1'b0;
    edges = 0;
    wait (clocks_ready);
    forever begin
      edges++;
      #(real'(edges) * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    real phase;
    longint edges;
    ring_clk = 1'b0;
    edges = 0;
    wait (clocks_ready);
    phase = real'($urandom_range(99_000, 1_000)) / 1000.0;
    forever begin
      #(phase + real'(edges) * RING_PERIOD / 2.0 - $realtime);
      ring_clk = ~ring_clk;
      edges++;
    end
  end

  initial begin : test_clock
    test_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // The three lane clocks share the remote period. Each has its own phase, which wanders by a few
  // picoseconds every few hundred cycles within 0.3 ns of where it started.
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    initial begin : source
      real    edge_time;
      real    wander;
      longint edges;
      int     until_step;

      rx_clk[lane]  = 1'b0;
      rx_data[lane] = '0;
      lane_sample[lane] = -1;
      lane_edge_time[lane] = 0.0;
      wander = 0.0;
      edges = 0;
      wait (clocks_ready);
      until_step = $urandom_range(400, 200);
      forever begin
        edge_time = lane_phase[lane] + real'(edges) * remote_period + wander;
        #(edge_time - $realtime);
        rx_clk[lane] = 1'b1;
        lane_edge_time[lane] = $realtime;
        if (playback) begin
          lane_sample[lane] = lane_sample[lane] + 1;
          if (lane == 0 && lane_sample[lane] == 0) begin
            playback_time = $realtime;
          end
        end
        #(RX_DRIVE);
        rx_data[lane] = playback ? scheduled_word(lane, lane_sample[lane]) : '0;

        // marker bursts and synthetic symbols replace the schedule
        if (burst_left[lane] > 0) begin
          rx_data[lane] = {1'(burst_left[lane] % 2 == 0), 20'd0};
          burst_left[lane]--;
        end else if (synthetic_left[lane] > 0) begin
          rx_data[lane] = synthetic_word(lane, synthetic_sample[lane]);
          synthetic_sample[lane]++;
          synthetic_left[lane]--;
        end
        #(edge_time + remote_period / 2.0 - $realtime);
        rx_clk[lane] = 1'b0;
        edges++;

        // stop the clock for good after its last edge
        if (clock_stopped(lane)) begin
          note($sformatf("rx_clk%0d stopped after sample %0d", lane, lane_sample[lane]));
          wait (0);
        end

        // step the phase
        until_step--;
        if (until_step == 0) begin
          until_step = $urandom_range(400, 200);
          if ($urandom_range(1, 0) == 1) begin
            wander = wander + real'($urandom_range(5, 1)) / 1000.0;
          end else begin
            wander = wander - real'($urandom_range(5, 1)) / 1000.0;
          end
          if (wander > 0.3) begin
            wander = 0.3;
          end
          if (wander < -0.3) begin
            wander = -0.3;
          end
        end
      end
    end
  end

  // byte link

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_edges_since_release <= 0;
    end else if (core_edges_since_release < 1000) begin
      core_edges_since_release <= core_edges_since_release + 1;
    end
  end

  initial begin : mac
    byte_ready = 1'b1;
    ready_level = 1'b1;
    ready_burst = 0;
    wait (clocks_ready);
    forever begin
      @(posedge core_clk);
      core_edges++;
      core_edge_time = $realtime;
      if (core_edges == ready_pulse_edge) begin
        ready_pulse_time = $realtime;
      end
      #(1.0);
      if (ready_hold) begin
        byte_ready = core_edges + 1 == ready_pulse_edge;
      end else if ($realtime >= ready_low_from && $realtime < ready_low_until) begin
        byte_ready = 1'b0;
      end else if ($realtime < ready_random_until) begin
        if (ready_burst == 0) begin
          ready_level = ~ready_level;
          ready_burst = $urandom_range(40, 1);
        end
        ready_burst--;
        byte_ready = ready_level;
      end else begin
        byte_ready = 1'b1;
      end
    end
  end

  // Sample the link halfway through each cycle. A transfer takes place at the next rising edge.
  always @(negedge core_clk) begin
    if (outputs_checked) begin
      if ($isunknown(byte_valid)) begin
        monitor_fault("byte_valid is unknown");
      end else if (byte_valid && $isunknown(byte_data)) begin
        monitor_fault("byte_data is unknown while byte_valid is high");
      end
      if (core_rst_n !== 1'b1 || core_edges_since_release < 2) begin
        if (byte_valid !== 1'b0) begin
          monitor_fault("byte_valid is high during core_rst_n or in the first cycle after it");
        end
        byte_held = 1'b0;
      end else begin
        if (byte_held && (byte_valid !== 1'b1 || byte_data !== byte_held_data)) begin
          monitor_fault($sformatf("byte 0x%02h was withdrawn or changed before it was taken", byte_held_data));
        end
        if (byte_valid === 1'b1 && byte_ready === 1'b1) begin
          if (received_count < RECEIVED_MAX) begin
            received_data[received_count] = byte_data;
            received_time[received_count] = $realtime + core_period / 2.0;
          end
          received_count++;
        end
        byte_held = byte_valid === 1'b1 && byte_ready !== 1'b1;
        byte_held_data = byte_data;
      end
      if ($isunknown(scan_out)) begin
        monitor_fault("scan_out is unknown");
      end
    end
  end

  // The byte link must settle within the output delay after a rising edge of core_clk and hold until
  // the next one. A reset edge inside the cycle excuses it, since core_rst_n clears byte_valid at once.
  initial begin : byte_link_timing
    logic       settled_valid;
    logic [7:0] settled_data;
    int         resets;
    wait (clocks_ready);
    forever begin
      @(posedge core_clk);
      #(BYTE_OUTPUT_DELAY);
      settled_valid = byte_valid;
      settled_data = byte_data;
      resets = core_reset_total;
      #(core_period - BYTE_OUTPUT_DELAY - 0.5);
      if (outputs_checked && core_rst_n === 1'b1 && resets == core_reset_total
          && (byte_valid !== settled_valid || (settled_valid === 1'b1 && byte_data !== settled_data))) begin
        monitor_fault($sformatf("byte link changed later than %0.1f ns after the rising edge of core_clk",
                                BYTE_OUTPUT_DELAY));
      end
    end
  end

  // register ring

  initial begin : ring_driver
    logic [16:0] word;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    ring_cycle = 0;
    ring_header_cycle = 0;
    ring_busy = 1'b0;
    wait (clocks_ready);
    forever begin
      @(posedge ring_clk);
      ring_cycle = ring_cycle + 1;
      ring_in_log[ring_cycle % RING_LOG] = ring_in_data;
      ring_frame_in_log[ring_cycle % RING_LOG] = ring_in_frame;
      ring_reset_log[ring_cycle % RING_LOG] = ring_rst_n;
      #(RING_DRIVE);

      // send the next queued word, or a random word outside any frame
      if (ring_queue.size() != 0) begin
        word = ring_queue.pop_front();
        if (word[16]) begin
          ring_header_cycle = ring_cycle + 1;
        end
      end else begin
        word = {1'b0, 16'($urandom)};
      end
      ring_in_frame = word[16];
      ring_in_data = word[15:0];
    end
  end

  function automatic bit node_read(input logic [15:0] header);
    return header[15:14] == OP_READ && header[13:8] == 6'(NODE);
  endfunction

  // Slot k carries a data word of a read to this node whose header came outside ring_rst_n.
  function automatic bit replaced_slot(input int k);
    if (ring_frame_in_log[k % RING_LOG]) begin
      return 0;
    end
    if (ring_frame_in_log[(k - 1) % RING_LOG]) begin
      return node_read(ring_in_log[(k - 1) % RING_LOG]) && ring_reset_log[(k - 1) % RING_LOG] === 1'b1;
    end
    if (ring_frame_in_log[(k - 2) % RING_LOG]) begin
      return node_read(ring_in_log[(k - 2) % RING_LOG]) && ring_reset_log[(k - 2) % RING_LOG] === 1'b1;
    end
    return 0;
  endfunction

  // Every word and flag leaves one cycle after it arrives, except the data words of a read to this
  // node, whose values the read itself checks. Slots are checked two cycles late, once the words that
  // can end their frame are known.
  initial begin : ring_monitor
    int n;
    int k;
    ring_monitor_cycle = 0;
    ring_check_from = 1 << 30;
    wait (clocks_ready);
    forever begin
      @(negedge ring_clk);
      n = ring_cycle;
      ring_out_log[n % RING_LOG] = ring_out_data;
      ring_frame_out_log[n % RING_LOG] = ring_out_frame;
      ring_monitor_cycle = n;
      if (n >= ring_check_from) begin
        if ($isunknown(ring_out_frame) || $isunknown(ring_out_data)) begin
          monitor_fault("ring output is unknown");
        end
      end
      k = n - 2;
      if (k >= ring_check_from) begin
        if (ring_frame_out_log[k % RING_LOG] !== ring_frame_in_log[k % RING_LOG]) begin
          monitor_fault($sformatf("ring cycle %0d: frame flag %b forwarded as %b", k,
                                  ring_frame_in_log[k % RING_LOG], ring_frame_out_log[k % RING_LOG]));
        end else if (!replaced_slot(k) && ring_out_log[k % RING_LOG] !== ring_in_log[k % RING_LOG]) begin
          monitor_fault($sformatf("ring cycle %0d: word 0x%04h forwarded as 0x%04h", k, ring_in_log[k % RING_LOG],
                                  ring_out_log[k % RING_LOG]));
        end
      end
    end
  end

  task automatic ring_lock();
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // Queue one frame and return once it has been sent, with the two words that left in its data slots.
  // The caller holds the ring lock.
  task automatic ring_frame(input logic [1:0] op, input int node, input logic [7:0] address,
                            input logic [31:0] data, input bit wait_reply, output logic [31:0] reply);
    int header;
    ring_queue.push_back({1'b1, op, 6'(node), address});
    ring_queue.push_back({1'b0, data[31:16]});
    ring_queue.push_back({1'b0, data[15:0]});
    while (ring_queue.size() != 0) begin
      @(negedge ring_clk);
    end
    header = ring_header_cycle;
    reply = data;
    if (wait_reply) begin
      while (ring_monitor_cycle < header + 2) begin
        @(negedge ring_clk);
        #(1.0);
      end
      reply = {ring_out_log[(header + 1) % RING_LOG], ring_out_log[(header + 2) % RING_LOG]};
    end
  endtask

  function automatic bit config_address(input logic [7:0] address);
    return address == CONTROL || address == BLANK_THRESHOLD || address == TRACKING;
  endfunction

  task automatic model_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      CONTROL:         model_control = data;
      BLANK_THRESHOLD: model_blank = data;
      TRACKING:        model_tracking = data;
      default:         ;
    endcase
  endtask

  task automatic model_defaults();
    model_control  = CONTROL_RESET;
    model_blank    = BLANK_RESET;
    model_tracking = TRACKING_RESET;
  endtask

  function automatic logic [31:0] model_value(input logic [7:0] address);
    case (address)
      CONTROL:         return model_control;
      BLANK_THRESHOLD: return model_blank;
      TRACKING:        return model_tracking;
      ID:              return ID_VALUE;
      default:         return '0;
    endcase
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] reply;
    ring_lock();
    ring_frame(OP_WRITE, NODE, address, data, 0, reply);
    ring_unlock();
    model_write(address, data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] pattern;
    ring_lock();
    pattern = $urandom;
    ring_frame(OP_READ, NODE, address, pattern, 1, value);
    ring_unlock();
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    check_value(value, expected, $sformatf("%s (address 0x%02h)", what, address));
  endtask

  // Read the configuration registers back. After a mismatch the model takes the value read, so that
  // one fault is reported once.
  task automatic expect_config(input string what);
    logic [31:0] value;
    for (int k = 0; k < 3; k++) begin
      ring_read(8'(k), value);
      check_value(value, model_value(8'(k)), $sformatf("%s: configuration register 0x%02h", what, k));
      model_write(8'(k), value);
    end
    ring_expect(ID, ID_VALUE, {what, ": ID"});
  endtask

  // wait for COMMIT to read 0
  task automatic wait_copy(input real timeout, input string what);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + timeout;
    ring_read(COMMIT, value);
    while (value != 0 && $realtime < deadline) begin
      ring_read(COMMIT, value);
    end
    check(value == 0, $sformatf("%s: copy completes within %0.1f us (COMMIT 0x%08h)", what, timeout / 1000.0,
                                value));
  endtask

  task automatic wait_core_ready(input real timeout, input string what);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + timeout;
    ring_read(STATUS, value);
    while (value[31] && $realtime < deadline) begin
      ring_read(STATUS, value);
    end
    check(value[31] == 1'b0 && value[0] == 1'b1, $sformatf("%s: core ready within %0.1f us (STATUS 0x%08h)",
                                                        what, timeout / 1000.0, value));
  endtask

  // Take a snapshot and read the whole status bank. BYTE_COUNT must lie between the bytes counted
  // since the last core reset before the request and after the snapshot completed.
  task automatic take_snapshot(input string what);
    logic [31:0] value;
    real deadline;
    bank_bytes_low = received_count - bytes_at_core_release;
    ring_write(SNAPSHOT, 0);
    deadline = $realtime + 20_000.0;
    ring_read(SNAPSHOT, value);
    while (value[0] && $realtime < deadline) begin
      ring_read(SNAPSHOT, value);
    end
    check(value == 0, $sformatf("%s: snapshot completes (SNAPSHOT 0x%08h)", what, value));
    bank_bytes_high = received_count - bytes_at_core_release;
    for (int k = 0; k < 14; k++) begin
      ring_read(STATUS + 8'(k), bank[k]);
    end
    check(bank[0][31:30] == 2'b00, $sformatf("%s: status readable after the snapshot (STATUS 0x%08h)", what,
                                             bank[0]));
    check_range(int'(bank[13][15:0]), bank_bytes_low, bank_bytes_high, {what, ": BYTE_COUNT"});
  endtask

  function automatic int counter(input logic [7:0] address);
    return int'(bank[address - STATUS][15:0]);
  endfunction

  task automatic check_counters(input string what, input int blank [3], input int align [3],
                                input int discard [3], input int drop, input int group, input int frame);
    for (int lane = 0; lane < 3; lane++) begin
      check_range(counter(BLANK_COUNT0 + 8'(lane)), blank[lane], blank[lane], $sformatf("%s: BLANK_COUNT%0d", what,
                                                                                     lane));
      check_range(counter(ALIGN_COUNT0 + 8'(lane)), align[lane], align[lane], $sformatf("%s: ALIGN_COUNT%0d", what,
                                                                                     lane));
      check_range(counter(DISCARD_COUNT0 + 8'(lane)), discard[lane], discard[lane],
                  $sformatf("%s: DISCARD_COUNT%0d", what, lane));
    end
    check_range(counter(DROP_COUNT), drop, drop, {what, ": DROP_COUNT"});
    check_range(counter(GROUP_COUNT), group, group, {what, ": GROUP_COUNT"});
    check_range(counter(FRAME_COUNT), frame, frame, {what, ": FRAME_COUNT"});
  endtask

  // clearing snapshots

  function automatic string counter_name(input int index);
    case (index)
      0, 1, 2: return $sformatf("BLANK_COUNT%0d", index);
      3, 4, 5: return $sformatf("ALIGN_COUNT%0d", index - 3);
      6, 7, 8: return $sformatf("DISCARD_COUNT%0d", index - 6);
      9:       return "DROP_COUNT";
      10:      return "GROUP_COUNT";
      11:      return "FRAME_COUNT";
      default: return "BYTE_COUNT";
    endcase
  endfunction

  // Send one or two writes and then a read back to back under one lock, and return the read value.
  task automatic ring_writes_read(input logic [7:0] first, input logic [31:0] first_data, input bit two_writes,
                                  input logic [7:0] second, input logic [31:0] second_data,
                                  input logic [7:0] read_address, output logic [31:0] value);
    logic [31:0] pattern;
    ring_lock();
    ring_queue.push_back({1'b1, OP_WRITE, 6'(NODE), first});
    ring_queue.push_back({1'b0, first_data[31:16]});
    ring_queue.push_back({1'b0, first_data[15:0]});
    if (two_writes) begin
      ring_queue.push_back({1'b1, OP_WRITE, 6'(NODE), second});
      ring_queue.push_back({1'b0, second_data[31:16]});
      ring_queue.push_back({1'b0, second_data[15:0]});
    end
    pattern = $urandom;
    ring_frame(OP_READ, NODE, read_address, pattern, 1, value);
    ring_unlock();
  endtask

  // poll a snapshot address until bit 0 is low
  task automatic wait_snapshot(input logic [7:0] address, input real timeout, output logic [31:0] value);
    real deadline;
    deadline = $realtime + timeout;
    ring_read(address, value);
    while (value[0] !== 1'b0 && $realtime < deadline) begin
      ring_read(address, value);
    end
  endtask

  task automatic read_bank();
    for (int k = 0; k < 14; k++) begin
      ring_read(STATUS + 8'(k), bank[k]);
    end
  endtask

  // The model counts events from the case schedule, the received bytes and the passes, starting at the
  // last core release.
  task automatic model_start(input int threshold);
    model_first_pass = pass_total;
    model_passes_released = pass_total;
    model_threshold = threshold;
    for (int i = 0; i < COUNTERS; i++) begin
      model_cleared[i] = 0;
    end
    for (int lane = 0; lane < 3; lane++) begin
      check(alignment_errors(lane) == 0, $sformatf("case markers of lane %0d follow the symbol grid", lane));
    end
  endtask

  // moment 0 is taken before a request, moment 1 once its snapshot has completed
  task automatic capture_moment(input int which);
    for (int lane = 0; lane < 3; lane++) begin
      moment_sample[which][lane] = lane_sample[lane];
    end
    moment_bytes[which] = received_count - bytes_at_core_release;
  endtask

  // Events of one counter since the core release: the lower bound counts those that are certain at
  // moment 0, the upper bound those that are possible at moment 1. A sample's events follow its edge
  // within a few core cycles, so the lower bound leaves out the last 16 samples.
  function automatic int model_events(input int index, input int which);
    int lane;
    int last;
    int total;
    int first;
    lane = index % 3;
    last = which == 0 ? moment_sample[0][lane] - 16 : moment_sample[1][lane];
    total = 0;
    if (index < 3) begin
      for (int p = model_first_pass; p < pass_total; p++) begin
        for (int f = 0; f < frames; f++) begin
          for (int j = 0; j < TRAINING + data_symbols; j++) begin
            first = symbol_sample(p, f, j, lane);
            for (int k = PREFIX; k < SYMBOL_SAMPLES && first + k <= last; k++) begin
              if (sample_size(case_word(lane, first + k - pass_start[p])) > model_threshold) begin
                total++;
              end
            end
          end
        end
      end
    end else if (index < 6) begin
      // the first marker of every pass but the first ends a count above 288
      for (int p = model_first_pass + 1; p < pass_total; p++) begin
        if (symbol_sample(p, 0, 0, lane) <= last) begin
          total++;
        end
      end
    end else if (index == 10 || index == 11) begin
      total = (which == 0 ? model_passes_released : pass_total) - model_first_pass;
      total = index == 10 ? total * frames * data_symbols : total * frames;
    end else if (index == 12) begin
      total = moment_bytes[which];
    end
    return total;
  endfunction

  // Check the counters of the bank against the model. The clearing snapshots since the core release
  // and the present bank must add up to the events counted. A counter that was not read must have been
  // settled, and its value is taken from the model.
  task automatic check_bank(input string what, input bit clearing, input logic [COUNTERS-1:0] read_mask);
    int value;
    int low;
    int high;
    for (int i = 0; i < COUNTERS; i++) begin
      low = model_events(i, 0) - model_cleared[i];
      high = model_events(i, 1) - model_cleared[i];
      if (read_mask[i]) begin
        value = int'(bank[i + 1][15:0]);
        check(bank[i + 1][31:16] == 16'h0 && value >= low && value <= high,
              $sformatf("%s: %s read 0x%08h, expected %0d to %0d", what, counter_name(i), bank[i + 1],
                        low < 0 ? 0 : low, high));
      end else begin
        value = low;
        check(low == high, $sformatf("%s: %s settled before the snapshot (%0d to %0d)", what, counter_name(i),
                                     low, high));
      end
      if (clearing) begin
        model_cleared[i] += value;
      end
    end
  endtask

  function automatic string bank_text();
    return $sformatf("BYTE_COUNT %0d, GROUP_COUNT %0d, FRAME_COUNT %0d, BLANK_COUNT1 %0d, ALIGN_COUNT0 %0d",
                     bank[13][15:0], bank[11][15:0], bank[12][15:0], bank[2][15:0], bank[4][15:0]);
  endfunction

  // Request a snapshot, and with `pair` write either address again while it is in progress, which must
  // change neither the request nor its flag. A read follows at once, and the bank is checked against
  // the model.
  task automatic model_request(input logic [7:0] first, input logic [31:0] data, input bit pair,
                               input logic [7:0] second, input string what);
    logic [31:0] flag;
    logic [31:0] value;
    logic [7:0]  other;
    flag = first == SNAPSHOT_CLEAR ? 32'h2 : 32'h0;
    other = pair ? second : first == SNAPSHOT_CLEAR ? SNAPSHOT : SNAPSHOT_CLEAR;
    capture_moment(0);
    ring_writes_read(first, data, pair, second, $urandom, other, value);
    check_value(value, flag | 32'h1, $sformatf("%s: address 0x%02h while in progress", what, other));
    wait_snapshot(first, 20_000.0, value);
    check_value(value, flag, $sformatf("%s: address 0x%02h once complete", what, first));
    capture_moment(1);
    ring_expect(other, flag, $sformatf("%s: address 0x%02h once complete", what, other));
    read_bank();
    check(bank[0][31:30] == 2'b00, $sformatf("%s: status readable (STATUS 0x%08h)", what, bank[0]));
    check_bank(what, first == SNAPSHOT_CLEAR, '1);
    note($sformatf("%s: %s", what, bank_text()));
  endtask

  // With byte_ready held low, let one byte through at the core edge `offset` from the ring edge at which
  // a clearing snapshot's request rises, and take what is left with a quiet clearing snapshot. The byte
  // must count in exactly one of the two. With `settle`, a quiet clearing snapshot comes first.
  task automatic take_cycle_step(input int offset, input bit settle, output int counts [2], output int actual_offset);
    logic [31:0] value;
    logic [31:0] data;
    real         deadline;
    real         request_time;
    longint      predicted;
    int          request_edge;
    int          bytes_before;
    logic [COUNTERS-1:0] mask;
    mask = '0;
    mask[12:10] = 3'b111;

    // wait for a held byte
    deadline = $realtime + 40_000.0;
    while (byte_valid !== 1'b1 && $realtime < deadline) begin
      @(negedge core_clk);
    end
    check(byte_valid === 1'b1, "a byte is offered while byte_ready is held low");
    bytes_before = received_count;
    actual_offset = offset;

    for (int step = settle ? -1 : 0; step < 2; step++) begin
      capture_moment(0);
      ring_lock();
      data = $urandom;
      ring_queue.push_back({1'b1, OP_WRITE, 6'(NODE), SNAPSHOT_CLEAR});
      ring_queue.push_back({1'b0, data[31:16]});
      ring_queue.push_back({1'b0, data[15:0]});
      while (ring_queue.size() != 0) begin
        @(negedge ring_clk);
      end

      // The request rises at the ring edge that takes data word 2, half a ring cycle from now. Count
      // the core edges up to it from the last one.
      request_edge = ring_header_cycle + 2;
      request_time = $realtime + RING_PERIOD / 2.0;
      predicted = core_edges;
      while (core_edge_time + real'(predicted - core_edges + 1) * core_period <= request_time) begin
        predicted++;
      end
      if (step == 0) begin
        ready_pulse_edge = predicted + offset;
      end
      ring_unlock();
      while (ring_cycle < request_edge) begin
        @(posedge ring_clk);
        #(0.01);
      end
      if (step == 0) begin
        actual_offset = int'(ready_pulse_edge - core_edges);
        check(core_edges == predicted, $sformatf("core edges up to the request predicted (%0d, counted %0d)",
                                                 predicted, core_edges));
      end

      wait_snapshot(SNAPSHOT_CLEAR, 20_000.0, value);
      check_value(value, 32'h2, "clearing snapshot completes");
      capture_moment(1);
      for (int k = 0; k < 3; k++) begin
        ring_read(GROUP_COUNT + 8'(k), bank[11 + k]);
      end
      if (step == 0) begin
        check(received_count - bytes_before == 1, $sformatf("one byte taken at core edge %0d from the request (%0d)",
                                                            actual_offset, received_count - bytes_before));
        if (received_count > bytes_before && received_count <= RECEIVED_MAX) begin
          check(received_time[received_count - 1] > ready_pulse_time - 0.5
                && received_time[received_count - 1] < ready_pulse_time + 0.5,
                $sformatf("byte taken at %0.3f ns, the pulse's edge at %0.3f ns", received_time[received_count - 1],
                          ready_pulse_time));
        end
      end
      check_bank($sformatf("clearing snapshot %0d, byte at core edge %0d", step + 1, actual_offset), 1, mask);
      if (step >= 0) begin
        counts[step] = int'(bank[13][15:0]);
      end
    end
    check(counts[0] + counts[1] == 1, $sformatf("byte at core edge %0d counted once, %0d in the take's interval and %0d after",
                                                actual_offset, counts[0], counts[1]));
    note($sformatf("byte at core edge %0d from the request: BYTE_COUNT %0d in the take's interval, %0d after it",
                   actual_offset, counts[0], counts[1]));
  endtask

  // Raise each lane's ALIGN_COUNT by a chosen amount with markers two samples apart, then reset the lanes
  // before the symbol that the last marker starts delivers its first sample. The lanes were reset
  // before, so their first marker is no error and each burst has one more.
  task automatic align_burst(input int errors [3]);
    for (int lane = 0; lane < 3; lane++) begin
      burst_left[lane] = 2 * (errors[lane] + 1);
    end
    while (burst_left[0] + burst_left[1] + burst_left[2] > 0) begin
      @(negedge ring_clk);
    end
    #(2.0 * remote_period);
    fork
      pulse_lane_reset(0, RX_RESET_MIN);
      pulse_lane_reset(1, RX_RESET_MIN);
      pulse_lane_reset(2, RX_RESET_MIN);
    join
    #(1000.0);
  endtask

  // One reset at its minimum length against a clearing snapshot, quiet but for the marker bursts: kind 0
  // is ring_rst_n and kind 1 core_rst_n at the offset from the ring edge at which the request rises, and
  // kind 2 is ring_rst_n ending so that the write arrives in the first cycle after it.
  task automatic clearing_reset_trial(input int kind, input real offset, input int trial);
    int          errors [3];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] reply;
    logic [31:0] words [3];
    real         request_time;
    real         deadline;
    longint      request_edges;
    longint      edges;
    bit          taken;
    bit          unchanged;
    bit          cleared;
    bit          kept;
    string       what;
    string       outcome;
    case (kind)
      0:       what = $sformatf("ring_rst_n %0.1f ns from a clearing request", offset);
      1:       what = $sformatf("core_rst_n %0.1f ns from a clearing request", offset);
      default: what = "clearing write in the first cycle after ring_rst_n";
    endcase

    // ALIGN_COUNT values that differ from zero and from the bank
    for (int lane = 0; lane < 3; lane++) begin
      errors[lane] = 1 + lane + trial % 3;
      if (errors[lane] == trial_bank[lane]) begin
        errors[lane] += 3;
      end
      trial_count[lane] += errors[lane];
    end
    align_burst(errors);

    // the write and the reset
    edges = 0;
    if (kind == 2) begin
      pulse_ring_reset(RING_RESET_MIN, 0, SNAPSHOT_CLEAR, $urandom, reply);
    end else begin
      ring_lock();
      data = $urandom;
      ring_queue.push_back({1'b1, OP_WRITE, 6'(NODE), SNAPSHOT_CLEAR});
      ring_queue.push_back({1'b0, data[31:16]});
      ring_queue.push_back({1'b0, data[15:0]});
      while (ring_queue.size() > 2) begin
        @(negedge ring_clk);
      end
      request_time = $realtime + 2.5 * RING_PERIOD;
      request_edges = 0;
      fork
        begin
          while (ring_queue.size() != 0) begin
            @(negedge ring_clk);
          end
          ring_unlock();
        end
        begin
          wait_until(request_time + 0.01);
          request_edges = core_edges;
        end
        begin
          wait_until(request_time + offset);
          edges = core_edges;
          if (kind == 1) begin
            pulse_core_reset(CORE_RESET_MIN);
          end else begin
            ring_rst_n = 1'b0;
            model_defaults();
            #(RING_RESET_MIN);
            ring_rst_n = 1'b1;
          end
        end
      join
      edges = offset > 0.01 ? edges - request_edges : 0;
    end

    // the bank after the reset, where a status read may find the node's request in progress
    if (kind == 1) begin
      deadline = $realtime + 5_000.0;
      ring_read(STATUS, value);
      while (value[31] !== 1'b0 && $realtime < deadline) begin
        ring_read(STATUS, value);
      end
      check(value === 32'h1 || value === SNAPSHOT_BUSY, $sformatf("%s: core ready (STATUS 0x%08h)", what, value));
    end else begin
      #(4.0 * RING_PERIOD);
      for (int k = 0; k < 2; k++) begin
        ring_read(SNAPSHOT + 8'(k), value);
        if (kind == 2 || (offset > 0.0 && offset < RING_PERIOD)) begin
          check_value(value, 32'h0, $sformatf("%s: first read of 0x%02h after the reset", what, SNAPSHOT + 8'(k)));
        end else begin
          check(value[1] == 1'b0, $sformatf("%s: first read of 0x%02h after the reset shows the flag at 0 (0x%08h)",
                                            what, SNAPSHOT + 8'(k), value));
        end
      end
    end
    wait_snapshot(SNAPSHOT, 10_000.0, value);
    check_value(value, kind == 1 ? 32'h2 : 32'h0, {what, ": SNAPSHOT after the reset"});
    ring_expect(SNAPSHOT_CLEAR, kind == 1 ? 32'h2 : 32'h0, {what, ": SNAPSHOT_CLEAR after the reset"});
    ring_expect(STATUS, 32'h1, {what, ": STATUS after the reset"});
    taken = 1'b1;
    unchanged = 1'b1;
    for (int lane = 0; lane < 3; lane++) begin
      ring_read(ALIGN_COUNT0 + 8'(lane), words[lane]);
      taken = taken && words[lane] == 32'(kind == 1 ? 0 : trial_count[lane]);
      unchanged = unchanged && words[lane] == 32'(trial_bank[lane]);
    end

    // a quiet clearing snapshot shows whether the counters were cleared
    ring_write(SNAPSHOT_CLEAR, $urandom);
    wait_snapshot(SNAPSHOT_CLEAR, 10_000.0, value);
    check_value(value, 32'h2, {what, ": next clearing snapshot completes"});
    cleared = 1'b1;
    kept = 1'b1;
    for (int lane = 0; lane < 3; lane++) begin
      ring_read(ALIGN_COUNT0 + 8'(lane), words[lane]);
      cleared = cleared && words[lane] == 32'h0;
      kept = kept && words[lane] == 32'(trial_count[lane]);
      trial_bank[lane] = int'(words[lane]);
      trial_count[lane] = 0;
    end

    // Ring resets: a request that no core edge has taken is dropped, and three core edges after it the
    // synchronized request has risen with the flag at 1. In between, any outcome that is one decision.
    outcome = "bank mixed";
    if (taken && kind == 1) begin
      outcome = "bank zero";
    end else if (taken) begin
      outcome = "bank taken";
    end else if (unchanged) begin
      outcome = "bank unchanged";
    end
    if (cleared) begin
      outcome = {outcome, ", counters cleared"};
    end else if (kept) begin
      outcome = {outcome, ", counters kept"};
    end else begin
      outcome = {outcome, ", counters mixed"};
    end
    if (kind == 1) begin
      check(taken && cleared, $sformatf("%s: bank and counters cleared (%s)", what, outcome));
    end else begin
      check((taken || unchanged) && (cleared || kept) && !(unchanged && cleared),
            $sformatf("%s: one decision for every counter (%s)", what, outcome));
      if (edges <= 0) begin
        check(unchanged && kept, $sformatf("%s, no core edge after the request: nothing taken or cleared (%s)", what,
                                           outcome));
      end else if (edges >= 3) begin
        check(taken && cleared, $sformatf("%s, %0d core edges after the request: taken and cleared (%s)", what, edges,
                                          outcome));
      end
    end
    note($sformatf("%s, %0d core edges after the request: %s", what, edges, outcome));
  endtask

  // resets

  task automatic record_core_reset();
    if (core_reset_total < 64) begin
      core_reset_time[core_reset_total] = $realtime;
    end
    core_reset_total++;
  endtask

  task automatic pulse_lane_reset(input int lane, input real length);
    rx_rst_n[lane] = 1'b0;
    #(length);
    rx_rst_n[lane] = 1'b1;
  endtask

  // A byte sampled in the half cycle before core_rst_n asserts would have been taken at the next edge,
  // which now falls inside the reset, so it is withdrawn.
  task automatic pulse_core_reset(input real length);
    core_rst_n = 1'b0;
    record_core_reset();
    if (received_count > 0 && received_count <= RECEIVED_MAX && received_time[received_count - 1] > $realtime) begin
      received_count--;
    end
    #(length);
    core_rst_n = 1'b1;
    bytes_at_core_release = received_count;
  endtask

  // Hold ring_rst_n for the given length, with the ring lock held so that no frame straddles it. A
  // frame is queued so that its header arrives at the first rising edge after the release.
  task automatic pulse_ring_reset(input real length, input bit first_read, input logic [7:0] address,
                                  input logic [31:0] data, output logic [31:0] reply);
    real         release_time;
    int          header;
    logic [31:0] pattern;
    ring_lock();
    ring_rst_n = 1'b0;
    release_time = $realtime + length;
    model_defaults();

    // a read whose frame lies inside the reset is forwarded unchanged
    if (length >= 900.0) begin
      @(posedge ring_clk);
      #(1.0);
      pattern = $urandom;
      ring_queue.push_back({1'b1, OP_READ, 6'(NODE), CONTROL});
      ring_queue.push_back({1'b0, pattern[31:16]});
      ring_queue.push_back({1'b0, pattern[15:0]});
      while (ring_queue.size() != 0) begin
        @(negedge ring_clk);
      end
      header = ring_header_cycle;
      while (ring_monitor_cycle < header + 2) begin
        @(negedge ring_clk);
        #(1.0);
      end
      check_value({ring_out_log[(header + 1) % RING_LOG], ring_out_log[(header + 2) % RING_LOG]}, pattern,
                  "read during ring_rst_n is forwarded unchanged");
    end
    forever begin
      @(posedge ring_clk);
      if (release_time - $realtime <= RING_PERIOD) begin
        break;
      end
    end
    #(1.0);
    ring_queue.push_back({1'b1, first_read ? OP_READ : OP_WRITE, 6'(NODE), address});
    ring_queue.push_back({1'b0, data[31:16]});
    ring_queue.push_back({1'b0, data[15:0]});
    wait_until(release_time);
    ring_rst_n = 1'b1;
    while (ring_queue.size() != 0) begin
      @(negedge ring_clk);
    end
    header = ring_header_cycle;
    while (ring_monitor_cycle < header + 2) begin
      @(negedge ring_clk);
      #(1.0);
    end
    reply = {ring_out_log[(header + 1) % RING_LOG], ring_out_log[(header + 2) % RING_LOG]};
    check(ring_reset_log[(header - 1) % RING_LOG] === 1'b0 && ring_reset_log[header % RING_LOG] === 1'b1,
          "first ring frame arrives in the first cycle after ring_rst_n");

    // the node's reset synchronizer still holds it, so the frame passes unchanged and is not acted on
    check_value(reply, data, "frame in the first cycle after ring_rst_n is forwarded unchanged");
    ring_unlock();
  endtask

  // byte checker

  function automatic bit forbidden_position(input int position);
    for (int r = 0; r < forbidden_total; r++) begin
      if (position >= forbidden_from[r] && position < forbidden_to[r]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic require_bytes(input int from, input int to);
    required_from[required_total] = from;
    required_to[required_total] = to;
    required_total++;
  endtask

  task automatic forbid_bytes(input int from, input int to);
    forbidden_from[forbidden_total] = from;
    forbidden_to[forbidden_total] = to;
    forbidden_total++;
  endtask

  // A frame that loses data symbol h is abandoned behind its last formed group. The decoder still traces
  // every block whose 64 following steps were written, so the frame gives its first 72 h - 12 bytes.
  task automatic abandoned_frame(input int pass, input int frame, input int lost);
    int kept;
    kept = lost > 0 ? lost * SYMBOL_BYTES - 12 : 0;
    if (kept > 0) begin
      require_bytes(frame_position(pass, frame), frame_position(pass, frame) + kept);
    end
    forbid_bytes(frame_position(pass, frame) + kept, frame_position(pass, frame + 1));
  endtask

  task automatic require_frame(input int pass, input int frame);
    require_bytes(frame_position(pass, frame), frame_position(pass, frame + 1));
  endtask

  task automatic require_all();
    for (int p = 0; p < pass_total; p++) begin
      for (int f = 0; f < frames; f++) begin
        require_frame(p, f);
      end
    end
  endtask

  // A byte can leave only after the last sample of its symbol has been sent, and within the latency
  // bound after it. Passes carry the same bytes, so this is what tells them apart.
  function automatic bit in_time(input int position, input real moment);
    int  pass;
    int  frame;
    int  symbol;
    int  last;
    real sent;
    pass = position / case_bytes;
    frame = (position % case_bytes) / frame_bytes;
    symbol = TRAINING + (position % frame_bytes) / SYMBOL_BYTES;
    last = 0;
    for (int lane = 0; lane < 3; lane++) begin
      if (symbol_sample(pass, frame, symbol + 1, lane) - 1 > last) begin
        last = symbol_sample(pass, frame, symbol + 1, lane) - 1;
      end
    end
    sent = playback_time + real'(last) * remote_period;
    return moment >= sent && moment <= sent + latency_bound;
  endfunction

  // Match the received bytes to the expected stream. The bytes must form runs that each start at the
  // first byte of a frame and follow the stream from there, in order, with no run crossing a core
  // reset. A run can stop early, since a frame that loses a symbol is abandoned.
  task automatic match_bytes();
    int position;
    int index;
    int total;
    int errors;
    int runs;
    int count;
    total = pass_total * case_bytes;
    position = 0;
    index = 0;
    errors = 0;
    runs = 0;
    count = received_count < RECEIVED_MAX ? received_count : RECEIVED_MAX;
    check(received_count <= RECEIVED_MAX, "received bytes fit the record");
    for (int p = 0; p < total && p < POSITIONS_MAX; p++) begin
      position_seen[p] = 0;
    end
    while (index < count) begin
      real limit;
      int  available;
      int  best_start;
      int  best_length;
      int  start;

      // bytes up to the next core reset
      limit = 1.0e18;
      for (int r = 0; r < core_reset_total && r < 64; r++) begin
        if (core_reset_time[r] > received_time[index] && core_reset_time[r] < limit) begin
          limit = core_reset_time[r];
        end
      end
      available = 0;
      while (index + available < count && received_time[index + available] < limit) begin
        available++;
      end

      // earliest frame start from which the next bytes follow the stream
      best_start = -1;
      best_length = 0;
      start = ((position + frame_bytes - 1) / frame_bytes) * frame_bytes;
      while (start < total) begin
        int length;
        length = 0;
        while (length < available && start + length < total
               && received_data[index + length] == expected_byte(start + length)
               && in_time(start + length, received_time[index + length])) begin
          length++;
        end
        if (length > best_length) begin
          best_start = start;
          best_length = length;
        end
        if (length >= available || length >= 8) begin
          break;
        end
        start = start + frame_bytes;
      end

      if (best_length == 0) begin
        errors++;
        if (errors <= PRINT_LIMIT) begin
          note($sformatf("byte %0d (0x%02h at %0.3f us) is no byte of the stream after position %0d", index,
                         received_data[index], received_time[index] / 1000.0, position));
        end
        index++;
      end else begin
        runs++;
        if (runs <= PRINT_LIMIT) begin
          note($sformatf("bytes %0d to %0d are stream positions %0d to %0d (pass %0d frame %0d)", index,
                         index + best_length - 1, best_start, best_start + best_length - 1,
                         best_start / case_bytes, (best_start % case_bytes) / frame_bytes));
        end
        for (int k = 0; k < best_length; k++) begin
          if (forbidden_position(best_start + k)) begin
            errors++;
            if (errors <= PRINT_LIMIT) begin
              note($sformatf("stream position %0d belongs to a damaged or lost symbol", best_start + k));
            end
          end
          if (best_start + k < POSITIONS_MAX) begin
            position_seen[best_start + k] = 1;
            position_time[best_start + k] = received_time[index + k];
          end
        end
        position = best_start + best_length;
        index = index + best_length;
      end
    end
    check(errors == 0, $sformatf("every byte belongs to an intact symbol, in order (%0d faults)", errors));

    // every required byte arrived
    for (int r = 0; r < required_total; r++) begin
      int missing;
      missing = 0;
      for (int p = required_from[r]; p < required_to[r]; p++) begin
        if (p >= POSITIONS_MAX || !position_seen[p]) begin
          missing++;
        end
      end
      check(missing == 0, $sformatf("stream positions %0d to %0d (pass %0d frame %0d) all arrive, %0d missing",
                                    required_from[r], required_to[r] - 1, required_from[r] / case_bytes,
                                    (required_from[r] % case_bytes) / frame_bytes, missing));
    end
    note($sformatf("%0d bytes received in %0d runs", received_count, runs));
  endtask

  // Received bytes from index on agree with the stream from position on, over the next four bytes or
  // as many as were received.
  function automatic bit stream_agrees(input int index, input int position, input int count, input int total);
    if (index >= count) begin
      return 0;
    end
    for (int k = 0; k < 4 && index + k < count; k++) begin
      if (position + k >= total || received_data[index + k] != expected_byte(position + k)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Count bit errors over the received bytes aligned to the sent stream. A mismatch is taken as up to
  // eight lost bytes, or else up to eight extra ones, where the stream agrees again after them, so that
  // one lost byte does not turn every later byte into errors. Lost and extra bytes add no bit error.
  function automatic int aligned_bit_errors();
    int count;
    int total;
    int index;
    int position;
    int skip;
    int errors;
    count = received_count < RECEIVED_MAX ? received_count : RECEIVED_MAX;
    total = pass_total * case_bytes;
    index = 0;
    position = 0;
    errors = 0;
    while (index < count && position < total) begin
      if (received_data[index] == expected_byte(position)) begin
        index++;
        position++;
        continue;
      end
      skip = 0;
      for (int d = 1; d <= 8 && skip == 0; d++) begin
        if (stream_agrees(index, position + d, count, total)) begin
          skip = d;
        end
      end
      if (skip > 0) begin
        position = position + skip;
        continue;
      end
      for (int d = 1; d <= 8 && skip == 0; d++) begin
        if (stream_agrees(index + d, position, count, total)) begin
          skip = d;
        end
      end
      if (skip > 0) begin
        index = index + skip;
        continue;
      end
      errors += $countones(received_data[index] ^ expected_byte(position));
      index++;
      position++;
    end
    return errors;
  endfunction

  // run steps

  task automatic start_run(input string name, input real ppm, input int passes, input int gap);
    load_case(name);

    // Set the offset against core_clk as run rather than against 75 MHz, because +period_ns=13.333 is
    // itself 25 ppm fast.
    remote_period = SAMPLE_CYCLES * core_period / (1.0 + ppm * 1.0e-6);
    for (int lane = 0; lane < 3; lane++) begin
      lane_phase[lane] = real'($urandom_range(49_000, 1_000)) / 1000.0;
    end
    note($sformatf("core_clk %0.3f ns, remote clock %0.4f ns (%0.0f ppm against core_clk), ring_clk %0.1f ns",
                   core_period, remote_period, ppm, RING_PERIOD));
    latency_bound = 6.0 * SYMBOL_SAMPLES * remote_period;
    schedule_passes(passes, gap);
    clocks_ready = 1'b1;

    // hold every reset for a microsecond with all clocks running, then release them together
    #(1000.0 + real'($urandom_range(999, 0)) / 10.0);
    outputs_checked = 1'b1;
    ring_check_from = ring_cycle + 3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int lane = 0; lane < 3; lane++) begin
      rx_rst_n[lane] = 1'b1;
    end
    bytes_at_core_release = 0;
    playback = 1'b1;
    note("resets released");
    wait_copy(10_000.0, "initial configuration");
  endtask

  task automatic finish_run();
    note($sformatf("%0d passed, %0d failed", checks_passed, checks_failed + (monitor_faults > 0 ? 1 : 0)));
    if (monitor_faults > 0) begin
      note($sformatf("%0d monitor faults", monitor_faults));
    end
    if (checks_failed == 0 && monitor_faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  // sustained traffic and throughput
  task automatic run_workload();
    int  zeros [3];
    int  points;
    real cycles;
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real last_sample_time;
    int  last;
    int  align [3];
    start_run("workload", 150.0, 2, 0);
    watchdog_ns = 3.2e6;

    // snapshot in mid-frame
    wait_symbol(0, 1, TRAINING + data_symbols / 2);
    take_snapshot("mid-frame snapshot");
    check_value(bank[0] & 32'h1F, 32'h1F, "mid-frame STATUS shows ready, three lanes trained and a frame open");
    check_range(counter(GROUP_COUNT), data_symbols + data_symbols / 2 - 4, data_symbols + data_symbols / 2,
                "mid-frame GROUP_COUNT");
    check_range(counter(FRAME_COUNT), 1, 1, "mid-frame FRAME_COUNT");

    // time the last sample of the first stream, which the second follows after its trailing words
    last_sample_time = 0.0;
    for (int lane = 0; lane < 3; lane++) begin
      wait_sample(lane, symbol_sample(0, frames - 1, TRAINING + data_symbols, lane) - 1);
      if (lane_edge_time[lane] > last_sample_time) begin
        last_sample_time = lane_edge_time[lane];
      end
    end

    wait_pass_released(1);
    take_snapshot("final snapshot");
    zeros = '{0, 0, 0};

    // The second stream's first marker ends a count above 288, which each lane counts as an alignment
    // error.
    for (int lane = 0; lane < 3; lane++) begin
      align[lane] = 2 * alignment_errors(lane) + 1;
    end
    check_counters("final", zeros, align, zeros, 0, 2 * frames * data_symbols, 2 * frames);
    check_value(bank[0] & 32'hF, 32'hF, "final STATUS shows ready and three lanes trained");
    require_all();
    match_bytes();

    last = frame_position(0, frames - 1) + frame_bytes - 1;
    if (position_seen[last]) begin
      cycles = (position_time[last] - last_sample_time) / core_period;
      note($sformatf("last byte of the first stream %0.0f core cycles after its last sample", cycles));
      check(cycles <= LAST_BYTE_LIMIT,
            $sformatf("last byte of the first stream %0.0f core cycles after its last sample, at most %0.0f",
                      cycles, LAST_BYTE_LIMIT));
    end else begin
      check(0, "last byte of the first stream received");
    end

    // The first byte of a symbol leaves on the 256-cycle slot grid of the FFT, so the interval from one
    // symbol to the next is 1,024 or 1,280 cycles. The mean is the least-squares slope of the first-byte
    // times of every data symbol against its place in the stream.
    points = 0;
    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    for (int f = 0; f < frames; f++) begin
      for (int d = 0; d < data_symbols; d++) begin
        real x;
        real y;
        if (position_seen[symbol_position(0, f, d)]) begin
          x = real'(f * (TRAINING + data_symbols) + d);
          y = position_time[symbol_position(0, f, d)] / core_period;
          points++;
          sum_x = sum_x + x;
          sum_y = sum_y + y;
          sum_xx = sum_xx + x * x;
          sum_xy = sum_xy + x * y;
        end
      end
    end
    if (points == frames * data_symbols) begin
      cycles = (real'(points) * sum_xy - sum_x * sum_y) / (real'(points) * sum_xx - sum_x * sum_x);
      $display("FIGURE symbol_cycles %0.2f", cycles);
      check(cycles <= 1080.0, $sformatf("mean %0.2f core cycles per symbol, at most 1,080", cycles));
    end else begin
      check(0, "throughput measured on every data symbol");
    end
  endtask

  // forty data symbols, one lane at 128 samples of skew
  task automatic run_handoff();
    int  zeros [3];
    real last_sample_time;
    real cycles;
    int  last;
    int  bit_errors;
    int  stop_edges;
    start_run("handoff", 150.0, 1, 0);
    watchdog_ns = 1.6e6;

    // Stop each lane clock three edges after the lane's last sample, the fewest the interface allows.
    // +stop_edges gives another count.
    if (!$value$plusargs("stop_edges=%d", stop_edges)) begin
      stop_edges = 3;
    end
    for (int lane = 0; lane < 3; lane++) begin
      clock_stop[lane] = symbol_sample(0, 0, TRAINING + data_symbols, lane) - 1 + stop_edges;
    end

    // time the last sample of the frame on the latest lane
    last_sample_time = 0.0;
    for (int lane = 0; lane < 3; lane++) begin
      wait_sample(lane, symbol_sample(0, 0, TRAINING + data_symbols, lane) - 1);
      if (lane_edge_time[lane] > last_sample_time) begin
        last_sample_time = lane_edge_time[lane];
      end
    end
    note("last sample of the frame sent");
    wait_pass_released(0);
    take_snapshot("final snapshot");
    zeros = '{0, 0, 0};
    check_counters("final", zeros, zeros, zeros, 0, data_symbols, 1);
    check_value(bank[0] & 32'hF, 32'hF, "final STATUS shows ready and three lanes trained");
    require_all();
    match_bytes();

    last = case_bytes - 1;
    if (position_seen[last]) begin
      cycles = (position_time[last] - last_sample_time) / core_period;
      $display("FIGURE last_byte_cycles %0.0f", cycles);
      check(cycles <= LAST_BYTE_LIMIT, $sformatf("last byte %0.0f core cycles after the last sample, at most %0.0f",
                                                 cycles, LAST_BYTE_LIMIT));
    end else begin
      check(0, "last byte of the frame received, so that its latency can be measured");
    end

    // hand-off figures
    bit_errors = aligned_bit_errors();
    $display("HANDOFF skew_samples %0d %0d %0d", skew[0], skew[1], skew[2]);
    $display("HANDOFF remote_ppm %0.1f", (SAMPLE_CYCLES * core_period / remote_period - 1.0) * 1.0e6);
    $display("HANDOFF symbols %0d %0d", TRAINING, data_symbols);
    $display("HANDOFF bytes_sent %0d", pass_total * case_bytes);
    $display("HANDOFF bytes_received %0d", received_count);
    $display("HANDOFF bit_errors %0d", bit_errors);
  endtask

  // Decoder errors and blanking on every lane at 150 ppm slow. The decoded case carries a short training
  // marker on lane 0, so the group vote rests on lanes 1 and 2.
  task automatic run_slow();
    int  blank [3];
    int  zeros [3];
    real last_sample_time;
    real cycles;
    short_marker_lane = 0;
    short_marker_symbol = 1;
    start_run("noisy", -150.0, 1, 0);
    load_decoded("noisy");
    watchdog_ns = 1.2e6;
    ring_write(BLANK_THRESHOLD, 32'(case_threshold));
    ring_write(COMMIT, 32'h0);
    wait_copy(5_000.0, "threshold commit");

    // time the last sample of the frame on the latest lane
    last_sample_time = 0.0;
    for (int lane = 0; lane < 3; lane++) begin
      wait_sample(lane, symbol_sample(0, 0, TRAINING + data_symbols, lane) - 1);
      if (lane_edge_time[lane] > last_sample_time) begin
        last_sample_time = lane_edge_time[lane];
      end
    end
    note("last sample of the frame sent");
    wait_pass_released(0);
    take_snapshot("final snapshot");
    for (int lane = 0; lane < 3; lane++) begin
      blank[lane] = blanked_samples(lane, case_threshold, 0, TRAINING + data_symbols - 1);
    end
    check(blank[0] > 0 && blank[1] > 0 && blank[2] > 0 && blank[0] + blank[1] + blank[2] == impulse_count
          && blanked_samples(0, case_threshold, 0, TRAINING - 1) + blanked_samples(1, case_threshold, 0, TRAINING - 1)
             + blanked_samples(2, case_threshold, 0, TRAINING - 1) == 0,
          $sformatf("case threshold 0x%03h blanks %0d %0d %0d data samples", case_threshold, blank[0], blank[1],
                    blank[2]));
    zeros = '{0, 0, 0};
    check_counters("final", blank, zeros, zeros, 0, data_symbols, 1);
    check_value(bank[0] & 32'hF, 32'hF, "final STATUS shows ready and three lanes trained");
    require_all();
    match_bytes();
    if (position_seen[case_bytes - 1]) begin
      cycles = (position_time[case_bytes - 1] - last_sample_time) / core_period;
      note($sformatf("last byte %0.0f core cycles after the last sample", cycles));
    end
  endtask

  // impulse blanking on lane 1
  task automatic run_blanking();
    int blank [3];
    int zeros [3];
    start_run("blanking", 150.0, 1, 0);
    watchdog_ns = 0.8e6;
    ring_write(BLANK_THRESHOLD, 32'(case_threshold));
    ring_write(COMMIT, 32'h0);
    wait_copy(5_000.0, "threshold commit");
    ring_expect(BLANK_THRESHOLD, 32'(case_threshold), "threshold reads back");
    wait_pass_released(0);
    take_snapshot("final snapshot");
    for (int lane = 0; lane < 3; lane++) begin
      blank[lane] = blanked_samples(lane, case_threshold, 0, TRAINING + data_symbols - 1);
    end
    check(blank[0] == 0 && blank[1] == impulse_count && blank[2] == 0,
          $sformatf("case threshold 0x%03h separates the %0d impulses from the signal", case_threshold, impulse_count));
    zeros = '{0, 0, 0};
    check_counters("final", blank, zeros, zeros, 0, data_symbols, 1);
    require_all();
    match_bytes();
    saturate_blank_count();
  endtask

  // Synthetic symbols at a threshold of 0 count 256 blanked samples each on lane 1, and 257 of them take
  // BLANK_COUNT1 past 0xFFFF. Lane 2 never sends while lanes 0 and 1 do, so no group forms and every
  // symbol is discarded when its pairing window times out. A burst of markers two samples apart before
  // each lane's symbols takes its ALIGN_COUNT past 1,024 as well.
  task automatic saturate_blank_count();
    logic [31:0] final_bank [14];
    logic [31:0] value;
    logic [7:0]  address;
    int          symbols;
    int          sent;
    int          expected [COUNTERS];
    int          low [COUNTERS];
    int          high [COUNTERS];
    string       what;
    note("BLANK_COUNT1 saturation at a threshold of 0");
    watchdog_ns = $realtime + 4.8e6;
    save_bank(final_bank);
    ring_write(BLANK_THRESHOLD, 32'h0);
    ring_write(COMMIT, 32'h0);
    wait_copy(5_000.0, "threshold 0 commit");
    symbols = 257;
    for (int phase = 0; phase < 4; phase++) begin
      address = SNAPSHOT_CLEAR;
      foreach (expected[i]) begin
        expected[i] = phase == 0 ? int'(final_bank[i + 1]) : 0;
      end
      case (phase)
        0: what = "quiet clearing snapshot after the plain one";
        1: begin
          for (int lane = 0; lane < 3; lane++) begin
            synthetic_sample[lane] = 0;
          end
          burst_left[0] = 2 * 1100;
          burst_left[1] = 2 * 1100;
          synthetic_left[0] = 5 * SYMBOL_SAMPLES;
          synthetic_left[1] = symbols * SYMBOL_SAMPLES;
          while (synthetic_left[0] > 0) begin
            #(2_000.0);
          end
          #(12_000.0);
          burst_left[2] = 2 * 1100;
          synthetic_left[2] = 5 * SYMBOL_SAMPLES;
          while (synthetic_sample[1] < 200 * SYMBOL_SAMPLES) begin
            #(10_000.0);
          end
          address = SNAPSHOT;
          what = "plain snapshot on the way up";
        end
        default: begin
          if (phase == 3) begin
            symbols = 3;
            synthetic_sample[1] = 0;
            synthetic_left[1] = symbols * SYMBOL_SAMPLES;
          end
          while (synthetic_left[1] > 0) begin
            #(2_000.0);
          end
          #(12_000.0);
          what = $sformatf("clearing snapshot after %0d synthetic symbols", symbols);
          if (phase == 3) begin
            what = $sformatf("clearing snapshot after %0d more synthetic symbols", symbols);
          end
        end
      endcase

      // lanes 0 and 2 have finished by the plain snapshot, lane 1 in the clearing ones
      if (phase == 1 || phase == 2) begin
        expected[0] = synthetic_blanked(0, 5 * SYMBOL_SAMPLES);
        expected[2] = synthetic_blanked(2, 5 * SYMBOL_SAMPLES);
        expected[3] = 1101;
        expected[5] = 1101;
        expected[6] = 5;
        expected[8] = 5;
      end
      if (phase >= 2) begin
        expected[1] = phase == 2 ? 16'hFFFF : symbols * (SYMBOL_SAMPLES - PREFIX);
        expected[7] = symbols;
      end
      expected[4] = phase == 0 ? expected[4] : phase == 3 ? 1 : 1101;
      foreach (expected[i]) begin
        low[i] = expected[i];
        high[i] = expected[i];
      end
      sent = synthetic_sample[1];
      ring_write(address, $urandom);
      wait_snapshot(address, 10_000.0, value);
      check_value(value, address == SNAPSHOT_CLEAR ? 32'h2 : 32'h0, {what, ": snapshot completes"});
      if (phase == 1) begin
        // a lane 1 symbol is discarded 540 cycles after its last sample
        low[1] = synthetic_blanked(1, sent - 16);
        high[1] = synthetic_blanked(1, synthetic_sample[1]);
        low[7] = (sent - 600) / SYMBOL_SAMPLES;
        high[7] = synthetic_sample[1] / SYMBOL_SAMPLES;
      end
      read_bank();
      for (int i = 0; i < COUNTERS; i++) begin
        check(bank[i + 1] >= 32'(low[i]) && bank[i + 1] <= 32'(high[i]),
              $sformatf("%s: %s read 0x%08h, expected %0d to %0d", what, counter_name(i), bank[i + 1], low[i], high[i]));
      end
      note($sformatf("%s: BLANK_COUNT 0x%04h 0x%04h 0x%04h, ALIGN_COUNT %0d %0d %0d, DISCARD_COUNT %0d %0d %0d", what,
                     bank[1][15:0], bank[2][15:0], bank[3][15:0], bank[4][15:0], bank[5][15:0], bank[6][15:0],
                     bank[7][15:0], bank[8][15:0], bank[9][15:0]));
    end
  endtask

  // stray marker and short training marker
  task automatic run_markers();
    int stray_data;
    int lost_partner;
    short_marker_lane = 0;
    short_marker_symbol = 0;
    start_run("markers", 150.0, 1, 0);
    watchdog_ns = 0.8e6;
    stray_data = stray_symbol - TRAINING;
    wait_pass_released(0);
    take_snapshot("final snapshot");

    // lane 2 loses the stray symbol, and lanes 0 and 1 discard their copies of it
    for (int lane = 0; lane < 3; lane++) begin
      check_range(counter(ALIGN_COUNT0 + 8'(lane)), alignment_errors(lane), alignment_errors(lane),
                  $sformatf("ALIGN_COUNT%0d", lane));
    end
    lost_partner = 1;
    check_range(counter(DISCARD_COUNT0), lost_partner, lost_partner, "DISCARD_COUNT0");
    check_range(counter(DISCARD_COUNT0 + 8'd1), lost_partner, lost_partner, "DISCARD_COUNT1");
    check_range(counter(DISCARD_COUNT0 + 8'd2), 0, 0, "DISCARD_COUNT2");
    check_range(counter(DROP_COUNT), 0, 0, "DROP_COUNT");
    check_range(counter(GROUP_COUNT), stray_data + data_symbols, stray_data + data_symbols, "GROUP_COUNT");
    check_range(counter(FRAME_COUNT), frames - 1, frames - 1, "FRAME_COUNT, the damaged frame abandoned");
    for (int lane = 0; lane < 3; lane++) begin
      check_range(counter(BLANK_COUNT0 + 8'(lane)), 0, 0, $sformatf("BLANK_COUNT%0d", lane));
    end
    check_value(bank[0] & 32'hF, 32'hF, "final STATUS shows ready and three lanes trained");

    // frame 0 decodes up to the symbol before the stray marker, frame 1 exactly
    abandoned_frame(0, stray_frame, stray_data);
    for (int f = stray_frame + 1; f < frames; f++) begin
      require_frame(0, f);
    end
    match_bytes();
  endtask

  // byte_ready held low for several symbol periods, then at random
  task automatic run_backpressure();
    int  hold_symbols;
    int  start_symbol;
    int  arrived;
    real hold_start;
    real hold_end;
    start_run("resets", 150.0, 2, 0);
    watchdog_ns = 1.4e6;

    // long hold from inside frame 0
    start_symbol = TRAINING + 1 + int'($urandom_range(3, 0));
    hold_symbols = int'($urandom_range(11, 8));
    latency_bound = real'(hold_symbols + 8) * SYMBOL_SAMPLES * remote_period;
    wait_symbol(0, 0, start_symbol);
    #(real'($urandom_range(10_000, 0)));
    hold_start = $realtime;
    hold_end = hold_start + real'(hold_symbols * SYMBOL_SAMPLES) * remote_period;
    ready_low_from = hold_start;
    ready_low_until = hold_end;
    note($sformatf("byte_ready low for %0d symbol periods", hold_symbols));
    wait_until(hold_end);
    note("byte_ready high again");

    // random bursts through most of frame 0 of the second pass
    wait_symbol(1, 0, 0);
    ready_random_until = sample_time(0, symbol_sample(1, 0, TRAINING + 6, 0));
    note("byte_ready at random");
    wait_until(ready_random_until);
    note("byte_ready high again");

    wait_pass_released(1);
    take_snapshot("final snapshot");

    // Every dropped group is counted once. At most the symbols that started during the hold and the
    // random bursts, plus one at each end, can have been dropped.
    arrived = hold_symbols + 1 + TRAINING + 6 + 1;
    check_range(counter(DROP_COUNT), 1, arrived, "DROP_COUNT after the hold");
    for (int lane = 0; lane < 3; lane++) begin
      check_range(counter(ALIGN_COUNT0 + 8'(lane)), 1, 1, $sformatf("ALIGN_COUNT%0d, one pass boundary", lane));
    end
    check_range(counter(FRAME_COUNT), 3, 2 * frames, "FRAME_COUNT");
    for (int lane = 0; lane < 3; lane++) begin
      check_range(counter(BLANK_COUNT0 + 8'(lane)), 0, 0, $sformatf("BLANK_COUNT%0d", lane));
    end

    // frames clear of the holds decode exactly
    require_frame(0, 2);
    require_frame(1, 1);
    require_frame(1, 2);
    match_bytes();
  endtask

  // register ring, commits and snapshots
  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] reply;
    int          blanks;
    int          previous;
    int          stop_symbol;
    int          addresses [12];
    logic [31:0] values [4];
    int          taken [10];
    int          counts [2];
    int          offset;
    int          first_after;
    bit          ordered;
    start_run("blanking", 150.0, 0, 0);
    watchdog_ns = 2.6e6;
    model_defaults();

    // reset values and unknown addresses
    note("reset values");
    ring_expect(CONTROL, CONTROL_RESET, "CONTROL reset value");
    ring_expect(BLANK_THRESHOLD, BLANK_RESET, "BLANK_THRESHOLD reset value");
    ring_expect(TRACKING, TRACKING_RESET, "TRACKING reset value");
    ring_expect(COMMIT, 32'h0, "COMMIT when idle");
    ring_expect(SNAPSHOT, 32'h0, "SNAPSHOT when idle");
    ring_expect(SNAPSHOT_CLEAR, 32'h0, "SNAPSHOT_CLEAR when idle");
    ring_expect(STATUS, 32'h1, "STATUS before the first snapshot");
    for (int k = 1; k < 14; k++) begin
      ring_expect(STATUS + 8'(k), 32'h0, "counter before the first snapshot");
    end
    ring_expect(ID, ID_VALUE, "ID");
    addresses = '{8'h03, 8'h07, 8'h0B, 8'h0F, 8'h1E, 8'h20, 8'h3F, 8'h80, 8'hFF, 8'h11 + 8'h90, 8'h55, 8'hA0};
    foreach (addresses[k]) begin
      ring_expect(8'(addresses[k]), 32'h0, "unknown address reads 0");
    end

    // read-back, including a read straight after its write
    note("read-back");
    for (int k = 0; k < 4; k++) begin
      ring_write(BLANK_THRESHOLD, 32'($urandom_range(2047, 0)));
      ring_expect(BLANK_THRESHOLD, model_blank, "BLANK_THRESHOLD reads back");
      ring_write(TRACKING, 32'($urandom_range(255, 0)));
      ring_expect(TRACKING, model_tracking, "TRACKING reads back");
    end
    ring_write(CONTROL, 32'h0);
    ring_expect(CONTROL, 32'h0, "CONTROL reads back 0");
    ring_write(CONTROL, 32'h1);
    ring_expect(CONTROL, 32'h1, "CONTROL reads back 1");

    // writes that must be ignored
    note("ignored writes");
    ring_write(ID, $urandom);
    ring_write(STATUS, $urandom);
    ring_write(BYTE_COUNT, $urandom);
    ring_write(8'h05, $urandom);
    ring_write(8'h1E, $urandom);
    ring_write(8'hC3, $urandom);
    ring_expect(ID, ID_VALUE, "ID after a write");
    ring_expect(STATUS, 32'h1, "STATUS after a write");
    ring_expect(BYTE_COUNT, 32'h0, "BYTE_COUNT after a write");
    ring_expect(8'h05, 32'h0, "unknown address after a write");
    ring_expect(8'h1E, 32'h0, "unknown address after a write");

    // frames for other nodes, frames without an operation, and a write cut short by a header
    note("frames not for this node");
    previous = int'(model_blank);
    ring_lock();
    data = $urandom;
    ring_frame(OP_WRITE, NODE - 1, BLANK_THRESHOLD, data, 1, reply);
    check_value(reply, data, "write to node 4 is forwarded unchanged");
    ring_frame(OP_READ, NODE + 1, ID, data, 1, reply);
    check_value(reply, data, "read from node 6 is forwarded unchanged");
    ring_frame(OP_NONE, NODE, BLANK_THRESHOLD, data, 1, reply);
    check_value(reply, data, "operation 0 is forwarded unchanged");
    ring_frame(OP_OTHER, NODE, BLANK_THRESHOLD, data, 1, reply);
    check_value(reply, data, "operation 3 is forwarded unchanged");
    ring_queue.push_back({1'b1, OP_WRITE, 6'(NODE), BLANK_THRESHOLD});
    ring_queue.push_back({1'b0, 16'h0000});
    ring_frame(OP_READ, NODE, BLANK_THRESHOLD, data, 1, reply);
    check_value(reply, 32'(previous), "a write cut short by a header is not acted on");
    ring_unlock();
    ring_expect(BLANK_THRESHOLD, 32'(previous), "BLANK_THRESHOLD after frames for others");

    // two commits back to back: the second waits for the first
    note("commit during a copy");
    ring_write(COMMIT, 32'h0);
    ring_write(COMMIT, 32'h0);
    ring_expect(COMMIT, 32'h3, "COMMIT shows a copy in progress and a commit waiting");
    wait_copy(10_000.0, "commit during a copy");

    // a write during a copy changes the register at once and leaves the staging bank alone
    ring_write(BLANK_THRESHOLD, 32'(case_threshold));
    ring_write(COMMIT, 32'h0);
    ring_expect(COMMIT, 32'h1, "COMMIT shows a copy in progress");
    ring_write(BLANK_THRESHOLD, BLANK_RESET);
    ring_expect(BLANK_THRESHOLD, BLANK_RESET, "a write during a copy reads back at once");
    wait_copy(10_000.0, "threshold copy");

    // pass 0: the core must hold the committed threshold
    begin_pass();
    wait_symbol(0, 0, TRAINING + 6);
    note("snapshot during traffic");
    ring_write(SNAPSHOT, 32'h0);
    ring_expect(BYTE_COUNT, SNAPSHOT_BUSY, "status read while a snapshot is in progress");
    ring_write(SNAPSHOT, 32'h0);
    take_snapshot("snapshot during traffic");
    blanks = blanked_samples(1, case_threshold, 0, TRAINING + 4);
    check_range(counter(BLANK_COUNT0 + 8'd1), blanks, blanks, "BLANK_COUNT1 in mid-frame");
    check_value(bank[0] & 32'h1F, 32'h1F, "mid-frame STATUS shows ready, three lanes trained and a frame open");
    wait_pass_released(0);
    take_snapshot("end of pass 0");
    check_range(counter(BLANK_COUNT0 + 8'd1), impulse_count, impulse_count,
                "BLANK_COUNT1 with the copy taken before the write");
    check_range(counter(GROUP_COUNT), data_symbols, data_symbols, "GROUP_COUNT");
    check_range(counter(FRAME_COUNT), 1, 1, "FRAME_COUNT");

    // a commit while a copy is in flight: the last committed threshold must reach the core
    note("last commit reaches the core");
    ring_write(BLANK_THRESHOLD, BLANK_RESET - 1);
    ring_write(COMMIT, 32'h0);
    ring_write(BLANK_THRESHOLD, 32'(case_threshold));
    ring_write(COMMIT, 32'h0);
    wait_copy(2.0 * COPY_TIMEOUT, "two commits");
    begin_pass();
    wait_pass_released(1);
    take_snapshot("end of pass 1");
    check_range(counter(BLANK_COUNT0 + 8'd1), 2 * impulse_count, 2 * impulse_count,
                "BLANK_COUNT1 with the last committed threshold");

    // stop the data path in mid-frame, then restart it with a commit during a copy
    begin_pass();
    wait_symbol(2, 0, TRAINING + 5);
    note("CONTROL.run = 0");
    ring_write(CONTROL, 32'h0);
    ring_write(COMMIT, 32'h0);
    wait_copy(COPY_TIMEOUT, "stop");
    stop_symbol = TRAINING + 7;
    previous = received_count;
    #(2.0 * SYMBOL_SAMPLES * remote_period);
    check(received_count == previous, $sformatf("no byte leaves while the data path is stopped (%0d left)",
                                              received_count - previous));
    note("CONTROL.run = 1");
    ring_write(CONTROL, 32'h0);
    ring_write(COMMIT, 32'h0);
    ring_write(CONTROL, 32'h1);
    ring_write(COMMIT, 32'h0);
    wait_copy(2.0 * COPY_TIMEOUT, "restart");
    forbid_bytes(symbol_position(2, 0, stop_symbol - TRAINING), frame_position(2, 1));
    begin_pass();
    wait_pass_released(3);
    take_snapshot("end of pass 3");
    check_range(counter(BLANK_COUNT0 + 8'd1), 3 * impulse_count, 4 * impulse_count,
                "BLANK_COUNT1 after the restart");
    check_range(counter(BLANK_COUNT0), 0, 0, "BLANK_COUNT0");
    check_range(counter(BLANK_COUNT0 + 8'd2), 0, 0, "BLANK_COUNT2");
    check_range(counter(DROP_COUNT), 0, 0, "DROP_COUNT");

    // status reads while core ready is low
    note("status reads during core_rst_n");
    fork
      pulse_core_reset(7_000.0);
      begin
        #(600.0);
        for (int k = 0; k < 14; k++) begin
          ring_expect(STATUS + 8'(k), NOT_READY, "status read during core_rst_n");
        end
        ring_expect(ID, ID_VALUE, "ID during core_rst_n");
        ring_expect(BLANK_THRESHOLD, model_blank, "BLANK_THRESHOLD during core_rst_n");
      end
    join
    wait_core_ready(5_000.0, "after core_rst_n");
    ring_expect(COMMIT, 32'h1, "the node requests a copy when core ready rises");
    wait_copy(10_000.0, "copy after core_rst_n");
    ring_expect(STATUS, 32'h1, "STATUS before the first snapshot after core_rst_n");
    ring_expect(BYTE_COUNT, 32'h0, "BYTE_COUNT before the first snapshot after core_rst_n");
    take_snapshot("snapshot after core_rst_n");
    check_range(counter(FRAME_COUNT), 0, 0, "FRAME_COUNT cleared by core_rst_n");
    check_range(counter(BLANK_COUNT0 + 8'd1), 0, 0, "BLANK_COUNT1 cleared by core_rst_n");

    // Pass 4 carries plain and clearing snapshots in mid-traffic, and pass 5 the byte that is let through
    // around the take. Both end with a clearing snapshot once they have been released.
    model_start(case_threshold);
    values = '{32'h0, 32'h1, 32'h3, 32'hFFFFFFFF};
    for (int step = 0; step < 18; step++) begin
      logic [7:0]  first;
      logic [7:0]  second;
      logic [31:0] data;
      bit          pair;
      string       what;
      first = SNAPSHOT;
      second = SNAPSHOT_CLEAR;
      data = $urandom;
      pair = 1'b0;
      case (step)
        0, 1, 2, 3: begin
          if (step == 0) begin
            note("plain and clearing snapshots in mid-traffic");
            begin_pass();
            wait_symbol(4, 0, TRAINING + 3);
          end
          data = values[step];
          what = $sformatf("plain snapshot written with 0x%08h", data);
        end
        4: begin
          first = SNAPSHOT_CLEAR;
          what = "first clearing snapshot";
        end
        5:       what = "plain snapshot after a clearing one";
        6: begin
          note("writes during a snapshot");
          first = SNAPSHOT_CLEAR;
          second = SNAPSHOT;
          pair = 1'b1;
          what = "clearing snapshot, then a plain write";
        end
        7, 9:    what = "plain snapshot after the pair";
        8: begin
          pair = 1'b1;
          what = "plain snapshot, then a clearing write";
        end
        10: begin
          first = SNAPSHOT_CLEAR;
          pair = 1'b1;
          what = "clearing snapshot, then a second clearing write";
        end
        11: begin
          second = SNAPSHOT;
          pair = 1'b1;
          what = "plain snapshot, then a second plain write";
        end
        12, 13, 14, 15: begin
          if (step == 12) begin
            note("successive clearing snapshots");
          end
          #(real'($urandom_range(14_000, 6_000)));
          first = SNAPSHOT_CLEAR;
          what = $sformatf("interval %0d", step - 11);
        end
        16: begin
          wait_pass_released(4);
          model_passes_released = pass_total;
          first = SNAPSHOT_CLEAR;
          what = "clearing snapshot after pass 4";
        end
        default: begin
          // Let single bytes through after the last sample of pass 5, so that the held bytes can't make
          // a lane buffer drop a symbol. The bytes leave later than usual.
          note("byte event in the take cycle of a clearing snapshot");
          latency_bound = 10.0 * SYMBOL_SAMPLES * remote_period;
          begin_pass();
          for (int lane = 0; lane < 3; lane++) begin
            wait_sample(lane, symbol_sample(5, 0, TRAINING + data_symbols, lane) - 1);
          end
          ready_hold = 1'b1;
          foreach (taken[k]) begin
            taken[k] = -1;
          end
          for (int k = -1; k < 9; k++) begin
            take_cycle_step(k, k == -1, counts, offset);
            if (offset >= -1 && offset < 9) begin
              taken[offset + 1] = counts[0];
            end
          end
          ready_hold = 1'b0;

          // The synchronized request rises two or three core edges after the request, the bank is
          // taken at the next edge, and the byte's event comes in the cycle after its transfer.
          first_after = 99;
          ordered = 1'b1;
          for (int k = -1; k < 9; k++) begin
            if (taken[k + 1] == 0 && first_after == 99) begin
              first_after = k;
            end
            ordered = ordered && taken[k + 1] == (k < first_after ? 1 : 0);
          end
          check(ordered && (first_after == 2 || first_after == 3),
                $sformatf("a byte counts after the take from core edge %0d from the request on, and in the take's interval before, expected from edge 2 or 3",
                          first_after));
          note($sformatf("a byte at core edge %0d from the request has its event in the take cycle", first_after));
          wait_pass_released(5);
          model_passes_released = pass_total;
          first = SNAPSHOT_CLEAR;
          what = "clearing snapshot after pass 5";
        end
      endcase
      model_request(first, data, pair, second, what);
      if (step >= 16) begin
        check(model_cleared[12] == received_count - bytes_at_core_release,
              $sformatf("clearing snapshots add up to %0d bytes, the link carried %0d", model_cleared[12],
                        received_count - bytes_at_core_release));
      end
    end

    // the clear flag after ring_rst_n
    note("snapshot addresses after ring_rst_n");
    pulse_ring_reset(RING_RESET_MIN, 1, SNAPSHOT_CLEAR, $urandom, reply);
    ring_expect(SNAPSHOT, 32'h0, "SNAPSHOT after ring_rst_n");
    ring_expect(SNAPSHOT_CLEAR, 32'h0, "SNAPSHOT_CLEAR after ring_rst_n");
    ring_expect(ID, ID_VALUE, "ID after ring_rst_n");
    wait_copy(RECOVERY_TIMEOUT, "copy after ring_rst_n");

    require_frame(0, 0);
    require_frame(1, 0);
    require_frame(3, 0);
    require_frame(4, 0);
    require_frame(5, 0);
    match_bytes();
  endtask

  // data symbol of one lane's grid that holds its current sample, counted in the given frame
  function automatic int lane_data_symbol(input int pass, input int frame, input int lane);
    return (lane_sample[lane] - symbol_sample(pass, frame, TRAINING, lane)) / SYMBOL_SAMPLES;
  endfunction

  // distance in samples from a sample of lane 0 to the symbol boundaries of every lane
  function automatic bit clear_of_boundaries(input int pass, input int sample, input int ahead, input int behind);
    int offset;
    for (int lane = 0; lane < 3; lane++) begin
      offset = (sample - symbol_sample(pass, 0, 0, lane)) % SYMBOL_SAMPLES;
      if (offset < behind || offset > SYMBOL_SAMPLES - ahead) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The window of data symbol h closes when its latest lane completes it.
  function automatic int window_close(input int pass, input int frame, input int data_symbol);
    int latest;
    latest = 0;
    for (int lane = 0; lane < 3; lane++) begin
      if (symbol_sample(pass, frame, TRAINING + data_symbol + 1, lane) - 1 > latest) begin
        latest = symbol_sample(pass, frame, TRAINING + data_symbol + 1, lane) - 1;
      end
    end
    return latest;
  endfunction

  function automatic bit near_window_close(input int pass, input int frame, input int sample);
    int close;
    for (int d = 0; d < data_symbols; d++) begin
      close = window_close(pass, frame, d);
      if (sample > close - 4 && sample < close + 8) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The last frame of a pass is released by the decoder's idle timeout, so allow three symbol periods
  // after the pass has been played.
  task automatic wait_pass_released(input int pass);
    wait_pass_played(pass);
    #(3.0 * SYMBOL_SAMPLES * remote_period);
  endtask

  task automatic save_bank(output logic [31:0] saved [14]);
    for (int k = 0; k < 14; k++) begin
      saved[k] = bank[k];
    end
  endtask

  function automatic int delta(input logic [31:0] saved [14], input logic [7:0] address);
    return counter(address) - int'(saved[address - STATUS][15:0]);
  endfunction

  // Each lane reset alone in frame 0 of its own pass, released so that the third rising edge after the
  // release, the first whose sample is taken, takes the first sample of the next symbol.
  task automatic run_reset_lanes();
    logic [31:0] baseline [14];
    int  hit;
    int  target;
    real length;
    real release_time;
    start_run("resets", 150.0, 3, 4 * SYMBOL_SAMPLES);
    watchdog_ns = 2.4e6;
    for (int pass = 0; pass < 3; pass++) begin
      int lane;
      lane = pass;
      wait_symbol(pass, 0, TRAINING);
      take_snapshot($sformatf("pass %0d baseline", pass));
      save_bank(baseline);

      hit = 1 + int'($urandom_range(3, 0));
      length = RX_RESET_MIN + real'($urandom_range(1750, 0));
      target = symbol_sample(pass, 0, TRAINING + hit + 1, lane);
      wait_sample(lane, target - 6 - int'(length / remote_period));
      release_time = sample_time(lane, target - 2) + 20.0;
      wait_until(release_time - length);
      note($sformatf("rx_rst_n%0d for %0.0f ns in data symbol %0d", lane, length, hit));
      pulse_lane_reset(lane, length);
      abandoned_frame(pass, 0, hit);
      require_frame(pass, 1);
      require_frame(pass, 2);

      wait_pass_released(pass);
      take_snapshot($sformatf("pass %0d end", pass));
      for (int other = 0; other < 3; other++) begin
        check_range(delta(baseline, ALIGN_COUNT0 + 8'(other)), 0, 0, $sformatf("ALIGN_COUNT%0d", other));
        check_range(delta(baseline, BLANK_COUNT0 + 8'(other)), 0, 0, $sformatf("BLANK_COUNT%0d", other));
        // The lane takes its first sample at the third edge after the release. That sample starts the
        // next symbol, but a marker that is already high is no rising edge, so the reset lane loses two
        // symbols and its partners discard both. A lane that saw a low marker before it would lose one.
        if (other == lane) begin
          check_range(delta(baseline, DISCARD_COUNT0 + 8'(other)), 0, 0,
                      $sformatf("DISCARD_COUNT%0d of the reset lane", other));
        end else begin
          check_range(delta(baseline, DISCARD_COUNT0 + 8'(other)), 2, 2,
                      $sformatf("DISCARD_COUNT%0d, partners of the lost symbols", other));
        end
      end
      check_range(delta(baseline, DROP_COUNT), 0, 0, "DROP_COUNT");
      check_range(delta(baseline, GROUP_COUNT), 2 * data_symbols + hit, 2 * data_symbols + hit, "GROUP_COUNT");
      check_range(delta(baseline, FRAME_COUNT), 2, 2, "FRAME_COUNT, frame 0 abandoned");
    end
    match_bytes();
  endtask

  // core_rst_n alone in mid-traffic, released clear of every lane's symbol boundaries
  task automatic run_reset_core();
    int  release_sample;
    int  first_symbol [3];
    int  latest;
    int  expected [3];
    int  zeros [3];
    real length;
    real release_time;
    start_run("resets", 150.0, 1, 0);
    watchdog_ns = 0.9e6;

    release_sample = symbol_sample(0, 0, TRAINING + 1 + int'($urandom_range(3, 0)), 0)
                     + int'($urandom_range(SYMBOL_SAMPLES - 1, 0));
    while (!clear_of_boundaries(0, release_sample, 14, 4)) begin
      release_sample = release_sample + 7;
    end
    length = 1200.0 + real'($urandom_range(1800, 0));
    wait_sample(0, release_sample - 4 - int'(length / remote_period));
    release_time = sample_time(0, release_sample) + 20.0;
    wait_until(release_time - length);
    note($sformatf("core_rst_n for %0.0f ns", length));
    fork
      pulse_core_reset(length);
      begin
        #(600.0);
        ring_expect(STATUS, NOT_READY, "STATUS during core_rst_n");
        ring_expect(BYTE_COUNT, NOT_READY, "BYTE_COUNT during core_rst_n");
      end
    join
    wait_core_ready(5_000.0, "after core_rst_n");
    ring_expect(COMMIT, 32'h1, "the node requests a copy when core ready rises");
    ring_expect(STATUS, 32'h1, "STATUS before the first snapshot after core_rst_n");
    ring_expect(DISCARD_COUNT0, 32'h0, "DISCARD_COUNT0 before the first snapshot after core_rst_n");
    wait_copy(RECOVERY_TIMEOUT, "copy after core_rst_n");

    // Each lane restarts at its first marker after the release. A lane that starts earlier than the
    // latest lane discards the symbols that the latest lane never saw.
    latest = 0;
    for (int lane = 0; lane < 3; lane++) begin
      first_symbol[lane] = (release_sample - symbol_sample(0, 0, 0, lane)) / SYMBOL_SAMPLES + 1;
      if (first_symbol[lane] > latest) begin
        latest = first_symbol[lane];
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      expected[lane] = latest - first_symbol[lane];
    end
    require_frame(0, 1);
    require_frame(0, 2);
    wait_pass_released(0);
    take_snapshot("final snapshot");
    zeros = '{0, 0, 0};
    check_counters("after core_rst_n", zeros, zeros, expected, 0, 2 * data_symbols, 2);
    match_bytes();
  endtask

  // ring_rst_n alone while CONTROL.run holds the data path stopped: the defaults must start it again
  task automatic run_reset_ring();
    logic [31:0] baseline [14];
    logic [31:0] reply;
    int  previous;
    real length;
    start_run("resets", 150.0, 1, 0);
    watchdog_ns = 0.9e6;

    wait_symbol(0, 0, TRAINING);
    take_snapshot("baseline");
    save_bank(baseline);
    wait_symbol(0, 0, TRAINING + 2);
    note("CONTROL.run = 0");
    ring_write(CONTROL, 32'h0);
    ring_write(COMMIT, 32'h0);
    wait_copy(COPY_TIMEOUT, "stop");
    #(1000.0);
    previous = received_count;
    #(SYMBOL_SAMPLES * remote_period);
    check(received_count == previous, $sformatf("no byte leaves while the data path is stopped (%0d left)",
                                              received_count - previous));

    length = 900.0 + real'($urandom_range(1100, 0));
    note($sformatf("ring_rst_n for %0.0f ns", length));
    pulse_ring_reset(length, 0, TRACKING, 32'($urandom_range(255, 0)), reply);
    ring_expect(COMMIT, 32'h1, "the node requests a copy when ring_rst_n ends");
    expect_config("after ring_rst_n");
    wait_copy(RECOVERY_TIMEOUT, "copy after ring_rst_n");
    forbid_bytes(symbol_position(0, 0, 3), frame_position(0, 1));
    require_frame(0, 1);
    require_frame(0, 2);
    wait_pass_released(0);
    take_snapshot("final snapshot");
    check_range(delta(baseline, FRAME_COUNT), 2, 2, "FRAME_COUNT after the restart");
    for (int lane = 0; lane < 3; lane++) begin
      check_range(delta(baseline, BLANK_COUNT0 + 8'(lane)), 0, 0, $sformatf("BLANK_COUNT%0d", lane));
    end
    match_bytes();
  endtask

  // Apply a set of resets together at their minimum lengths (bit 0 to 2 the lanes, bit 3 core_rst_n,
  // bit 4 ring_rst_n), starting at the present moment.
  task automatic minimum_resets(input int set, input bit first_read);
    logic [31:0] reply;
    fork
      if (set & 1) pulse_lane_reset(0, RX_RESET_MIN);
      if (set & 2) pulse_lane_reset(1, RX_RESET_MIN);
      if (set & 4) pulse_lane_reset(2, RX_RESET_MIN);
      if (set & 8) pulse_core_reset(CORE_RESET_MIN);
      if (set & 16) begin
        pulse_ring_reset(RING_RESET_MIN, first_read, first_read ? CONTROL : TRACKING,
                         first_read ? $urandom : 32'($urandom_range(255, 0)), reply);
      end
    join
  endtask

  function automatic string reset_names(input int set);
    string text;
    text = "";
    for (int lane = 0; lane < 3; lane++) begin
      if (set & (1 << lane)) text = {text, $sformatf(" rx_rst_n%0d", lane)};
    end
    if (set & 8) text = {text, " core_rst_n"};
    if (set & 16) text = {text, " ring_rst_n"};
    return text;
  endfunction

  // minimum-length resets from traffic, alone and together
  task automatic run_reset_min();
    int sets [8];
    int order [8];
    int trials;
    trials = 8;
    sets = '{1, 2, 4, 8, 16, 31, 0, 7};
    sets[6] = int'($urandom_range(30, 3));
    for (int k = 0; k < trials; k++) begin
      order[k] = k;
    end
    for (int k = trials - 1; k > 0; k--) begin
      int other;
      int swap;
      other = int'($urandom_range(k, 0));
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
    start_run("resets", -150.0, 6, 4 * SYMBOL_SAMPLES);
    watchdog_ns = 4.3e6;

    for (int t = 0; t < trials; t++) begin
      int set;
      int global_frame;
      int pass;
      int frame;
      int start_sample;
      int hit [3];
      int lost;
      set = sets[order[t]];
      global_frame = 2 * t;
      pass = global_frame / frames;
      frame = global_frame % frames;

      // start away from the lanes' symbol boundaries, so that each lane loses one known symbol
      start_sample = symbol_sample(pass, frame, TRAINING + 1 + int'($urandom_range(4, 0)), 0)
                     + int'($urandom_range(SYMBOL_SAMPLES - 1, 0));
      // Reset every lane while each one writes the same data symbol, so that no member waits in the
      // pairing window and only the freed halves show the loss.
      if (set == 7) begin
        start_sample = symbol_sample(pass, frame, TRAINING + 3, 0) + PREFIX + 40;
        for (int lane = 1; lane < 3; lane++) begin
          if (symbol_sample(pass, frame, TRAINING + 3, lane) + PREFIX + 40 > start_sample) begin
            start_sample = symbol_sample(pass, frame, TRAINING + 3, lane) + PREFIX + 40;
          end
        end
      end
      while (!clear_of_boundaries(pass, start_sample, 10, 3) || near_window_close(pass, frame, start_sample)) begin
        start_sample = start_sample + 5;
      end
      wait_sample(0, start_sample);
      #(real'($urandom_range(49_000, 0)) / 1000.0);
      for (int lane = 0; lane < 3; lane++) begin
        hit[lane] = lane_data_symbol(pass, frame, lane);
      end
      lost = data_symbols;
      for (int lane = 0; lane < 3; lane++) begin
        if (set & (1 << lane)) begin
          lost = hit[lane] < lost ? hit[lane] : lost;
        end
      end
      note($sformatf("trial %0d in pass %0d frame %0d:%s", t, pass, frame, reset_names(set)));
      minimum_resets(set, 0);

      // recovery: configuration, status and the next frame
      if (set & 8) begin
        wait_core_ready(5_000.0, "after core_rst_n");
        ring_expect(BYTE_COUNT, 32'h0, "BYTE_COUNT before the first snapshot after core_rst_n");
      end
      wait_copy(RECOVERY_TIMEOUT, "copy after the resets");
      expect_config("after the resets");
      take_snapshot("after the resets");
      if ((set & 7) != 0 && (set & 8) == 0) begin
        abandoned_frame(pass, frame, lost);
      end
      if ((set & 15) == 0) begin
        require_frame(pass, frame);
      end
      require_frame((global_frame + 1) / frames, (global_frame + 1) % frames);
    end
    wait_pass_released(pass_total - 1);
    take_snapshot("final snapshot");
    check_range(counter(DROP_COUNT), 0, 0, "DROP_COUNT");
    match_bytes();
  endtask

  // minimum-length resets stepped across each transfer between clocks
  task automatic run_reset_sweep();
    logic [31:0] baseline [14];
    logic [31:0] reply;
    logic [31:0] value;
    real act_time;
    real deadline;
    int  first_hit;
    real offsets [26];
    start_run("blanking", 150.0, 0, 0);
    watchdog_ns = 3.0e6;
    ring_write(BLANK_THRESHOLD, 32'(case_threshold));
    ring_write(COMMIT, 32'h0);
    wait_copy(5_000.0, "threshold commit");
    begin_pass();
    require_frame(0, 0);
    wait_pass_released(0);
    take_snapshot("pass 0 end");
    check_range(counter(BLANK_COUNT0 + 8'd1), impulse_count, impulse_count, "BLANK_COUNT1");

    // configuration copy: commit, then reset in each following ring cycle
    note("resets across a configuration copy");
    for (int step = 0; step < 12; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        ring_write(COMMIT, 32'h0);
        act_time = $realtime + 1.5 * RING_PERIOD;
        wait_until(act_time + real'(step) * RING_PERIOD + real'($urandom_range(99_000, 0)) / 1000.0);
        if (kind == 0) begin
          pulse_ring_reset(RING_RESET_MIN, 0, TRACKING, 32'($urandom_range(255, 0)), reply);
        end else begin
          pulse_core_reset(CORE_RESET_MIN);
          wait_core_ready(5_000.0, "after core_rst_n");
        end
        wait_copy(RECOVERY_TIMEOUT, $sformatf("copy after a reset %0d ring cycles into a commit", step));
        expect_config("after a reset during a copy");
      end
    end
    ring_write(BLANK_THRESHOLD, 32'(case_threshold));
    ring_write(COMMIT, 32'h0);
    wait_copy(5_000.0, "threshold commit");
    take_snapshot("pass 1 baseline");
    save_bank(baseline);
    begin_pass();
    require_frame(1, 0);
    wait_pass_released(1);
    take_snapshot("pass 1 end");
    check_range(delta(baseline, BLANK_COUNT0 + 8'd1), impulse_count, impulse_count,
                "BLANK_COUNT1 after the copy sweep");

    // status snapshot: request, then reset in each following ring cycle
    note("resets across a snapshot");
    for (int step = 0; step < 8; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        ring_write(SNAPSHOT, 32'h0);
        act_time = $realtime + 1.5 * RING_PERIOD;
        wait_until(act_time + real'(step) * RING_PERIOD + real'($urandom_range(99_000, 0)) / 1000.0);
        if (kind == 0) begin
          pulse_core_reset(CORE_RESET_MIN);
          wait_core_ready(5_000.0, "after core_rst_n during a snapshot");
          ring_expect(BYTE_COUNT, 32'h0, "bank holds zeros after core_rst_n during a snapshot");
        end else begin
          pulse_ring_reset(RING_RESET_MIN, 1, CONTROL, $urandom, reply);
        end
        deadline = $realtime + 10_000.0;
        ring_read(SNAPSHOT, value);
        while (value != 0 && $realtime < deadline) begin
          ring_read(SNAPSHOT, value);
        end
        check_value(value, 32'h0, "no snapshot left in progress after the reset");
        take_snapshot($sformatf("snapshot after a reset %0d ring cycles into a snapshot", step));
      end
    end

    // clearing snapshot: each reset alone before, in the first cycle after and during the request
    note("resets across a clearing snapshot");
    fork
      pulse_lane_reset(0, RX_RESET_MIN);
      pulse_lane_reset(1, RX_RESET_MIN);
      pulse_lane_reset(2, RX_RESET_MIN);
    join
    #(1000.0);
    ring_write(SNAPSHOT_CLEAR, $urandom);
    wait_snapshot(SNAPSHOT_CLEAR, 10_000.0, value);
    check_value(value, 32'h2, "clearing snapshot before the trials completes");
    for (int lane = 0; lane < 3; lane++) begin
      ring_read(ALIGN_COUNT0 + 8'(lane), value);
      trial_bank[lane] = int'(value[15:0]);
      trial_count[lane] = 0;
    end

    // The ring offsets run from data word 1 of the write to the end of the handshake. Over the first
    // 40 ns, where the outcome depends on how many core edges have taken the request, they step by half
    // a core cycle.
    offsets = '{-150.0, 0.5, 7.0, 13.5, 20.0, 26.5, 33.0, 39.5, 50.0, 63.0, 75.5, 88.0, 150.0, 250.0, 350.0, 450.0,
                600.0, -250.0, -100.0, 20.0, 70.0, 150.0, 300.0, 500.0, 1200.0, 2000.0};
    for (int trial = 0; trial < 27; trial++) begin
      int  kind;
      real offset;
      kind = trial == 0 ? 2 : trial <= 17 ? 0 : 1;
      offset = offsets[trial == 0 ? 0 : trial - 1];
      offset = offset + real'($urandom_range(offset > 0.0 && offset < 40.0 ? 3_000 : 9_000, 0)) / 1000.0;
      clearing_reset_trial(kind, offset, trial);
    end
    ring_write(BLANK_THRESHOLD, 32'(case_threshold));
    ring_write(COMMIT, 32'h0);
    wait_copy(5_000.0, "threshold commit");

    // elastic buffer pointers: lane resets and core resets stepped across one lane clock cycle
    begin_pass();
    wait_symbol(2, 0, TRAINING + 1);
    note("resets across the pointer crossings");
    first_hit = data_symbols;
    for (int lane = 0; lane < 3; lane++) begin
      for (int step = 0; step < 8; step++) begin
        wait_lane_edge(lane);
        #(real'(step) * remote_period / 8.0 + real'($urandom_range(999, 0)) / 1000.0);
        if (lane_data_symbol(2, 0, lane) < first_hit) begin
          first_hit = lane_data_symbol(2, 0, lane);
        end
        pulse_lane_reset(lane, RX_RESET_MIN);
        #(800.0 + real'($urandom_range(400, 0)));
      end
    end
    for (int step = 0; step < 8; step++) begin
      wait_lane_edge(step % 3);
      #(real'(step) * remote_period / 8.0 + real'($urandom_range(999, 0)) / 1000.0);
      pulse_core_reset(CORE_RESET_MIN);
      #(1500.0 + real'($urandom_range(500, 0)));
    end
    forbid_bytes(symbol_position(2, 0, first_hit), frame_position(3, 0));
    wait_core_ready(5_000.0, "after the pointer sweep");
    wait_copy(RECOVERY_TIMEOUT, "copy after the pointer sweep");
    wait_pass_released(2);
    take_snapshot("pass 3 baseline");
    save_bank(baseline);
    begin_pass();
    require_frame(3, 0);
    wait_pass_released(3);
    take_snapshot("pass 3 end");
    check_range(delta(baseline, BLANK_COUNT0 + 8'd1), impulse_count, impulse_count,
                "BLANK_COUNT1 after the pointer sweep");
    check_range(delta(baseline, GROUP_COUNT), data_symbols, data_symbols, "GROUP_COUNT after the pointer sweep");
    check_range(delta(baseline, FRAME_COUNT), 1, 1, "FRAME_COUNT after the pointer sweep");
    check_range(delta(baseline, DROP_COUNT), 0, 0, "DROP_COUNT after the pointer sweep");
    match_bytes();
  endtask

  // main

  initial begin : main
    checks_passed = 0;
    checks_failed = 0;
    monitor_faults = 0;
    clocks_ready = 1'b0;
    playback = 1'b0;
    outputs_checked = 1'b0;
    pass_total = 0;
    received_count = 0;
    byte_held = 1'b0;
    byte_held_data = '0;
    core_edges_since_release = 0;
    core_reset_total = 0;
    bytes_at_core_release = 0;
    required_total = 0;
    forbidden_total = 0;
    short_marker_lane = -1;
    short_marker_symbol = -1;
    decoder_errors = 0;
    ready_low_from = 0.0;
    ready_low_until = 0.0;
    ready_random_until = 0.0;
    ready_hold = 1'b0;
    core_edges = 0;
    core_edge_time = 0.0;
    ready_pulse_edge = -1;
    ready_pulse_time = 0.0;
    watchdog_ns = 3.0e6;
    playback_time = 0.0;
    model_defaults();
    for (int k = 0; k < 14; k++) begin
      bank[k] = '0;
    end
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int lane = 0; lane < 3; lane++) begin
      rx_rst_n[lane] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 13.333;
    end
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));

    case (test_name)
      "workload":     run_workload();
      "handoff":      run_handoff();
      "slow":         run_slow();
      "blanking":     run_blanking();
      "markers":      run_markers();
      "backpressure": run_backpressure();
      "ring":         run_ring();
      "reset_lanes":     run_reset_lanes();
      "reset_core":      run_reset_core();
      "reset_ring":      run_reset_ring();
      "reset_min":       run_reset_min();
      "reset_sweep":     run_reset_sweep();
      default: begin
        check(0, $sformatf("known test name (%s)", test_name));
      end
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_ready);
    while ($realtime < watchdog_ns) begin
      #(10_000.0);
    end
    $display("%s  FAILED: watchdog at %0.1f us", now_text(), watchdog_ns / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
