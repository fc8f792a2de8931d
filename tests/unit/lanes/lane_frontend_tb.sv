// Lane front end unit testbench

`timescale 1ns/1ps

module lane_frontend_tb;

  localparam int MAX_WORDS = 32768;
  localparam int DRAIN_CYCLES = 200;

  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rx_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic [20:0] rx_data = '0;
  logic [10:0] blank_threshold = 11'h7FF;

  logic         rx_rst_sync_n;
  logic         core_rst_sync_n;
  logic         rx_clear_n;
  logic         lane_clear;
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [167:0] buffer_data;
  logic         sample_valid;
  logic [7:0]   sample_index;
  logic [9:0]   sample_i;
  logic [9:0]   sample_q;
  logic         sample_blanked;
  logic         symbol_training;
  logic         symbol_abort;
  logic         blank_event;
  logic         align_error_event;
  logic         quiet;
  logic [3:0]   read_pointer_previous;
  logic [3:0]   read_binary_previous;
  logic [167:0] buffer_data_previous;
  logic         clear_previous;

  logic [20:0] words [MAX_WORDS];
  int          word_count;
  int          reset_word;
  int          reset_length;
  int          protocol_errors;
  int          log_file;
  string       directory;

  // lane clock 150 ppm slow against a nominal core clock
  always #25.0038 rx_clk = ~rx_clk;
  always #6.6665 core_clk = ~core_clk;

  // resets and clear as at the top level
  reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .async_rst_n(rx_rst_n & core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (rx_rst_sync_n)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_sync_n)
  );

  sync_2ff u_lane_clear_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .async_in(rx_rst_n),
    .sync_out(rx_clear_n)
  );

  assign lane_clear = ~rx_clear_n;

  lane_capture u_capture (
    .clk          (rx_clk),
    .rst_n        (rx_rst_sync_n),
    .rx_data      (rx_data),
    .read_pointer (read_pointer),
    .write_pointer(write_pointer),
    .buffer_data  (buffer_data)
  );

  lane_frontend u_frontend (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .lane_clear       (lane_clear),
    .restart          (1'b0),
    .write_pointer    (write_pointer),
    .buffer_data      (buffer_data),
    .read_pointer     (read_pointer),
    .blank_threshold  (blank_threshold),
    .sample_valid     (sample_valid),
    .sample_index     (sample_index),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .sample_blanked   (sample_blanked),
    .symbol_training  (symbol_training),
    .symbol_abort     (symbol_abort),
    .blank_event      (blank_event),
    .align_error_event(align_error_event),
    .quiet            (quiet),
    .symbol_open      ()
  );

  // log every delivered sample and event
  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      if (sample_valid) begin
        $fwrite(log_file, "sample %0d %0d %0d %0d %0d\n", sample_index, $signed(sample_i), $signed(sample_q), symbol_training, sample_blanked);
      end
      if (align_error_event) begin
        $fwrite(log_file, "align\n");
      end
      if (blank_event) begin
        $fwrite(log_file, "blank\n");
      end
      if (symbol_abort) begin
        $fwrite(log_file, "abort\n");
      end
      if (symbol_abort && sample_valid) begin
        $display("lane_frontend_tb: symbol_abort with sample_valid at %0t", $time);
        protocol_errors++;
      end
      if (blank_event && !sample_valid) begin
        $display("lane_frontend_tb: blank_event without sample_valid at %0t", $time);
        protocol_errors++;
      end
    end
  end

  // Log quiet once before each word is taken into the unit, with the word. A step of the read
  // pointer outside a clear shows the word taken in the cycle before, which cannot yet have moved
  // the flag.
  assign read_binary_previous = read_pointer_previous ^ (read_pointer_previous >> 1)
                              ^ (read_pointer_previous >> 2) ^ (read_pointer_previous >> 3);

  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      if (read_pointer !== read_pointer_previous && !clear_previous) begin
        $fwrite(log_file, "quiet %0d %06h\n", quiet, buffer_data_previous[21 * read_binary_previous[2:0] +: 21]);
      end
      if (lane_clear && clear_previous && quiet !== 1'b1) begin
        $fwrite(log_file, "quiet_in_clear %0d\n", quiet);
      end
    end
    read_pointer_previous <= read_pointer;
    buffer_data_previous  <= buffer_data;
    clear_previous        <= lane_clear;
  end

  // mark the clear, so the log can be split at the lane reset
  always @(posedge lane_clear) begin
    if (core_rst_n) begin
      $fwrite(log_file, "clear\n");
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $display("lane_frontend_tb: no +case= given");
      $fatal(1);
    end
    void'($value$plusargs("threshold=%d", blank_threshold));
    if (!$value$plusargs("reset_word=%d", reset_word)) begin
      reset_word = -1;
    end
    if (!$value$plusargs("reset_length=%d", reset_length)) begin
      reset_length = 6;
    end
    if (!$value$plusargs("words=%d", word_count) || word_count > MAX_WORDS) begin
      $display("lane_frontend_tb: no valid +words= given");
      $fatal(1);
    end
    $readmemh({directory, "/words.hex"}, words, 0, word_count - 1);
    log_file = $fopen({directory, "/frontend.log"}, "w");
    protocol_errors = 0;
    $display("lane_frontend_tb: %0d words, threshold %0d", word_count, blank_threshold);

    // assert both resets with an edge, then release them
    #1;
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    #400;
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;

    // drive one word per lane clock, resetting the lane once if asked
    for (int word = 0; word < word_count; word++) begin
      @(posedge rx_clk);
      #10;
      rx_data = words[word];
      if (word == reset_word) begin
        rx_rst_n = 1'b0;
      end
      if (word == reset_word + reset_length) begin
        rx_rst_n = 1'b1;
      end
    end

    repeat (DRAIN_CYCLES) @(posedge core_clk);
    $fwrite(log_file, "quiet_end %0d\n", quiet);
    $fwrite(log_file, "end %0d\n", protocol_errors);
    $fclose(log_file);
    $display("lane_frontend_tb: done, %0d protocol errors", protocol_errors);
    $finish;
  end

endmodule
