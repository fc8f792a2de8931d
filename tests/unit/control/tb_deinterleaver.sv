// Deinterleaver unit test

`timescale 1ns / 1ps

module tb_deinterleaver;

  localparam real PERIOD       = 13.333;
  localparam int  GROUPS       = 112;
  localparam int  DATA         = 0;
  localparam int  TRAINING     = 1;
  localparam int  DISCARD      = 2;
  localparam int  ABORT        = 3;
  localparam int  IDLE_TIMEOUT = 1792;
  localparam int  FLUSH_DELAY  = IDLE_TIMEOUT + 2;

  // consumer modes
  localparam int  ALWAYS_READY = 0;
  localparam int  RANDOM_READY = 1;
  localparam int  LONG_STALLS  = 2;

  // gaps placed by the state of the read side
  localparam int  GAP_AT_DELAY   = 0;
  localparam int  GAP_AT_RELEASE = 1;
  localparam int  GAP_WAITING    = 2;

  // expected item kinds
  localparam int  STEP         = 0;
  localparam int  FRAME_END    = 1;
  localparam int  FRAME_ABORT  = 2;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       soft_valid = 1'b0;
  logic [1:0] soft_lane = '0;
  logic [7:0] soft_index = '0;
  logic [3:0] soft_i = '0;
  logic [3:0] soft_q = '0;
  logic       group_end = 1'b0;
  logic [1:0] group_kind = '0;
  logic       group_start = 1'b0;
  logic       stream_gap = 1'b0;
  logic       stream_idle = 1'b0;
  logic       half_free;
  logic       step_valid;
  logic [3:0] step_soft0;
  logic [3:0] step_soft1;
  logic       step_ready = 1'b0;
  logic       frame_end;
  logic       frame_abort;
  logic       frame_end_ready = 1'b0;
  logic       group_event;

  always #(PERIOD / 2.0) clk = ~clk;

  deinterleaver dut (
    .clk            (clk),
    .root_clk       (clk),
    .run            (1'b1),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .soft_valid     (soft_valid),
    .soft_lane      (soft_lane),
    .soft_index     (soft_index),
    .soft_i         (soft_i),
    .soft_q         (soft_q),
    .group_end      (group_end),
    .group_kind     (group_kind),
    .group_start    (group_start),
    .stream_gap     (stream_gap),
    .stream_idle    (stream_idle),
    .half_free      (half_free),
    .step_valid     (step_valid),
    .step_soft0     (step_soft0),
    .step_soft1     (step_soft1),
    .step_ready     (step_ready),
    .frame_end      (frame_end),
    .frame_abort    (frame_abort),
    .frame_end_ready(frame_end_ready),
    .group_event    (group_event)
  );

  // scenario
  int       kind[GROUPS];
  int       gap[GROUPS];
  int       latency[GROUPS];
  int       mode[GROUPS];
  bit       flush_after[GROUPS];
  int       gap_delay[GROUPS];
  int       gap_moment[GROUPS];
  bit       gap_after[GROUPS];
  int       idle_rise[GROUPS][2];
  int       idle_fall[GROUPS][2];
  bit       referenced[GROUPS];
  bit [7:0] soft_value[GROUPS][3][192];
  longint   start_cycle[GROUPS];

  int       consumer_mode = ALWAYS_READY;
  longint   cycle = 0;
  int       errors = 0;
  int       checks = 0;

  // reference stream
  int       expected_kind[$];
  int       expected_value[$];
  longint   expected_earliest[$];
  longint   expected_latest[$];
  bit       reference_has_steps = 1'b0;
  bit       reference_discarding = 1'b0;
  int       gaps = 0;

  int       credits = 2;
  int       started[$];
  int       tokens_sent = 0;
  int       data_tokens = 0;
  int       halves_freed = 0;
  int       group_events = 0;
  int       steps_taken = 0;
  int       frame_ends_taken = 0;
  longint   frame_end_rise = 0;
  bit       frame_end_seen = 1'b0;
  longint   first_step_cycle = 0;
  int       steps_in_group = 0;
  bit       measure_rate = 1'b0;
  int       stall_left = 0;
  int       flushes = 0;
  int       idle_flushes = 0;
  int       gaps_placed = 0;
  bit       idle_armed = 1'b0;
  bit       idle_pending = 1'b0;
  int       model_in_flight = 0;
  int       boundary_stalls = 0;

  function automatic int perm(int j);
    return (j % 12) * 16 + j / 12;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic void add_group(int group, int group_kind_value, int group_gap, int group_mode);
    kind[group]        = group_kind_value;
    gap[group]         = group_gap;
    latency[group]     = 280 + $urandom_range(0, 40);
    mode[group]        = group_mode;
    flush_after[group] = group_gap > 2 * IDLE_TIMEOUT;
    gap_delay[group]   = -1;
    gap_moment[group]  = GAP_AT_DELAY;
    idle_rise[group]   = '{-1, -1};
    idle_fall[group]   = '{-1, -1};
    for (int lane = 0; lane < 3; lane++) begin
      for (int index = 0; index < 192; index++) begin
        soft_value[group][lane][index] = 8'($urandom);
      end
    end
  endfunction

  // Build the scenario. Gaps are cycles from one group start to the next.
  initial begin
    int group;
    int roll;
    int group_kind_value;
    int pattern[] = '{TRAINING, DATA, DATA, DATA, DATA, TRAINING, DATA, DATA, ABORT, DATA, DISCARD,
                      DATA, TRAINING, ABORT, DISCARD, DATA};

    // order and values at full rate
    group = 0;
    foreach (pattern[p]) begin
      add_group(group, pattern[p], 1080, ALWAYS_READY);
      group++;
    end

    // flush after data, none after a boundary, flush after a late token
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 3800, ALWAYS_READY);
    group++;
    add_group(group, TRAINING, 3800, ALWAYS_READY);
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 3800, ALWAYS_READY);
    latency[group] = 1950;
    group++;
    add_group(group, ABORT, 3800, ALWAYS_READY);
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DISCARD, 3800, ALWAYS_READY);
    group++;
    add_group(group, DISCARD, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 3800, ALWAYS_READY);
    group++;

    // Both halves wait at the timeout, and the flush must follow the abort.
    add_group(group, DATA, 1080, ALWAYS_READY);
    latency[group] = 2250;
    group++;
    add_group(group, ABORT, 3800, ALWAYS_READY);
    group++;

    // The late token of a discard meets the timeout as the half is released.
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DISCARD, 3800, ALWAYS_READY);
    latency[group] = 1950;
    group++;

    // The deskew reports the stream idle while the last group is in flight, so the flush follows its
    // token. Late in the gap the timer would have flushed long before.
    add_group(group, TRAINING, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 2600, ALWAYS_READY);
    idle_rise[group][0] = 200;
    idle_fall[group][0] = 2400;
    group++;

    // idle after the last half has been read, with nothing waiting
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 2600, ALWAYS_READY);
    idle_rise[group][0] = 1700;
    idle_fall[group][0] = 1720;
    group++;

    // The stream starts again before the last token, so the idle report falls while the group is in
    // flight, and the flush must still follow the token.
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 2600, ALWAYS_READY);
    idle_rise[group][0] = 100;
    idle_fall[group][0] = 180;
    group++;

    // idle while a discard is in flight behind a data half
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DISCARD, 2600, ALWAYS_READY);
    idle_rise[group][0] = 100;
    idle_fall[group][0] = 2000;
    group++;

    // Idle after a training half gives no frame end, and idle that rises again before the next
    // start flushes nothing more.
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, TRAINING, 2600, ALWAYS_READY);
    idle_rise[group][0] = 900;
    idle_fall[group][0] = 1100;
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 3800, ALWAYS_READY);
    flush_after[group]  = 1'b0;
    idle_rise[group]    = '{1200, 2500};
    idle_fall[group]    = '{1300, 2600};
    group++;

    // A lane clock that stops early never lets its lane report quiet, so the timer ends the frame,
    // and idle that comes after the timer's flush adds nothing.
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 3800, ALWAYS_READY);
    idle_rise[group][0] = 2500;
    idle_fall[group][0] = 3000;
    group++;

    // A discard at the window's close comes as a gap one cycle before the idle flag, and the two give
    // a single abort.
    add_group(group, TRAINING, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 2600, ALWAYS_READY);
    gap_delay[group] = 1400;
    idle_rise[group][0] = 1401;
    idle_fall[group][0] = 2000;
    group++;

    // A gap in the cycle in which the half of the group started last is released finds nothing
    // reserved, so the abort is due at once and the next data group is dropped.
    add_group(group, TRAINING, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 2600, ALWAYS_READY);
    gap_moment[group] = GAP_AT_RELEASE;
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;

    // A gap while the half of the group started last waits behind the half being read goes behind
    // the waiting half, so its steps are delivered before the abort.
    add_group(group, TRAINING, 1080, RANDOM_READY);
    group++;
    add_group(group, DATA, 1080, RANDOM_READY);
    group++;
    add_group(group, DATA, 2600, RANDOM_READY);
    latency[group]    = 50;
    gap_moment[group] = GAP_WAITING;
    group++;

    // A stream gap abandons the frame behind the group started last, and data is dropped until the
    // next training group. The gap comes in the cycle of the start, while both halves are reserved,
    // and when nothing is reserved.
    add_group(group, TRAINING, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    gap_delay[group] = 5;
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, TRAINING, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    gap_delay[group] = 0;
    group++;
    add_group(group, TRAINING, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 2500, ALWAYS_READY);
    latency[group]   = 50;
    gap_delay[group] = 1450;
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, TRAINING, 1080, ALWAYS_READY);
    gap_delay[group] = 5;
    group++;
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, TRAINING, 1080, ALWAYS_READY);
    group++;

    // random kinds and gaps under random and long stalls
    while (group < GROUPS - 2) begin
      roll = $urandom_range(0, 9);
      group_kind_value = roll < 6 ? DATA : roll < 8 ? TRAINING : roll < 9 ? DISCARD : ABORT;
      add_group(group, group_kind_value, 1080 + $urandom_range(0, 255),
                group < 76 ? RANDOM_READY : LONG_STALLS);
      if ($urandom_range(0, 9) == 0) begin
        gap_delay[group] = $urandom_range(0, 1079);
      end
      group++;
    end

    // end of stream
    add_group(group, DATA, 1080, ALWAYS_READY);
    group++;
    add_group(group, DATA, 3800, ALWAYS_READY);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Never read and write one address in one cycle.
  always @(posedge clk) begin
    if (dut.u_memory.write_enable && dut.u_memory.read_enable &&
        dut.u_memory.write_address == dut.u_memory.read_address) begin
      fail($sformatf("read and write of address %0d in one cycle", dut.u_memory.read_address));
    end
  end

  // deskew model: start groups on credit
  initial begin
    // Lanes are quiet after reset, so the deskew reports the stream idle before the first group.
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    stream_idle = 1'b1;
    repeat (15) @(negedge clk);
    stream_idle = 1'b0;
    repeat (5) @(negedge clk);
    for (int group = 0; group < GROUPS; group++) begin
      while (credits == 0) begin
        @(negedge clk);
      end
      consumer_mode = mode[group];
      group_start = 1'b1;
      credits--;
      start_cycle[group] = cycle;
      started.push_back(group);
      for (int n = 0; n < gap[group]; n++) begin
        if (n == gap_delay[group]) begin
          stream_gap = 1'b1;
          gap_reference(group);
        end

        // Halves are used in turn, so group k reads half k mod 2. The read side is sampled after the
        // decoder model has set step_ready for the cycle.
        if (gap_moment[group] != GAP_AT_DELAY && referenced[group]) begin
          #1;
          if (gap_moment[group] == GAP_AT_RELEASE ? dut.release_half && dut.read_half == 1'(group % 2)
              : dut.half_ready[group % 2] && dut.read_half != 1'(group % 2)) begin
            stream_gap = 1'b1;
            gap_reference(group);
            gaps_placed++;
            gap_moment[group] = GAP_AT_DELAY;
          end
        end
        if (n inside {idle_rise[group][0], idle_rise[group][1]}) begin
          stream_idle = 1'b1;
        end
        if (n inside {idle_fall[group][0], idle_fall[group][1]}) begin
          stream_idle = 1'b0;
        end
        @(negedge clk);
        group_start = 1'b0;
        stream_gap  = 1'b0;
      end
    end
  end

  // equalizer model: soft values in random order, then the token
  initial begin
    int group;
    int order[$];
    forever begin
      while (started.size() == 0) begin
        @(negedge clk);
      end
      group = started.pop_front();
      while (cycle < start_cycle[group] + longint'(latency[group])) begin
        @(negedge clk);
      end
      order.delete();
      for (int n = 0; n < 576; n++) begin
        order.push_back(n);
      end
      order.shuffle();
      if (kind[group] == DATA || kind[group] == DISCARD) begin
        for (int n = 0; n < (kind[group] == DATA ? 576 : 100); n++) begin
          while ($urandom_range(0, 4) == 0) begin
            @(negedge clk);
          end
          soft_valid = 1'b1;
          soft_lane  = 2'(order[n] % 3);
          soft_index = 8'(order[n] / 3);
          {soft_q, soft_i} = soft_value[group][order[n] % 3][order[n] / 3];
          @(negedge clk);
          soft_valid = 1'b0;
        end
      end
      group_end  = 1'b1;
      group_kind = 2'(kind[group]);
      reference(group);
      @(negedge clk);
      group_end = 1'b0;
      tokens_sent++;
    end
  end

  // The abort follows the group started last, whether or not its token has come.
  function automatic void gap_reference(int group);
    gaps++;
    if (referenced[group]) begin
      abandon();
    end else begin
      gap_after[group] = 1'b1;
    end
  endfunction

  function automatic void abandon();
    if (reference_has_steps) begin
      expected_kind.push_back(FRAME_ABORT);
      expected_value.push_back(0);
      expected_earliest.push_back(0);
      expected_latest.push_back(0);
      reference_has_steps = 1'b0;
    end
    reference_discarding = 1'b1;
  endfunction

  // Append what the token makes visible on the decoder side.
  function automatic void reference(int group);
    referenced[group] = 1'b1;
    if (kind[group] == DATA && reference_discarding) begin
      data_tokens++;
    end else if (kind[group] == DATA) begin
      data_tokens++;
      for (int j = 0; j < 192; j++) begin
        for (int lane = 0; lane < 3; lane++) begin
          expected_kind.push_back(STEP);
          expected_value.push_back(int'(soft_value[group][lane][perm(j)]));
          expected_earliest.push_back(0);
          expected_latest.push_back(0);
        end
      end
      reference_has_steps = 1'b1;
    end else if ((kind[group] == TRAINING || kind[group] == ABORT) && reference_has_steps) begin
      expected_kind.push_back(kind[group] == ABORT ? FRAME_ABORT : FRAME_END);
      expected_value.push_back(0);
      expected_earliest.push_back(0);
      expected_latest.push_back(0);
      reference_has_steps = 1'b0;
    end
    if (kind[group] == TRAINING) begin
      reference_discarding = 1'b0;
    end
    if (gap_after[group]) begin
      abandon();
    end
    if (flush_after[group] && reference_has_steps) begin
      expected_kind.push_back(FRAME_END);
      expected_value.push_back(0);
      // The timer reaches the timeout 1,792 cycles after the start, and the queue and the read
      // sequence add one cycle each. A data half still being read delays it further.
      expected_earliest.push_back(start_cycle[group] + FLUSH_DELAY);
      if (kind[group] == DATA || latency[group] > IDLE_TIMEOUT) begin
        expected_latest.push_back(start_cycle[group] + longint'(latency[group]) + 2000);
      end else begin
        expected_latest.push_back(start_cycle[group] + FLUSH_DELAY);
      end
      flushes++;
      reference_has_steps = 1'b0;
    end
    if (flush_after[group]) begin
      idle_armed = 1'b0;
    end
  endfunction

  // A flush is queued in the first cycle with no group between its start and its token, a group
  // started since the last flush, and stream_idle high in that cycle or in an earlier one since the
  // last group start. It is raised two cycles later when nothing
  // waits. Otherwise the steps that wait come at one a cycle, after a few cycles of read latency.
  function automatic void idle_flush_reference();
    int steps_left = 0;
    foreach (expected_kind[item]) begin
      steps_left += int'(expected_kind[item] == STEP);
    end
    idle_flushes++;
    if (reference_has_steps) begin
      expected_kind.push_back(FRAME_END);
      expected_value.push_back(0);
      expected_earliest.push_back(cycle + 2);
      expected_latest.push_back(consumer_mode != ALWAYS_READY ? 0 :
                                steps_left == 0 ? cycle + 2 : cycle + steps_left + 12);
      reference_has_steps = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if ((stream_idle || idle_pending) && idle_armed && model_in_flight == 0) begin
        idle_flush_reference();
        idle_armed   = 1'b0;
        idle_pending = 1'b0;
      end else if (group_start) begin
        idle_pending = 1'b0;
      end else if (stream_idle && idle_armed) begin
        idle_pending = 1'b1;
      end
      if (group_start) begin
        idle_armed = 1'b1;
      end
      model_in_flight += int'(group_start) - int'(group_end);
    end
  end

  // decoder model and checks
  always @(negedge clk) begin
    if (rst_n) begin
      case (consumer_mode)
        ALWAYS_READY: step_ready = 1'b1;
        RANDOM_READY: step_ready = $urandom_range(0, 1) == 1;
        default: begin
          // A stall that starts on a frame end holds the boundary past the idle timeout.
          if (stall_left == 0 && $urandom_range(0, 999) == 0) begin
            stall_left = 2500;
          end else if (stall_left == 0 && frame_end && $urandom_range(0, 1) == 0) begin
            stall_left = 6000;
            boundary_stalls++;
          end
          if (stall_left != 0) begin
            stall_left--;
          end
          step_ready = stall_left == 0 && $urandom_range(0, 3) != 0;
        end
      endcase
      frame_end_ready = consumer_mode == ALWAYS_READY || (stall_left == 0 && $urandom_range(0, 2) == 0);

      if (step_valid && step_ready) begin
        check_step();
      end
      if (frame_end && !frame_end_seen) begin
        frame_end_rise = cycle;
        frame_end_seen = 1'b1;
      end
      if (frame_end && frame_end_ready) begin
        check_frame_end();
        frame_end_seen = 1'b0;
      end
      if (half_free) begin
        halves_freed++;
        credits++;
        if (credits > 2) begin
          fail("more halves freed than taken");
        end
      end
      if (group_event) begin
        group_events++;
      end
    end
  end

  task automatic check_step();
    steps_taken++;
    checks++;
    if (expected_kind.size() == 0) begin
      fail("step with nothing expected");
      return;
    end
    if (expected_kind[0] != STEP) begin
      fail($sformatf("step where item %0d was expected", expected_kind[0]));
    end else if ({step_soft1, step_soft0} != 8'(expected_value[0])) begin
      fail($sformatf("step %02h, expected %02h", {step_soft1, step_soft0}, expected_value[0]));
    end
    void'(expected_kind.pop_front());
    void'(expected_value.pop_front());
    void'(expected_earliest.pop_front());
    void'(expected_latest.pop_front());

    // full rate inside a data half at ALWAYS_READY
    if (steps_in_group == 0) begin
      first_step_cycle = cycle;
      measure_rate = consumer_mode == ALWAYS_READY;
    end
    steps_in_group++;
    if (steps_in_group == 576) begin
      if (measure_rate && consumer_mode == ALWAYS_READY && cycle - first_step_cycle != 575) begin
        fail($sformatf("576 steps took %0d cycles", cycle - first_step_cycle + 1));
      end
      steps_in_group = 0;
    end
  endtask

  task automatic check_frame_end();
    int expected;
    frame_ends_taken++;
    checks++;
    if (expected_kind.size() == 0) begin
      fail("frame end with nothing expected");
      return;
    end
    expected = frame_abort ? FRAME_ABORT : FRAME_END;
    if (expected_kind[0] != expected) begin
      fail($sformatf("frame end kind %0d where item %0d was expected", expected, expected_kind[0]));
    end else if (expected_earliest[0] != 0 && frame_end_rise < expected_earliest[0]) begin
      fail($sformatf("flush at cycle %0d, before the timeout at %0d", frame_end_rise,
                     expected_earliest[0]));
    end else if (expected_latest[0] != 0 && frame_end_rise > expected_latest[0]) begin
      fail($sformatf("flush at cycle %0d, later than cycle %0d", frame_end_rise,
                     expected_latest[0]));
    end
    void'(expected_kind.pop_front());
    void'(expected_value.pop_front());
    void'(expected_earliest.pop_front());
    void'(expected_latest.pop_front());
  endtask

  // progress and result
  initial begin
    int reported = 0;
    while (tokens_sent < GROUPS || expected_kind.size() != 0) begin
      repeat (1000) @(negedge clk);
      if (cycle > 1200000) begin
        fail($sformatf("timeout with %0d items outstanding", expected_kind.size()));
        break;
      end
      if (tokens_sent / 12 != reported) begin
        reported = tokens_sent / 12;
        $display("deinterleaver: %0d of %0d groups, %0d steps, %0d frame ends", tokens_sent, GROUPS,
                 steps_taken, frame_ends_taken);
      end
    end
    repeat (4000) @(negedge clk);
    if (expected_kind.size() != 0) begin
      fail($sformatf("%0d items never delivered", expected_kind.size()));
    end
    if (step_valid || frame_end) begin
      fail("output left over at the end");
    end
    if (halves_freed != GROUPS) begin
      fail($sformatf("%0d halves freed for %0d groups", halves_freed, GROUPS));
    end
    if (group_events != data_tokens) begin
      fail($sformatf("%0d group events for %0d data groups", group_events, data_tokens));
    end
    if (gaps_placed != 2) begin
      fail($sformatf("%0d gaps placed by the state of the read side, expected 2", gaps_placed));
    end
    $display("deinterleaver: %0d steps, %0d frame ends (%0d timer flushes, %0d idle flushes, %0d gaps, %0d held), %0d checks, %0d errors",
             steps_taken, frame_ends_taken, flushes, idle_flushes, gaps, boundary_stalls, checks, errors);
    $display("RESULT tb_deinterleaver %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
