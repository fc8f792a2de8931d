// FFT unit testbench

`timescale 1ns/1ps

module fft_tb;

  parameter int WIDTH = 12;

  localparam int MAX_SLOTS = 64;
  localparam int START_DELAY = 37;
  localparam int DRAIN_SLOTS = 2;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_first = 1'b0;
  logic             in_valid = 1'b0;
  logic [9:0]       in_i = '0;
  logic [9:0]       in_q = '0;
  logic [6:0]       in_tag = '0;
  logic             out_first;
  logic             out_valid;
  logic [7:0]       out_bin;
  logic [WIDTH-1:0] out_i;
  logic [WIDTH-1:0] out_q;
  logic [6:0]       out_tag;

  logic [27:0]        stimulus [MAX_SLOTS * 256];
  logic [2*WIDTH-1:0] expected [MAX_SLOTS * 256];
  logic [31:0]        settings [2];
  int                 slot_count;
  int                 latency;
  int                 slot_errors [MAX_SLOTS];
  int                 alignment_errors;
  int                 idle_errors;
  int                 passed;
  int                 failed;
  string              directory;

  always #6.6665 clk = ~clk;

  fft256 #(
    .WIDTH(WIDTH)
  ) dut (
    .clk      (clk),
    .root_clk (clk),
    .run      (1'b1),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_first (in_first),
    .in_valid (in_valid),
    .in_i     (in_i),
    .in_q     (in_q),
    .in_tag   (in_tag),
    .out_first(out_first),
    .out_valid(out_valid),
    .out_bin  (out_bin),
    .out_i    (out_i),
    .out_q    (out_q),
    .out_tag  (out_tag)
  );

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int k = 0; k < 8; k++) begin
      bit_reverse[k] = value[7-k];
    end
  endfunction

  // compare one output cycle, counted from the first input slot start
  task automatic check_outputs(input int cycle);
    int position;
    int slot;
    logic [27:0] slot_stimulus;

    position = (cycle + 256 - (latency % 256)) % 256;
    if (out_first !== (position == 0) || out_bin !== bit_reverse(8'(position))) begin
      if (alignment_errors < 5) begin
        $display("cycle %0d: out_first %b out_bin %0d, expected %b %0d",
                 cycle, out_first, out_bin, position == 0, bit_reverse(8'(position)));
      end
      alignment_errors++;
    end

    if (cycle < latency) begin
      if (cycle >= latency - 256 && out_valid !== 1'b0) begin
        idle_errors++;
      end
      return;
    end

    slot = (cycle - latency) / 256;
    if (slot >= slot_count) begin
      return;
    end
    slot_stimulus = stimulus[slot * 256];
    if (out_valid !== slot_stimulus[27] || out_tag !== slot_stimulus[26:20]
        || {out_i, out_q} !== expected[slot * 256 + position]) begin
      if (slot_errors[slot] < 3) begin
        $display("slot %0d bin %0d: got valid %b tag %0d i %0d q %0d, expected valid %b tag %0d i %0d q %0d",
                 slot, out_bin, out_valid, out_tag, $signed(out_i), $signed(out_q),
                 slot_stimulus[27], slot_stimulus[26:20],
                 $signed(expected[slot * 256 + position][2*WIDTH-1:WIDTH]),
                 $signed(expected[slot * 256 + position][WIDTH-1:0]));
      end
      slot_errors[slot]++;
    end
  endtask

  task automatic report(input string name, input int errors);
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s: %0d mismatches", name, errors);
      failed++;
    end
  endtask

  initial begin
    int total_cycles;
    string name;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/settings.hex"}, settings);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);

    // refuse to run without vectors
    if ($isunknown(settings[0]) || $isunknown(settings[1]) || settings[0] == 0
        || settings[0] > MAX_SLOTS || settings[1] < 256 || settings[1] > 511
        || $isunknown(stimulus[0]) || $isunknown(expected[settings[0] * 256 - 1])) begin
      $display("FAIL vectors missing or incomplete in %s", directory);
      $display("0 passed, 1 failed");
      $finish;
    end
    slot_count = settings[0];
    latency = settings[1];
    $display("width %0d: %0d slots from %s, latency %0d cycles", WIDTH, slot_count, directory, latency);

    // release reset away from a slot boundary so the FFT must realign to in_first
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (START_DELAY) @(negedge clk);

    total_cycles = (slot_count + DRAIN_SLOTS) * 256;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      int slot;
      slot = cycle / 256;
      if (cycle >= 2) begin
        check_outputs(cycle);
      end
      in_first = cycle % 256 == 0;
      if (slot < slot_count) begin
        {in_valid, in_tag, in_i, in_q} = stimulus[cycle];
      end else begin
        {in_valid, in_tag, in_i, in_q} = '0;
      end
      if (cycle % 256 == 255 && slot < slot_count) begin
        $display("slot %0d sent", slot);
      end
      @(negedge clk);
    end

    for (int slot = 0; slot < slot_count; slot++) begin
      report($sformatf("width %0d slot %0d", WIDTH, slot), slot_errors[slot]);
    end
    report($sformatf("width %0d out_first and out_bin alignment", WIDTH), alignment_errors);
    report($sformatf("width %0d slot before the first slot marked invalid", WIDTH), idle_errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
