// Deskew

module deskew (
  input  logic            clk,
  input  logic            root_clk,
  input  logic            run,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [2:0]      lane_clear,
  input  logic            restart,
  input  logic [2:0]      symbol_open,
  input  logic [2:0]      sample_valid,
  input  logic [2:0][7:0] sample_index,
  input  logic [2:0][9:0] sample_i,
  input  logic [2:0][9:0] sample_q,
  input  logic [2:0]      sample_blanked,
  input  logic [2:0]      symbol_training,
  input  logic [2:0]      symbol_abort,
  output logic            fft_in_first,
  output logic            fft_in_valid,
  output logic [9:0]      fft_in_i,
  output logic [9:0]      fft_in_q,
  output logic [6:0]      fft_in_tag,
  output logic            group_start,
  input  logic            half_free,
  output logic            copy_point,
  output logic [2:0]      discard_event,
  output logic            drop_event,
  input  logic [2:0]      lane_quiet,
  output logic            stream_idle,
  output logic            lost_event
);

  localparam logic [9:0] WINDOW_CYCLES = 10'd540;

  typedef enum logic [2:0] {
    HALF_FREE,
    HALF_WRITING,
    HALF_WAITING,
    HALF_GROUPED,
    HALF_READING
  } half_state_t;

  typedef struct packed {
    logic            gap;
    logic            loss;
    logic            training;
    logic [2:0]      half;
    logic [2:0][1:0] rank;
  } group_record_t;

  logic [2:0][1:0] half_eligible;
  logic [2:0][1:0] half_writing;
  logic [2:0][1:0] half_waiting;
  logic [2:0][1:0] half_training;
  logic [2:0][1:0] half_blanked;
  logic [2:0][1:0] half_after_stop;
  logic [2:0]      lane_stopped;
  logic [2:0]      refused;

  // lane decode
  logic [2:0]      flush;
  logic [2:0]      lane_loss;
  logic [2:0]      accept;
  logic [2:0]      first_sample;
  logic [2:0]      last_sample;
  logic [2:0]      admit;
  logic [2:0]      admit_half;
  logic [2:0]      refuse;
  logic [2:0]      writing;
  logic [2:0]      write_half;
  logic [2:0]      waiting;
  logic [2:0]      waiting_half;
  logic [2:0]      complete_real;
  logic [2:0]      complete_refused;
  logic [2:0]      complete;

  // lane buffer ports
  logic [2:0]       write_enable;
  logic [2:0][8:0]  write_address;
  logic [2:0][31:0] write_data;
  logic [2:0]       read_enable;
  logic [8:0]       read_address;
  logic [2:0][31:0] read_data;
  logic [2:0][11:0] read_flags_unused;

  // pairing window
  logic            window_open;
  logic [9:0]      window_timer;
  logic            window_live;
  logic            window_timeout;
  logic [2:0]      member_refused;
  logic [2:0]      member;
  logic [2:0]      replacing;
  logic [2:0]      joining;
  logic [2:0]      kept;
  logic [2:0]      staying;
  logic [2:0]      member_next;
  logic [2:0]      refused_next;
  logic            all_members;
  logic            group_form;
  logic            group_drop;
  logic [2:0]      discard;
  logic            gap_flag;
  logic            loss_pending;
  logic [2:0]      loss_behind;
  logic            loss_ahead;
  logic            refused_lost;
  logic            unannounced;
  logic            loss_report;
  logic            gap_start;
  logic [2:0]      stopped;
  logic            stream_ended;
  logic [2:0]      ahead;
  logic [2:0]      ahead_next;
  logic [2:0]      formed_half;
  logic [2:0][1:0] formed_rank;
  logic [2:0]      member_training;
  logic [2:0]      member_after_stop;
  logic            formed_training;
  group_record_t   formed_record;

  // group queue and slot engine
  logic [1:0]      queue_valid;
  group_record_t   queue_record [2];
  logic            queue_pop;
  logic [1:0]      credit;
  logic [7:0]      slot_count;
  logic            slot_boundary;
  group_record_t   active_record;
  logic [2:0]      issue_select;
  logic            issue_half;
  logic [1:0]      issue_position;
  logic            issue_blanked;
  logic            group_continue;
  group_record_t   next_record;
  logic [1:0]      next_position;
  logic [2:0]      next_select;
  logic [2:0]      next_blanked;
  logic [2:0]      present_select;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane

    // A restart clears every lane as a lane reset does, because the words around the stop are lost.
    assign flush[lane]            = lane_clear[lane] | restart;

    // decode the lane's input
    assign accept[lane]           = sample_valid[lane] & ~flush[lane];
    assign first_sample[lane]     = accept[lane] & (sample_index[lane] == 8'd0);
    assign last_sample[lane]      = accept[lane] & (sample_index[lane] == 8'd255);
    assign admit[lane]            = first_sample[lane] & (|half_eligible[lane]);
    assign admit_half[lane]       = ~half_eligible[lane][0];
    assign refuse[lane]           = first_sample[lane] & ~(|half_eligible[lane]);
    assign writing[lane]          = |half_writing[lane];
    assign write_half[lane]       = half_writing[lane][1];
    assign waiting[lane]          = |half_waiting[lane];
    assign waiting_half[lane]     = half_waiting[lane][1];
    assign complete_real[lane]    = last_sample[lane] & writing[lane];
    assign complete_refused[lane] = last_sample[lane] & refused[lane];
    assign complete[lane]         = complete_real[lane] | complete_refused[lane];

    // A clear loses the symbol that the lane has begun, from its marker on, and an abort the one
    // that it writes or refuses.
    assign lane_loss[lane] = (flush[lane] & (symbol_open[lane] | writing[lane] | refused[lane]))
                           | (symbol_abort[lane] & (writing[lane] | refused[lane]));

    // write the lane buffer
    assign write_enable[lane]  = admit[lane] | (accept[lane] & writing[lane]);
    assign write_address[lane] = {admit[lane] ? admit_half[lane] : write_half[lane], sample_index[lane]};
    assign write_data[lane]    = {10'd0, symbol_training[lane], sample_blanked[lane], sample_q[lane], sample_i[lane]};

    sram_512x32 u_buffer (
      .clk          (clk),
      .root_clk     (root_clk),
      .run          (run),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable[lane]),
      .write_mask   (4'b0111),
      .write_address(write_address[lane]),
      .write_data   (write_data[lane]),
      .read_enable  (read_enable[lane]),
      .read_address (read_address),
      .read_data    (read_data[lane])
    );

    assign read_flags_unused[lane] = read_data[lane][31:20];

    for (genvar half = 0; half < 2; half++) begin : g_half
      half_state_t state;
      logic        training;
      logic        blanked;
      logic        after_stop;

      assign half_eligible[lane][half] = (state == HALF_FREE) | (state == HALF_READING);
      assign half_writing[lane][half]  = (state == HALF_WRITING);
      assign half_waiting[lane][half]  = (state == HALF_WAITING);
      assign half_training[lane][half] = training;
      assign half_blanked[lane][half]  = blanked;
      assign half_after_stop[lane][half] = after_stop;

      // step the half through its states
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          state <= HALF_FREE;
        end else if (admit[lane] && admit_half[lane] == half[0]) begin
          state <= HALF_WRITING;
        end else if (state == HALF_WRITING) begin
          if (flush[lane] || symbol_abort[lane]) begin
            state <= HALF_FREE;
          end else if (complete_real[lane] && group_form) begin
            state <= HALF_GROUPED;
          end else if (complete_real[lane] && group_drop) begin
            state <= HALF_FREE;
          end else if (complete_real[lane]) begin
            state <= HALF_WAITING;
          end
        end else if (state == HALF_WAITING) begin
          if (discard[lane]) begin
            state <= HALF_FREE;
          end else if (group_form) begin
            state <= HALF_GROUPED;
          end else if (group_drop) begin
            state <= HALF_FREE;
          end
        end else if (issue_select[lane] && issue_half == half[0]) begin
          if (state == HALF_GROUPED && slot_count == 8'd0) begin
            state <= HALF_READING;
          end else if (state == HALF_READING && slot_count == 8'd255) begin
            state <= HALF_FREE;
          end
        end
      end

      // collect the flags while the half is written
      always_ff @(posedge clk) begin
        if (admit[lane] && admit_half[lane] == half[0]) begin
          training   <= symbol_training[lane];
          blanked    <= sample_blanked[lane];
          after_stop <= lane_stopped[lane];
        end else if (accept[lane] && half_writing[lane][half]) begin
          blanked <= blanked | sample_blanked[lane];
        end
      end
    end

    // record the member's half, and its flags for the slot
    assign formed_half[lane]     = complete_real[lane] ? write_half[lane] : waiting_half[lane];
    assign member_training[lane] = half_training[lane][formed_half[lane]];
    assign member_after_stop[lane] = half_after_stop[lane][formed_half[lane]];
    assign next_select[lane]     = (group_continue | queue_pop) & (next_record.rank[lane] == next_position);
    assign next_blanked[lane]    = half_blanked[lane][next_record.half[lane]];

    // Note a stop between two symbols of the lane. A group whose three halves were admitted after a
    // stop starts a new stream or follows a symbol lost on every lane, and only its training vote
    // tells the two apart.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_stopped[lane] <= 1'b1;
      end else if (first_sample[lane]) begin
        lane_stopped[lane] <= 1'b0;
      end else if (lane_quiet[lane]) begin
        lane_stopped[lane] <= 1'b1;
      end
    end
  end

  // remember a refused symbol until its last sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 3'd0;
    end else begin
      refused <= refuse | (refused & ~flush & ~symbol_abort & ~last_sample);
    end
  end

  // join, replace and close window members
  assign window_timeout = window_open & (window_timer == WINDOW_CYCLES);
  assign window_live    = window_open & ~window_timeout;
  assign member         = waiting | member_refused;
  assign replacing      = complete & member & {3{window_live}};
  assign joining        = complete & ~replacing;
  assign kept           = member & {3{window_live}} & ~complete;
  assign staying        = kept | replacing;
  assign member_next    = complete | kept;
  assign refused_next   = (complete & complete_refused) | (kept & member_refused);
  assign all_members    = &member_next;
  assign group_form     = all_members & ~|refused_next;
  assign group_drop     = all_members & |refused_next;
  assign discard        = waiting & ~kept;

  // A window that closes without a group forgets its refused members, so their group is dropped.
  assign refused_lost   = ~all_members & |(member_refused & ~kept);

  // A lane that joins goes behind every member that stays, and ahead of every lane that is not
  // yet a member. Lanes that join in one cycle are ordered by lane number.
  assign ahead_next[0] = joining[0] ? ~staying[1] : (joining[1] ? staying[0] : ahead[0]);
  assign ahead_next[1] = joining[0] ? ~staying[2] : (joining[2] ? staying[0] : ahead[1]);
  assign ahead_next[2] = joining[1] ? ~staying[2] : (joining[2] ? staying[1] : ahead[2]);

  assign formed_rank[0]   = {1'b0, ~ahead_next[0]} + {1'b0, ~ahead_next[1]};
  assign formed_rank[1]   = {1'b0, ahead_next[0]} + {1'b0, ~ahead_next[2]};
  assign formed_rank[2]   = {1'b0, ahead_next[1]} + {1'b0, ahead_next[2]};
  assign formed_training  = (member_training[0] & member_training[1]) | (member_training[0] & member_training[2]) | (member_training[1] & member_training[2]);
  assign formed_record    = {gap_flag | (|discard) | (&member_after_stop), loss_pending | (|discard), formed_training,
                             formed_half, formed_rank};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open    <= 1'b0;
      window_timer   <= 10'd0;
      member_refused <= 3'd0;
      ahead          <= 3'd0;
      gap_flag       <= 1'b0;
      discard_event  <= 3'd0;
      drop_event     <= 1'b0;
    end else begin
      if (all_members) begin
        window_open <= 1'b0;
      end else if (|complete && !window_live) begin
        window_open  <= 1'b1;
        window_timer <= 10'd1;
      end else if (window_timeout) begin
        window_open <= 1'b0;
      end else if (window_open) begin
        window_timer <= window_timer + 10'd1;
      end

      member_refused <= refused_next & {3{~all_members}};
      ahead          <= ahead_next;
      discard_event  <= discard;
      drop_event     <= group_drop | refused_lost;
    end
  end

  // Order every loss behind the groups formed before it. A lane that loses a symbol while its
  // member waits in the window has lost a later symbol than the member's, so the loss waits for the
  // window's group. Any other loss follows the last group formed. The next group carries the gap
  // flag even when the loss has been reported, so that the equalizer closes the frame.
  assign loss_ahead = (|(lane_loss & ~kept)) | (|(loss_behind & ~kept)) | restart | (|discard) | group_drop
                    | refused_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_behind  <= 3'd0;
      gap_flag     <= 1'b0;
      loss_pending <= 1'b0;
    end else begin
      loss_behind <= all_members ? 3'd0 : (kept & (loss_behind | lane_loss));
      if (group_form) begin
        gap_flag     <= |(kept & (loss_behind | lane_loss));
        loss_pending <= |(kept & (loss_behind | lane_loss));
      end else if (loss_ahead) begin
        gap_flag     <= 1'b1;
        loss_pending <= 1'b1;
      end else if (loss_report) begin
        loss_pending <= 1'b0;
      end
    end
  end

  // slot timing
  assign slot_boundary  = (slot_count == 8'd255);
  assign group_continue = (issue_select != 3'd0) & (issue_position != 2'd2);
  assign queue_pop      = slot_boundary & ~group_continue & queue_valid[0] & (credit != 2'd0);
  assign next_record    = group_continue ? active_record : queue_record[0];
  assign next_position  = group_continue ? issue_position + 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count     <= 8'd0;
      credit         <= 2'd2;
      issue_select   <= 3'd0;
      issue_position <= 2'd0;
    end else begin
      slot_count <= slot_count + 8'd1;
      credit     <= credit - {1'b0, queue_pop} + {1'b0, half_free};
      if (slot_boundary) begin
        issue_select   <= next_select;
        issue_position <= next_position;
      end
    end
  end

  // The blanked flag is taken at the boundary because the half may be admitted again, and its
  // flags rewritten, as soon as its first read has been issued.
  always_ff @(posedge clk) begin
    if (slot_boundary) begin
      active_record <= next_record;
      issue_half    <= |(next_select & next_record.half);
      issue_blanked <= |(next_select & next_blanked);
    end
  end

  // queue formed groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else if (queue_pop) begin
      queue_valid     <= {queue_valid[1] & group_form, queue_valid[1] | group_form};
      queue_record[0] <= queue_valid[1] ? queue_record[1] : formed_record;
      queue_record[1] <= formed_record;
    end else if (group_form) begin
      queue_valid <= {queue_valid[0], 1'b1};
      if (queue_valid[0]) begin
        queue_record[1] <= formed_record;
      end else begin
        queue_record[0] <= formed_record;
      end
    end
  end

  // read the half of the slot's lane three cycles ahead of the FFT
  assign read_enable  = issue_select;
  assign read_address = {issue_half, slot_count};

  // present the slot to the FFT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_in_first   <= 1'b0;
      present_select <= 3'd0;
      fft_in_tag     <= 7'd0;
      group_start    <= 1'b0;
      copy_point     <= 1'b0;
    end else begin
      fft_in_first <= (slot_count == 8'd2);
      group_start  <= (slot_count == 8'd2) & (issue_select != 3'd0) & (issue_position == 2'd0);
      copy_point   <= (slot_count == 8'd2) & (issue_select == 3'd0);
      if (slot_count == 8'd2) begin
        present_select <= issue_select;
        if (issue_select != 3'd0) begin
          fft_in_tag <= {active_record.gap, issue_select[2], issue_select[1], issue_position, active_record.training, issue_blanked};
        end else begin
          fft_in_tag <= 7'd0;
        end
      end
    end
  end

  // The stream has ended once every lane has stopped, the pairing window has closed and no group
  // waits for a slot or is in one. The flag lags the window by a cycle, so a discard at the
  // window's close reaches the decoder first.
  // Keep each lane's stop until the next group forms, because the earliest lane of a stream that
  // restarts soon can send again before the last group has left its slots.
  assign stream_ended = (&(stopped | lane_quiet)) & ~window_open & ~(|queue_valid) & (issue_select == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped     <= 3'd0;
      stream_idle <= 1'b0;
    end else begin
      stopped     <= group_form ? 3'd0 : (stopped | lane_quiet);
      stream_idle <= stream_ended;
    end
  end

  // Report a loss to the decoder as soon as every group formed before it has started, so that the
  // idle flush can't end the frame first. A group popped at the last boundary starts at count 2,
  // in the cycle that the report of this count reaches the deinterleaver. A loss that a queued
  // group already carries is reported one cycle ahead of that group's start.
  assign unannounced = (issue_select != 3'd0) & (issue_position == 2'd0) & (slot_count < 8'd2);
  assign loss_report = loss_pending & ~(|queue_valid) & ~unannounced & ~group_form;
  assign gap_start   = (slot_count == 8'd1) & (issue_select != 3'd0) & (issue_position == 2'd0) & active_record.loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_event <= 1'b0;
    end else begin
      lost_event <= loss_report | gap_start;
    end
  end

  assign fft_in_valid = |present_select;
  assign fft_in_i     = (read_data[0][9:0] & {10{present_select[0]}}) | (read_data[1][9:0] & {10{present_select[1]}}) | (read_data[2][9:0] & {10{present_select[2]}});
  assign fft_in_q     = (read_data[0][19:10] & {10{present_select[0]}}) | (read_data[1][19:10] & {10{present_select[1]}}) | (read_data[2][19:10] & {10{present_select[2]}});

endmodule
