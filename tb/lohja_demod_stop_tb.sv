// Lohja-DEMOD lane clock stop testbench

`timescale 1ns/1ps

module lohja_demod_stop_tb;

  localparam int WORDS_MAX      = 16384;
  localparam int BYTES_MAX      = 4096;
  localparam int FRAMES_MAX     = 8;
  localparam int RECEIVED_MAX   = 1024;
  localparam int SYMBOL_SAMPLES = 288;
  localparam int SYMBOL_BYTES   = 72;
  localparam int TRAINING       = 2;
  localparam int LEAD_IDLE      = 100;

  localparam real SAMPLE_CYCLES = 3.75;
  localparam real RING_PERIOD   = 100.0;
  localparam real RX_DRIVE      = 10.0;
  localparam real RING_DRIVE    = 30.0;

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
  bit          clocks_ready;
  bit          playback;
  int          checks_passed;
  int          checks_failed;

  // case data
  logic [31:0] lane_word0 [WORDS_MAX];
  logic [31:0] lane_word1 [WORDS_MAX];
  logic [31:0] lane_word2 [WORDS_MAX];
  logic [31:0] case_byte [BYTES_MAX];
  logic [31:0] case_info [16];
  int          frame_symbols [FRAMES_MAX];
  int          frame_word [FRAMES_MAX];
  int          frame_byte [FRAMES_MAX];

  // stream of two case frames, each lane behind its own skew
  int stream_frame [2];
  int stream_samples;
  int skew [3];

  // lanes
  int  lane_sample [3];
  real lane_edge_time [3];
  real lane_phase [3];
  int  clock_stop [3];

  // received bytes
  logic [7:0] received_data [RECEIVED_MAX];
  real        received_time [RECEIVED_MAX];
  int         received_count;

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

  task automatic finish_run();
    note($sformatf("%0d passed, %0d failed", checks_passed, checks_failed));
    if (checks_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // case files

  task automatic load_case(input string name);
    string folder;
    int    words;
    int    bytes;
    int    frames;
    int    total;
    folder = {"tests/cases/", name, "/"};
    foreach (case_info[k]) case_info[k] = 32'hFFFFFFFF;
    $readmemh({folder, "info.hex"}, case_info);
    words = int'(case_info[0]);
    bytes = int'(case_info[1]);
    frames = int'(case_info[2]);
    check(words > 0 && words <= WORDS_MAX && bytes > 0 && bytes <= BYTES_MAX && frames > 0 && frames <= FRAMES_MAX,
          $sformatf("case %s description is readable", name));
    if (checks_failed > 0) begin
      finish_run();
    end
    $readmemh({folder, "lane0.hex"}, lane_word0, 0, words - 1);
    $readmemh({folder, "lane1.hex"}, lane_word1, 0, words - 1);
    $readmemh({folder, "lane2.hex"}, lane_word2, 0, words - 1);
    $readmemh({folder, "bytes.hex"}, case_byte, 0, bytes - 1);
    total = 0;
    for (int f = 0; f < frames; f++) begin
      frame_symbols[f] = int'(case_info[3 + f]);
      frame_word[f] = (total + TRAINING * f) * SYMBOL_SAMPLES;
      frame_byte[f] = total * SYMBOL_BYTES;
      total += frame_symbols[f];
    end
  endtask

  function automatic int frame_length(input int entry);
    return frame_symbols[stream_frame[entry]] * SYMBOL_BYTES;
  endfunction

  function automatic int frame_samples(input int entry);
    return (TRAINING + frame_symbols[stream_frame[entry]]) * SYMBOL_SAMPLES;
  endfunction

  function automatic logic [20:0] stream_word(input int lane, input int sample);
    int offset;
    int entry;
    offset = sample - LEAD_IDLE - skew[lane];
    if (offset < 0 || offset >= stream_samples) begin
      return '0;
    end
    entry = offset < frame_samples(0) ? 0 : 1;
    offset = frame_word[stream_frame[entry]] + offset - (entry == 1 ? frame_samples(0) : 0);
    case (lane)
      0:       return lane_word0[offset][20:0];
      1:       return lane_word1[offset][20:0];
      default: return lane_word2[offset][20:0];
    endcase
  endfunction

  function automatic int last_sample(input int lane);
    return LEAD_IDLE + skew[lane] + stream_samples - 1;
  endfunction

  // clocks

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
    real    phase;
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

  // Keep the ring idle: random words outside any frame.
  initial begin : ring_driver
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    wait (clocks_ready);
    forever begin
      @(posedge ring_clk);
      #(RING_DRIVE);
      ring_in_data = 16'($urandom);
    end
  end

  initial begin : test_pins
    test_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // Each lane clock takes its last rising edge two edges after the lane's last sample and then stays
  // low, with rx_rst_nN held high.
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    initial begin : source
      real    edge_time;
      longint edges;
      rx_clk[lane] = 1'b0;
      rx_data[lane] = '0;
      lane_sample[lane] = -1;
      edges = 0;
      wait (clocks_ready);
      forever begin
        edge_time = lane_phase[lane] + real'(edges) * remote_period;
        #(edge_time - $realtime);
        rx_clk[lane] = 1'b1;
        lane_edge_time[lane] = $realtime;
        if (playback) begin
          lane_sample[lane] = lane_sample[lane] + 1;
        end
        #(RX_DRIVE);
        rx_data[lane] = playback ? stream_word(lane, lane_sample[lane]) : '0;
        #(edge_time + remote_period / 2.0 - $realtime);
        rx_clk[lane] = 1'b0;
        edges++;
        if (playback && lane_sample[lane] >= clock_stop[lane]) begin
          note($sformatf("rx_clk%0d stopped after sample %0d", lane, lane_sample[lane]));
          wait (0);
        end
      end
    end
  end

  // byte link, always ready
  initial begin : mac
    byte_ready = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && byte_valid === 1'b1 && byte_ready === 1'b1) begin
      if (received_count < RECEIVED_MAX) begin
        received_data[received_count] = byte_data;
        received_time[received_count] = $realtime + core_period / 2.0;
      end
      received_count++;
    end
  end

  // runs

  // Every lane clock stops two edges after the lane's last sample and no lane reset follows, so no
  // lane reports the stop. The idle timer must still end the last frame, later than the usual bound.
  task automatic run_clock_stop();
    real ppm;
    real latest;
    int  expected;
    int  wrong;
    int  index;
    ppm = real'($urandom_range(300, 0)) - 150.0;
    remote_period = SAMPLE_CYCLES * core_period / (1.0 + ppm * 1.0e-6);
    skew = '{$urandom_range(128, 0), $urandom_range(128, 0), $urandom_range(128, 0)};
    for (int lane = 0; lane < 3; lane++) begin
      lane_phase[lane] = real'($urandom_range(49_000, 1_000)) / 1000.0;
    end
    stream_frame = '{1, 2};
    stream_samples = frame_samples(0) + frame_samples(1);
    for (int lane = 0; lane < 3; lane++) begin
      clock_stop[lane] = last_sample(lane) + 2;
    end
    note($sformatf("remote clock %0.4f ns (%0.0f ppm), skews %0d %0d %0d samples, frames %0d and %0d", remote_period,
                   ppm, skew[0], skew[1], skew[2], stream_frame[0], stream_frame[1]));

    // release every reset with the clocks running
    clocks_ready = 1'b1;
    #(1000.0 + real'($urandom_range(999, 0)) / 10.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '{1'b1, 1'b1, 1'b1};
    playback = 1'b1;
    note("resets released");

    // wait for the last samples, then for the idle timer and the traceback
    latest = 0.0;
    for (int lane = 0; lane < 3; lane++) begin
      while (lane_sample[lane] < last_sample(lane)) begin
        @(posedge core_clk);
      end
      latest = lane_edge_time[lane] > latest ? lane_edge_time[lane] : latest;
    end
    note("last sample launched on every lane");
    #(60_000.0);

    // compare the bytes with the two frames
    expected = frame_length(0) + frame_length(1);
    wrong = 0;
    for (int k = 0; k < received_count && k < expected && k < RECEIVED_MAX; k++) begin
      index = k < frame_length(0) ? frame_byte[stream_frame[0]] + k : frame_byte[stream_frame[1]] + k - frame_length(0);
      if (received_data[k] != case_byte[index][7:0]) begin
        wrong++;
      end
    end
    note($sformatf("%0d bytes received, %0d expected, %0d wrong", received_count, expected, wrong));
    check(received_count == expected, $sformatf("both frames leave whole (%0d of %0d bytes)", received_count, expected));
    check(wrong == 0, $sformatf("every byte matches its frame (%0d wrong)", wrong));
    if (received_count > 0 && received_count <= RECEIVED_MAX) begin
      note($sformatf("last byte %0.0f core cycles after the last sample",
                     (received_time[received_count - 1] - latest) / core_period));
    end
  endtask

  // main

  initial begin : main
    checks_passed = 0;
    checks_failed = 0;
    clocks_ready = 1'b0;
    playback = 1'b0;
    received_count = 0;
    clock_stop = '{-1, -1, -1};
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '{1'b0, 1'b0, 1'b0};

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "clock_stop";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 13.333;
    end
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));
    load_case("loss");

    case (test_name)
      "clock_stop": run_clock_stop();
      default: begin
        check(0, $sformatf("known test name (%s)", test_name));
      end
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_ready);
    #(400_000.0);
    $display("%s  FAILED: watchdog at 400 us", now_text());
    $display("BENCH FAIL");
    $finish;
  end

endmodule
