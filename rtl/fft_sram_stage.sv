// FFT stage with SRAM delay line

module fft_sram_stage #(
  parameter int WIDTH = 12,
  parameter int DELAY = 128,
  parameter bit HALVE = 1'b0
) (
  input  logic                    clk,
  input  logic                    root_clk,
  input  logic                    run,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    control,
  input  logic                    rotate,
  input  logic [7:0]              write_address,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  logic [7:0]              read_address;
  logic [31:0]             write_data;
  logic [31:0]             read_data;
  logic [31-2*WIDTH:0]     read_data_unused;
  logic signed [WIDTH-1:0] delayed_i;
  logic signed [WIDTH-1:0] delayed_q;
  logic signed [WIDTH-1:0] feed_i;
  logic signed [WIDTH-1:0] feed_q;
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;
  logic signed [WIDTH-1:0] difference_i;
  logic signed [WIDTH-1:0] difference_q;

  // The wrapper returns read data three cycles after the request, so the read trails the write by
  // DELAY - 3 words and the loop through the macro is exactly DELAY cycles long.
  assign read_address = write_address - 8'(DELAY - 3);

  assign {read_data_unused, delayed_q, delayed_i} = read_data;

  // fill the line, then feed the differences back
  assign feed_i     = control ? difference_i : in_i;
  assign feed_q     = control ? difference_q : in_q;
  assign write_data = {(32-2*WIDTH)'(0), feed_q, feed_i};

  // The line writes and reads in every cycle, so its macro inputs stay on the unit clock.
  sram_256x32 #(
    .HOLD_IDLE_INPUTS(1'b0)
  ) u_delay_line (
    .clk          (clk),
    .root_clk     (root_clk),
    .run          (run),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (1'b1),
    .write_mask   (4'b1111),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (1'b1),
    .read_address (read_address),
    .read_data    (read_data)
  );

  fft_butterfly #(
    .WIDTH(WIDTH),
    .HALVE(HALVE)
  ) u_butterfly (
    .delayed_i   (delayed_i),
    .delayed_q   (delayed_q),
    .input_i     (in_i),
    .input_q     (in_q),
    .rotate      (rotate),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .difference_i(difference_i),
    .difference_q(difference_q)
  );

  // pass the stored differences, then the sums
  always_ff @(posedge clk) begin
    out_i <= control ? sum_i : delayed_i;
    out_q <= control ? sum_q : delayed_q;
  end

endmodule
