// Kit cell blackboxes for lint

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule
