// Lohja-DEMOD lane restart testbench

`timescale 1ns/1ps

module lohja_demod_restart_tb;

  localparam int WORDS_MAX      = 16384;
  localparam int BYTES_MAX      = 4096;
  localparam int FRAMES_MAX     = 8;
  localparam int ENTRIES_MAX    = 16;
  localparam int RECEIVED_MAX   = 4096;
  localparam int RING_LOG       = 64;
  localparam int SYMBOL_SAMPLES = 288;
  localparam int SYMBOL_BYTES   = 72;
  localparam int TRAINING       = 2;
  localparam int LEAD_IDLE      = 100;
  localparam int NODE           = 5;

  localparam real SAMPLE_CYCLES = 3.75;
  localparam real RING_PERIOD   = 100.0;
  localparam real RX_DRIVE      = 10.0;
  localparam real RING_DRIVE    = 30.0;
  localparam real COPY_TIMEOUT  = 16_500.0;
  localparam real BYTES_TIMEOUT = 60_000.0;

  // register map
  localparam logic [7:0] CONTROL        = 8'h00;
  localparam logic [7:0] COMMIT         = 8'h08;
  localparam logic [7:0] SNAPSHOT       = 8'h09;
  localparam logic [7:0] STATUS         = 8'h10;
  localparam logic [7:0] DISCARD_COUNT0 = 8'h17;
  localparam logic [7:0] DROP_COUNT     = 8'h1A;
  localparam logic [7:0] FRAME_COUNT    = 8'h1C;

  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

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
  int          restarts;
  real         core_period;
  real         remote_period;
  real         watchdog_ns;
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

  // Every stream holds two case frames. The entries list the frames of all streams in the order
  // in which they must leave.
  int entry_frame [ENTRIES_MAX];
  int entry_count;
  int taken_bytes [ENTRIES_MAX];
  int wrong_bytes [ENTRIES_MAX];

  // lanes, counted in rising edges of their own clock
  int  edge_number [3];
  real edge_base_time [3];
  int  edge_base_number [3];
  real lane_phase [3];
  int  marker_edge [3];
  int  stop_edge [3];
  bit  stopped [3];
  real resume_time [3];
  int  lane_first [3];
  int  lane_second [3];

  // received bytes
  logic [7:0] received_data [RECEIVED_MAX];
  int         received_count;

  // ring
  logic [16:0] ring_queue [$];
  int          ring_cycle;
  int          ring_monitor_cycle;
  int          ring_header_cycle;
  bit          ring_busy;
  real         ring_phase;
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

  task automatic check_range(input int value, input int low, input int high, input string what);
    check(value >= low && value <= high, $sformatf("%s: %0d, expected %0d to %0d", what, value, low, high));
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
      frame_word[f] = (total + TRAINING * f) * SYMBOL_SAMPLES;
      frame_byte[f] = total * SYMBOL_BYTES;
      total += frame_symbols[f];
    end
    check(total * SYMBOL_BYTES == bytes && (total + TRAINING * case_frames) * SYMBOL_SAMPLES == words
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

  function automatic int frame_samples(input int frame);
    return (TRAINING + frame_symbols[frame]) * SYMBOL_SAMPLES;
  endfunction

  function automatic int entry_length(input int entry);
    return frame_symbols[entry_frame[entry]] * SYMBOL_BYTES;
  endfunction

  // streams

  function automatic int stream_samples(input int lane);
    return frame_samples(lane_first[lane]) + frame_samples(lane_second[lane]);
  endfunction

  function automatic int last_edge(input int lane);
    return marker_edge[lane] + stream_samples(lane) - 1;
  endfunction

  // word launched at one edge of a lane: the current stream, with the marker low around it
  function automatic logic [20:0] stream_word(input int lane, input int number);
    int offset;
    offset = number - marker_edge[lane];
    if (offset < 0 || offset >= stream_samples(lane)) begin
      return '0;
    end
    if (offset < frame_samples(lane_first[lane])) begin
      return case_word(lane, frame_word[lane_first[lane]] + offset);
    end
    return case_word(lane, frame_word[lane_second[lane]] + offset - frame_samples(lane_first[lane]));
  endfunction

  // Pick two frames of one to three data symbols for the next stream.
  task automatic add_stream();
    int choices [6];
    choices = '{0, 1, 2, 3, 4, 7};
    for (int k = 0; k < 2; k++) begin
      entry_frame[entry_count] = choices[$urandom_range(5, 0)];
      entry_count++;
    end
    for (int lane = 0; lane < 3; lane++) begin
      lane_first[lane] = entry_frame[entry_count - 2];
      lane_second[lane] = entry_frame[entry_count - 1];
    end
  endtask

  function automatic real edge_time(input int lane, input int number);
    return edge_base_time[lane] + real'(number - edge_base_number[lane]) * remote_period;
  endfunction

  // first edge of a running lane clock after a moment
  function automatic int edge_after(input int lane, input real moment);
    int number;
    number = edge_base_number[lane] + int'($floor((moment - edge_base_time[lane]) / remote_period));
    while (edge_time(lane, number) <= moment) begin
      number++;
    end
    return number;
  endfunction

  // First edge at which a lane writes a word that the front end counts as taken after a restart.
  // The front end's pointer synchronizer samples the write pointer one core edge after the restart
  // pulse rises, and a lane released from reset writes from the fourth edge after the release.
  function automatic int first_write(input int lane, input real release_moment, input real restart_moment);
    int after_restart;
    int after_release;
    after_restart = edge_after(lane, restart_moment + core_period);
    after_release = edge_after(lane, release_moment) + 3;
    return after_restart > after_release ? after_restart : after_release;
  endfunction

  // words that a lane released from reset has written when the restart samples its write pointer
  function automatic int held_words(input int lane, input real release_moment, input real restart_moment);
    int after_restart;
    int after_release;
    after_restart = edge_after(lane, restart_moment + core_period);
    after_release = edge_after(lane, release_moment) + 3;
    return after_restart > after_release ? after_restart - after_release : 0;
  endfunction

  function automatic real core_edge_after(input real moment);
    return ($floor((moment - core_period / 2.0) / core_period) + 1.0) * core_period + core_period / 2.0;
  endfunction

  task automatic wait_until(input real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic wait_edge(input int lane, input int number);
    while (edge_number[lane] < number) begin
      case (lane)
        0:       @(posedge rx_clk[0]);
        1:       @(posedge rx_clk[1]);
        default: @(posedge rx_clk[2]);
      endcase
    end
  endtask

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
    longint edges;
    ring_clk = 1'b0;
    edges = 0;
    wait (clocks_ready);
    forever begin
      #(ring_phase + real'(edges) * RING_PERIOD / 2.0 - $realtime);
      ring_clk = ~ring_clk;
      edges++;
    end
  end

  initial begin : test_pins
    test_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // A lane clock stops after its stop edge and stands until the run gives it a time to return.
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    initial begin : source
      real launch;
      rx_clk[lane] = 1'b0;
      rx_data[lane] = '0;
      edge_number[lane] = 0;
      stopped[lane] = 1'b0;
      wait (clocks_ready);
      edge_base_time[lane] = lane_phase[lane];
      edge_base_number[lane] = 1;
      forever begin
        launch = edge_time(lane, edge_number[lane] + 1);
        #(launch - $realtime);
        rx_clk[lane] = 1'b1;
        edge_number[lane] = edge_number[lane] + 1;
        #(RX_DRIVE);
        rx_data[lane] = stream_word(lane, edge_number[lane]);
        #(launch + remote_period / 2.0 - $realtime);
        rx_clk[lane] = 1'b0;

        // stand after the stop edge
        if (stop_edge[lane] >= 0 && edge_number[lane] >= stop_edge[lane]) begin
          stopped[lane] = 1'b1;
          stop_edge[lane] = -1;
          note($sformatf("rx_clk%0d stopped after edge %0d", lane, edge_number[lane]));
          wait (resume_time[lane] > 0.0);
          edge_base_time[lane] = resume_time[lane];
          edge_base_number[lane] = edge_number[lane] + 1;
          resume_time[lane] = 0.0;
          wait_until(edge_base_time[lane] - 1.0);
          stopped[lane] = 1'b0;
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

  // Send one frame and return the two words that left in its data slots. The caller holds the lock.
  task automatic ring_frame(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] reply);
    int header;
    ring_queue.push_back({1'b1, op, 6'(NODE), address});
    ring_queue.push_back({1'b0, data[31:16]});
    ring_queue.push_back({1'b0, data[15:0]});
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
    note($sformatf("%s: FRAME_COUNT %0d, DROP_COUNT %0d, DISCARD_COUNT %0d %0d %0d, ALIGN_COUNT %0d %0d %0d", what,
                   bank[12][15:0], bank[10][15:0], bank[7][15:0], bank[8][15:0], bank[9][15:0], bank[4][15:0],
                   bank[5][15:0], bank[6][15:0]));
  endtask

  function automatic int counter(input logic [7:0] address);
    return int'(bank[address - STATUS][15:0]);
  endfunction

  // byte checker

  function automatic logic [7:0] entry_data(input int entry, input int position);
    return case_byte[frame_byte[entry_frame[entry]] + position][7:0];
  endfunction

  function automatic bit starts_entry(input int index, input int entry);
    int count;
    count = received_count < RECEIVED_MAX ? received_count : RECEIVED_MAX;
    if (index >= count) begin
      return 0;
    end
    for (int k = 0; k < 4 && index + k < count; k++) begin
      if (received_data[index + k] != entry_data(entry, k)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Match the received bytes to the frames in order. Each frame gives a run of its own first bytes,
  // and any byte after that run that starts no later frame is a wrong byte of that frame.
  task automatic match_frames();
    int count;
    int index;
    int entry;
    int next;
    count = received_count < RECEIVED_MAX ? received_count : RECEIVED_MAX;
    check(received_count <= RECEIVED_MAX, "received bytes fit the record");
    index = 0;
    entry = 0;
    while (entry < entry_count) begin
      taken_bytes[entry] = 0;
      wrong_bytes[entry] = 0;
      while (index < count && taken_bytes[entry] < entry_length(entry)
             && received_data[index] == entry_data(entry, taken_bytes[entry])) begin
        taken_bytes[entry]++;
        index++;
      end
      next = entry_count;
      while (index < count) begin
        for (int k = entry + 1; k < entry_count; k++) begin
          if (starts_entry(index, k)) begin
            next = k;
            break;
          end
        end
        if (next < entry_count) begin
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

    for (int k = 0; k < entry_count; k++) begin
      note($sformatf("frame %0d of stream %0d (case frame %0d, %0d bytes): %0d bytes in order, then %0d wrong", k % 2,
                     k / 2, entry_frame[k], entry_length(k), taken_bytes[k], wrong_bytes[k]));
      check(taken_bytes[k] == entry_length(k) && wrong_bytes[k] == 0,
            $sformatf("frame %0d of stream %0d leaves whole (%0d of %0d bytes, %0d wrong)", k % 2, k / 2,
                      taken_bytes[k], entry_length(k), wrong_bytes[k]));
    end
  endtask

  // run steps

  task automatic set_clocks();
    real ppm;
    ppm = real'($urandom_range(300, 0)) - 150.0;
    remote_period = SAMPLE_CYCLES * core_period / (1.0 + ppm * 1.0e-6);
    ring_phase = real'($urandom_range(99_000, 1_000)) / 1000.0;
    for (int lane = 0; lane < 3; lane++) begin
      lane_phase[lane] = real'($urandom_range(49_000, 1_000)) / 1000.0;
    end
    note($sformatf("remote clock %0.4f ns (%0.0f ppm against core_clk)", remote_period, ppm));
  endtask

  // Release every reset a microsecond after the clocks start, with the first stream skewed by
  // 0 to 12 samples behind a lead of idle samples.
  task automatic start_run(input int tail_low, input int tail_high);
    int skew [3];
    int tail [3];
    clocks_ready = 1'b1;
    #(1000.0 + real'($urandom_range(999, 0)) / 10.0);
    add_stream();
    for (int lane = 0; lane < 3; lane++) begin
      skew[lane] = $urandom_range(12, 0);
      tail[lane] = $urandom_range(tail_high, tail_low);
      marker_edge[lane] = edge_number[lane] + LEAD_IDLE + skew[lane];
      if (tail_low > 0) begin
        stop_edge[lane] = last_edge(lane) + tail[lane];
      end
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '{1'b1, 1'b1, 1'b1};
    note($sformatf("resets released, stream 0 of case frames %0d and %0d at skews %0d %0d %0d", lane_first[0],
                   lane_second[0], skew[0], skew[1], skew[2]));
    wait_copy(10_000.0, "initial configuration");
  endtask

  // Wait for every lane's stream and then for its bytes. The last frame ends by the lanes' stop
  // report, so the bytes are due well within the timeout.
  task automatic finish_stream(input int stream);
    int          expected;
    real         latest;
    real         deadline;
    logic [31:0] previous [14];
    latest = 0.0;
    for (int lane = 0; lane < 3; lane++) begin
      wait_edge(lane, last_edge(lane) + 3);
      if (edge_time(lane, last_edge(lane)) > latest) begin
        latest = edge_time(lane, last_edge(lane));
      end
    end
    expected = 0;
    for (int k = 0; k < entry_count; k++) begin
      expected += entry_length(k);
    end
    deadline = latest + BYTES_TIMEOUT;
    while (received_count < expected && $realtime < deadline) begin
      #(1000.0);
    end
    #(2000.0);
    note($sformatf("stream %0d played, %0d bytes received in all, %0d expected", stream, received_count, expected));
    check(received_count == expected, $sformatf("stream %0d: every byte leaves (%0d of %0d bytes in all)", stream,
                                                received_count, expected));

    // compare the counters with the last snapshot
    for (int k = 0; k < 14; k++) begin
      previous[k] = bank[k];
    end
    take_snapshot($sformatf("after stream %0d", stream));
    check_range(counter(FRAME_COUNT) - int'(previous[12][15:0]), 2, 2,
                $sformatf("stream %0d: FRAME_COUNT rise", stream));
    check_range(counter(DROP_COUNT) - int'(previous[10][15:0]), 0, 0,
                $sformatf("stream %0d: DROP_COUNT rise", stream));
    for (int lane = 0; lane < 3; lane++) begin
      check_range(counter(DISCARD_COUNT0 + 8'(lane)) - int'(previous[7 + lane][15:0]), 0, 0,
                  $sformatf("stream %0d: DISCARD_COUNT%0d rise", stream, lane));
    end
  endtask

  task automatic stop_data_path(output real copied);
    ring_write(CONTROL, 32'h0);
    ring_write(COMMIT, 32'h0);
    wait_copy(COPY_TIMEOUT, "stop");
    copied = $realtime;
  endtask

  // runs

  // Every lane clock stops three to seven edges after its last sample. The data path stops and
  // starts again while the clocks stand, and each clock returns 2 to 12 samples before its lane's
  // next marker. The lane takes two words from before the stop first, so a return k samples before
  // the marker puts the marker on word k + 3 after the restart. One lane returns 2 to 5 samples
  // before its marker and another 7 to 12, because a marker lost on every lane at once costs no
  // discard and leaves the frame whole.
  task automatic run_clock_return();
    int    skew [3];
    int    lead [3];
    int    tail [3];
    int    early;
    int    late;
    int    gap;
    real   copied;
    real   first_marker;
    string early_lanes;
    set_clocks();
    watchdog_ns = 0.3e6 + real'(restarts) * 0.25e6;
    start_run(3, 7);
    for (int stream = 0; stream <= restarts; stream++) begin
      finish_stream(stream);
      if (stream == restarts) begin
        break;
      end

      // stop with the lane clocks standing
      check(stopped[0] && stopped[1] && stopped[2], $sformatf("stream %0d: every lane clock stands before the stop",
                                                              stream));
      stop_data_path(copied);
      gap = $urandom_range(2000, 100);
      wait_until(copied + real'(gap) * core_period);
      note($sformatf("CONTROL.run = 1 written %0d core cycles after the stop copy", gap));
      ring_write(CONTROL, 32'h1);
      ring_write(COMMIT, 32'h0);
      wait_copy(COPY_TIMEOUT, "restart");
      check(stopped[0] && stopped[1] && stopped[2],
            $sformatf("stream %0d: the restart copy completes while every lane clock stands", stream + 1));

      // plan the next stream: skews, return points and tails
      add_stream();
      early = $urandom_range(2, 0);
      late = (early + $urandom_range(2, 1)) % 3;
      first_marker = $realtime + 1000.0 + 12.0 * remote_period;
      early_lanes = "";
      for (int lane = 0; lane < 3; lane++) begin
        skew[lane] = $urandom_range(12, 0);
        lead[lane] = $urandom_range(12, 2);
        if (lane == early) begin
          lead[lane] = $urandom_range(5, 2);
        end else if (lane == late) begin
          lead[lane] = $urandom_range(12, 7);
        end
        tail[lane] = $urandom_range(7, 3);
        marker_edge[lane] = edge_number[lane] + 1 + lead[lane];
        stop_edge[lane] = last_edge(lane) + tail[lane];
        if (lead[lane] + 3 <= 8) begin
          early_lanes = {early_lanes, $sformatf(" %0d", lane)};
        end
      end
      note($sformatf("stream %0d of case frames %0d and %0d at skews %0d %0d %0d", stream + 1, lane_first[0],
                     lane_second[0], skew[0], skew[1], skew[2]));
      note($sformatf("clocks back %0d %0d %0d samples before the marker, marker among the first eight words on lanes%s",
                     lead[0], lead[1], lead[2], early_lanes));
      for (int lane = 0; lane < 3; lane++) begin
        resume_time[lane] = first_marker + real'(skew[lane] - lead[lane]) * remote_period;
      end
    end
    match_frames();
  endtask

  // The lane clocks run on between streams. While the data path stands, one lane reset is released
  // 2 to 6.5 samples before the restart copy lands, and that lane's marker is taken as the second or
  // third word after the restart. The other lanes hold full buffers, so their markers follow 8 to 12
  // samples later, once the skip has freed room.
  //
  // With first_word set the marker is the first word taken after the restart. The release is then
  // drawn again until the lane holds at least one marker-low word at the restart, because a marker on
  // the first sample after a lane reset is not a rising edge.
  task automatic run_lane_reset(input bit first_word);
    int          lane;
    int          gap;
    int          rising;
    int          words;
    int          held;
    int          ring_edge;
    int          skew [3];
    real         copied;
    real         request;
    real         landing;
    real         release_time;
    real         length;
    real         lead_samples;
    logic [31:0] reply;
    set_clocks();
    watchdog_ns = 0.3e6 + real'(restarts) * 0.25e6;
    stop_edge = '{-1, -1, -1};
    start_run(0, 0);
    for (int stream = 0; stream <= restarts; stream++) begin
      finish_stream(stream);
      if (stream == restarts) begin
        break;
      end
      stop_data_path(copied);
      ring_write(CONTROL, 32'h1);

      // Place the commit so that the restart lands at a known core edge. The commit's second data
      // word is taken at ring edge header + 2, the request crosses two core flops while the data path
      // stands, and the copy raises restart at the third core edge after the request.
      gap = $urandom_range(2000, 100);
      ring_lock();
      request = copied + real'(gap) * core_period;
      if (request < $realtime + 1000.0) begin
        request = $realtime + 1000.0;
      end
      ring_edge = int'($ceil((request - 3.0 * RING_PERIOD - ring_phase) / RING_PERIOD));
      request = ring_phase + real'(ring_edge + 3) * RING_PERIOD;
      landing = core_edge_after(request) + 2.0 * core_period;

      // plan the reset, the markers and the next stream
      add_stream();
      lane = $urandom_range(2, 0);
      lead_samples = real'($urandom_range(650, 200)) / 100.0;
      release_time = landing - lead_samples * remote_period;
      length = real'($urandom_range(300, 200));
      words = $urandom_range(3, 2);

      // hold at least one word for the first-word marker
      if (first_word) begin
        words = 1;
        while (held_words(lane, release_time, landing) == 0) begin
          lead_samples = real'($urandom_range(650, 200)) / 100.0;
          release_time = landing - lead_samples * remote_period;
        end
      end
      held = held_words(lane, release_time, landing);
      rising = first_write(lane, release_time, landing) + words - 1;
      marker_edge[lane] = rising - 2;
      skew[lane] = 0;
      for (int other = 0; other < 3; other++) begin
        if (other != lane) begin
          skew[other] = $urandom_range(12, 8);
          marker_edge[other] = edge_after(other, edge_time(lane, marker_edge[lane]) + (real'(skew[other]) - 0.5)
                                          * remote_period);
        end
      end
      note($sformatf("stream %0d of case frames %0d and %0d at skews %0d %0d %0d, restart due at %0.3f us (%0d cycles)",
                     stream + 1, lane_first[0], lane_second[0], skew[0], skew[1], skew[2], landing / 1000.0,
                     int'((landing - copied) / core_period)));
      note($sformatf("rx_rst_n%0d low for %0.0f ns up to %0.2f samples before the restart, %0d held word%s, marker on word %0d after it",
                     lane, length, lead_samples, held, held == 1 ? "" : "s", words));

      fork
        begin
          wait_until(release_time - length);
          rx_rst_n[lane] = 1'b0;
          wait_until(release_time);
          rx_rst_n[lane] = 1'b1;
        end
        begin
          wait_until(ring_phase + real'(ring_edge) * RING_PERIOD + 1.0);
          ring_frame(OP_WRITE, COMMIT, 32'h0, reply);
        end
      join
      ring_unlock();
      check(ring_header_cycle == ring_edge + 2,
            $sformatf("stream %0d: commit header taken at ring edge %0d, planned %0d", stream + 1,
                      ring_header_cycle - 1, ring_edge + 1));
      wait_copy(COPY_TIMEOUT, "restart");
    end
    match_frames();
  endtask

  // main

  initial begin : main
    checks_passed = 0;
    checks_failed = 0;
    clocks_ready = 1'b0;
    received_count = 0;
    entry_count = 0;
    watchdog_ns = 1.0e6;
    marker_edge = '{1 << 30, 1 << 30, 1 << 30};
    stop_edge = '{-1, -1, -1};
    resume_time = '{0.0, 0.0, 0.0};
    lane_first = '{0, 0, 0};
    lane_second = '{0, 0, 0};
    foreach (bank[k]) bank[k] = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '{1'b0, 1'b0, 1'b0};

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "clock_return";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("restarts=%d", restarts)) begin
      restarts = 3;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 13.333;
    end
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, %0d restarts", test_name, seed, restarts));
    load_case("loss");
    check(restarts > 0 && 2 * (restarts + 1) <= ENTRIES_MAX, $sformatf("1 to %0d restarts (%0d)",
                                                                        ENTRIES_MAX / 2 - 1, restarts));
    if (checks_failed > 0) begin
      finish_run();
    end

    case (test_name)
      "clock_return":     run_clock_return();
      "lane_reset":       run_lane_reset(1'b0);
      "lane_reset_first": run_lane_reset(1'b1);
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
