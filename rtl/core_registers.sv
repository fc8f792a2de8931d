// Core registers

module core_registers (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         config_request,
  input  logic [19:0]  staging_bank,
  output logic         config_acknowledge,
  input  logic         copy_point,
  output logic         run,
  output logic         restart,
  output logic [10:0]  blank_threshold,
  output logic [3:0]   weight_shift,
  output logic [3:0]   reliability_shift,
  input  logic         snapshot_request,
  input  logic         snapshot_clear,
  output logic         snapshot_acknowledge,
  output logic [211:0] snapshot_bank,
  output logic         core_ready,
  input  logic [2:0]   trained,
  input  logic         frame_open,
  input  logic [2:0]   blank_event,
  input  logic [2:0]   align_error_event,
  input  logic [2:0]   discard_event,
  input  logic         drop_event,
  input  logic         group_event,
  input  logic         frame_event,
  input  logic         byte_event
);

  localparam int COUNTERS = 13;

  logic                      config_request_sync;
  logic                      snapshot_request_sync;
  logic                      snapshot_take;
  logic                      clear_held;
  logic                      clear_now;
  logic                      copy_now;
  logic                      run_previous;
  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][15:0] counters;
  logic                      snapshot_clk;

  // request synchronizers
  sync_2ff u_config_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(config_request),
    .sync_out(config_request_sync)
  );

  sync_2ff u_snapshot_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(snapshot_request),
    .sync_out(snapshot_request_sync)
  );

  // configuration copy
  assign copy_now = config_request_sync & ~config_acknowledge & (copy_point | ~run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run               <= 1'b1;
      blank_threshold   <= 11'h7FF;
      weight_shift      <= 4'd4;
      reliability_shift <= 4'd3;
    end else if (copy_now) begin
      run               <= staging_bank[0];
      blank_threshold   <= staging_bank[11:1];
      weight_shift      <= staging_bank[15:12];
      reliability_shift <= staging_bank[19:16];
    end
  end

  // Flag a restart of the stopped data path. Symbols were lost while it stood, so the frame in
  // progress must be abandoned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= copy_now & staging_bank[0] & ~run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
    end else if (!config_request_sync) begin
      config_acknowledge <= 1'b0;
    end else if (copy_now) begin
      config_acknowledge <= 1'b1;
    end
  end

  // core ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Count an event only if the data path was clocked at the edge that made it. The strobes come
  // from flops on the run-gated clock, and one that is high when the clock stops stays high. The
  // byte output keeps its clock, so its strobe always counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
    end else begin
      run_previous <= run;
    end
  end

  assign events = {byte_event, frame_event, group_event, drop_event, discard_event, align_error_event,
                   blank_event};

  // Follow the ring's clear flag until the synchronized request rises, and hold it from then on.
  // The flag was written with the request, so it has settled by the last load, and the take one
  // cycle later gives every counter the same decision even if a ring reset changes the flag.
  assign snapshot_take = snapshot_request_sync && !snapshot_acknowledge;
  assign clear_now     = snapshot_take && clear_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_held <= 1'b0;
    end else if (!snapshot_request_sync) begin
      clear_held <= snapshot_clear;
    end
  end

  // saturating status counters, restarted from the event of the take cycle on a clearing snapshot
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counters[i] <= '0;
      end else if (clear_now) begin
        counters[i] <= {15'd0, events[i] && (run_previous || i == COUNTERS - 1)};
      end else if (events[i] && (run_previous || i == COUNTERS - 1) && counters[i] != 16'hFFFF) begin
        counters[i] <= counters[i] + 16'd1;
      end
    end
  end

  // snapshot
  clock_gate u_snapshot_gate (
    .clk        (root_clk),
    .enable     (snapshot_take),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_bank <= '0;
    end else if (snapshot_take) begin
      snapshot_bank <= {frame_open, trained, counters};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

endmodule
