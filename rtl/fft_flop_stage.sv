// FFT stage with flop delay line

module fft_flop_stage #(
  parameter int WIDTH = 12,
  parameter int DELAY = 32,
  parameter bit HALVE = 1'b0
) (
  input  logic                    clk,
  input  logic                    control,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  // Keep the delay lines packed. As unpacked arrays synthesis widened them into memories of
  // longer rows, whose flop names collide with the RTL's own words.
  logic [DELAY-1:0][WIDTH-1:0] line_i;
  logic [DELAY-1:0][WIDTH-1:0] line_q;
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;
  logic signed [WIDTH-1:0] difference_i;
  logic signed [WIDTH-1:0] difference_q;

  fft_butterfly #(
    .WIDTH(WIDTH),
    .HALVE(HALVE)
  ) u_butterfly (
    .delayed_i   (line_i[DELAY-1]),
    .delayed_q   (line_q[DELAY-1]),
    .input_i     (in_i),
    .input_q     (in_q),
    .rotate      (rotate),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .difference_i(difference_i),
    .difference_q(difference_q)
  );

  // fill the line, then feed the differences back
  always_ff @(posedge clk) begin
    line_i[0] <= control ? difference_i : in_i;
    line_q[0] <= control ? difference_q : in_q;
    for (int k = 1; k < DELAY; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
  end

  // pass the stored differences, then the sums
  always_ff @(posedge clk) begin
    out_i <= control ? sum_i : line_i[DELAY-1];
    out_q <= control ? sum_q : line_q[DELAY-1];
  end

endmodule
