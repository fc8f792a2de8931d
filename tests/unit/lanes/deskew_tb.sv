// Deskew unit testbench

`timescale 1ns/1ps

module deskew_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int RELEASE_DELAY = 500;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [2:0]      lane_clear = '0;
  logic            restart = 1'b0;
  logic [2:0]      symbol_open = '0;
  logic [2:0]      sample_valid = '0;
  logic [2:0][7:0] sample_index = '0;
  logic [2:0][9:0] sample_i = '0;
  logic [2:0][9:0] sample_q = '0;
  logic [2:0]      sample_blanked = '0;
  logic [2:0]      symbol_training = '0;
  logic [2:0]      symbol_abort = '0;
  logic [2:0]      lane_quiet = '0;
  logic            half_free = 1'b0;
  logic            withhold = 1'b0;

  logic            fft_in_first;
  logic            fft_in_valid;
  logic [9:0]      fft_in_i;
  logic [9:0]      fft_in_q;
  logic [6:0]      fft_in_tag;
  logic            group_start;
  logic            copy_point;
  logic [2:0]      discard_event;
  logic            drop_event;
  logic            stream_idle;
  logic            lost_event;
  logic            idle_previous;

  logic [127:0] vectors [MAX_CYCLES];
  int           cycle_count;
  int           cycle;
  int           pending_release [$];
  int           errors;
  int           log_file;
  string        directory;

  // current slot
  int          slot_start;
  int          slot_position;
  logic        slot_valid;
  logic [6:0]  slot_tag;
  logic [9:0]  slot_symbol;
  int          slot_mismatches;

  always #6.6665 clk = ~clk;

  deskew dut (
    .clk            (clk),
    .root_clk       (clk),
    .run            (1'b1),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .lane_clear     (lane_clear),
    .restart        (restart),
    .symbol_open    (symbol_open),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_blanked (sample_blanked),
    .symbol_training(symbol_training),
    .symbol_abort   (symbol_abort),
    .fft_in_first   (fft_in_first),
    .fft_in_valid   (fft_in_valid),
    .fft_in_i       (fft_in_i),
    .fft_in_q       (fft_in_q),
    .fft_in_tag     (fft_in_tag),
    .group_start    (group_start),
    .half_free      (half_free),
    .copy_point     (copy_point),
    .discard_event  (discard_event),
    .drop_event     (drop_event),
    .lane_quiet     (lane_quiet),
    .stream_idle    (stream_idle),
    .lost_event     (lost_event)
  );

  // apply one vector per cycle
  task automatic apply(input int index);
    logic [127:0] vector;
    vector = vectors[index];
    for (int lane = 0; lane < 3; lane++) begin
      sample_i[lane]        = vector[40 * lane +: 10];
      sample_q[lane]        = vector[40 * lane + 10 +: 10];
      sample_index[lane]    = vector[40 * lane + 20 +: 8];
      sample_blanked[lane]  = vector[40 * lane + 28];
      symbol_training[lane] = vector[40 * lane + 29];
      sample_valid[lane]    = vector[40 * lane + 30];
      symbol_abort[lane]    = vector[40 * lane + 31];
      lane_clear[lane]      = vector[40 * lane + 32];
      lane_quiet[lane]      = vector[40 * lane + 33];
      symbol_open[lane]     = vector[40 * lane + 34];
    end
    withhold = vector[120];
    restart  = vector[121];
  endtask

  // close the slot that ends in this cycle
  task automatic close_slot();
    if (slot_start >= 0) begin
      $fwrite(log_file, "slot %0d %0d %0d %0d %0d\n", slot_start, slot_valid, slot_tag, slot_symbol, slot_mismatches);
    end
  endtask

  // check the FFT input and log the events of this cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (fft_in_first) begin
        if (cycle % 256 != 3) begin
          $fwrite(log_file, "error first %0d\n", cycle);
          errors++;
        end
        close_slot();
        slot_start      = cycle;
        slot_position   = 0;
        slot_valid      = fft_in_valid;
        slot_tag        = fft_in_tag;
        slot_symbol     = fft_in_i;
        slot_mismatches = 0;
      end
      if (slot_start >= 0) begin
        if (fft_in_valid !== slot_valid || fft_in_tag !== slot_tag) begin
          slot_mismatches++;
        end else if (slot_valid && (fft_in_i !== slot_symbol || fft_in_q !== {slot_tag[5:4], slot_position[7:0]})) begin
          slot_mismatches++;
        end else if (!slot_valid && (fft_in_i !== 10'd0 || fft_in_q !== 10'd0 || fft_in_tag !== 7'd0)) begin
          slot_mismatches++;
        end
        slot_position++;
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (discard_event[lane]) begin
          $fwrite(log_file, "discard %0d %0d\n", cycle, lane);
        end
        if (dut.write_enable[lane] && dut.read_enable[lane] && dut.write_address[lane] == dut.read_address) begin
          $fwrite(log_file, "error collision %0d %0d\n", cycle, lane);
          errors++;
        end
      end
      if (drop_event) begin
        $fwrite(log_file, "drop %0d\n", cycle);
      end
      if (lost_event !== 1'b0) begin
        $fwrite(log_file, "lost %0d %0d\n", cycle, lost_event);
      end
      if (dut.group_form) begin
        $fwrite(log_file, "form %0d\n", cycle);
      end
      if (stream_idle !== idle_previous) begin
        $fwrite(log_file, "idle %0d %0d\n", cycle, stream_idle);
      end
      idle_previous = stream_idle;
      if (group_start) begin
        $fwrite(log_file, "start %0d\n", cycle);
        pending_release.push_back(cycle + RELEASE_DELAY);
        if (!(fft_in_first && fft_in_valid && fft_in_tag[3:2] == 2'd0)) begin
          $fwrite(log_file, "error start %0d\n", cycle);
          errors++;
        end
      end
      if (copy_point) begin
        $fwrite(log_file, "copy %0d\n", cycle);
        if (!(fft_in_first && !fft_in_valid)) begin
          $fwrite(log_file, "error copy %0d\n", cycle);
          errors++;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $display("deskew_tb: no +case= given");
      $fatal(1);
    end
    if (!$value$plusargs("cycles=%d", cycle_count) || cycle_count > MAX_CYCLES) begin
      $display("deskew_tb: no valid +cycles= given");
      $fatal(1);
    end
    $readmemh({directory, "/vectors.hex"}, vectors, 0, cycle_count - 1);
    log_file   = $fopen({directory, "/deskew.log"}, "w");
    errors     = 0;
    slot_start = -1;
    idle_previous = 1'b0;
    $display("deskew_tb: %0d cycles", cycle_count);

    // Release reset between edges, so that cycle 0 is the first cycle with the slot counter at 0.
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    cycle = 0;
    apply(0);

    // Return a deinterleaver half a fixed time after each group start, later while withheld.
    for (cycle = 0; cycle < cycle_count; ) begin
      @(posedge clk);
      #1;
      cycle++;
      apply(cycle < cycle_count ? cycle : cycle_count - 1);
      half_free = 1'b0;
      if (!withhold && pending_release.size() > 0 && pending_release[0] <= cycle) begin
        void'(pending_release.pop_front());
        half_free = 1'b1;
      end
    end

    close_slot();
    $fwrite(log_file, "end %0d\n", errors);
    $fclose(log_file);
    $display("deskew_tb: done, %0d errors", errors);
    $finish;
  end

endmodule
