// Deinterleaver

module deinterleaver (
  input  logic       clk,
  input  logic       root_clk,
  input  logic       run,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       soft_valid,
  input  logic [1:0] soft_lane,
  input  logic [7:0] soft_index,
  input  logic [3:0] soft_i,
  input  logic [3:0] soft_q,
  input  logic       group_end,
  input  logic [1:0] group_kind,
  input  logic       group_start,
  input  logic       stream_gap,
  input  logic       stream_idle,
  output logic       half_free,
  output logic       step_valid,
  output logic [3:0] step_soft0,
  output logic [3:0] step_soft1,
  input  logic       step_ready,
  output logic       frame_end,
  output logic       frame_abort,
  input  logic       frame_end_ready,
  output logic       group_event
);

  localparam logic [1:0]  DATA         = 2'd0;
  localparam logic [1:0]  TRAINING     = 2'd1;
  localparam logic [1:0]  DISCARD      = 2'd2;
  localparam logic [3:0]  LAST_ROW     = 4'd11;
  localparam logic [3:0]  LAST_COLUMN  = 4'd15;
  localparam logic [10:0] IDLE_TIMEOUT = 11'd1792;
  localparam logic [10:0] TIMER_PARKED = 11'd1793;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    END
  } state_t;

  logic [7:0]       soft_byte;
  logic [3:0]       write_mask;
  logic             write_half;
  logic [1:0]       half_ready;
  logic [1:0][1:0]  half_kind;
  logic [1:0]       groups_in_flight;

  state_t           state;
  logic             read_half;
  logic [3:0]       read_row;
  logic [3:0]       read_column;
  logic             last_read;
  logic             issue;
  logic [2:0]       read_pipe;
  logic [1:0]       reserved;
  logic [31:0]      read_data;
  logic [7:0]       read_data_unused;

  logic [1:0][23:0] entry;
  logic [1:0]       entry_valid;
  logic             push_pointer;
  logic             pop_pointer;
  logic [23:0]      head;
  logic [1:0]       lane;
  logic             load;
  logic             pop;
  logic             drained;
  logic             frame_has_steps;
  logic             entry_clk;

  logic             release_half;
  logic             start_read;
  logic             start_end;
  logic             clear_close;
  logic [1:0]       current_kind;
  logic             discarding;

  logic [10:0]      timer;
  logic             held;
  logic             idle_pending;
  logic             queue_flush;
  logic             newest_waiting;
  logic             gap_half;
  logic             gap_reserved;
  logic [1:0]       close_after;
  logic [1:0]       abort_after;
  logic             close_due;
  logic             close_abort;

  // write side
  assign soft_byte  = {soft_q, soft_i};
  assign write_mask = {1'b0, soft_lane == 2'd2, soft_lane == 2'd1, soft_lane == 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
    end else if (group_end) begin
      write_half <= ~write_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_event <= 1'b0;
    end else begin
      group_event <= group_end && group_kind == DATA;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      groups_in_flight <= 2'd0;
    end else if (group_start && !group_end) begin
      groups_in_flight <= groups_in_flight + 2'd1;
    end else if (group_end && !group_start) begin
      groups_in_flight <= groups_in_flight - 2'd1;
    end
  end

  // half queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_ready <= 2'b00;
      half_kind  <= '0;
    end else begin
      if (release_half) begin
        half_ready[read_half] <= 1'b0;
      end
      if (group_end) begin
        half_ready[write_half] <= 1'b1;
        half_kind[write_half]  <= group_kind;
      end
    end
  end

  sram_512x32 u_memory (
    .clk          (clk),
    .root_clk     (root_clk),
    .run          (run),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (soft_valid),
    .write_mask   (write_mask),
    .write_address({write_half, soft_index}),
    .write_data   ({8'd0, soft_byte, soft_byte, soft_byte}),
    .read_enable  (issue),
    .read_address ({read_half, read_row, read_column}),
    .read_data    (read_data)
  );

  assign read_data_unused = read_data[31:24];

  // Word j of the read order is perm(j) = (j mod 12) * 16 + j / 12, so the row counts j mod 12
  // and sits above the column in the address.
  assign last_read = read_row == LAST_ROW && read_column == LAST_COLUMN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row    <= 4'd0;
      read_column <= 4'd0;
    end else if (issue && read_row == LAST_ROW) begin
      read_row    <= 4'd0;
      read_column <= read_column + 4'd1;
    end else if (issue) begin
      read_row    <= read_row + 4'd1;
    end
  end

  // Reserve a word buffer entry for every read in flight. Counting the pop of this cycle keeps
  // one read issued every three cycles, which is the full step rate.
  assign issue = state == READ && (reserved != 2'd2 || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved  <= 2'd0;
      read_pipe <= 3'b000;
    end else begin
      reserved  <= reserved + {1'b0, issue} - {1'b0, pop};
      read_pipe <= {read_pipe[1:0], issue};
    end
  end

  // word buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 2'b00;
      push_pointer <= 1'b0;
      pop_pointer  <= 1'b0;
    end else begin
      if (read_pipe[2]) begin
        entry_valid[push_pointer] <= 1'b1;
        push_pointer              <= ~push_pointer;
      end
      if (pop) begin
        entry_valid[pop_pointer] <= 1'b0;
        pop_pointer              <= ~pop_pointer;
      end
    end
  end

  clock_gate u_entry_gate (
    .clk        (root_clk),
    .enable     (run & read_pipe[2]),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (read_pipe[2]) begin
      entry[push_pointer] <= read_data[23:0];
    end
  end

  // steps, lane 0 to 2 of each word
  assign head = entry[pop_pointer];
  assign load = entry_valid[pop_pointer] && (!step_valid || step_ready);
  assign pop  = load && lane == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= 2'd0;
    end else if (pop) begin
      lane <= 2'd0;
    end else if (load) begin
      lane <= lane + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (load) begin
      step_valid <= 1'b1;
    end else if (step_ready) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {step_soft1, step_soft0} <= head[8 * lane +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_has_steps <= 1'b0;
    end else if (step_valid && step_ready) begin
      frame_has_steps <= 1'b1;
    end else if (frame_end && frame_end_ready) begin
      frame_has_steps <= 1'b0;
    end
  end

  // The last word of a half always arrives while the word before it is still stepping, so an empty
  // step register means that nothing is left in the buffer or in flight.
  assign drained = !step_valid;

  // read sequence
  assign current_kind = half_kind[read_half];

  always_comb begin
    release_half = 1'b0;
    start_read   = 1'b0;
    start_end    = 1'b0;
    clear_close  = 1'b0;
    case (state)
      IDLE: begin
        if (close_due) begin
          clear_close = drained;
          start_end   = drained && frame_has_steps;
        end else if (half_ready[read_half] && current_kind == DATA && !discarding) begin
          start_read   = 1'b1;
        end else if (half_ready[read_half] && (current_kind == DISCARD || current_kind == DATA)) begin
          release_half = 1'b1;
        end else if (half_ready[read_half]) begin
          release_half = drained;
          start_end    = drained && frame_has_steps;
        end
      end
      READ: begin
        release_half = issue && last_read;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start_read) begin
      state <= READ;
    end else if (start_end) begin
      state <= END;
    end else if (state == READ && release_half) begin
      state <= IDLE;
    end else if (state == END && frame_end_ready) begin
      state <= IDLE;
    end
  end

  assign frame_end = state == END;

  // Abort is the only kind with bit 1 set that reaches start_end from a half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_abort <= 1'b0;
    end else if (start_end && close_due) begin
      frame_abort <= close_abort;
    end else if (start_end) begin
      frame_abort <= current_kind[1];
    end
  end

  // Data halves that follow an abandoned frame belong to it, so they are released unread until the
  // next training half opens a frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (clear_close && close_abort) begin
      discarding <= 1'b1;
    end else if (release_half && state == IDLE && current_kind == TRAINING) begin
      discarding <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      half_free <= 1'b0;
    end else begin
      read_half <= read_half ^ release_half;
      half_free <= release_half;
    end
  end

  // Hold the idle timer while the decoder holds off a step or a frame end. Under back-pressure no
  // half comes free, so the deskew can start no group, and a running frame must not be cut.
  // The flush follows the last group once the deskew reports the stream idle. The timeout stays for
  // a lane clock that stops before its lane can report the stop.
  assign held        = (step_valid && !step_ready) || (frame_end && !frame_end_ready);
  assign queue_flush = (timer == IDLE_TIMEOUT || ((stream_idle || idle_pending) && timer != TIMER_PARKED)) && groups_in_flight == 2'd0;

  // Hold the idle report until the flush is queued. The last group can still be in flight when the
  // deskew reports the stream idle, and the report falls as soon as a lane starts again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_pending <= 1'b0;
    end else if (group_start || queue_flush) begin
      idle_pending <= 1'b0;
    end else if (stream_idle && timer != TIMER_PARKED) begin
      idle_pending <= 1'b1;
    end
  end

  // Park the timer once the flush is queued, so that it stops until the next group start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= TIMER_PARKED;
    end else if (group_start) begin
      timer <= 11'd1;
    end else if (queue_flush) begin
      timer <= TIMER_PARKED;
    end else if (timer < IDLE_TIMEOUT && !held) begin
      timer <= timer + 11'd1;
    end
  end

  // Queue the flush behind the half closed last, the one before the write pointer, while that half
  // still waits.
  assign newest_waiting = half_ready[~write_half] && !(release_half && read_half != write_half);

  // Queue the abort of a stream gap behind the half of the group started last, this cycle's start
  // included, while that half is in flight or waits.
  assign gap_half     = write_half ^ (groups_in_flight != 2'd1) ^ group_start;
  assign gap_reserved = group_start || groups_in_flight != 2'd0
                      || (half_ready[gap_half] && !(release_half && read_half == gap_half));

  // A close queued behind a half becomes due when that half is released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_after <= 2'b00;
      abort_after <= 2'b00;
    end else begin
      if (release_half) begin
        close_after[read_half] <= 1'b0;
        abort_after[read_half] <= 1'b0;
      end
      if (queue_flush && newest_waiting) begin
        close_after[~write_half] <= 1'b1;
      end
      if (stream_gap && gap_reserved) begin
        close_after[gap_half] <= 1'b1;
        abort_after[gap_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_due   <= 1'b0;
      close_abort <= 1'b0;
    end else begin
      if (clear_close) begin
        close_due   <= 1'b0;
        close_abort <= 1'b0;
      end
      if ((release_half && close_after[read_half]) || (queue_flush && !newest_waiting)
          || (stream_gap && !gap_reserved)) begin
        close_due <= 1'b1;
      end
      if ((release_half && abort_after[read_half]) || (stream_gap && !gap_reserved)) begin
        close_abort <= 1'b1;
      end
    end
  end

endmodule
