// SRAM 256x32, one write port and one read port

module sram_256x32 #(
  parameter bit HOLD_IDLE_INPUTS = 1'b1
) (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        run,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_enable_q;
  logic [3:0]  write_mask_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        read_valid_q;
  logic [31:0] macro_read_data;
  logic [31:0] macro_write_data_unused;
  logic        write_clk;
  logic        read_clk;
  logic        write_input_clk;
  logic        read_input_clk;

  // register every macro input beside its pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
      read_enable_q  <= read_enable;
    end
  end

  // The macro ignores a port's other inputs while its select is inactive, so they load only with
  // the unregistered select, one edge ahead of the port's own gate.
  if (HOLD_IDLE_INPUTS) begin : g_input_gates
    clock_gate u_write_input_gate (
      .clk        (root_clk),
      .enable     (run & write_enable),
      .test_enable(scan_en),
      .gated_clk  (write_input_clk)
    );

    clock_gate u_read_input_gate (
      .clk        (root_clk),
      .enable     (run & read_enable),
      .test_enable(scan_en),
      .gated_clk  (read_input_clk)
    );
  end else begin : g_input_clock
    assign write_input_clk = clk;
    assign read_input_clk  = clk;
  end

  always_ff @(posedge write_input_clk) begin
    write_mask_q    <= write_mask;
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  always_ff @(posedge read_input_clk) begin
    read_address_q <= read_address;
  end

  // Gate each port with its registered select, which is the value on its chip select pin. The gate
  // passes the edge that ends its enable's cycle, the edge at which the macro samples the pin, so the
  // unregistered enable would open it a cycle early and lose every isolated access. The select stays
  // on the wrapper's clock, so that it returns to idle after the last access.
  clock_gate u_write_gate (
    .clk        (root_clk),
    .enable     (run & write_enable_q),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  clock_gate u_read_gate (
    .clk        (root_clk),
    .enable     (run & read_enable_q),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  // Scan shift would write and read at random, so scan_en holds both chip selects inactive.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (write_clk),
    .csb0  (~write_enable_q | scan_en),
    .web0  (1'b0),
    .wmask0(write_mask_q),
    .addr0 (write_address_q),
    .din0  (write_data_q),
    .dout0 (macro_write_data_unused),
    .clk1  (read_clk),
    .csb1  (~read_enable_q | scan_en),
    .addr1 (read_address_q),
    .dout1 (macro_read_data)
  );

  // capture read data on the edge after the macro read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      read_data <= macro_read_data;
    end
  end

endmodule
