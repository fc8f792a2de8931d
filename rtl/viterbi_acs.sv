// Viterbi add-compare-select

module viterbi_acs (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        run,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_take,
  input  logic [3:0]  step_soft0,
  input  logic [3:0]  step_soft1,
  input  logic        restart,
  output logic        branch_valid,
  output logic        decision_valid,
  output logic [63:0] decisions
);

  localparam logic [8:0]   START_METRIC    = 9'd128;
  localparam logic [575:0] INITIAL_METRICS = {{63{START_METRIC}}, 9'd0};

  logic [3:0]       cost0_zero;
  logic [3:0]       cost0_one;
  logic [3:0]       cost1_zero;
  logic [3:0]       cost1_one;
  logic [3:0][4:0]  branch;
  logic [63:0][8:0] metric;
  logic [63:0][8:0] next_metric;
  logic [63:0]      select;
  logic             metric_clk;
  logic             metric_load;
  logic             decision_clk;

  // soft value costs
  assign cost0_zero = 4'd7 - step_soft0;
  assign cost0_one  = 4'd7 + step_soft0;
  assign cost1_zero = 4'd7 - step_soft1;
  assign cost1_one  = 4'd7 + step_soft1;

  // branch metrics, indexed by {b0, b1}
  always_ff @(posedge clk) begin
    branch[0] <= {1'b0, cost0_zero} + {1'b0, cost1_zero};
    branch[1] <= {1'b0, cost0_zero} + {1'b0, cost1_one};
    branch[2] <= {1'b0, cost0_one} + {1'b0, cost1_zero};
    branch[3] <= {1'b0, cost0_one} + {1'b0, cost1_one};
  end

  // add, compare, select
  for (genvar state = 0; state < 64; state++) begin : g_state
    localparam logic [5:0] STATE       = 6'(state);
    localparam int         EVEN        = 2 * (state % 32);
    localparam logic [1:0] EVEN_BRANCH = {STATE[5] ^ STATE[3] ^ STATE[2] ^ STATE[0],
                                          STATE[5] ^ STATE[4] ^ STATE[3] ^ STATE[2]};
    localparam logic [1:0] ODD_BRANCH  = ~EVEN_BRANCH;

    logic [8:0] even_candidate;
    logic [8:0] odd_candidate;

    assign even_candidate = metric[EVEN] + {4'd0, branch[EVEN_BRANCH]};
    assign odd_candidate  = metric[EVEN + 1] + {4'd0, branch[ODD_BRANCH]};

    // The sign of the 9-bit difference orders the modulo metrics, and a tie keeps the even predecessor.
    assign select[state]      = $signed(odd_candidate - even_candidate) < 9'sd0;
    assign next_metric[state] = select[state] ? odd_candidate : even_candidate;
  end

  // path metrics
  assign metric_load = restart | branch_valid;

  clock_gate u_metric_gate (
    .clk        (root_clk),
    .enable     (run & metric_load),
    .test_enable(scan_en),
    .gated_clk  (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= INITIAL_METRICS;
    end else if (restart) begin
      metric <= INITIAL_METRICS;
    end else if (branch_valid) begin
      metric <= next_metric;
    end
  end

  // decisions, registered ahead of the survivor write
  clock_gate u_decision_gate (
    .clk        (root_clk),
    .enable     (run & branch_valid),
    .test_enable(scan_en),
    .gated_clk  (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (branch_valid) begin
      decisions <= select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid   <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      branch_valid   <= step_take;
      decision_valid <= branch_valid;
    end
  end

endmodule
