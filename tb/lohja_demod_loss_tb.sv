// Lohja-DEMOD lost symbol testbench

`timescale 1ns/1ps

module lohja_demod_loss_tb;

  localparam int WORDS_MAX      = 16384;
  localparam int BYTES_MAX      = 4096;
  localparam int FRAMES_MAX     = 8;
  localparam int STREAM_MAX     = 4;
  localparam int RECEIVED_MAX   = 4096;
  localparam int OVERRIDES_MAX  = 8;
  localparam int RING_LOG       = 64;
  localparam int SYMBOL_SAMPLES = 288;
  localparam int SYMBOL_BYTES   = 72;
  localparam int TRAINING       = 2;
  localparam int LEAD_IDLE      = 100;
  localparam int NODE           = 5;

  localparam real SAMPLE_CYCLES   = 3.75;
  localparam real LAST_BYTE_LIMIT = 2500.0;
  localparam real RING_PERIOD     = 100.0;
  localparam real RX_DRIVE        = 10.0;
  localparam real RING_DRIVE      = 30.0;
  localparam real COPY_TIMEOUT    = 16_500.0;

  // register map
  localparam logic [7:0] CONTROL        = 8'h00;
  localparam logic [7:0] COMMIT         = 8'h08;
  localparam logic [7:0] SNAPSHOT       = 8'h09;
  localparam logic [7:0] STATUS         = 8'h10;
  localparam logic [7:0] ALIGN_COUNT0   = 8'h14;
  localparam logic [7:0] DISCARD_COUNT0 = 8'h17;
  localparam logic [7:0] DROP_COUNT     = 8'h1A;
  localparam logic [7:0] FRAME_COUNT    = 8'h1C;

  localparam logic [31:0] NOT_READY = 32'h80000000;
  localparam logic [1:0]  OP_READ   = 2'd1;
  localparam logic [1:0]  OP_WRITE  = 2'd2;

  // frame expectations
  localparam int WHOLE  = 0;
  localparam int PREFIX = 1;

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
  real         release_time;
  bit          clocks_ready;
  int          checks_passed;
  int          checks_failed;

  // case data
  logic [31:0] lane_word0 [WORDS_MAX];
  logic [31:0] lane_word1 [WORDS_MAX];
  logic [31:0] lane_word2 [WORDS_MAX];
  logic [31:0] case_byte [BYTES_MAX];
  logic [31:0] case_info [16];
  int          case_frames;
  int          frame_symbols [FRAMES_MAX];
  int          frame_word [FRAMES_MAX];
  int          frame_byte [FRAMES_MAX];

  // stream: case frames played back to back on every lane, each lane behind its own skew
  int stream_frame [STREAM_MAX];
  int stream_offset [STREAM_MAX];
  int stream_count;
  int stream_samples;
  int skew [3];
  bit playback;

  // frame expectations and the counts that the checker found
  int expect_kind [STREAM_MAX];
  int expect_limit [STREAM_MAX];
  int taken_bytes [STREAM_MAX];
  int wrong_bytes [STREAM_MAX];

  // lane state
  int          lane_sample [3];
  real         lane_edge_time [3];
  real         lane_phase [3];
  int          clock_stop [3];
  int          override_sample [3][OVERRIDES_MAX];
  logic        override_marker [3][OVERRIDES_MAX];
  int          override_count [3];
  int          burst_left [3];

  // MAC side
  real ready_low_from;
  real ready_low_until;

  // received bytes
  logic [7:0] received_data [RECEIVED_MAX];
  real        received_time [RECEIVED_MAX];
  int         received_count;

  // ring
  logic [16:0] ring_queue [$];
  int          ring_cycle;
  int          ring_monitor_cycle;
  int          ring_header_cycle;
  bit          ring_busy;
  logic [15:0] ring_out_log [RING_LOG];
  logic [31:0] bank [14];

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

  task automatic check_value(input logic [31:0] value, input logic [31:0] expected, input string what);
    check(value === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic check_range(input int value, input int low, input int high, input string what);
    check(value >= low && value <= high, $sformatf("%s: %0d, expected %0d to %0d", what, value, low, high));
  endtask

  // case files

  task automatic load_case(input string name);
    string folder;
    int    total;
    int    words;
    int    bytes;
    folder = {"tests/cases/", name, "/"};
    foreach (case_info[k]) case_info[k] = 32'hFFFFFFFF;
    $readmemh({folder, "info.hex"}, case_info);
    words = int'(case_info[0]);
    bytes = int'(case_info[1]);
    case_frames = int'(case_info[2]);
    check(words > 0 && words <= WORDS_MAX && bytes > 0 && bytes <= BYTES_MAX && case_frames > 0
          && case_frames <= FRAMES_MAX, $sformatf("case %s description is readable", name));
    if (checks_failed > 0) begin
      finish_run();
    end
    lane_word0[words - 1] = 32'hFFFFFFFF;
    case_byte[bytes - 1] = 32'hFFFFFFFF;
    $readmemh({folder, "lane0.hex"}, lane_word0, 0, words - 1);
    $readmemh({folder, "lane1.hex"}, lane_word1, 0, words - 1);
    $readmemh({folder, "lane2.hex"}, lane_word2, 0, words - 1);
    $readmemh({folder, "bytes.hex"}, case_byte, 0, bytes - 1);

    // frame table
    total = 0;
    for (int f = 0; f < case_frames; f++) begin
      frame_symbols[f] = int'(case_info[3 + f]);
      frame_word[f] = total * SYMBOL_SAMPLES + 2 * f * SYMBOL_SAMPLES;
      frame_byte[f] = total * SYMBOL_BYTES;
      total += frame_symbols[f];
    end
    check(total * SYMBOL_BYTES == bytes && (total + 2 * case_frames) * SYMBOL_SAMPLES == words
          && lane_word0[words - 1] != 32'hFFFFFFFF && case_byte[bytes - 1] != 32'hFFFFFFFF,
          $sformatf("case %s holds %0d frames, %0d words per lane and %0d bytes", name, case_frames, words, bytes));
  endtask

  function automatic logic [20:0] case_word(input int lane, input int index);
    case (lane)
      0:       return lane_word0[index][20:0];
      1:       return lane_word1[index][20:0];
      default: return lane_word2[index][20:0];
    endcase
  endfunction

  function automatic logic [7:0] frame_data(input int entry, input int position);
    return case_byte[frame_byte[stream_frame[entry]] + position][7:0];
  endfunction

  function automatic int frame_length(input int entry);
    return frame_symbols[stream_frame[entry]] * SYMBOL_BYTES;
  endfunction

  // stream schedule

  task automatic set_stream(input int first, input int second, input int third);
    int frames [3];
    frames = '{first, second, third};
    stream_count = 0;
    stream_samples = 0;
    foreach (frames[k]) begin
      if (frames[k] >= 0) begin
        stream_frame[stream_count] = frames[k];
        stream_offset[stream_count] = stream_samples;
        expect_kind[stream_count] = WHOLE;
        expect_limit[stream_count] = frame_symbols[frames[k]] * SYMBOL_BYTES;
        stream_samples += (TRAINING + frame_symbols[frames[k]]) * SYMBOL_SAMPLES;
        stream_count++;
      end
    end
  endtask

  // first sample of a symbol of a stream frame on one lane, counted from the first training symbol
  function automatic int symbol_sample(input int lane, input int entry, input int symbol);
    return LEAD_IDLE + skew[lane] + stream_offset[entry] + symbol * SYMBOL_SAMPLES;
  endfunction

  function automatic int last_sample(input int lane);
    return LEAD_IDLE + skew[lane] + stream_samples - 1;
  endfunction

  function automatic logic [20:0] stream_word(input int lane, input int sample);
    int          offset;
    logic [20:0] word;
    offset = sample - LEAD_IDLE - skew[lane];
    word = '0;
    for (int k = stream_count - 1; k >= 0; k--) begin
      if (offset >= stream_offset[k] && offset < stream_samples) begin
        word = case_word(lane, frame_word[stream_frame[k]] + offset - stream_offset[k]);
        break;
      end
    end
    for (int k = 0; k < override_count[lane]; k++) begin
      if (override_sample[lane][k] == sample) begin
        word[20] = override_marker[lane][k];
      end
    end
    return word;
  endfunction

  task automatic override_marker_bit(input int lane, input int sample, input logic marker);
    override_sample[lane][override_count[lane]] = sample;
    override_marker[lane][override_count[lane]] = marker;
    override_count[lane]++;
  endtask

  function automatic bit clock_stopped(input int lane);
    return clock_stop[lane] >= 0 && lane_sample[lane] >= clock_stop[lane];
  endfunction

  task automatic wait_sample(input int lane, input int sample);
    while (lane_sample[lane] < sample && !clock_stopped(lane)) begin
      case (lane)
        0:       @(posedge rx_clk[0]);
        1:       @(posedge rx_clk[1]);
        default: @(posedge rx_clk[2]);
      endcase
    end
  endtask

  task automatic wait_until(input real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // launch time of a sample of one lane, estimated from its last edge
  function automatic real sample_time(input int lane, input int sample);
    return lane_edge_time[lane] + real'(sample - lane_sample[lane]) * remote_period;
  endfunction

  // latest launch of one sample position over the three lanes
  task automatic wait_all_lanes(input int entry, input int symbol, output real latest);
    latest = 0.0;
    for (int lane = 0; lane < 3; lane++) begin
      wait_sample(lane, symbol_sample(lane, entry, symbol));
      if (lane_edge_time[lane] > latest) begin
        latest = lane_edge_time[lane];
      end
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

  initial begin : test_clock
    test_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    initial begin : source
      real    edge_time;
      longint edges;
      rx_clk[lane] = 1'b0;
      rx_data[lane] = '0;
      lane_sample[lane] = -1;
      lane_edge_time[lane] = 0.0;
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

        // Marker bursts two samples apart replace the stream.
        if (burst_left[lane] > 0) begin
          rx_data[lane] = {1'(burst_left[lane] % 2 == 0), 20'd0};
          burst_left[lane]--;
        end
        #(edge_time + remote_period / 2.0 - $realtime);
        rx_clk[lane] = 1'b0;
        edges++;

        // stop the clock for good after its last edge
        if (clock_stopped(lane)) begin
          note($sformatf("rx_clk%0d stopped after sample %0d", lane, lane_sample[lane]));
          wait (0);
        end
      end
    end
  end

  // byte link

  initial begin : mac
    byte_ready = 1'b1;
    wait (clocks_ready);
    forever begin
      @(posedge core_clk);
      #(1.0);
      byte_ready = !($realtime >= ready_low_from && $realtime < ready_low_until);
    end
  end

  // Sample the link halfway through each cycle. A transfer takes place at the next rising edge.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && byte_valid === 1'b1 && byte_ready === 1'b1) begin
      if (received_count < RECEIVED_MAX) begin
        received_data[received_count] = byte_data;
        received_time[received_count] = $realtime + core_period / 2.0;
      end
      received_count++;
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

  initial begin : ring_monitor
    ring_monitor_cycle = 0;
    wait (clocks_ready);
    forever begin
      @(negedge ring_clk);
      ring_out_log[ring_cycle % RING_LOG] = ring_out_data;
      ring_monitor_cycle = ring_cycle;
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

  task automatic queue_frame(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data);
    ring_queue.push_back({1'b1, op, 6'(NODE), address});
    ring_queue.push_back({1'b0, data[31:16]});
    ring_queue.push_back({1'b0, data[15:0]});
  endtask

  // Send one frame and return the two words that left in its data slots. The caller holds the lock.
  task automatic ring_frame(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] reply);
    int header;
    queue_frame(op, address, data);
    while (ring_queue.size() != 0) begin
      @(negedge ring_clk);
    end
    header = ring_header_cycle;
    while (ring_monitor_cycle < header + 2) begin
      @(negedge ring_clk);
      #(1.0);
    end
    reply = {ring_out_log[(header + 1) % RING_LOG], ring_out_log[(header + 2) % RING_LOG]};
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] reply;
    ring_lock();
    ring_frame(OP_WRITE, address, data, reply);
    ring_unlock();
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_lock();
    ring_frame(OP_READ, address, $urandom, value);
    ring_unlock();
  endtask

  task automatic wait_copy(input real timeout, input string what);
    logic [31:0] value;
    real         deadline;
    deadline = $realtime + timeout;
    ring_read(COMMIT, value);
    while (value != 0 && $realtime < deadline) begin
      ring_read(COMMIT, value);
    end
    check(value == 0, $sformatf("%s: copy completes (COMMIT 0x%08h)", what, value));
  endtask

  task automatic take_snapshot(input string what);
    logic [31:0] value;
    real         deadline;
    ring_write(SNAPSHOT, 0);
    deadline = $realtime + 20_000.0;
    ring_read(SNAPSHOT, value);
    while (value[0] && $realtime < deadline) begin
      ring_read(SNAPSHOT, value);
    end
    check(value == 0, $sformatf("%s: snapshot completes (SNAPSHOT 0x%08h)", what, value));
    for (int k = 0; k < 14; k++) begin
      ring_read(STATUS + 8'(k), bank[k]);
    end
    note($sformatf("%s: FRAME_COUNT %0d, GROUP_COUNT %0d, DROP_COUNT %0d, DISCARD_COUNT %0d %0d %0d, BYTE_COUNT %0d",
                   what, bank[12][15:0], bank[11][15:0], bank[10][15:0], bank[7][15:0], bank[8][15:0],
                   bank[9][15:0], bank[13][15:0]));
  endtask

  function automatic int counter(input logic [7:0] address);
    return int'(bank[address - STATUS][15:0]);
  endfunction

  // byte checker

  // The received bytes from index on start the given stream frame.
  function automatic bit starts_frame(input int index, input int entry);
    int count;
    count = received_count < RECEIVED_MAX ? received_count : RECEIVED_MAX;
    if (index >= count) begin
      return 0;
    end
    for (int k = 0; k < 4 && index + k < count; k++) begin
      if (received_data[index + k] != frame_data(entry, k)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Match the received bytes to the stream frames in order. Each frame gives a run of its own first
  // bytes, and any byte after that run that starts no later frame is a wrong byte of that frame.
  task automatic match_frames();
    int count;
    int index;
    int entry;
    int next;
    count = received_count < RECEIVED_MAX ? received_count : RECEIVED_MAX;
    check(received_count <= RECEIVED_MAX, "received bytes fit the record");
    index = 0;
    entry = 0;
    while (entry < stream_count) begin
      taken_bytes[entry] = 0;
      wrong_bytes[entry] = 0;
      while (index < count && taken_bytes[entry] < frame_length(entry)
             && received_data[index] == frame_data(entry, taken_bytes[entry])) begin
        taken_bytes[entry]++;
        index++;
      end
      next = stream_count;
      while (index < count) begin
        for (int k = entry + 1; k < stream_count; k++) begin
          if (starts_frame(index, k)) begin
            next = k;
            break;
          end
        end
        if (next < stream_count) begin
          break;
        end
        wrong_bytes[entry]++;
        index++;
      end
      for (int k = entry + 1; k < next; k++) begin
        taken_bytes[k] = 0;
        wrong_bytes[k] = 0;
      end
      entry = next;
    end

    for (int k = 0; k < stream_count; k++) begin
      note($sformatf("frame %0d of the stream (case frame %0d, %0d bytes): %0d bytes in order, then %0d wrong", k,
                     stream_frame[k], frame_length(k), taken_bytes[k], wrong_bytes[k]));
      check(wrong_bytes[k] == 0, $sformatf("no wrong byte follows the first %0d bytes of frame %0d of the stream (%0d)",
                                           taken_bytes[k], k, wrong_bytes[k]));
      if (expect_kind[k] == WHOLE) begin
        check(taken_bytes[k] == frame_length(k), $sformatf("frame %0d of the stream arrives whole (%0d of %0d bytes)", k,
                                                           taken_bytes[k], frame_length(k)));
      end else begin
        check(taken_bytes[k] <= expect_limit[k],
              $sformatf("abandoned frame %0d of the stream gives at most %0d bytes (%0d)", k, expect_limit[k],
                        taken_bytes[k]));
      end
    end
  endtask

  // frames that the decoder traced back and released, as the checker saw them
  function automatic int whole_frames();
    int total;
    total = 0;
    for (int k = 0; k < stream_count; k++) begin
      if (taken_bytes[k] == frame_length(k) && wrong_bytes[k] == 0) begin
        total++;
      end
    end
    return total;
  endfunction

  // A frame that loses data symbol m (from 1) is abandoned behind data symbol m - 1. The decoder
  // still traces every block whose 64 following steps were written.
  task automatic abandon_frame(input int entry, input int lost);
    expect_kind[entry] = PREFIX;
    expect_limit[entry] = lost > 1 ? (lost - 1) * SYMBOL_BYTES - 12 : 0;
  endtask

  // run steps

  task automatic set_clocks(input real ppm, input int skew0, input int skew1, input int skew2);
    remote_period = SAMPLE_CYCLES * core_period / (1.0 + ppm * 1.0e-6);
    skew = '{skew0, skew1, skew2};
    for (int lane = 0; lane < 3; lane++) begin
      lane_phase[lane] = real'($urandom_range(49_000, 1_000)) / 1000.0;
    end
    note($sformatf("remote clock %0.4f ns (%0.0f ppm against core_clk), skews %0d %0d %0d samples", remote_period,
                   ppm, skew[0], skew[1], skew[2]));
  endtask

  // Hold every reset for a microsecond with all clocks running, then release them together and
  // play the stream, which must be set by then.
  task automatic start_run();
    clocks_ready = 1'b1;
    if (release_time > 0.0) begin
      wait_until(release_time);
    end else begin
      #(1000.0 + real'($urandom_range(999, 0)) / 10.0);
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '{1'b1, 1'b1, 1'b1};
    playback = 1'b1;
    note("resets released");
    wait_copy(10_000.0, "initial configuration");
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

  // wait for the stream to be played and its last frame to be released
  task automatic wait_released();
    for (int lane = 0; lane < 3; lane++) begin
      wait_sample(lane, last_sample(lane) + 1);
    end
    #(4.0 * SYMBOL_SAMPLES * remote_period);
  endtask

  // first rising edge of core_clk after a moment
  function automatic real core_edge_after(input real moment);
    return ($floor((moment - core_period / 2.0) / core_period) + 1.0) * core_period + core_period / 2.0;
  endfunction

  // hold one lane reset from the launch of a sample of that lane
  task automatic reset_at(input int lane, input int sample, input real length);
    wait_sample(lane, sample);
    rx_rst_n[lane] = 1'b0;
    #(length);
    rx_rst_n[lane] = 1'b1;
  endtask

  // runs

  // A stray marker on every lane inside a data symbol frees that symbol on every lane. The lanes keep
  // running, since the stray edge starts a symbol that the next marker aborts.
  task automatic run_stray_marker();
    int frame;
    int hit;
    int count;
    set_clocks(150.0, $urandom_range(115, 88), $urandom_range(115, 88), $urandom_range(115, 88));
    watchdog_ns = 0.4e6;
    frame = 4;
    hit = 2;
    count = 197;
    if (seed != 1) begin
      frame = $urandom_range(6, 4);
      hit = $urandom_range(frame_symbols[frame], 2);
      count = $urandom_range(287, 33);
    end
    set_stream(frame, 1, -1);
    for (int lane = 0; lane < 3; lane++) begin
      override_marker_bit(lane, symbol_sample(lane, 0, TRAINING + hit - 1) + count, 1'b1);
    end
    note($sformatf("stray marker at count %0d of data symbol %0d of %0d on every lane", count, hit,
                   frame_symbols[frame]));
    abandon_frame(0, hit);
    start_run();
    wait_released();
    take_snapshot("final snapshot");
    match_frames();
    check_range(counter(FRAME_COUNT), whole_frames(), whole_frames(), "FRAME_COUNT counts the whole frames only");
  endtask

  // Every lane reset after the marker of data symbol m and before its index 0
  task automatic run_lane_resets();
    int  hit;
    int  count [3];
    real length [3];
    set_clocks(150.0, $urandom_range(8, 0), $urandom_range(8, 0), $urandom_range(8, 0));
    watchdog_ns = 0.5e6;
    hit = seed == 1 ? 4 : $urandom_range(4, 2);
    for (int lane = 0; lane < 3; lane++) begin
      count[lane] = $urandom_range(32, 12);
      length[lane] = real'($urandom_range(1000, 600));
    end
    set_stream(5, 2, -1);
    abandon_frame(0, hit);
    start_run();
    note($sformatf("rx_rst_nN at counts %0d %0d %0d of data symbol %0d for %0.0f %0.0f %0.0f ns", count[0], count[1],
                   count[2], hit, length[0], length[1], length[2]));
    fork
      reset_at(0, symbol_sample(0, 0, TRAINING + hit - 1) + count[0], length[0]);
      reset_at(1, symbol_sample(1, 0, TRAINING + hit - 1) + count[1], length[1]);
      reset_at(2, symbol_sample(2, 0, TRAINING + hit - 1) + count[2], length[2]);
    join
    wait_released();
    take_snapshot("final snapshot");
    match_frames();
    check_range(counter(FRAME_COUNT), whole_frames(), whole_frames(), "FRAME_COUNT counts the whole frames only");
  endtask

  // byte_ready held low from the first data symbol of f0, and data symbol m of f1 lost on one lane
  // while the lanes still refuse symbols
  task automatic run_refused_loss();
    int    first;
    int    second;
    int    hit;
    int    lost_lane;
    int    distance;
    int    hold;
    int    low;
    int    high;
    int    choices [3];
    string loss;
    real   start;
    logic [31:0] baseline [14];
    set_clocks(150.0, $urandom_range(128, 0), $urandom_range(128, 0), $urandom_range(128, 0));
    watchdog_ns = 0.6e6;

    // frames, the lost symbol and the hold
    choices = '{0, 3, 7};
    first = choices[$urandom_range(2, 0)];
    choices = '{1, 4, 5};
    second = choices[$urandom_range(2, 0)];
    hit = $urandom_range(frame_symbols[second], 2);
    lost_lane = $urandom_range(2, 0);
    loss = $urandom_range(1, 0) == 1 ? "marker" : "reset";
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("second=%d", second));
    void'($value$plusargs("hit=%d", hit));
    void'($value$plusargs("lane=%d", lost_lane));
    void'($value$plusargs("loss=%s", loss));
    distance = frame_symbols[first] + hit + 1;
    low = (distance - 2) * 1080 > 2000 ? (distance - 2) * 1080 : 2000;
    high = distance * 1080 - 20 < 7000 ? distance * 1080 - 20 : 7000;
    hold = $urandom_range(high, low);
    void'($value$plusargs("hold=%d", hold));
    set_stream(first, second, 2);
    expect_kind[0] = PREFIX;
    expect_kind[2] = PREFIX;
    abandon_frame(1, hit);
    if (loss == "marker") begin
      override_marker_bit(lost_lane, symbol_sample(lost_lane, 1, TRAINING + hit - 1), 1'b0);
    end
    note($sformatf("frames of %0d, %0d and %0d data symbols, byte_ready low for %0d cycles, data symbol %0d of the second frame lost on lane %0d by its %s",
                   frame_symbols[first], frame_symbols[second], frame_symbols[2], hold, hit, lost_lane, loss));
    start_run();

    // hold byte_ready low
    wait_sample(0, symbol_sample(0, 0, TRAINING));
    start = lane_edge_time[0];
    ready_low_from = start;
    ready_low_until = start + real'(hold) * core_period;
    check(ready_low_until <= sample_time(0, symbol_sample(0, 1, TRAINING + hit - 1)),
          "byte_ready rises before the lost symbol starts");
    wait_until(ready_low_until);
    note("byte_ready high again");

    // count the losses from the lost symbol on
    take_snapshot("before the lost symbol");
    for (int k = 0; k < 14; k++) begin
      baseline[k] = bank[k];
    end
    if (loss == "reset") begin
      reset_at(lost_lane, symbol_sample(lost_lane, 1, TRAINING + hit - 1) + 144, real'($urandom_range(550, 250)));
    end
    wait_released();
    take_snapshot("final snapshot");
    match_frames();
    check_range(counter(FRAME_COUNT), whole_frames(), whole_frames(), "FRAME_COUNT counts the whole frames only");
    check_range(counter(DROP_COUNT) - int'(baseline[10][15:0]) + counter(DISCARD_COUNT0) - int'(baseline[7][15:0])
                + counter(DISCARD_COUNT0 + 8'd1) - int'(baseline[8][15:0]) + counter(DISCARD_COUNT0 + 8'd2)
                - int'(baseline[9][15:0]), 1, 99, "DROP_COUNT and DISCARD_COUNTn count the lost symbol");
  endtask

  // CONTROL.run = 0 copied just after the first training symbol of frame a, and 1 after a data
  // symbol of frame b, whose training symbols the elastic buffers could not hold
  task automatic run_restart();
    int  offset;
    int  restart_symbol;
    int  delay;
    real latest;
    real target;
    set_clocks(150.0, $urandom_range(128, 0), $urandom_range(128, 0), $urandom_range(128, 0));
    watchdog_ns = 0.5e6;
    offset = $urandom_range(440, 0);
    restart_symbol = $urandom_range(2, 1);
    delay = $urandom_range(280, 0);
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("restart=%d", restart_symbol));
    void'($value$plusargs("delay=%d", delay));
    set_stream(0, 6, 2);
    abandon_frame(0, 2);
    abandon_frame(1, 1);
    start_run();
    ring_write(CONTROL, 32'h0);

    // The request rises at the ring edge that takes the second data word of the commit, and the
    // copy follows at the next unused slot of the deskew, within 256 cycles.
    target = 0.0;
    for (int lane = 0; lane < 3; lane++) begin
      wait_sample(lane, 0);
      if (sample_time(lane, symbol_sample(lane, 0, 1) - 1) > target) begin
        target = sample_time(lane, symbol_sample(lane, 0, 1) - 1);
      end
    end
    target = target + real'(offset) * core_period;
    note($sformatf("commit of CONTROL.run = 0 requested %0d cycles after the last sample of the first training symbol",
                   offset));
    wait_until(target - 3.5 * RING_PERIOD);
    ring_write(COMMIT, 32'h0);
    wait_copy(COPY_TIMEOUT, "stop");

    // restart after data symbol 1 or 2 of frame b
    wait_all_lanes(1, TRAINING + restart_symbol, latest);
    wait_until(latest + real'(delay) * remote_period);
    note($sformatf("CONTROL.run = 1 written %0d samples after data symbol %0d of frame b", delay, restart_symbol));
    ring_write(CONTROL, 32'h1);
    ring_write(COMMIT, 32'h0);
    wait_copy(COPY_TIMEOUT, "restart");
    wait_released();
    take_snapshot("final snapshot");
    match_frames();
    check_range(counter(FRAME_COUNT), whole_frames(), whole_frames(), "FRAME_COUNT counts the whole frames only");
  endtask

  // Count core edges from the first one after the reset release. The slot counter reads 0 after
  // edge 2, so an unused slot copies the configuration at edge 6 + 256 n, and the data path takes no
  // edge after that. Lane 0 writes the sample at a given count of its first training symbol into the
  // elastic buffer a given number of core cycles before that edge, two lane edges after its launch.
  task automatic place_stop(input real write_lead, input int count, output real stop_edge);
    real first_core;
    real target;
    real phase;
    int  slot;
    int  first_edge;
    int  offset;
    release_time = 1000.0 + real'($urandom_range(999, 0)) / 10.0;
    first_core = core_edge_after(release_time);
    slot = 0;
    offset = -1;
    while (offset < 12) begin
      slot++;
      stop_edge = first_core + real'(5 + 256 * slot) * core_period;
      target = stop_edge - write_lead * core_period - 2.0 * remote_period;
      phase = target - $floor((target - 1.0) / remote_period) * remote_period;
      first_edge = int'($floor((release_time - phase) / remote_period)) + 1;
      offset = int'($floor((target - 1.0) / remote_period)) - first_edge - LEAD_IDLE - count;
      if (stop_edge - release_time < 12_000.0) begin
        offset = -1;
      end
    end
    lane_phase = '{phase, phase, phase};
    skew = '{offset, offset - 12, offset - 6};
    note($sformatf("data path stop due at %0.3f us, lane 0 offset %0d samples, phase %0.3f ns", stop_edge / 1000.0,
                   offset, phase));
  endtask

  // Stop the data path at the planned edge during frame a, and restart it once every lane sends the
  // frame's first data symbol. Frame a is lost and the next two must leave whole.
  task automatic stop_in_slot(input real stop_edge);
    real latest;
    set_stream(4, 1, 2);
    abandon_frame(0, 1);
    start_run();

    // stop in the chosen slot
    ring_write(CONTROL, 32'h0);
    check($realtime < stop_edge - 2_000.0, "ring free before the stop commit");
    wait_until(stop_edge - 2_000.0);
    ring_write(COMMIT, 32'h0);
    wait_copy(COPY_TIMEOUT, "stop");

    // restart 100 samples into the first data symbol
    wait_all_lanes(0, TRAINING, latest);
    wait_until(latest + 100.0 * remote_period);
    note("CONTROL.run = 1 written 100 samples into the first data symbol");
    ring_write(CONTROL, 32'h1);
    ring_write(COMMIT, 32'h0);
    wait_copy(COPY_TIMEOUT, "restart");
    wait_released();
    take_snapshot("final snapshot");
    match_frames();
    check_range(counter(FRAME_COUNT), whole_frames(), whole_frames(), "FRAME_COUNT counts the whole frames only");
  endtask

  // CONTROL.run = 0 copied at the very edge at which index 0 of lane 0's first training symbol enters
  // the front end's payload register. The front end loads a word into that register at the fourth
  // core edge after the buffer write.
  task automatic run_restart_sample();
    real stop_edge;
    set_clocks(0.0, 0, 0, 0);
    watchdog_ns = 0.5e6;
    place_stop(3.25, 32, stop_edge);
    stop_in_slot(stop_edge);
  endtask

  // CONTROL.run = 0 copied while lane 0's write pointer synchronizer shows the marker word of the
  // first training symbol and the front end has not yet read it. The synchronizer shows a word at the
  // second core edge after the buffer write, and the read would come at the third.
  task automatic run_restart_marker();
    real stop_edge;
    set_clocks(0.0, 0, 0, 0);
    watchdog_ns = 0.5e6;
    place_stop(1.5, 0, stop_edge);
    stop_in_slot(stop_edge);

    // The stale marker word must be skipped with the held words. A front end that takes it starts
    // a symbol across the words dropped during the stop, and its next marker is an alignment error.
    note($sformatf("ALIGN_COUNT %0d %0d %0d", counter(ALIGN_COUNT0), counter(ALIGN_COUNT0 + 8'd1),
                   counter(ALIGN_COUNT0 + 8'd2)));
    for (int lane = 0; lane < 3; lane++) begin
      check_range(counter(ALIGN_COUNT0 + 8'(lane)), 0, 0, $sformatf("ALIGN_COUNT%0d", lane));
    end
  endtask

  // Each lane clock stops two edges after the lane's last sample, and each lane reset follows from
  // 1 us to 10 us after that sample.
  task automatic run_lane_stop();
    real delay [3];
    real last_time [3];
    real latest;
    real cycles;
    real ppm;
    ppm = seed == 1 ? 150.0 : real'($urandom_range(300, 0)) - 150.0;
    set_clocks(ppm, 0, 128, 94);
    watchdog_ns = 0.4e6;
    set_stream(1, 2, -1);
    delay[0] = 1200.0;
    delay[1] = real'($urandom_range(10_000, 1_000));
    delay[2] = real'($urandom_range(10_000, 1_000));
    for (int lane = 0; lane < 3; lane++) begin
      clock_stop[lane] = last_sample(lane) + 2;
    end
    note($sformatf("rx_rst_nN %0.1f %0.1f %0.1f us after each lane's last sample", delay[0] / 1000.0,
                   delay[1] / 1000.0, delay[2] / 1000.0));
    start_run();
    fork
      stop_reset(0, delay[0], last_time[0]);
      stop_reset(1, delay[1], last_time[1]);
      stop_reset(2, delay[2], last_time[2]);
    join
    latest = last_time[0] > last_time[1] ? last_time[0] : last_time[1];
    latest = latest > last_time[2] ? latest : last_time[2];
    #(4.0 * SYMBOL_SAMPLES * remote_period);
    take_snapshot("final snapshot");
    match_frames();
    check_range(counter(FRAME_COUNT), 2, 2, "FRAME_COUNT");
    check_range(counter(DROP_COUNT), 0, 0, "DROP_COUNT");
    for (int lane = 0; lane < 3; lane++) begin
      check_range(counter(DISCARD_COUNT0 + 8'(lane)), 0, 0, $sformatf("DISCARD_COUNT%0d", lane));
    end
    if (whole_frames() == 2 && received_count == frame_length(0) + frame_length(1)) begin
      cycles = (received_time[received_count - 1] - latest) / core_period;
      note($sformatf("last byte %0.0f core cycles after the last sample", cycles));
      check(cycles <= LAST_BYTE_LIMIT, $sformatf("last byte %0.0f core cycles after the last sample, at most %0.0f",
                                                 cycles, LAST_BYTE_LIMIT));
    end
  endtask

  task automatic stop_reset(input int lane, input real delay, output real last_time);
    wait_sample(lane, last_sample(lane));
    last_time = lane_edge_time[lane];
    wait_until(last_time + delay);
    rx_rst_n[lane] = 1'b0;
  endtask

  // Status reads whose header comes at the first, second or third ring edge after core_rst_n falls
  task automatic run_status_reset();
    logic [31:0] value;
    logic [31:0] reply;
    logic [7:0]  address;
    int          edge_number;
    real         offset;
    real         length;
    real         deadline;
    set_clocks(150.0, 0, 0, 0);
    watchdog_ns = 0.3e6;
    set_stream(-1, -1, -1);
    start_run();
    for (int trial = 0; trial < 9; trial++) begin
      edge_number = 1 + trial % 3;
      offset = real'($urandom_range(95_000, 5_000)) / 1000.0;
      length = real'($urandom_range(1000, 400));
      address = trial % 3 == 0 ? STATUS : ALIGN_COUNT0 + 8'($urandom_range(2, 0));

      // fill the snapshot bank with counts that differ from zero
      burst_left = '{2 * (2 + trial), 2 * (3 + trial), 2 * (4 + trial)};
      while (burst_left[0] + burst_left[1] + burst_left[2] > 0) begin
        @(negedge ring_clk);
      end
      #(500.0);
      take_snapshot($sformatf("trial %0d", trial));
      check(counter(ALIGN_COUNT0) > 0 && counter(ALIGN_COUNT0 + 8'd2) > 0,
            $sformatf("trial %0d: ALIGN_COUNTn differ from zero", trial));

      // core_rst_n falls offset ns after a ring edge, and the header is taken at a later one
      ring_lock();
      @(posedge ring_clk);
      #(1.0);
      fork
        begin
          #(offset - 1.0);
          core_rst_n = 1'b0;
          #(length);
          core_rst_n = 1'b1;
        end
        begin
          repeat (edge_number - 1) @(posedge ring_clk);
          #(1.0);
          ring_frame(OP_READ, address, $urandom, reply);
        end
      join
      ring_unlock();
      check_value(reply, NOT_READY, $sformatf("trial %0d: read of 0x%02h with its header at ring edge %0d after core_rst_n falls %0.1f ns after an edge",
                                              trial, address, edge_number, offset));

      // recover
      deadline = $realtime + 5_000.0;
      ring_read(STATUS, value);
      while (value[31] && $realtime < deadline) begin
        ring_read(STATUS, value);
      end
      check(value == 32'h1, $sformatf("trial %0d: core ready after core_rst_n (STATUS 0x%08h)", trial, value));
      wait_copy(COPY_TIMEOUT, "copy after core_rst_n");
    end
  endtask

  // main

  initial begin : main
    checks_passed = 0;
    checks_failed = 0;
    clocks_ready = 1'b0;
    playback = 1'b0;
    received_count = 0;
    stream_count = 0;
    stream_samples = 0;
    ready_low_from = 0.0;
    ready_low_until = 0.0;
    clock_stop = '{-1, -1, -1};
    override_count = '{0, 0, 0};
    burst_left = '{0, 0, 0};
    watchdog_ns = 1.0e6;
    release_time = 0.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '{1'b0, 1'b0, 1'b0};

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stray_marker";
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
      "stray_marker": run_stray_marker();
      "lane_resets":  run_lane_resets();
      "refused_loss": run_refused_loss();
      "restart":      run_restart();
      "restart_sample": run_restart_sample();
      "restart_marker": run_restart_marker();
      "lane_stop":    run_lane_stop();
      "status_reset": run_status_reset();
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
