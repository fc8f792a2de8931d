// Lane front end

module lane_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_clear,
  input  logic         restart,
  input  logic [3:0]   write_pointer,
  input  logic [167:0] buffer_data,
  output logic [3:0]   read_pointer,
  input  logic [10:0]  blank_threshold,
  output logic         sample_valid,
  output logic [7:0]   sample_index,
  output logic [9:0]   sample_i,
  output logic [9:0]   sample_q,
  output logic         sample_blanked,
  output logic         symbol_training,
  output logic         symbol_abort,
  output logic         blank_event,
  output logic         align_error_event,
  output logic         quiet,
  output logic         symbol_open
);

  logic [3:0]       write_pointer_sync;
  logic [7:0][20:0] buffer_words;
  logic [3:0]       read_binary;
  logic [3:0]       read_binary_next;
  logic [3:0]       write_binary;
  logic [3:0]       held_words;
  logic             buffer_empty;
  logic             read_word;
  logic [1:0]       refresh;
  logic             skip_gap;

  logic             word_valid;
  logic [20:0]      word;
  logic [3:0]       settle;
  logic             word_taken;
  logic             marker;
  logic             marker_previous;
  logic             marker_rise;
  logic             locked;
  logic [8:0]       count;
  logic             count_payload;
  logic             count_partial;

  logic             payload_valid;
  logic             payload_abort;
  logic [7:0]       payload_index;
  logic [9:0]       payload_i;
  logic [9:0]       payload_q;
  logic [10:0]      magnitude;
  logic             q_negative;
  logic             over_threshold;
  logic             blank;

  // write pointer from the lane
  sync_2ff #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(write_pointer),
    .sync_out(write_pointer_sync)
  );

  // step the Gray read pointer
  assign buffer_words     = buffer_data;
  assign buffer_empty     = (read_pointer == write_pointer_sync);
  assign read_word        = ~buffer_empty & ~restart & (refresh == 2'd0);
  assign read_binary      = read_pointer ^ (read_pointer >> 1) ^ (read_pointer >> 2) ^ (read_pointer >> 3);
  assign read_binary_next = read_binary + 4'd1;
  assign write_binary     = write_pointer_sync ^ (write_pointer_sync >> 1) ^ (write_pointer_sync >> 2) ^ (write_pointer_sync >> 3);
  assign held_words       = write_binary - read_binary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      word_valid   <= 1'b0;
    end else if (lane_clear) begin
      read_pointer <= 4'd0;
      word_valid   <= 1'b0;
    end else begin
      word_valid <= read_word;
      if (read_word) begin
        read_pointer <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // Load the word only while the synchronized pointer says it is written, so the capture never
  // samples a word that the lane side may be changing.
  always_ff @(posedge clk) begin
    if (read_word) begin
      word <= buffer_words[read_binary[2:0]];
    end
  end

  // Skip the words that the buffer holds at a restart, because the words after a full buffer were
  // dropped while the data path stood. The write pointer synchronizer stood with the clock, so reading
  // waits two cycles for it to show the buffer as it was at the restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh  <= 2'd0;
      settle   <= 4'd0;
      skip_gap <= 1'b0;
    end else if (lane_clear) begin
      refresh  <= 2'd0;
      settle   <= 4'd0;
      skip_gap <= 1'b0;
    end else if (restart) begin
      refresh  <= 2'd2;
      settle   <= 4'd0;
      skip_gap <= 1'b0;
    end else if (refresh == 2'd1) begin
      refresh  <= 2'd0;
      settle   <= held_words;
      skip_gap <= held_words[3];
    end else if (refresh != 2'd0) begin
      refresh <= refresh - 2'd1;
    end else if (word_valid && settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign word_taken = word_valid & (settle == 4'd0);

  // marker alignment
  assign marker        = word[20];
  assign marker_rise   = marker & ~marker_previous;
  assign count_payload = (count >= 9'd32) && (count < 9'd288);
  assign count_partial = (count > 9'd32) && (count < 9'd288);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_previous   <= 1'b1;
      locked            <= 1'b0;
      count             <= 9'd0;
      symbol_training   <= 1'b0;
      payload_valid     <= 1'b0;
      payload_abort     <= 1'b0;
      align_error_event <= 1'b0;
    end else if (lane_clear) begin
      marker_previous   <= 1'b1;
      locked            <= 1'b0;
      count             <= 9'd0;
      symbol_training   <= 1'b0;
      payload_valid     <= 1'b0;
      payload_abort     <= 1'b0;
      align_error_event <= 1'b0;
    end else if (restart) begin
      // Keep the previous marker through the stop and the skipped words, since the lane's words
      // run on unbroken unless the buffer was full. After a full buffer the word before is unknown.
      if (word_valid) begin
        marker_previous <= marker;
      end
      locked            <= 1'b0;
      count             <= 9'd0;
      symbol_training   <= 1'b0;
      payload_valid     <= 1'b0;
      payload_abort     <= 1'b0;
      align_error_event <= 1'b0;
    end else begin
      payload_valid     <= word_taken & locked & ~marker_rise & count_payload;
      payload_abort     <= word_taken & locked & marker_rise & count_partial;
      align_error_event <= word_taken & locked & marker_rise & (count != 9'd288);
      if (word_taken) begin
        marker_previous <= marker;
        if (marker_rise) begin
          locked <= 1'b1;
          count  <= 9'd1;
        end else if (count != 9'h1FF) begin
          count <= count + 9'd1;
        end
        if (!marker_rise && count == 9'd31) begin
          symbol_training <= marker;
        end
      end else if (word_valid) begin
        marker_previous <= marker | skip_gap;
      end
    end
  end

  // A lane in a running stream raises the marker of its next symbol on the sample after its 288th,
  // so a count past 288 means that the remote has stopped sending symbols on it.
  assign quiet       = ~locked | (count > 9'd288);
  assign symbol_open = locked & (count < 9'd288);

  // The sum is |I| + |Q| less the sign of Q: the sign of I goes in as the carry, and the sign of
  // Q is added back in the threshold compare below, so one adder serves both magnitudes.
  always_ff @(posedge clk) begin
    payload_index <= count[7:0] - 8'd32;
    payload_i     <= word[9:0];
    payload_q     <= word[19:10];
    magnitude     <= {1'b0, word[9:0] ^ {10{word[9]}}} + {1'b0, word[19:10] ^ {10{word[19]}}} + {10'd0, word[9]};
    q_negative    <= word[19];
  end

  // impulse blanking
  assign over_threshold = (magnitude > blank_threshold) | (q_negative & (magnitude == blank_threshold));
  assign blank          = payload_valid & over_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid   <= 1'b0;
      sample_blanked <= 1'b0;
      symbol_abort   <= 1'b0;
    end else if (lane_clear || restart) begin
      sample_valid   <= 1'b0;
      sample_blanked <= 1'b0;
      symbol_abort   <= 1'b0;
    end else begin
      sample_valid   <= payload_valid;
      sample_blanked <= blank;
      symbol_abort   <= payload_abort;
    end
  end

  always_ff @(posedge clk) begin
    sample_index <= payload_index;
    sample_i     <= payload_i & {10{~blank}};
    sample_q     <= payload_q & {10{~blank}};
  end

  assign blank_event = sample_blanked;

endmodule
