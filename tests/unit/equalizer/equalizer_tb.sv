// Equalizer unit testbench

`timescale 1ns/1ps

module equalizer_tb;

  parameter int WIDTH = 12;
  parameter int MAX_CYCLES = 65536;
  parameter int MAX_EVENTS = 65536;

  localparam logic [1:0] EVENT_SOFT  = 2'd1;
  localparam logic [1:0] EVENT_TOKEN = 2'd2;
  localparam logic [1:0] CHECK_BIN   = 2'd1;
  localparam logic [1:0] CHECK_BANK  = 2'd2;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       weight_shift = 4'd4;
  logic [3:0]       reliability_shift = 4'd3;
  logic             fft_out_first = 1'b0;
  logic             fft_out_valid = 1'b0;
  logic [7:0]       fft_out_bin = '0;
  logic [WIDTH-1:0] fft_out_i = '0;
  logic [WIDTH-1:0] fft_out_q = '0;
  logic [6:0]       fft_out_tag = '0;
  logic             soft_valid;
  logic [1:0]       soft_lane;
  logic [7:0]       soft_index;
  logic [3:0]       soft_i;
  logic [3:0]       soft_q;
  logic             group_end;
  logic [1:0]       group_kind;
  logic [2:0]       trained;
  logic             frame_open;

  logic [63:0] stimulus [MAX_CYCLES];
  logic [63:0] expected [MAX_EVENTS];
  logic [63:0] corrections [MAX_EVENTS];
  logic [31:0] sizes [3];
  string       directory;
  int          cycle;
  int          next_event;
  int          next_correction;
  int          correction_checks;
  int          soft_count;
  int          token_count;
  int          passed;
  int          failed;

  always #6.6665 clk = ~clk;

  equalizer #(
    .WIDTH(WIDTH)
  ) dut (
    .clk              (clk),
    .root_clk         (clk),
    .run              (1'b1),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .weight_shift     (weight_shift),
    .reliability_shift(reliability_shift),
    .fft_out_first    (fft_out_first),
    .fft_out_valid    (fft_out_valid),
    .fft_out_bin      (fft_out_bin),
    .fft_out_i        (fft_out_i),
    .fft_out_q        (fft_out_q),
    .fft_out_tag      (fft_out_tag),
    .soft_valid       (soft_valid),
    .soft_lane        (soft_lane),
    .soft_index       (soft_index),
    .soft_i           (soft_i),
    .soft_q           (soft_q),
    .group_end        (group_end),
    .group_kind       (group_kind),
    .trained          (trained),
    .frame_open       (frame_open)
  );

  // report one mismatch, the first few in full
  task automatic mismatch(input string text);
    failed++;
    if (failed <= 20) begin
      $display("equalizer_tb: FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // compare the outputs of one cycle with the next expected events
  task automatic check_outputs();
    logic [63:0] event_word;
    logic [31:0] got;
    if (soft_valid) begin
      event_word = (next_event < sizes[1]) ? expected[next_event] : '0;
      got = {14'd0, soft_lane, soft_index, soft_i, soft_q};
      if (event_word[63:62] != EVENT_SOFT || event_word[61:32] != 30'(cycle)) begin
        mismatch($sformatf("unexpected soft value lane %0d index %0d", soft_lane, soft_index));
      end else if (event_word[31:0] != got) begin
        mismatch($sformatf("soft lane %0d index %0d got %0d %0d, expected lane %0d index %0d %0d %0d",
                           soft_lane, soft_index, $signed(soft_i), $signed(soft_q), event_word[17:16],
                           event_word[15:8], $signed(event_word[7:4]), $signed(event_word[3:0])));
        next_event++;
      end else begin
        passed++;
        next_event++;
      end
      soft_count++;
    end
    if (group_end) begin
      event_word = (next_event < sizes[1]) ? expected[next_event] : '0;
      got = {25'd0, trained, frame_open, 1'b0, group_kind};
      if (event_word[63:62] != EVENT_TOKEN || event_word[61:32] != 30'(cycle)) begin
        mismatch($sformatf("unexpected group token kind %0d", group_kind));
      end else if (event_word[31:0] != got) begin
        mismatch($sformatf("group token kind %0d trained %b frame open %b, expected kind %0d trained %b frame open %b",
                           group_kind, trained, frame_open, event_word[1:0], event_word[6:4], event_word[3]));
        next_event++;
      end else begin
        passed++;
        next_event++;
      end
      token_count++;
      $display("equalizer_tb: group %0d ended at cycle %0d, kind %0d, %0d soft values so far",
               token_count, cycle, group_kind, soft_count);
    end

    // Corrections are compared in their cycle, with a bank that is not valid reading as zero.
    while (next_correction < sizes[2] && int'(corrections[next_correction][61:32]) <= cycle) begin
      check_correction(corrections[next_correction]);
      next_correction++;
    end

    // A missing output shows as an expected event whose cycle has passed.
    while (next_event < sizes[1] && int'(expected[next_event][61:32]) < cycle) begin
      mismatch($sformatf("missing event %0d, word %h", next_event, expected[next_event]));
      next_event++;
    end
  endtask

  task automatic check_correction(input logic [63:0] item);
    logic [15:0] got;
    logic [1:0]  lane;
    logic [3:0]  pilot;
    if (int'(item[61:32]) != cycle) begin
      mismatch($sformatf("correction check %h missed its cycle", item));
      return;
    end
    if (item[63:62] == CHECK_BIN) begin
      got = {dut.correction_q_9, dut.correction_i_9};
      if (got != item[15:0]) begin
        mismatch($sformatf("bin %0d correction %0d %0d, expected %0d %0d", item[23:16], $signed(got[7:0]),
                           $signed(got[15:8]), $signed(item[7:0]), $signed(item[15:8])));
        return;
      end
    end else begin
      lane  = item[21:20];
      pilot = item[19:16];
      got = dut.u_corrections.bank_valid[lane] ? dut.u_corrections.bank[lane][pilot] : 16'd0;
      if (got != item[15:0]) begin
        mismatch($sformatf("lane %0d pilot %0d holds %0d %0d, expected %0d %0d", lane, pilot,
                           $signed(got[7:0]), $signed(got[15:8]), $signed(item[7:0]), $signed(item[15:8])));
        return;
      end
    end
    passed++;
    correction_checks++;
  endtask

  // The same address must never be read and written in one cycle.
  always @(posedge clk) begin
    if (rst_n && dut.u_store_low.write_enable && dut.u_store_low.read_enable
        && dut.u_store_low.write_address == dut.u_store_low.read_address) begin
      mismatch($sformatf("read and write of address %0d of the 512-word store", dut.u_store_low.read_address));
    end
    if (rst_n && dut.u_store_high.write_enable && dut.u_store_high.read_enable
        && dut.u_store_high.write_address == dut.u_store_high.read_address) begin
      mismatch($sformatf("read and write of address %0d of the 256-word store", dut.u_store_high.read_address));
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("equalizer_tb: FAIL no +vectors=DIRECTORY given");
      $display("0 passed, 1 failed");
      $finish;
    end
    sizes[0] = 0;
    sizes[1] = 0;
    sizes[2] = 0;
    $readmemh({directory, "/sizes.hex"}, sizes);
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, MAX_CYCLES - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, MAX_EVENTS - 1);
    $readmemh({directory, "/corrections.hex"}, corrections, 0, MAX_EVENTS - 1);
    if (sizes[0] == 0 || sizes[1] == 0 || sizes[2] == 0 || sizes[0] > MAX_CYCLES || sizes[1] > MAX_EVENTS
        || sizes[2] > MAX_EVENTS) begin
      $display("equalizer_tb: FAIL vectors in %s are missing or too long", directory);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("equalizer_tb: WIDTH %0d, %0d cycles, %0d expected events, %0d correction checks", WIDTH, sizes[0],
             sizes[1], sizes[2]);

    // release the reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // drive one bin per cycle and check the outputs
    for (cycle = 0; cycle < int'(sizes[0]); cycle++) begin
      @(negedge clk);
      check_outputs();
      {weight_shift, reliability_shift} = stimulus[cycle][56:49];
      fft_out_first = stimulus[cycle][48];
      fft_out_valid = stimulus[cycle][47];
      fft_out_tag   = stimulus[cycle][46:40];
      fft_out_bin   = stimulus[cycle][39:32];
      fft_out_i     = stimulus[cycle][16 +: WIDTH];
      fft_out_q     = stimulus[cycle][0 +: WIDTH];
    end

    // drain the pipeline
    fft_out_valid = 1'b0;
    for (int k = 0; k < 64; k++) begin
      @(negedge clk);
      check_outputs();
      cycle++;
    end
    if (next_event != int'(sizes[1])) begin
      mismatch($sformatf("%0d expected events never came", int'(sizes[1]) - next_event));
    end
    if (next_correction != int'(sizes[2])) begin
      mismatch($sformatf("%0d correction checks never made", int'(sizes[2]) - next_correction));
    end
    $display("equalizer_tb: %0d soft values, %0d group tokens and %0d corrections seen", soft_count,
             token_count, correction_checks);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
