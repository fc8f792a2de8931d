// Reset crossings unit test

`timescale 1ns/1ps

module tb_crossings;

  localparam real CORE_PERIOD   = 13.333;
  localparam real RX_PERIOD     = 49.993;
  localparam real RING_PERIOD   = 100.0;
  localparam real RX_DRIVE      = 10.0;
  localparam real RING_DRIVE    = 30.0;
  localparam real RX_RESET      = 250.0;
  localparam int  NODE          = 5;
  localparam int  SAMPLES_MAX   = 1 << 20;

  localparam logic [7:0] CONTROL         = 8'h00;
  localparam logic [7:0] BLANK_THRESHOLD = 8'h01;
  localparam logic [7:0] TRACKING        = 8'h02;
  localparam logic [7:0] COMMIT          = 8'h08;
  localparam logic [1:0] OP_READ         = 2'd1;
  localparam logic [1:0] OP_WRITE        = 2'd2;

  // design ports
  logic        rx_clk [3];
  logic        rx_rst_n [3];
  logic [20:0] rx_data [3];
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [7:0]  byte_data;
  logic        byte_valid;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_frame;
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
    .byte_ready    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  string test_name;
  int    seed;
  int    checks_passed = 0;
  int    checks_failed = 0;

  task automatic note(input string text);
    $display("%10.3f us  %s", $realtime / 1000.0, text);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (checks_failed <= 40) begin
        $display("%10.3f us  FAILED: %s", $realtime / 1000.0, what);
      end
    end
  endtask

  // clocks

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(real'($urandom_range(99_000, 1_000)) / 1000.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Each lane sends its sample number, so that every word in a lane buffer is unique.
  for (genvar lane = 0; lane < 3; lane++) begin : g_source
    int sample = 0;

    initial begin
      rx_clk[lane] = 1'b0;
      rx_data[lane] = '0;
      rx_rst_n[lane] = 1'b0;
      #(real'($urandom_range(49_000, 1_000)) / 1000.0);
      forever begin
        rx_clk[lane] = 1'b1;
        #(RX_DRIVE);
        sample++;
        rx_data[lane] = 21'(sample);
        #(RX_PERIOD / 2.0 - RX_DRIVE);
        rx_clk[lane] = 1'b0;
        #(RX_PERIOD / 2.0);
      end
    end
  end

  // register ring, one frame at a time from the main thread

  task automatic ring_frame(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] reply);
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_frame = 1'b1;
    ring_in_data = {op, 6'(NODE), address};
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_frame = 1'b0;
    ring_in_data = data[31:16];
    @(posedge ring_clk);
    #(1.0);
    reply[31:16] = ring_out_data;
    #(RING_DRIVE - 1.0);
    ring_in_data = data[15:0];
    @(posedge ring_clk);
    #(1.0);
    reply[15:0] = ring_out_data;
    #(RING_DRIVE - 1.0);
    ring_in_data = '0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] reply;
    ring_frame(OP_WRITE, address, data, reply);
  endtask

  task automatic wait_copy(input string what);
    logic [31:0] value;
    real         deadline;
    deadline = $realtime + 20_000.0;
    ring_frame(OP_READ, COMMIT, '0, value);
    while (value != 0 && $realtime < deadline) begin
      ring_frame(OP_READ, COMMIT, '0, value);
    end
    check(value == 0, $sformatf("%s: copy completes (COMMIT 0x%08h)", what, value));
  endtask

  // elastic buffer words

  real  written_at [3][SAMPLES_MAX];
  bit   loaded [3][SAMPLES_MAX];
  real  reset_fall [3] = '{-1.0, -1.0, -1.0};
  real  reset_rise [3] = '{-1.0, -1.0, -1.0};
  int   loads [3] = '{0, 0, 0};
  bit   watching = 1'b0;

  function automatic logic [3:0] gray_next(input logic [3:0] gray);
    logic [3:0] binary;
    binary = gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  // Every word that a lane's front end loads must have been written at least two core cycles
  // before, at most once, and after the last lane reset unless that reset is still asserted.
  task automatic load_word(input int lane, input logic [20:0] word);
    int value;
    value = int'(word);
    loads[lane]++;
    if (!watching) begin
      return;
    end
    check(written_at[lane][value] >= 0.0, $sformatf("lane %0d loads word %0d, which was never written", lane, value));
    if (written_at[lane][value] < 0.0) begin
      return;
    end
    check($realtime - written_at[lane][value] >= 2.0 * CORE_PERIOD - 0.1,
          $sformatf("lane %0d loads word %0d %0.1f ns after it was written, less than two core cycles", lane, value,
                    $realtime - written_at[lane][value]));
    check(!loaded[lane][value], $sformatf("lane %0d loads word %0d a second time", lane, value));
    check(!(written_at[lane][value] < reset_fall[lane] && reset_rise[lane] >= reset_fall[lane]
            && $realtime > reset_rise[lane]),
          $sformatf("lane %0d loads word %0d, written before its lane reset, after the reset has ended", lane,
                    value));
    loaded[lane][value] = 1'b1;
  endtask

  for (genvar lane = 0; lane < 3; lane++) begin : g_watch
    logic [7:0][20:0] previous;
    logic [3:0]       read_previous = '0;

    initial begin
      previous = '0;
      foreach (written_at[lane][k]) begin
        written_at[lane][k] = -1.0;
      end
    end

    // record the time at which each word is written
    always @(dut.g_lane[lane].u_capture.buffer_data) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (dut.g_lane[lane].u_capture.buffer_data[21 * slot +: 21] !== previous[slot]) begin
          written_at[lane][int'(dut.g_lane[lane].u_capture.buffer_data[21 * slot +: 21])] = $realtime;
        end
      end
      previous = dut.g_lane[lane].u_capture.buffer_data;
    end

    // A step of the Gray read pointer is a load. The word register has its new value once the
    // edge's updates have settled.
    // A step from 8 to 0 can also be a clear, and it counts as a load only if the word changed.
    always @(dut.g_lane[lane].u_frontend.read_pointer) begin
      logic [20:0] word_before;
      logic [3:0]  pointer;
      word_before = dut.g_lane[lane].u_frontend.word;
      pointer = dut.g_lane[lane].u_frontend.read_pointer;
      #(0.01);
      if (pointer == gray_next(read_previous)
          && (pointer != 4'd0 || dut.g_lane[lane].u_frontend.word !== word_before)) begin
        load_word(lane, dut.g_lane[lane].u_frontend.word);
      end
      read_previous = pointer;
    end

  end

  // A lane reset while CONTROL.run = 0, with the copy of run = 1 taking effect 50 to 350 ns after
  // the reset ends. The reset comes from its own process, since the commit frame overlaps it.
  real  reset_start;
  int   reset_lane;
  event reset_request;
  real  run_rise;

  initial begin : lane_reset
    forever begin
      @(reset_request);
      #(reset_start - $realtime);
      rx_rst_n[reset_lane] = 1'b0;
      reset_fall[reset_lane] = $realtime;
      #(RX_RESET);
      rx_rst_n[reset_lane] = 1'b1;
      reset_rise[reset_lane] = $realtime;
    end
  end

  always @(posedge dut.u_core_registers.run) begin
    run_rise = $realtime;
  end

  task automatic test_stopped_reset();
    int delays [6];
    delays = '{50, 110, 170, 230, 290, 350};
    watching = 1'b1;
    #(5_000.0);
    check(loads[0] > 50 && loads[1] > 50 && loads[2] > 50, "every front end loads words while the data path runs");

    for (int trial = 0; trial < 6; trial++) begin
      ring_write(CONTROL, 32'h0);
      ring_write(COMMIT, 32'h0);
      wait_copy("stop");
      #(2_000.0 + real'($urandom_range(1000, 0)));
      ring_write(CONTROL, 32'h1);

      // The commit's request rises at the ring edge that takes its second data word, six edges
      // from here, and run follows two or three core cycles later.
      @(posedge ring_clk);
      reset_lane = trial % 3;
      reset_start = $realtime + RING_PERIOD * 6.0 + 2.5 * CORE_PERIOD - real'(delays[trial]) - RX_RESET;
      -> reset_request;
      repeat (2) @(posedge ring_clk);
      #(1.0);
      ring_write(COMMIT, 32'h0);
      #(200.0);
      note($sformatf("lane %0d reset while stopped, run = 1 copied %0.1f ns after the reset ended", reset_lane,
                     run_rise - reset_rise[reset_lane]));
      check(run_rise - reset_rise[reset_lane] >= 40.0 && run_rise - reset_rise[reset_lane] <= 360.0,
            $sformatf("trial %0d: run = 1 copied 50 to 350 ns after the reset of lane %0d (%0.1f ns)", trial,
                      reset_lane, run_rise - reset_rise[reset_lane]));
      #(4_000.0);
    end
    wait_copy("last restart");
  endtask

  // ring_rst_n during a copy: the staging bank must hold while the core may still copy it
  task automatic test_staging_hold();
    int  aimed;
    real lead;
    aimed = 0;
    for (int trial = 0; trial < 12; trial++) begin
      logic [19:0] held;
      bit          changed;

      // commit values that differ from the defaults in every field
      wait_copy($sformatf("trial %0d, copy before the commit", trial));
      ring_write(CONTROL, 32'h0);
      ring_write(BLANK_THRESHOLD, 32'($urandom_range(2046, 1)));
      ring_write(TRACKING, 32'h00000043);
      ring_write(COMMIT, 32'h0);
      wait (dut.u_core_registers.config_request_sync === 1'b1);

      // ring_rst_n falls a chosen time before a ring edge
      lead = 3.0 + 8.0 * real'(trial) + real'($urandom_range(999, 0)) / 1000.0;
      @(posedge ring_clk);
      #(RING_PERIOD - lead);
      held = dut.u_ring_node.staging_bank;
      ring_rst_n = 1'b0;
      changed = 1'b0;
      if (dut.u_core_registers.config_request_sync === 1'b1) begin
        aimed++;
      end
      while (dut.u_core_registers.config_request_sync === 1'b1) begin
        @(dut.u_ring_node.staging_bank or dut.u_core_registers.config_request_sync);
        if (dut.u_ring_node.staging_bank !== held && dut.u_core_registers.config_request_sync === 1'b1) begin
          changed = 1'b1;
        end
      end
      check(!changed, $sformatf("trial %0d: staging bank 0x%05h held from ring_rst_n, %0.1f ns before a ring edge, until the core's request falls (now 0x%05h)",
                                trial, held, lead, dut.u_ring_node.staging_bank));
      #(400.0 + real'($urandom_range(600, 0)));
      ring_rst_n = 1'b1;
      #(3.0 * RING_PERIOD);
      wait_copy($sformatf("trial %0d, copy after ring_rst_n", trial));
    end
    note($sformatf("%0d of 12 trials had the core's request high when ring_rst_n fell", aimed));
    check(aimed >= 10, "most trials find the core's request high when ring_rst_n falls");
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stopped_reset";
    end
    note($sformatf("test %s", test_name));

    // release every reset together
    #(1000.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '{1'b1, 1'b1, 1'b1};
    wait_copy("initial configuration");

    case (test_name)
      "stopped_reset": test_stopped_reset();
      "staging_hold":  test_staging_hold();
      default:         check(0, $sformatf("known test name (%s)", test_name));
    endcase
    note($sformatf("%0d passed, %0d failed", checks_passed, checks_failed));
    $display("RESULT tb_crossings %s %s", test_name, checks_failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin : watchdog
    #(2.0e6);
    $display("%10.3f us  FAILED: watchdog", $realtime / 1000.0);
    $display("RESULT tb_crossings %s FAIL", test_name);
    $finish;
  end

endmodule
