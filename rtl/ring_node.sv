// Register ring node

module ring_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,
  output logic         config_request,
  output logic [19:0]  staging_bank,
  input  logic         config_acknowledge,
  output logic         snapshot_request,
  output logic         snapshot_clear,
  input  logic         snapshot_acknowledge,
  input  logic [211:0] snapshot_bank,
  input  logic         core_ready
);

  localparam logic [5:0]  NODE         = 6'd5;
  localparam logic [1:0]  OP_READ      = 2'd1;
  localparam logic [1:0]  OP_WRITE     = 2'd2;
  localparam logic [31:0] IDENTIFIER   = 32'h4C4A0002;
  localparam logic [31:0] NOT_READY    = 32'h80000000;
  localparam logic [31:0] SNAPSHOTTING = 32'h40000000;

  // register addresses
  localparam logic [7:0]  CONTROL         = 8'h00;
  localparam logic [7:0]  BLANK_THRESHOLD = 8'h01;
  localparam logic [7:0]  TRACKING        = 8'h02;
  localparam logic [7:0]  COMMIT          = 8'h08;
  localparam logic [7:0]  SNAPSHOT        = 8'h09;
  localparam logic [7:0]  SNAPSHOT_CLEAR  = 8'h0A;
  localparam logic [7:0]  ID              = 8'h1F;

  typedef enum logic [1:0] {
    OUTSIDE,
    FIRST_WORD,
    SECOND_WORD
  } position_t;

  position_t   position;
  logic        read_frame;
  logic        write_frame;
  logic [7:0]  address;
  logic [31:0] data_hold;

  logic        header;
  logic        addressed;
  logic        first_word;
  logic        second_word;
  logic        write_strobe;
  logic [10:0] write_value;

  logic        run;
  logic [10:0] blank_threshold;
  logic [3:0]  weight_shift;
  logic [3:0]  reliability_shift;
  logic [19:0] configuration;
  logic        commit_pending;
  logic        commit_wanted;
  logic        bank_free;
  logic        active;
  logic        bank_load;

  logic        config_acknowledge_sync;
  logic        snapshot_acknowledge_sync;
  logic        core_ready_sync;
  logic        core_ready_previous;
  logic        snapshot_busy;
  logic        snapshot_write;

  logic [7:0]        read_address;
  logic [12:0][15:0] bank_counters;
  logic [3:0]        counter_index;
  logic [31:0]       status_value;
  logic [31:0]       read_value;

  // acknowledge and core ready synchronizers
  sync_2ff u_config_acknowledge_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(config_acknowledge),
    .sync_out(config_acknowledge_sync)
  );

  sync_2ff u_snapshot_acknowledge_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(snapshot_acknowledge),
    .sync_out(snapshot_acknowledge_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk     (clk),
    .rst_n   (core_ready_rst_n),
    .async_in(core_ready),
    .sync_out(core_ready_sync)
  );

  // Forward every word one cycle later. No reset here, so the ring keeps moving while the node is
  // held in reset.
  always_ff @(posedge clk) begin
    ring_out_frame <= ring_in_frame;
    if (read_frame && first_word) begin
      ring_out_data <= data_hold[31:16];
    end else if (read_frame && second_word) begin
      ring_out_data <= data_hold[15:0];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // frame tracking
  assign header      = ring_in_frame;
  assign addressed   = ring_in_data[13:8] == NODE;
  assign first_word  = !ring_in_frame && position == FIRST_WORD;
  assign second_word = !ring_in_frame && position == SECOND_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position    <= OUTSIDE;
      read_frame  <= 1'b0;
      write_frame <= 1'b0;
    end else if (header) begin
      position    <= FIRST_WORD;
      read_frame  <= addressed && ring_in_data[15:14] == OP_READ;
      write_frame <= addressed && ring_in_data[15:14] == OP_WRITE;
    end else if (first_word) begin
      position    <= SECOND_WORD;
    end else begin
      position    <= OUTSIDE;
      read_frame  <= 1'b0;
      write_frame <= 1'b0;
    end
  end

  // Take the read value as the header is forwarded. No register has bits above 10, so a write
  // needs only its second word.
  always_ff @(posedge clk) begin
    if (header) begin
      address   <= ring_in_data[7:0];
      data_hold <= read_value;
    end
  end

  assign write_strobe = write_frame && second_word;
  assign write_value  = ring_in_data[10:0];

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run               <= 1'b1;
      blank_threshold   <= 11'h7FF;
      weight_shift      <= 4'd4;
      reliability_shift <= 4'd3;
    end else if (write_strobe) begin
      case (address)
        CONTROL: run <= write_value[0];
        BLANK_THRESHOLD: blank_threshold <= write_value[10:0];
        TRACKING: begin
          weight_shift      <= write_value[3:0];
          reliability_shift <= write_value[7:4];
        end
        default: ;
      endcase
    end
  end

  assign configuration = {reliability_shift, weight_shift, blank_threshold, run};

  // Treat the end of reset and every rise of core ready as commits, so that both resets lead to a
  // copy. The synchronized core ready also rises just after reset, which commits a second time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_previous <= 1'b0;
    end else begin
      core_ready_previous <= core_ready_sync;
    end
  end

  assign commit_wanted = commit_pending
                       | (write_strobe && address == COMMIT)
                       | (core_ready_sync && !core_ready_previous);
  assign bank_free     = !config_request && !config_acknowledge_sync;
  assign bank_load     = commit_wanted && bank_free && active;

  // Load nothing while the node is in reset. The core can still be copying the bank for a few of its
  // cycles after the request drops with the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b1;
    end else begin
      commit_pending <= commit_wanted && !bank_load;
    end
  end

  // The bank has no reset, because a reset must never change it under a copy in the core. The
  // copy that follows the reset loads the defaults instead.
  always_ff @(posedge clk) begin
    if (bank_load) begin
      staging_bank <= configuration;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_request <= 1'b0;
    end else if (config_acknowledge_sync) begin
      config_request <= 1'b0;
    end else if (bank_load) begin
      config_request <= 1'b1;
    end
  end

  // snapshot request
  assign snapshot_busy  = snapshot_request || snapshot_acknowledge_sync;
  assign snapshot_write = write_strobe && (address == SNAPSHOT || address == SNAPSHOT_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_acknowledge_sync) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_write) begin
      snapshot_request <= 1'b1;
    end
  end

  // The clear flag goes with the request and is held until the next one, so that the core can
  // read it at any time while the request is up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_clear <= 1'b0;
    end else if (snapshot_write && !snapshot_busy) begin
      snapshot_clear <= address == SNAPSHOT_CLEAR;
    end
  end

  // Select the status value. The bank is read only while no snapshot is in progress, so it is
  // stable whenever it is taken.
  assign read_address  = ring_in_data[7:0];
  assign bank_counters = snapshot_bank[207:0];
  assign counter_index = read_address[3:0] - 4'd1;

  always_comb begin
    if (!core_ready_sync) begin
      status_value = NOT_READY;
    end else if (snapshot_busy) begin
      status_value = SNAPSHOTTING;
    end else if (read_address[3:0] == 4'h0) begin
      status_value = {27'd0, snapshot_bank[211:208], 1'b1};
    end else begin
      status_value = {16'd0, bank_counters[counter_index]};
    end
  end

  // register read, status from STATUS at 0x10 to BYTE_COUNT at 0x1D
  always_comb begin
    case (read_address)
      CONTROL: read_value = {31'd0, run};
      BLANK_THRESHOLD: read_value = {21'd0, blank_threshold};
      TRACKING: read_value = {24'd0, reliability_shift, weight_shift};
      COMMIT: read_value = {30'd0, commit_pending, !bank_free};
      SNAPSHOT, SNAPSHOT_CLEAR: read_value = {30'd0, snapshot_clear, snapshot_busy};
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C,
      8'h1D: read_value = status_value;
      ID: read_value = IDENTIFIER;
      default: read_value = '0;
    endcase
  end

endmodule
