// Ring node and core registers unit test

`timescale 1ns / 1ps

module tb_registers;

  localparam real         CORE_PERIOD = 13.333;
  localparam real         RING_PERIOD = 100.01;
  localparam logic [19:0] DEFAULTS    = {4'd3, 4'd4, 11'h7FF, 1'b1};
  localparam int          COUNTERS    = 13;
  localparam int          READ        = 1;
  localparam int          WRITE       = 2;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    #(RING_PERIOD * $urandom_range(0, 99) / 100.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // ring side
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic         ring_rst_sync_n;
  logic         config_request;
  logic [19:0]  staging_bank;
  logic         config_acknowledge;
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic         snapshot_clear;
  logic [211:0] snapshot_bank;
  logic         core_ready;

  // core side
  logic         core_rst_sync_n;
  logic         copy_point = 1'b0;
  logic         run;
  logic [10:0]  blank_threshold;
  logic [3:0]   weight_shift;
  logic [3:0]   reliability_shift;
  logic [2:0]   trained = '0;
  logic         frame_open = 1'b0;
  logic [12:0]  strobes = '0;

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .test_mode  (1'b0),
    .rst_n      (ring_rst_sync_n)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_sync_n)
  );

  logic core_ready_rst_n;

  reset_sync u_core_ready_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n & core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (core_ready_rst_n)
  );

  ring_node u_ring_node (
    .clk                 (ring_clk),
    .rst_n               (ring_rst_sync_n),
    .core_ready_rst_n    (core_ready_rst_n),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .config_request      (config_request),
    .staging_bank        (staging_bank),
    .config_acknowledge  (config_acknowledge),
    .snapshot_request    (snapshot_request),
    .snapshot_clear      (snapshot_clear),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_bank       (snapshot_bank),
    .core_ready          (core_ready)
  );

  core_registers u_core_registers (
    .clk                 (core_clk),
    .root_clk            (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (1'b0),
    .config_request      (config_request),
    .staging_bank        (staging_bank),
    .config_acknowledge  (config_acknowledge),
    .copy_point          (copy_point),
    .run                 (run),
    .blank_threshold     (blank_threshold),
    .weight_shift        (weight_shift),
    .reliability_shift   (reliability_shift),
    .snapshot_request    (snapshot_request),
    .snapshot_clear      (snapshot_clear),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_bank       (snapshot_bank),
    .core_ready          (core_ready),
    .trained             (trained),
    .frame_open          (frame_open),
    .blank_event         (strobes[2:0]),
    .align_error_event   (strobes[5:3]),
    .discard_event       (strobes[8:6]),
    .drop_event          (strobes[9]),
    .group_event         (strobes[10]),
    .frame_event         (strobes[11]),
    .byte_event          (strobes[12])
  );

  int errors = 0;
  int checks = 0;

  initial begin
    $timeformat(-9, 0, " ns", 0);
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // ring register model
  logic [19:0] registers = DEFAULTS;
  bit          commit_expected = 1'b0;
  bit          allowed[logic [19:0]];

  function automatic logic [19:0] core_configuration();
    return {reliability_shift, weight_shift, blank_threshold, run};
  endfunction

  // Core configuration is always a set that went through the staging bank, or the defaults.
  initial begin
    allowed[DEFAULTS] = 1'b1;
  end

  logic core_ready_seen = 1'b0;
  bit   ring_started = 1'b0;
  bit   core_started = 1'b0;

  // Check nothing before each side has been through its first reset.
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_started <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_started <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    // commits that the node makes by itself
    if (!ring_rst_sync_n) begin
      registers       = DEFAULTS;
      commit_expected = 1'b1;
      core_ready_seen = 1'b0;
    end else begin
      if (u_ring_node.core_ready_sync && !core_ready_seen) begin
        commit_expected = 1'b1;
      end
      core_ready_seen = u_ring_node.core_ready_sync;
    end

    if (ring_started && ring_rst_sync_n && !config_request && u_ring_node.bank_load) begin
      checks++;
      if (!commit_expected) begin
        fail("staging bank loaded without a commit");
      end
      if (u_ring_node.configuration != registers) begin
        fail("staging bank loaded with other values than the registers");
      end
      if (u_ring_node.config_acknowledge_sync) begin
        fail("request raised while the acknowledge is high");
      end
      allowed[u_ring_node.configuration] = 1'b1;
      commit_expected = 1'b0;
    end
  end

  logic [19:0] core_before = DEFAULTS;
  bit          copy_allowed = 1'b0;

  // A copy may happen only at a copy point, or at any edge while run is 0.
  always @(posedge core_clk) begin
    checks++;
    if (core_started && !allowed.exists(core_configuration())) begin
      fail($sformatf("core configuration %05h was never committed", core_configuration()));
    end
    if (core_started && core_rst_sync_n && core_configuration() != core_before && !copy_allowed) begin
      fail("configuration copied away from a copy point");
    end
    core_before  = core_configuration();
    copy_allowed = copy_point || !run || !core_rst_sync_n;
  end

  // data path model: strobes from flops on the run-gated clock
  bit             events_on = 1'b0;
  int             event_percent = 5;
  bit             saturate = 1'b0;
  logic [15:0]    model_counters[COUNTERS];
  logic [211:0]   expected_bank = '0;
  logic [211:0]   last_bank = '0;
  bit             bank_check = 1'b0;
  int             snapshots = 0;
  int             copy_phase = 0;
  bit             fresh = 1'b0;

  always @(posedge core_clk) begin
    if (bank_check) begin
      checks++;
      if (snapshot_bank != expected_bank) begin
        fail("snapshot bank differs from the counters at the snapshot");
      end
      bank_check = 1'b0;
    end
    if (!core_rst_sync_n) begin
      foreach (model_counters[i]) begin
        model_counters[i] = '0;
      end
      strobes    <= '0;
      copy_point <= 1'b0;
      trained    <= '0;
      frame_open <= 1'b0;
      last_bank  = '0;
    end else if (core_started) begin
      // snapshot taken at this edge
      if (u_core_registers.snapshot_request_sync && !snapshot_acknowledge) begin
        expected_bank = {frame_open, trained, 208'd0};
        foreach (model_counters[i]) begin
          expected_bank[16 * i +: 16] = model_counters[i];
        end
        last_bank  = expected_bank;
        bank_check = 1'b1;
        snapshots++;
      end

      // counters take the strobes made at the last clocked edge
      if (fresh) begin
        foreach (model_counters[i]) begin
          if (strobes[i] && model_counters[i] != 16'hFFFF) begin
            model_counters[i] = model_counters[i] + 16'd1;
          end
        end
      end

      // The data path is clocked at this edge only if run was high in the cycle before.
      fresh = run;
      if (run) begin
        logic [12:0] next_strobes;
        foreach (next_strobes[i]) begin
          next_strobes[i] = events_on && $urandom_range(1, 100) <= event_percent;
        end
        if (saturate) begin
          next_strobes = '1;
        end
        strobes    <= next_strobes;
        copy_phase = (copy_phase + 1) % 256;
        copy_point <= copy_phase == 0;
        if ($urandom_range(0, 999) == 0) begin
          trained    <= 3'($urandom);
          frame_open <= 1'($urandom);
        end
      end
    end
  end

  // Forwarding check: every word leaves one cycle later, unless it is a data word of a read to
  // this node that the node was able to act on.
  logic [15:0] last_in_data = '0;
  logic        last_in_frame = 1'b0;
  bit          last_replaceable = 1'b0;
  int          position = 0;
  bit          read_tracked = 1'b0;
  logic [15:0] read_words[$];
  int          forwarded = 0;
  int          ring_cycles = 0;

  always @(posedge ring_clk) begin
    bit replaceable;
    ring_cycles++;
    if (ring_cycles > 2) begin
      checks++;
      if (ring_out_frame != last_in_frame) begin
        fail("frame flag not forwarded");
      end
      if (last_replaceable) begin
        read_words.push_back(ring_out_data);
      end else if (ring_out_data != last_in_data) begin
        fail($sformatf("word %04h forwarded as %04h", last_in_data, ring_out_data));
      end
      forwarded++;
    end

    replaceable = 1'b0;
    if (ring_in_frame) begin
      position     = 1;
      read_tracked = ring_rst_sync_n && ring_in_data[15:14] == 2'(READ) && ring_in_data[13:8] == 6'd5;
    end else if (position == 1) begin
      replaceable = read_tracked && ring_rst_sync_n;
      position    = 2;
    end else if (position == 2) begin
      replaceable = read_tracked && ring_rst_sync_n;
      position    = 0;
    end
    if (!ring_rst_sync_n) begin
      read_tracked = 1'b0;
    end
    last_in_data     = ring_in_data;
    last_in_frame    = ring_in_frame;
    last_replaceable = replaceable;
  end

  // ring master
  task automatic ring_word(logic [15:0] data, logic frame);
    @(posedge ring_clk);
    #10;
    ring_in_data  = data;
    ring_in_frame = frame;
  endtask

  task automatic idle_words(int count);
    repeat (count) begin
      ring_word(16'($urandom), 1'b0);
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    ring_word({2'(WRITE), 6'd5, address}, 1'b1);
    ring_word(value[31:16], 1'b0);
    ring_word(value[15:0], 1'b0);
    if (address == 8'h00) begin
      registers[0] = value[0];
    end else if (address == 8'h01) begin
      registers[11:1] = value[10:0];
    end else if (address == 8'h02) begin
      registers[19:12] = value[7:0];
    end else if (address == 8'h08) begin
      commit_expected = 1'b1;
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    read_words.delete();
    ring_word({2'(READ), 6'd5, address}, 1'b1);
    ring_word(16'($urandom), 1'b0);
    ring_word(16'($urandom), 1'b0);
    ring_word(16'($urandom), 1'b0);
    @(posedge ring_clk);
    #1;
    if (read_words.size() != 2) begin
      fail($sformatf("read of %02h returned %0d words", address, read_words.size()));
      value = 'x;
    end else begin
      value = {read_words[0], read_words[1]};
    end
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    check(value === expected, $sformatf("read of %02h gave %08h, expected %08h", address, value,
                                        expected));
  endtask

  // Frames that the node must forward and not act on.
  task automatic foreign_traffic();
    int choice = $urandom_range(0, 3);
    logic [15:0] header = 16'($urandom);
    if (choice == 0) begin
      header[13:8] = 6'($urandom_range(6, 63));
    end else if (choice == 1) begin
      header[13:8]  = 6'd5;
      header[15:14] = $urandom_range(0, 1) == 0 ? 2'd0 : 2'd3;
      header[7:0]   = $urandom_range(0, 1) == 0 ? 8'($urandom_range(0, 2)) : 8'($urandom_range(8, 9));
    end
    if (choice != 3) begin
      ring_word(header, 1'b1);
      ring_word(16'($urandom), 1'b0);
      ring_word(16'($urandom), 1'b0);
    end
    idle_words($urandom_range(0, 2));
  endtask

  function automatic logic [31:0] register_value(logic [19:0] set, logic [7:0] address);
    case (address)
      8'h00: return {31'd0, set[0]};
      8'h01: return {21'd0, set[11:1]};
      8'h02: return {24'd0, set[19:12]};
      default: return '0;
    endcase
  endfunction

  task automatic write_set(logic [19:0] set);
    for (int address = 0; address < 3; address++) begin
      ring_write(8'(address), register_value(set, 8'(address)) | 32'($urandom) << 11);
    end
  endtask

  function automatic logic [19:0] random_set(bit keep_running);
    logic [19:0] set = 20'($urandom);
    if (keep_running) begin
      set[0] = 1'b1;
    end
    return set;
  endfunction

  // Wait until core ready is seen and no copy is in progress or waiting.
  task automatic wait_quiet();
    logic [31:0] value;
    int tries = 0;
    do begin
      ring_read(8'h10, value);
      tries++;
    end while (value[31] && tries < 200);
    do begin
      ring_read(8'h08, value);
      tries++;
    end while (value != 0 && tries < 400);
    do begin
      ring_read(8'h09, value);
      tries++;
    end while (value != 0 && tries < 500);
    check(tries < 500, "copy or snapshot never completed");
  endtask

  task automatic expect_core(logic [19:0] set, string label);
    check(core_configuration() == set, $sformatf("%s: core holds %05h, expected %05h", label,
                                                 core_configuration(), set));
  endtask

  task automatic core_reset_pulse(int length);
    #($urandom_range(0, 99));
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    #($urandom_range(0, 99));
    ring_rst_n = 1'b0;
    #400;
    ring_rst_n = 1'b1;
  endtask

  initial begin
    #20ms;
    fail("watchdog");
    $display("RESULT tb_registers FAIL");
    $finish;
  end

  // test sequence
  initial begin
    logic [31:0] value;
    logic [19:0] first_set;
    logic [19:0] second_set;
    int          passes = 0;

    #($urandom_range(100, 700));
    core_rst_n = 1'b1;
    #($urandom_range(100, 700));
    ring_rst_n = 1'b1;
    @(posedge ring_rst_sync_n);
    wait_quiet();
    expect_core(DEFAULTS, "after both resets");

    // every register after reset
    $display("registers: reset values");
    expect_read(8'h00, 32'h00000001);
    expect_read(8'h01, 32'h000007FF);
    expect_read(8'h02, 32'h00000034);
    expect_read(8'h08, 32'h00000000);
    expect_read(8'h09, 32'h00000000);
    expect_read(8'h10, 32'h00000001);
    for (int address = 8'h11; address <= 8'h1D; address++) begin
      expect_read(8'(address), 32'h00000000);
    end
    expect_read(8'h1F, 32'h4C4A0002);
    for (int address = 0; address < 256; address++) begin
      if (!(address inside {[8'h00:8'h02], 8'h08, 8'h09, [8'h10:8'h1D], 8'h1F})) begin
        expect_read(8'(address), 32'h00000000);
      end
    end

    // writes, read back, and a write to read-only registers
    $display("registers: writes and commits");
    for (int pass = 0; pass < 8; pass++) begin
      second_set = core_configuration();
      first_set  = random_set(1'b1);
      write_set(first_set);
      ring_write(8'h10, 32'hFFFFFFFF);
      ring_write(8'h1F, 32'h0);
      ring_write(8'h1E, 32'hFFFFFFFF);
      foreign_traffic();
      for (int address = 0; address < 3; address++) begin
        expect_read(8'(address), register_value(first_set, 8'(address)));
      end
      expect_read(8'h1F, 32'h4C4A0002);
      expect_read(8'h1E, 32'h0);
      expect_core(second_set, "writes without a commit");
      ring_write(8'h08, 32'h0);
      wait_quiet();
      expect_core(first_set, "after commit");

      // Once COMMIT reads 0 the bank is free, so a commit loads it at once.
      ring_write(8'h08, 32'h0);
      do begin
        ring_read(8'h08, value);
      end while (value != 0);
      ring_write(8'h08, 32'h0);
      expect_read(8'h08, 32'h00000001);
      repeat (4) begin
        foreign_traffic();
      end
      wait_quiet();
    end

    // a cut read and a cut write
    ring_word({2'(READ), 6'd5, 8'h1F}, 1'b1);
    ring_write(8'h01, 32'h00000123);
    ring_word({2'(WRITE), 6'd5, 8'h01}, 1'b1);
    ring_word(16'h0000, 1'b0);
    ring_word({2'(READ), 6'd5, 8'h1F}, 1'b1);
    ring_word(16'h0000, 1'b0);
    ring_word(16'h0000, 1'b0);
    idle_words(2);
    expect_read(8'h01, 32'h00000123);

    // Second commit at every point of the first copy.
    $display("registers: commits during a copy");
    for (int delay = 0; delay < 48; delay++) begin
      first_set  = random_set(1'b1);
      second_set = random_set(1'b1);
      write_set(first_set);
      ring_write(8'h08, 32'h0);
      idle_words(delay);
      write_set(second_set);
      if (delay % 3 != 2) begin
        ring_write(8'h08, 32'h0);
        ring_read(8'h08, value);
        check(value inside {[32'h1:32'h3]}, $sformatf("COMMIT reads %08h after a commit", value));
        if (delay == 0) begin
          check(value == 32'h3, $sformatf("COMMIT reads %08h right after two commits", value));
        end
        wait_quiet();
        expect_core(second_set, $sformatf("second commit after %0d cycles", delay));
      end else begin
        // a write alone during the copy stays in the ring domain
        expect_read(8'h01, register_value(second_set, 8'h01));
        wait_quiet();
        expect_core(first_set, $sformatf("write without commit after %0d cycles", delay));
      end
    end

    // run = 0 stops copy points, so the next copy must happen at once
    $display("registers: stopped data path");
    first_set = random_set(1'b0);
    first_set[0] = 1'b0;
    write_set(first_set);
    ring_write(8'h08, 32'h0);
    wait_quiet();
    expect_core(first_set, "stop");
    second_set = random_set(1'b0);
    second_set[0] = 1'b0;
    write_set(second_set);
    ring_write(8'h08, 32'h0);
    wait_quiet();
    expect_core(second_set, "copy while stopped");
    second_set[0] = 1'b1;
    ring_write(8'h00, 32'h1);
    ring_write(8'h08, 32'h0);
    wait_quiet();
    expect_core(second_set, "restart");

    // snapshots with events, also across stops
    $display("registers: snapshots");
    events_on = 1'b1;
    for (int pass = 0; pass < 24; pass++) begin
      if (pass % 6 == 3) begin
        ring_write(8'h00, 32'h0);
        ring_write(8'h08, 32'h0);
      end else if (pass % 6 == 5) begin
        ring_write(8'h00, 32'h1);
        ring_write(8'h08, 32'h0);
      end
      idle_words($urandom_range(5, 60));
      ring_write(8'h09, 32'h0);
      if (pass % 3 == 0) begin
        ring_read(8'h10, value);
        check(value == 32'h40000000, $sformatf("STATUS reads %08h during a snapshot", value));
      end else begin
        // The second request comes while the first is in progress and must be ignored.
        ring_write(8'h09, 32'h0);
        ring_read(pass % 3 == 1 ? 8'h09 : 8'h14, value);
        check(value == (pass % 3 == 1 ? 32'h1 : 32'h40000000),
              $sformatf("read %08h during a snapshot", value));
      end
      do begin
        ring_read(8'h09, value);
      end while (value != 0);
      expect_read(8'h10, {27'd0, last_bank[211:208], 1'b1});
      for (int i = 0; i < COUNTERS; i++) begin
        expect_read(8'(8'h11 + i), {16'd0, last_bank[16 * i +: 16]});
      end
    end
    check(snapshots == 24, $sformatf("%0d snapshots taken for 24 requests", snapshots));
    wait_quiet();
    events_on = 1'b0;

    // Every counter strobes in every cycle, past 65,535 events and then on at 0xFFFF.
    $display("registers: counter saturation");
    for (int round = 0; round < 2; round++) begin
      saturate = 1'b1;
      #(CORE_PERIOD * (round == 0 ? 66000 : 2000));
      saturate = 1'b0;
      ring_write(8'h09, 32'h0);
      idle_words(20);
      for (int i = 0; i < COUNTERS; i++) begin
        expect_read(8'(8'h11 + i), 32'h0000FFFF);
      end
    end

    // core reset at every point of a copy and of a snapshot
    $display("registers: core resets");
    for (int delay = 0; delay < 40; delay += 2) begin
      first_set = random_set(1'b1);
      write_set(first_set);
      if (delay % 4 == 0) begin
        ring_write(8'h08, 32'h0);
      end else begin
        ring_write(8'h09, 32'h0);
      end
      idle_words(delay);
      fork
        core_reset_pulse(delay % 8 == 6 ? 8000 : 400);
      join_none
      idle_words(2);
      expect_read(8'h10, 32'h80000000);
      if (delay % 8 == 6) begin
        for (int address = 8'h11; address <= 8'h1D; address++) begin
          expect_read(8'(address), 32'h80000000);
        end
      end
      expect_read(8'h1F, 32'h4C4A0002);
      expect_read(8'h01, register_value(first_set, 8'h01));
      wait_quiet();
      expect_core(first_set, $sformatf("core reset %0d cycles after a request", delay));
      // the bank holds zeros after a core reset
      expect_read(8'h10, 32'h00000001);
      for (int address = 8'h11; address <= 8'h1D; address++) begin
        expect_read(8'(address), 32'h00000000);
      end
    end

    // ring reset at every point of a copy
    $display("registers: ring resets");
    for (int delay = 0; delay < 40; delay += 2) begin
      first_set = random_set(1'b1);
      write_set(first_set);
      ring_write(8'h08, 32'h0);
      idle_words(delay);
      fork
        ring_reset_pulse();
      join_none
      // a read to this node during reset goes through untouched
      ring_word({2'(READ), 6'd5, 8'h1F}, 1'b1);
      ring_word(16'h1234, 1'b0);
      ring_word(16'h5678, 1'b0);
      // The first frame after the node's reset is acted on and sees the commit of the reset waiting.
      @(posedge ring_rst_sync_n);
      #10;
      read_words.delete();
      ring_in_data  = {2'(READ), 6'd5, 8'h08};
      ring_in_frame = 1'b1;
      idle_words(4);
      check(read_words.size() == 2 && {read_words[0], read_words[1]} == 32'h00000002,
            "first read after a ring reset not acted on, or no commit waiting");
      expect_read(8'h1F, 32'h4C4A0002);
      wait_quiet();
      expect_core(DEFAULTS, $sformatf("ring reset %0d cycles after a commit", delay));
      expect_read(8'h01, 32'h000007FF);
    end

    // both resets together
    $display("registers: both resets");
    for (int pass = 0; pass < 6; pass++) begin
      first_set = random_set(1'b1);
      write_set(first_set);
      ring_write(8'h08, 32'h0);
      idle_words($urandom_range(0, 20));
      fork
        core_reset_pulse(400);
        ring_reset_pulse();
      join_none
      @(posedge ring_rst_sync_n);
      wait_quiet();
      expect_core(DEFAULTS, "both resets");
    end

    // last commit wins
    first_set = random_set(1'b1);
    write_set(first_set);
    ring_write(8'h08, 32'h0);
    wait_quiet();
    expect_core(first_set, "final");
    idle_words(10);

    $display("registers: %0d ring cycles, %0d words forwarded, %0d snapshots, %0d checks, %0d errors",
             ring_cycles, forwarded, snapshots, checks, errors);
    $display("RESULT tb_registers %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
