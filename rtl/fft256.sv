// 256-point FFT

module fft256 #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             root_clk,
  input  logic             run,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_first,
  input  logic             in_valid,
  input  logic [9:0]       in_i,
  input  logic [9:0]       in_q,
  input  logic [6:0]       in_tag,
  output logic             out_first,
  output logic             out_valid,
  output logic [7:0]       out_bin,
  output logic [WIDTH-1:0] out_i,
  output logic [WIDTH-1:0] out_q,
  output logic [6:0]       out_tag
);

  localparam int TWIDDLE_LATENCY = 3;

  // delays, one output register per stage and the twiddle multipliers
  localparam int OUTPUT_OFFSET = 255 + 8 + 3 * TWIDDLE_LATENCY;

  logic [7:0]            count;
  logic [4:0][WIDTH-1:0] chain_i;
  logic [4:0][WIDTH-1:0] chain_q;
  logic [7:0]            output_position;
  logic [7:0]            output_bin;
  logic                  output_start;
  logic                  slot_valid;
  logic [6:0]            slot_tag;

  // count the position of the sample in the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_first) begin
      count <= '0;
    end else begin
      count <= count + 8'd1;
    end
  end

  // sign-extend and scale the input to WIDTH bits
  always_ff @(posedge clk) begin
    chain_i[0] <= {in_i, (WIDTH-10)'(0)};
    chain_q[0] <= {in_q, (WIDTH-10)'(0)};
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam int FIRST_BIT = 7 - 2 * pair;
    localparam int SECOND_BIT = FIRST_BIT - 1;
    localparam int FIRST_DELAY = 1 << FIRST_BIT;
    localparam int SECOND_DELAY = 1 << SECOND_BIT;
    localparam int BLOCK_BITS = FIRST_BIT + 1;

    // Each offset is the number of cycles by which the stage input trails the input register.
    localparam int FIRST_OFFSET = 256 - 2 * FIRST_DELAY + (2 + TWIDDLE_LATENCY) * pair;
    localparam int SECOND_OFFSET = FIRST_OFFSET + FIRST_DELAY + 1;
    localparam int TWIDDLE_OFFSET = SECOND_OFFSET + SECOND_DELAY + 1;

    logic                    first_control;
    logic [1:0]              second_phase;
    logic signed [WIDTH-1:0] middle_i;
    logic signed [WIDTH-1:0] middle_q;
    logic signed [WIDTH-1:0] second_i;
    logic signed [WIDTH-1:0] second_q;

    // derive the butterfly controls from the position of each stage input
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_control <= 1'b0;
        second_phase  <= '0;
      end else begin
        first_control <= 1'((count + 8'(1 - FIRST_OFFSET)) >> FIRST_BIT);
        second_phase  <= 2'((count + 8'(1 - SECOND_OFFSET)) >> SECOND_BIT);
      end
    end

    if (pair == 0) begin : g_memory
      fft_sram_stage #(
        .WIDTH(WIDTH),
        .DELAY(FIRST_DELAY),
        .HALVE(1'b1)
      ) u_first (
        .clk          (clk),
        .root_clk     (root_clk),
        .run          (run),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .control      (first_control),
        .rotate       (1'b0),
        .write_address(count),
        .in_i         (chain_i[pair]),
        .in_q         (chain_q[pair]),
        .out_i        (middle_i),
        .out_q        (middle_q)
      );

      fft_sram_stage #(
        .WIDTH(WIDTH),
        .DELAY(SECOND_DELAY),
        .HALVE(1'b0)
      ) u_second (
        .clk          (clk),
        .root_clk     (root_clk),
        .run          (run),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .control      (second_phase[0]),
        .rotate       (second_phase[1]),
        .write_address(count),
        .in_i         (middle_i),
        .in_q         (middle_q),
        .out_i        (second_i),
        .out_q        (second_q)
      );
    end else begin : g_flops
      fft_flop_stage #(
        .WIDTH(WIDTH),
        .DELAY(FIRST_DELAY),
        .HALVE(1'b1)
      ) u_first (
        .clk    (clk),
        .control(first_control),
        .rotate (1'b0),
        .in_i   (chain_i[pair]),
        .in_q   (chain_q[pair]),
        .out_i  (middle_i),
        .out_q  (middle_q)
      );

      fft_flop_stage #(
        .WIDTH(WIDTH),
        .DELAY(SECOND_DELAY),
        .HALVE(1'b0)
      ) u_second (
        .clk    (clk),
        .control(second_phase[0]),
        .rotate (second_phase[1]),
        .in_i   (middle_i),
        .in_q   (middle_q),
        .out_i  (second_i),
        .out_q  (second_q)
      );
    end

    if (pair < 3) begin : g_twiddle
      logic [BLOCK_BITS-1:0] twiddle_position;

      // The multiplier looks up its twiddle two cycles ahead of the data.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          twiddle_position <= '0;
        end else begin
          twiddle_position <= BLOCK_BITS'(count + 8'(3 - TWIDDLE_OFFSET));
        end
      end

      fft_twiddle #(
        .WIDTH     (WIDTH),
        .BLOCK_BITS(BLOCK_BITS)
      ) u_twiddle (
        .clk     (clk),
        .position(twiddle_position),
        .in_i    (second_i),
        .in_q    (second_q),
        .out_i   (chain_i[pair+1]),
        .out_q   (chain_q[pair+1])
      );
    end else begin : g_last
      assign chain_i[pair+1] = second_i;
      assign chain_q[pair+1] = second_q;
    end
  end

  assign out_i = chain_i[4];
  assign out_q = chain_q[4];

  // number the bins as they leave
  assign output_position = count + 8'(1 - OUTPUT_OFFSET);
  assign output_start    = count == 8'(OUTPUT_OFFSET - 1);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      output_bin[k] = output_position[7-k];
    end
  end

  // The slot flags are taken when an output slot starts. The input is then 16 cycles into the
  // next slot, so one register holds each slot's flags until its first bin leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_first  <= 1'b0;
      out_bin    <= '0;
      out_valid  <= 1'b0;
      out_tag    <= '0;
      slot_valid <= 1'b0;
      slot_tag   <= '0;
    end else begin
      out_first <= output_start;
      out_bin   <= output_bin;
      if (output_start) begin
        slot_valid <= in_valid;
        slot_tag   <= in_tag;
        out_valid  <= slot_valid;
        out_tag    <= slot_tag;
      end
    end
  end

endmodule
