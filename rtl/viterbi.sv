// Viterbi decoder

module viterbi (
  input  logic       clk,
  input  logic       root_clk,
  input  logic       run,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       step_valid,
  input  logic [3:0] step_soft0,
  input  logic [3:0] step_soft1,
  output logic       step_ready,
  input  logic       frame_end,
  input  logic       frame_abort,
  output logic       frame_end_ready,
  output logic       byte_in_valid,
  output logic [7:0] byte_in_data,
  input  logic       byte_in_ready,
  output logic       frame_event
);

  logic        step_take;
  logic        restart;
  logic        branch_valid;
  logic        decision_valid;
  logic [63:0] decisions;
  logic [7:0]  write_address;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_output;
  logic        read_last;
  logic        read_frame_last;
  logic [63:0] survivors;

  viterbi_acs u_acs (
    .clk           (clk),
    .root_clk      (root_clk),
    .run           (run),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .step_take     (step_take),
    .step_soft0    (step_soft0),
    .step_soft1    (step_soft1),
    .restart       (restart),
    .branch_valid  (branch_valid),
    .decision_valid(decision_valid),
    .decisions     (decisions)
  );

  viterbi_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .step_valid     (step_valid),
    .step_ready     (step_ready),
    .step_take      (step_take),
    .frame_end      (frame_end),
    .frame_abort    (frame_abort),
    .frame_end_ready(frame_end_ready),
    .restart        (restart),
    .branch_valid   (branch_valid),
    .decision_valid (decision_valid),
    .output_busy    (byte_in_valid),
    .write_address  (write_address),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_output    (read_output),
    .read_last      (read_last),
    .read_frame_last(read_frame_last)
  );

  // survivor stores, states 0 to 31 and 32 to 63
  sram_256x32 u_survivor_low (
    .clk          (clk),
    .root_clk     (root_clk),
    .run          (run),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (decision_valid),
    .write_mask   (4'hF),
    .write_address(write_address),
    .write_data   (decisions[31:0]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (survivors[31:0])
  );

  sram_256x32 u_survivor_high (
    .clk          (clk),
    .root_clk     (root_clk),
    .run          (run),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (decision_valid),
    .write_mask   (4'hF),
    .write_address(write_address),
    .write_data   (decisions[63:32]),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (survivors[63:32])
  );

  viterbi_traceback u_traceback (
    .clk            (clk),
    .root_clk       (root_clk),
    .run            (run),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_enable    (read_enable),
    .read_output    (read_output),
    .read_last      (read_last),
    .read_frame_last(read_frame_last),
    .survivors      (survivors),
    .byte_in_valid  (byte_in_valid),
    .byte_in_data   (byte_in_data),
    .byte_in_ready  (byte_in_ready),
    .frame_event    (frame_event)
  );

endmodule
