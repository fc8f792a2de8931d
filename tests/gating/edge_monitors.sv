// Gated clock edge monitors

`timescale 1ns/1ps

module port_edge_monitor #(
  parameter string WRAPPER = "",
  parameter string PORT    = ""
) (
  input logic clock,
  input logic select_n,
  input logic macro_select_n
);

  longint active = 0;
  longint idle = 0;
  longint mismatched = 0;
  logic   select_n_at_edge;
  logic   edge_seen = 1'b0;

  // The gated clock rises in the same time step as the select register's update, and the
  // simulator may run this block before or after that update. Read the select through $sampled,
  // which gives its value at the start of the time step, as the macro latches it at its edge.
  always @(posedge clock) begin
    select_n_at_edge = $sampled(select_n);
    edge_seen = 1'b1;
    if (select_n_at_edge === 1'b0) begin
      active++;
    end else begin
      idle++;
    end
  end

  // compare with the select that the macro model latched
  always @(negedge clock) begin
    if (edge_seen && macro_select_n !== select_n_at_edge) begin
      mismatched++;
    end
  end

  final $display("GATING port %m %s %s %0d %0d %0d", WRAPPER, PORT, active, idle, mismatched);

endmodule

module bank_edge_monitor #(
  parameter string BANK = ""
) (
  input logic clock,
  input logic load
);

  longint active = 0;
  longint idle = 0;

  // sample the load enable as the bank's registers do
  always @(posedge clock) begin
    if ($sampled(load) === 1'b1) begin
      active++;
    end else begin
      idle++;
    end
  end

  final $display("GATING bank %m %s %0d %0d", BANK, active, idle);

endmodule

module clock_counter (
  input logic clock
);

  longint edges = 0;

  always @(posedge clock) begin
    edges++;
  end

  final $display("GATING clock %m %0d", edges);

endmodule

module macro_marker;

  final $display("GATING macro %m");

endmodule

// core clock cycles, the measure of each duty
bind lohja_demod clock_counter gating_core_clock (.clock(core_clk));

// every SRAM wrapper port
bind sram_512x32 port_edge_monitor #(.WRAPPER("sram_512x32"), .PORT("clk0")) gating_clk0 (
  .clock         (u_macro.clk0),
  .select_n      (u_macro.csb0),
  .macro_select_n(u_macro.csb0_reg)
);

bind sram_512x32 port_edge_monitor #(.WRAPPER("sram_512x32"), .PORT("clk1")) gating_clk1 (
  .clock         (u_macro.clk1),
  .select_n      (u_macro.csb1),
  .macro_select_n(u_macro.csb1_reg)
);

bind sram_256x32 port_edge_monitor #(.WRAPPER("sram_256x32"), .PORT("clk0")) gating_clk0 (
  .clock         (u_macro.clk0),
  .select_n      (u_macro.csb0),
  .macro_select_n(u_macro.csb0_reg)
);

bind sram_256x32 port_edge_monitor #(.WRAPPER("sram_256x32"), .PORT("clk1")) gating_clk1 (
  .clock         (u_macro.clk1),
  .select_n      (u_macro.csb1),
  .macro_select_n(u_macro.csb1_reg)
);

// every macro, wherever it is placed
bind sky130_sram_2kbyte_1rw1r_32x512_8 macro_marker gating_macro ();
bind sky130_sram_1kbyte_1rw1r_32x256_8 macro_marker gating_macro ();
