// Viterbi traceback and byte output

module viterbi_traceback (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        run,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        read_output,
  input  logic        read_last,
  input  logic        read_frame_last,
  input  logic [63:0] survivors,
  output logic        byte_in_valid,
  output logic [7:0]  byte_in_data,
  input  logic        byte_in_ready,
  output logic        frame_event
);

  logic [2:0]       valid_delay;
  logic [2:0]       output_delay;
  logic [2:0]       last_delay;
  logic [2:0]       frame_last_delay;
  logic             data_valid;
  logic             data_last;
  logic [5:0]       state;
  logic             decision;
  logic             shift;
  logic [95:0]      reversal;
  logic [6:0]       bit_count;
  logic             buffer_full;
  logic             buffer_frame_last;
  logic             copy;
  logic [11:0][7:0] held;
  logic [3:0]       byte_index;
  logic [3:0]       byte_last;
  logic             held_frame_last;
  logic             byte_take;
  logic             final_byte;
  logic             reversal_clk;
  logic             held_clk;

  // Delay the read tags by the three cycles of the survivor read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay      <= '0;
      output_delay     <= '0;
      last_delay       <= '0;
      frame_last_delay <= '0;
    end else begin
      valid_delay      <= {valid_delay[1:0], read_enable};
      output_delay     <= {output_delay[1:0], read_output};
      last_delay       <= {last_delay[1:0], read_last};
      frame_last_delay <= {frame_last_delay[1:0], read_frame_last};
    end
  end

  assign data_valid = valid_delay[2];
  assign data_last  = last_delay[2];
  assign shift      = valid_delay[2] & output_delay[2];

  // follow the survivor path
  assign decision = survivors[state];

  // Return to state 0 after the last read, so that the next pass starts from state 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (data_valid) begin
      state <= data_last ? 6'd0 : {state[4:0], decision};
    end
  end

  // reversal buffer, oldest step ending in bit 95
  clock_gate u_reversal_gate (
    .clk        (root_clk),
    .enable     (run & shift),
    .test_enable(scan_en),
    .gated_clk  (reversal_clk)
  );

  always_ff @(posedge reversal_clk) begin
    if (shift) begin
      reversal <= {state[5], reversal[95:1]};
    end
  end

  assign copy = buffer_full & ~byte_in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count         <= '0;
      buffer_full       <= 1'b0;
      buffer_frame_last <= 1'b0;
    end else begin
      bit_count <= (copy ? 7'd0 : bit_count) + {6'd0, shift};
      if (data_last) begin
        buffer_full       <= 1'b1;
        buffer_frame_last <= frame_last_delay[2];
      end else if (copy) begin
        buffer_full <= 1'b0;
      end
    end
  end

  // output bytes, first byte in held[0]
  clock_gate u_held_gate (
    .clk        (root_clk),
    .enable     (run & copy),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (copy) begin
      for (int k = 0; k < 12; k++) begin
        held[k] <= reversal[95 - 8 * k -: 8];
      end
    end
  end

  assign byte_take    = byte_in_valid & byte_in_ready;
  assign final_byte   = byte_index == byte_last;
  assign byte_in_data = held[byte_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_in_valid   <= 1'b0;
      byte_index      <= '0;
      byte_last       <= '0;
      held_frame_last <= 1'b0;
      frame_event     <= 1'b0;
    end else begin
      if (copy) begin
        byte_in_valid   <= 1'b1;
        byte_index      <= '0;
        byte_last       <= bit_count[6:3] - 4'd1;
        held_frame_last <= buffer_frame_last;
      end else if (byte_take) begin
        if (final_byte) begin
          byte_in_valid <= 1'b0;
        end else begin
          byte_index <= byte_index + 4'd1;
        end
      end
      frame_event <= byte_take & final_byte & held_frame_last;
    end
  end

endmodule
