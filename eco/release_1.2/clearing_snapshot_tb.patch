--- a/tb/lohja_demod_tb.sv
+++ b/tb/lohja_demod_tb.sv
@@ -18,6 +18,7 @@
   localparam int LEAD_IDLE      = 100;
   localparam int NODE           = 5;
   localparam int PRINT_LIMIT    = 12;
+  localparam int COUNTERS       = 13;
 
   localparam real SAMPLE_CYCLES  = 3.75;
   localparam real LAST_BYTE_LIMIT = 2500.0;
@@ -40,6 +41,7 @@
   localparam logic [7:0] TRACKING        = 8'h02;
   localparam logic [7:0] COMMIT          = 8'h08;
   localparam logic [7:0] SNAPSHOT        = 8'h09;
+  localparam logic [7:0] SNAPSHOT_CLEAR  = 8'h0A;
   localparam logic [7:0] STATUS          = 8'h10;
   localparam logic [7:0] BLANK_COUNT0    = 8'h11;
   localparam logic [7:0] ALIGN_COUNT0    = 8'h14;
@@ -50,7 +52,7 @@
   localparam logic [7:0] BYTE_COUNT      = 8'h1D;
   localparam logic [7:0] ID              = 8'h1F;
 
-  localparam logic [31:0] ID_VALUE          = 32'h4C4A0001;
+  localparam logic [31:0] ID_VALUE          = 32'h4C4A0002;
   localparam logic [31:0] CONTROL_RESET     = 32'h00000001;
   localparam logic [31:0] BLANK_RESET       = 32'h000007FF;
   localparam logic [31:0] TRACKING_RESET    = 32'h00000034;
@@ -212,6 +214,30 @@
   int          bank_bytes_low;
   int          bank_bytes_high;
 
+  // MAC hold, which lets single bytes through at chosen core edges
+  bit     ready_hold;
+  longint core_edges;
+  real    core_edge_time;
+  longint ready_pulse_edge;
+  real    ready_pulse_time;
+
+  // words that take the place of the schedule on a lane
+  int burst_left [3]       = '{0, 0, 0};
+  int synthetic_left [3]   = '{0, 0, 0};
+  int synthetic_sample [3] = '{0, 0, 0};
+
+  // counter model for clearing snapshots, from the last core release
+  int model_first_pass;
+  int model_passes_released;
+  int model_threshold;
+  int model_cleared [COUNTERS];
+  int moment_sample [2][3];
+  int moment_bytes [2];
+
+  // ALIGN_COUNT values and bank in the reset trials
+  int trial_count [3];
+  int trial_bank [3];
+
   // reporting
 
   function automatic string now_text();
@@ -457,6 +483,35 @@
     return total;
   endfunction
 
+  // A synthetic symbol has its marker on the first sample only. No sample of lane 1 is zero, while lanes
+  // 0 and 2 also send zero samples and samples of -1 in Q alone, which lie on a threshold of 0. There are
+  // twice as many zero samples, so that an error in the sign term can't cancel out over a symbol.
+  function automatic logic [20:0] synthetic_word(input int lane, input int sample);
+    int position;
+    position = sample % SYMBOL_SAMPLES;
+    if (lane != 1 && (position % 37 == 5 || position % 37 == 9)) begin
+      return 21'd0;
+    end
+    if (lane != 1 && position % 37 == 6) begin
+      return {1'b0, 10'h3FF, 10'd0};
+    end
+    return {1'(position == 0), 10'(-(position % 40)), 10'(1 + position % 300)};
+  endfunction
+
+  // samples blanked at a threshold of 0 among the first ones of a run of synthetic symbols
+  function automatic int synthetic_blanked(input int lane, input int samples);
+    int          total;
+    logic [20:0] word;
+    total = 0;
+    for (int sample = 0; sample < samples; sample++) begin
+      word = synthetic_word(lane, sample);
+      if (sample % SYMBOL_SAMPLES >= PREFIX && word[19:0] != 20'd0) begin
+        total++;
+      end
+    end
+    return total;
+  endfunction
+
   // transmitter schedule
 
   function automatic logic [20:0] scheduled_word(input int lane, input int sample);
@@ -621,6 +676,16 @@
         end
         #(RX_DRIVE);
         rx_data[lane] = playback ? scheduled_word(lane, lane_sample[lane]) : '0;
+
+        // marker bursts and synthetic symbols replace the schedule
+        if (burst_left[lane] > 0) begin
+          rx_data[lane] = {1'(burst_left[lane] % 2 == 0), 20'd0};
+          burst_left[lane]--;
+        end else if (synthetic_left[lane] > 0) begin
+          rx_data[lane] = synthetic_word(lane, synthetic_sample[lane]);
+          synthetic_sample[lane]++;
+          synthetic_left[lane]--;
+        end
         #(edge_time + remote_period / 2.0 - $realtime);
         rx_clk[lane] = 1'b0;
         edges++;
@@ -668,8 +733,15 @@
     wait (clocks_ready);
     forever begin
       @(posedge core_clk);
+      core_edges++;
+      core_edge_time = $realtime;
+      if (core_edges == ready_pulse_edge) begin
+        ready_pulse_time = $realtime;
+      end
       #(1.0);
-      if ($realtime >= ready_low_from && $realtime < ready_low_until) begin
+      if (ready_hold) begin
+        byte_ready = core_edges + 1 == ready_pulse_edge;
+      end else if ($realtime >= ready_low_from && $realtime < ready_low_until) begin
         byte_ready = 1'b0;
       end else if ($realtime < ready_random_until) begin
         if (ready_burst == 0) begin
@@ -984,6 +1056,430 @@
     check_range(counter(FRAME_COUNT), frame, frame, {what, ": FRAME_COUNT"});
   endtask
 
+  // clearing snapshots
+
+  function automatic string counter_name(input int index);
+    case (index)
+      0, 1, 2: return $sformatf("BLANK_COUNT%0d", index);
+      3, 4, 5: return $sformatf("ALIGN_COUNT%0d", index - 3);
+      6, 7, 8: return $sformatf("DISCARD_COUNT%0d", index - 6);
+      9:       return "DROP_COUNT";
+      10:      return "GROUP_COUNT";
+      11:      return "FRAME_COUNT";
+      default: return "BYTE_COUNT";
+    endcase
+  endfunction
+
+  // Send one or two writes and then a read back to back under one lock, and return the read value.
+  task automatic ring_writes_read(input logic [7:0] first, input logic [31:0] first_data, input bit two_writes,
+                                  input logic [7:0] second, input logic [31:0] second_data,
+                                  input logic [7:0] read_address, output logic [31:0] value);
+    logic [31:0] pattern;
+    ring_lock();
+    ring_queue.push_back({1'b1, OP_WRITE, 6'(NODE), first});
+    ring_queue.push_back({1'b0, first_data[31:16]});
+    ring_queue.push_back({1'b0, first_data[15:0]});
+    if (two_writes) begin
+      ring_queue.push_back({1'b1, OP_WRITE, 6'(NODE), second});
+      ring_queue.push_back({1'b0, second_data[31:16]});
+      ring_queue.push_back({1'b0, second_data[15:0]});
+    end
+    pattern = $urandom;
+    ring_frame(OP_READ, NODE, read_address, pattern, 1, value);
+    ring_unlock();
+  endtask
+
+  // poll a snapshot address until bit 0 is low
+  task automatic wait_snapshot(input logic [7:0] address, input real timeout, output logic [31:0] value);
+    real deadline;
+    deadline = $realtime + timeout;
+    ring_read(address, value);
+    while (value[0] !== 1'b0 && $realtime < deadline) begin
+      ring_read(address, value);
+    end
+  endtask
+
+  task automatic read_bank();
+    for (int k = 0; k < 14; k++) begin
+      ring_read(STATUS + 8'(k), bank[k]);
+    end
+  endtask
+
+  // The model counts events from the case schedule, the received bytes and the passes, starting at the
+  // last core release.
+  task automatic model_start(input int threshold);
+    model_first_pass = pass_total;
+    model_passes_released = pass_total;
+    model_threshold = threshold;
+    for (int i = 0; i < COUNTERS; i++) begin
+      model_cleared[i] = 0;
+    end
+    for (int lane = 0; lane < 3; lane++) begin
+      check(alignment_errors(lane) == 0, $sformatf("case markers of lane %0d follow the symbol grid", lane));
+    end
+  endtask
+
+  // moment 0 is taken before a request, moment 1 once its snapshot has completed
+  task automatic capture_moment(input int which);
+    for (int lane = 0; lane < 3; lane++) begin
+      moment_sample[which][lane] = lane_sample[lane];
+    end
+    moment_bytes[which] = received_count - bytes_at_core_release;
+  endtask
+
+  // Events of one counter since the core release: the lower bound counts those that are certain at
+  // moment 0, the upper bound those that are possible at moment 1. A sample's events follow its edge
+  // within a few core cycles, so the lower bound leaves out the last 16 samples.
+  function automatic int model_events(input int index, input int which);
+    int lane;
+    int last;
+    int total;
+    int first;
+    lane = index % 3;
+    last = which == 0 ? moment_sample[0][lane] - 16 : moment_sample[1][lane];
+    total = 0;
+    if (index < 3) begin
+      for (int p = model_first_pass; p < pass_total; p++) begin
+        for (int f = 0; f < frames; f++) begin
+          for (int j = 0; j < TRAINING + data_symbols; j++) begin
+            first = symbol_sample(p, f, j, lane);
+            for (int k = PREFIX; k < SYMBOL_SAMPLES && first + k <= last; k++) begin
+              if (sample_size(case_word(lane, first + k - pass_start[p])) > model_threshold) begin
+                total++;
+              end
+            end
+          end
+        end
+      end
+    end else if (index < 6) begin
+      // the first marker of every pass but the first ends a count above 288
+      for (int p = model_first_pass + 1; p < pass_total; p++) begin
+        if (symbol_sample(p, 0, 0, lane) <= last) begin
+          total++;
+        end
+      end
+    end else if (index == 10 || index == 11) begin
+      total = (which == 0 ? model_passes_released : pass_total) - model_first_pass;
+      total = index == 10 ? total * frames * data_symbols : total * frames;
+    end else if (index == 12) begin
+      total = moment_bytes[which];
+    end
+    return total;
+  endfunction
+
+  // Check the counters of the bank against the model. The clearing snapshots since the core release
+  // and the present bank must add up to the events counted. A counter that was not read must have been
+  // settled, and its value is taken from the model.
+  task automatic check_bank(input string what, input bit clearing, input logic [COUNTERS-1:0] read_mask);
+    int value;
+    int low;
+    int high;
+    for (int i = 0; i < COUNTERS; i++) begin
+      low = model_events(i, 0) - model_cleared[i];
+      high = model_events(i, 1) - model_cleared[i];
+      if (read_mask[i]) begin
+        value = int'(bank[i + 1][15:0]);
+        check(bank[i + 1][31:16] == 16'h0 && value >= low && value <= high,
+              $sformatf("%s: %s read 0x%08h, expected %0d to %0d", what, counter_name(i), bank[i + 1],
+                        low < 0 ? 0 : low, high));
+      end else begin
+        value = low;
+        check(low == high, $sformatf("%s: %s settled before the snapshot (%0d to %0d)", what, counter_name(i),
+                                     low, high));
+      end
+      if (clearing) begin
+        model_cleared[i] += value;
+      end
+    end
+  endtask
+
+  function automatic string bank_text();
+    return $sformatf("BYTE_COUNT %0d, GROUP_COUNT %0d, FRAME_COUNT %0d, BLANK_COUNT1 %0d, ALIGN_COUNT0 %0d",
+                     bank[13][15:0], bank[11][15:0], bank[12][15:0], bank[2][15:0], bank[4][15:0]);
+  endfunction
+
+  // Request a snapshot, and with `pair` write either address again while it is in progress, which must
+  // change neither the request nor its flag. A read follows at once, and the bank is checked against
+  // the model.
+  task automatic model_request(input logic [7:0] first, input logic [31:0] data, input bit pair,
+                               input logic [7:0] second, input string what);
+    logic [31:0] flag;
+    logic [31:0] value;
+    logic [7:0]  other;
+    flag = first == SNAPSHOT_CLEAR ? 32'h2 : 32'h0;
+    other = pair ? second : first == SNAPSHOT_CLEAR ? SNAPSHOT : SNAPSHOT_CLEAR;
+    capture_moment(0);
+    ring_writes_read(first, data, pair, second, $urandom, other, value);
+    check_value(value, flag | 32'h1, $sformatf("%s: address 0x%02h while in progress", what, other));
+    wait_snapshot(first, 20_000.0, value);
+    check_value(value, flag, $sformatf("%s: address 0x%02h once complete", what, first));
+    capture_moment(1);
+    ring_expect(other, flag, $sformatf("%s: address 0x%02h once complete", what, other));
+    read_bank();
+    check(bank[0][31:30] == 2'b00, $sformatf("%s: status readable (STATUS 0x%08h)", what, bank[0]));
+    check_bank(what, first == SNAPSHOT_CLEAR, '1);
+    note($sformatf("%s: %s", what, bank_text()));
+  endtask
+
+  // With byte_ready held low, let one byte through at the core edge `offset` from the ring edge at which
+  // a clearing snapshot's request rises, and take what is left with a quiet clearing snapshot. The byte
+  // must count in exactly one of the two. With `settle`, a quiet clearing snapshot comes first.
+  task automatic take_cycle_step(input int offset, input bit settle, output int counts [2], output int actual_offset);
+    logic [31:0] value;
+    logic [31:0] data;
+    real         deadline;
+    real         request_time;
+    longint      predicted;
+    int          request_edge;
+    int          bytes_before;
+    logic [COUNTERS-1:0] mask;
+    mask = '0;
+    mask[12:10] = 3'b111;
+
+    // wait for a held byte
+    deadline = $realtime + 40_000.0;
+    while (byte_valid !== 1'b1 && $realtime < deadline) begin
+      @(negedge core_clk);
+    end
+    check(byte_valid === 1'b1, "a byte is offered while byte_ready is held low");
+    bytes_before = received_count;
+    actual_offset = offset;
+
+    for (int step = settle ? -1 : 0; step < 2; step++) begin
+      capture_moment(0);
+      ring_lock();
+      data = $urandom;
+      ring_queue.push_back({1'b1, OP_WRITE, 6'(NODE), SNAPSHOT_CLEAR});
+      ring_queue.push_back({1'b0, data[31:16]});
+      ring_queue.push_back({1'b0, data[15:0]});
+      while (ring_queue.size() != 0) begin
+        @(negedge ring_clk);
+      end
+
+      // The request rises at the ring edge that takes data word 2, half a ring cycle from now. Count
+      // the core edges up to it from the last one.
+      request_edge = ring_header_cycle + 2;
+      request_time = $realtime + RING_PERIOD / 2.0;
+      predicted = core_edges;
+      while (core_edge_time + real'(predicted - core_edges + 1) * core_period <= request_time) begin
+        predicted++;
+      end
+      if (step == 0) begin
+        ready_pulse_edge = predicted + offset;
+      end
+      ring_unlock();
+      while (ring_cycle < request_edge) begin
+        @(posedge ring_clk);
+        #(0.01);
+      end
+      if (step == 0) begin
+        actual_offset = int'(ready_pulse_edge - core_edges);
+        check(core_edges == predicted, $sformatf("core edges up to the request predicted (%0d, counted %0d)",
+                                                 predicted, core_edges));
+      end
+
+      wait_snapshot(SNAPSHOT_CLEAR, 20_000.0, value);
+      check_value(value, 32'h2, "clearing snapshot completes");
+      capture_moment(1);
+      for (int k = 0; k < 3; k++) begin
+        ring_read(GROUP_COUNT + 8'(k), bank[11 + k]);
+      end
+      if (step == 0) begin
+        check(received_count - bytes_before == 1, $sformatf("one byte taken at core edge %0d from the request (%0d)",
+                                                            actual_offset, received_count - bytes_before));
+        if (received_count > bytes_before && received_count <= RECEIVED_MAX) begin
+          check(received_time[received_count - 1] > ready_pulse_time - 0.5
+                && received_time[received_count - 1] < ready_pulse_time + 0.5,
+                $sformatf("byte taken at %0.3f ns, the pulse's edge at %0.3f ns", received_time[received_count - 1],
+                          ready_pulse_time));
+        end
+      end
+      check_bank($sformatf("clearing snapshot %0d, byte at core edge %0d", step + 1, actual_offset), 1, mask);
+      if (step >= 0) begin
+        counts[step] = int'(bank[13][15:0]);
+      end
+    end
+    check(counts[0] + counts[1] == 1, $sformatf("byte at core edge %0d counted once, %0d in the take's interval and %0d after",
+                                                actual_offset, counts[0], counts[1]));
+    note($sformatf("byte at core edge %0d from the request: BYTE_COUNT %0d in the take's interval, %0d after it",
+                   actual_offset, counts[0], counts[1]));
+  endtask
+
+  // Raise each lane's ALIGN_COUNT by a chosen amount with markers two samples apart, then reset the lanes
+  // before the symbol that the last marker starts delivers its first sample. The lanes were reset
+  // before, so their first marker is no error and each burst has one more.
+  task automatic align_burst(input int errors [3]);
+    for (int lane = 0; lane < 3; lane++) begin
+      burst_left[lane] = 2 * (errors[lane] + 1);
+    end
+    while (burst_left[0] + burst_left[1] + burst_left[2] > 0) begin
+      @(negedge ring_clk);
+    end
+    #(2.0 * remote_period);
+    fork
+      pulse_lane_reset(0, RX_RESET_MIN);
+      pulse_lane_reset(1, RX_RESET_MIN);
+      pulse_lane_reset(2, RX_RESET_MIN);
+    join
+    #(1000.0);
+  endtask
+
+  // One reset at its minimum length against a clearing snapshot, quiet but for the marker bursts: kind 0
+  // is ring_rst_n and kind 1 core_rst_n at the offset from the ring edge at which the request rises, and
+  // kind 2 is ring_rst_n ending so that the write arrives in the first cycle after it.
+  task automatic clearing_reset_trial(input int kind, input real offset, input int trial);
+    int          errors [3];
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] reply;
+    logic [31:0] words [3];
+    real         request_time;
+    real         deadline;
+    longint      request_edges;
+    longint      edges;
+    bit          taken;
+    bit          unchanged;
+    bit          cleared;
+    bit          kept;
+    string       what;
+    string       outcome;
+    case (kind)
+      0:       what = $sformatf("ring_rst_n %0.1f ns from a clearing request", offset);
+      1:       what = $sformatf("core_rst_n %0.1f ns from a clearing request", offset);
+      default: what = "clearing write in the first cycle after ring_rst_n";
+    endcase
+
+    // ALIGN_COUNT values that differ from zero and from the bank
+    for (int lane = 0; lane < 3; lane++) begin
+      errors[lane] = 1 + lane + trial % 3;
+      if (errors[lane] == trial_bank[lane]) begin
+        errors[lane] += 3;
+      end
+      trial_count[lane] += errors[lane];
+    end
+    align_burst(errors);
+
+    // the write and the reset
+    edges = 0;
+    if (kind == 2) begin
+      pulse_ring_reset(RING_RESET_MIN, 0, SNAPSHOT_CLEAR, $urandom, reply);
+    end else begin
+      ring_lock();
+      data = $urandom;
+      ring_queue.push_back({1'b1, OP_WRITE, 6'(NODE), SNAPSHOT_CLEAR});
+      ring_queue.push_back({1'b0, data[31:16]});
+      ring_queue.push_back({1'b0, data[15:0]});
+      while (ring_queue.size() > 2) begin
+        @(negedge ring_clk);
+      end
+      request_time = $realtime + 2.5 * RING_PERIOD;
+      request_edges = 0;
+      fork
+        begin
+          while (ring_queue.size() != 0) begin
+            @(negedge ring_clk);
+          end
+          ring_unlock();
+        end
+        begin
+          wait_until(request_time + 0.01);
+          request_edges = core_edges;
+        end
+        begin
+          wait_until(request_time + offset);
+          edges = core_edges;
+          if (kind == 1) begin
+            pulse_core_reset(CORE_RESET_MIN);
+          end else begin
+            ring_rst_n = 1'b0;
+            model_defaults();
+            #(RING_RESET_MIN);
+            ring_rst_n = 1'b1;
+          end
+        end
+      join
+      edges = offset > 0.01 ? edges - request_edges : 0;
+    end
+
+    // the bank after the reset, where a status read may find the node's request in progress
+    if (kind == 1) begin
+      deadline = $realtime + 5_000.0;
+      ring_read(STATUS, value);
+      while (value[31] !== 1'b0 && $realtime < deadline) begin
+        ring_read(STATUS, value);
+      end
+      check(value === 32'h1 || value === SNAPSHOT_BUSY, $sformatf("%s: core ready (STATUS 0x%08h)", what, value));
+    end else begin
+      #(4.0 * RING_PERIOD);
+      for (int k = 0; k < 2; k++) begin
+        ring_read(SNAPSHOT + 8'(k), value);
+        if (kind == 2 || (offset > 0.0 && offset < RING_PERIOD)) begin
+          check_value(value, 32'h0, $sformatf("%s: first read of 0x%02h after the reset", what, SNAPSHOT + 8'(k)));
+        end else begin
+          check(value[1] == 1'b0, $sformatf("%s: first read of 0x%02h after the reset shows the flag at 0 (0x%08h)",
+                                            what, SNAPSHOT + 8'(k), value));
+        end
+      end
+    end
+    wait_snapshot(SNAPSHOT, 10_000.0, value);
+    check_value(value, kind == 1 ? 32'h2 : 32'h0, {what, ": SNAPSHOT after the reset"});
+    ring_expect(SNAPSHOT_CLEAR, kind == 1 ? 32'h2 : 32'h0, {what, ": SNAPSHOT_CLEAR after the reset"});
+    ring_expect(STATUS, 32'h1, {what, ": STATUS after the reset"});
+    taken = 1'b1;
+    unchanged = 1'b1;
+    for (int lane = 0; lane < 3; lane++) begin
+      ring_read(ALIGN_COUNT0 + 8'(lane), words[lane]);
+      taken = taken && words[lane] == 32'(kind == 1 ? 0 : trial_count[lane]);
+      unchanged = unchanged && words[lane] == 32'(trial_bank[lane]);
+    end
+
+    // a quiet clearing snapshot shows whether the counters were cleared
+    ring_write(SNAPSHOT_CLEAR, $urandom);
+    wait_snapshot(SNAPSHOT_CLEAR, 10_000.0, value);
+    check_value(value, 32'h2, {what, ": next clearing snapshot completes"});
+    cleared = 1'b1;
+    kept = 1'b1;
+    for (int lane = 0; lane < 3; lane++) begin
+      ring_read(ALIGN_COUNT0 + 8'(lane), words[lane]);
+      cleared = cleared && words[lane] == 32'h0;
+      kept = kept && words[lane] == 32'(trial_count[lane]);
+      trial_bank[lane] = int'(words[lane]);
+      trial_count[lane] = 0;
+    end
+
+    // Ring resets: a request that no core edge has taken is dropped, and three core edges after it the
+    // synchronized request has risen with the flag at 1. In between, any outcome that is one decision.
+    outcome = "bank mixed";
+    if (taken && kind == 1) begin
+      outcome = "bank zero";
+    end else if (taken) begin
+      outcome = "bank taken";
+    end else if (unchanged) begin
+      outcome = "bank unchanged";
+    end
+    if (cleared) begin
+      outcome = {outcome, ", counters cleared"};
+    end else if (kept) begin
+      outcome = {outcome, ", counters kept"};
+    end else begin
+      outcome = {outcome, ", counters mixed"};
+    end
+    if (kind == 1) begin
+      check(taken && cleared, $sformatf("%s: bank and counters cleared (%s)", what, outcome));
+    end else begin
+      check((taken || unchanged) && (cleared || kept) && !(unchanged && cleared),
+            $sformatf("%s: one decision for every counter (%s)", what, outcome));
+      if (edges <= 0) begin
+        check(unchanged && kept, $sformatf("%s, no core edge after the request: nothing taken or cleared (%s)", what,
+                                           outcome));
+      end else if (edges >= 3) begin
+        check(taken && cleared, $sformatf("%s, %0d core edges after the request: taken and cleared (%s)", what, edges,
+                                          outcome));
+      end
+    end
+    note($sformatf("%s, %0d core edges after the request: %s", what, edges, outcome));
+  endtask
+
   // resets
 
   task automatic record_core_reset();
@@ -1569,6 +2065,112 @@
     check_counters("final", blank, zeros, zeros, 0, data_symbols, 1);
     require_all();
     match_bytes();
+    saturate_blank_count();
+  endtask
+
+  // Synthetic symbols at a threshold of 0 count 256 blanked samples each on lane 1, and 257 of them take
+  // BLANK_COUNT1 past 0xFFFF. Lane 2 never sends while lanes 0 and 1 do, so no group forms and every
+  // symbol is discarded when its pairing window times out. A burst of markers two samples apart before
+  // each lane's symbols takes its ALIGN_COUNT past 1,024 as well.
+  task automatic saturate_blank_count();
+    logic [31:0] final_bank [14];
+    logic [31:0] value;
+    logic [7:0]  address;
+    int          symbols;
+    int          sent;
+    int          expected [COUNTERS];
+    int          low [COUNTERS];
+    int          high [COUNTERS];
+    string       what;
+    note("BLANK_COUNT1 saturation at a threshold of 0");
+    watchdog_ns = $realtime + 4.8e6;
+    save_bank(final_bank);
+    ring_write(BLANK_THRESHOLD, 32'h0);
+    ring_write(COMMIT, 32'h0);
+    wait_copy(5_000.0, "threshold 0 commit");
+    symbols = 257;
+    for (int phase = 0; phase < 4; phase++) begin
+      address = SNAPSHOT_CLEAR;
+      foreach (expected[i]) begin
+        expected[i] = phase == 0 ? int'(final_bank[i + 1]) : 0;
+      end
+      case (phase)
+        0: what = "quiet clearing snapshot after the plain one";
+        1: begin
+          for (int lane = 0; lane < 3; lane++) begin
+            synthetic_sample[lane] = 0;
+          end
+          burst_left[0] = 2 * 1100;
+          burst_left[1] = 2 * 1100;
+          synthetic_left[0] = 5 * SYMBOL_SAMPLES;
+          synthetic_left[1] = symbols * SYMBOL_SAMPLES;
+          while (synthetic_left[0] > 0) begin
+            #(2_000.0);
+          end
+          #(12_000.0);
+          burst_left[2] = 2 * 1100;
+          synthetic_left[2] = 5 * SYMBOL_SAMPLES;
+          while (synthetic_sample[1] < 200 * SYMBOL_SAMPLES) begin
+            #(10_000.0);
+          end
+          address = SNAPSHOT;
+          what = "plain snapshot on the way up";
+        end
+        default: begin
+          if (phase == 3) begin
+            symbols = 3;
+            synthetic_sample[1] = 0;
+            synthetic_left[1] = symbols * SYMBOL_SAMPLES;
+          end
+          while (synthetic_left[1] > 0) begin
+            #(2_000.0);
+          end
+          #(12_000.0);
+          what = $sformatf("clearing snapshot after %0d synthetic symbols", symbols);
+          if (phase == 3) begin
+            what = $sformatf("clearing snapshot after %0d more synthetic symbols", symbols);
+          end
+        end
+      endcase
+
+      // lanes 0 and 2 have finished by the plain snapshot, lane 1 in the clearing ones
+      if (phase == 1 || phase == 2) begin
+        expected[0] = synthetic_blanked(0, 5 * SYMBOL_SAMPLES);
+        expected[2] = synthetic_blanked(2, 5 * SYMBOL_SAMPLES);
+        expected[3] = 1101;
+        expected[5] = 1101;
+        expected[6] = 5;
+        expected[8] = 5;
+      end
+      if (phase >= 2) begin
+        expected[1] = phase == 2 ? 16'hFFFF : symbols * (SYMBOL_SAMPLES - PREFIX);
+        expected[7] = symbols;
+      end
+      expected[4] = phase == 0 ? expected[4] : phase == 3 ? 1 : 1101;
+      foreach (expected[i]) begin
+        low[i] = expected[i];
+        high[i] = expected[i];
+      end
+      sent = synthetic_sample[1];
+      ring_write(address, $urandom);
+      wait_snapshot(address, 10_000.0, value);
+      check_value(value, address == SNAPSHOT_CLEAR ? 32'h2 : 32'h0, {what, ": snapshot completes"});
+      if (phase == 1) begin
+        // a lane 1 symbol is discarded 540 cycles after its last sample
+        low[1] = synthetic_blanked(1, sent - 16);
+        high[1] = synthetic_blanked(1, synthetic_sample[1]);
+        low[7] = (sent - 600) / SYMBOL_SAMPLES;
+        high[7] = synthetic_sample[1] / SYMBOL_SAMPLES;
+      end
+      read_bank();
+      for (int i = 0; i < COUNTERS; i++) begin
+        check(bank[i + 1] >= 32'(low[i]) && bank[i + 1] <= 32'(high[i]),
+              $sformatf("%s: %s read 0x%08h, expected %0d to %0d", what, counter_name(i), bank[i + 1], low[i], high[i]));
+      end
+      note($sformatf("%s: BLANK_COUNT 0x%04h 0x%04h 0x%04h, ALIGN_COUNT %0d %0d %0d, DISCARD_COUNT %0d %0d %0d", what,
+                     bank[1][15:0], bank[2][15:0], bank[3][15:0], bank[4][15:0], bank[5][15:0], bank[6][15:0],
+                     bank[7][15:0], bank[8][15:0], bank[9][15:0]));
+    end
   endtask
 
   // stray marker and short training marker
@@ -1669,6 +2271,12 @@
     int          previous;
     int          stop_symbol;
     int          addresses [12];
+    logic [31:0] values [4];
+    int          taken [10];
+    int          counts [2];
+    int          offset;
+    int          first_after;
+    bit          ordered;
     start_run("blanking", 150.0, 0, 0);
     watchdog_ns = 2.6e6;
     model_defaults();
@@ -1680,12 +2288,13 @@
     ring_expect(TRACKING, TRACKING_RESET, "TRACKING reset value");
     ring_expect(COMMIT, 32'h0, "COMMIT when idle");
     ring_expect(SNAPSHOT, 32'h0, "SNAPSHOT when idle");
+    ring_expect(SNAPSHOT_CLEAR, 32'h0, "SNAPSHOT_CLEAR when idle");
     ring_expect(STATUS, 32'h1, "STATUS before the first snapshot");
     for (int k = 1; k < 14; k++) begin
       ring_expect(STATUS + 8'(k), 32'h0, "counter before the first snapshot");
     end
     ring_expect(ID, ID_VALUE, "ID");
-    addresses = '{8'h03, 8'h07, 8'h0A, 8'h0F, 8'h1E, 8'h20, 8'h3F, 8'h80, 8'hFF, 8'h11 + 8'h90, 8'h55, 8'hA0};
+    addresses = '{8'h03, 8'h07, 8'h0B, 8'h0F, 8'h1E, 8'h20, 8'h3F, 8'h80, 8'hFF, 8'h11 + 8'h90, 8'h55, 8'hA0};
     foreach (addresses[k]) begin
       ring_expect(8'(addresses[k]), 32'h0, "unknown address reads 0");
     end
@@ -1833,9 +2442,133 @@
     check_range(counter(FRAME_COUNT), 0, 0, "FRAME_COUNT cleared by core_rst_n");
     check_range(counter(BLANK_COUNT0 + 8'd1), 0, 0, "BLANK_COUNT1 cleared by core_rst_n");
 
+    // Pass 4 carries plain and clearing snapshots in mid-traffic, and pass 5 the byte that is let through
+    // around the take. Both end with a clearing snapshot once they have been released.
+    model_start(case_threshold);
+    values = '{32'h0, 32'h1, 32'h3, 32'hFFFFFFFF};
+    for (int step = 0; step < 18; step++) begin
+      logic [7:0]  first;
+      logic [7:0]  second;
+      logic [31:0] data;
+      bit          pair;
+      string       what;
+      first = SNAPSHOT;
+      second = SNAPSHOT_CLEAR;
+      data = $urandom;
+      pair = 1'b0;
+      case (step)
+        0, 1, 2, 3: begin
+          if (step == 0) begin
+            note("plain and clearing snapshots in mid-traffic");
+            begin_pass();
+            wait_symbol(4, 0, TRAINING + 3);
+          end
+          data = values[step];
+          what = $sformatf("plain snapshot written with 0x%08h", data);
+        end
+        4: begin
+          first = SNAPSHOT_CLEAR;
+          what = "first clearing snapshot";
+        end
+        5:       what = "plain snapshot after a clearing one";
+        6: begin
+          note("writes during a snapshot");
+          first = SNAPSHOT_CLEAR;
+          second = SNAPSHOT;
+          pair = 1'b1;
+          what = "clearing snapshot, then a plain write";
+        end
+        7, 9:    what = "plain snapshot after the pair";
+        8: begin
+          pair = 1'b1;
+          what = "plain snapshot, then a clearing write";
+        end
+        10: begin
+          first = SNAPSHOT_CLEAR;
+          pair = 1'b1;
+          what = "clearing snapshot, then a second clearing write";
+        end
+        11: begin
+          second = SNAPSHOT;
+          pair = 1'b1;
+          what = "plain snapshot, then a second plain write";
+        end
+        12, 13, 14, 15: begin
+          if (step == 12) begin
+            note("successive clearing snapshots");
+          end
+          #(real'($urandom_range(14_000, 6_000)));
+          first = SNAPSHOT_CLEAR;
+          what = $sformatf("interval %0d", step - 11);
+        end
+        16: begin
+          wait_pass_released(4);
+          model_passes_released = pass_total;
+          first = SNAPSHOT_CLEAR;
+          what = "clearing snapshot after pass 4";
+        end
+        default: begin
+          // Let single bytes through after the last sample of pass 5, so that the held bytes can't make
+          // a lane buffer drop a symbol. The bytes leave later than usual.
+          note("byte event in the take cycle of a clearing snapshot");
+          latency_bound = 10.0 * SYMBOL_SAMPLES * remote_period;
+          begin_pass();
+          for (int lane = 0; lane < 3; lane++) begin
+            wait_sample(lane, symbol_sample(5, 0, TRAINING + data_symbols, lane) - 1);
+          end
+          ready_hold = 1'b1;
+          foreach (taken[k]) begin
+            taken[k] = -1;
+          end
+          for (int k = -1; k < 9; k++) begin
+            take_cycle_step(k, k == -1, counts, offset);
+            if (offset >= -1 && offset < 9) begin
+              taken[offset + 1] = counts[0];
+            end
+          end
+          ready_hold = 1'b0;
+
+          // The synchronized request rises two or three core edges after the request, the bank is
+          // taken at the next edge, and the byte's event comes in the cycle after its transfer.
+          first_after = 99;
+          ordered = 1'b1;
+          for (int k = -1; k < 9; k++) begin
+            if (taken[k + 1] == 0 && first_after == 99) begin
+              first_after = k;
+            end
+            ordered = ordered && taken[k + 1] == (k < first_after ? 1 : 0);
+          end
+          check(ordered && (first_after == 2 || first_after == 3),
+                $sformatf("a byte counts after the take from core edge %0d from the request on, and in the take's interval before, expected from edge 2 or 3",
+                          first_after));
+          note($sformatf("a byte at core edge %0d from the request has its event in the take cycle", first_after));
+          wait_pass_released(5);
+          model_passes_released = pass_total;
+          first = SNAPSHOT_CLEAR;
+          what = "clearing snapshot after pass 5";
+        end
+      endcase
+      model_request(first, data, pair, second, what);
+      if (step >= 16) begin
+        check(model_cleared[12] == received_count - bytes_at_core_release,
+              $sformatf("clearing snapshots add up to %0d bytes, the link carried %0d", model_cleared[12],
+                        received_count - bytes_at_core_release));
+      end
+    end
+
+    // the clear flag after ring_rst_n
+    note("snapshot addresses after ring_rst_n");
+    pulse_ring_reset(RING_RESET_MIN, 1, SNAPSHOT_CLEAR, $urandom, reply);
+    ring_expect(SNAPSHOT, 32'h0, "SNAPSHOT after ring_rst_n");
+    ring_expect(SNAPSHOT_CLEAR, 32'h0, "SNAPSHOT_CLEAR after ring_rst_n");
+    ring_expect(ID, ID_VALUE, "ID after ring_rst_n");
+    wait_copy(RECOVERY_TIMEOUT, "copy after ring_rst_n");
+
     require_frame(0, 0);
     require_frame(1, 0);
     require_frame(3, 0);
+    require_frame(4, 0);
+    require_frame(5, 0);
     match_bytes();
   endtask
 
@@ -2176,6 +2909,7 @@
     real act_time;
     real deadline;
     int  first_hit;
+    real offsets [26];
     start_run("blanking", 150.0, 0, 0);
     watchdog_ns = 3.0e6;
     ring_write(BLANK_THRESHOLD, 32'(case_threshold));
@@ -2239,6 +2973,37 @@
         take_snapshot($sformatf("snapshot after a reset %0d ring cycles into a snapshot", step));
       end
     end
+
+    // clearing snapshot: each reset alone before, in the first cycle after and during the request
+    note("resets across a clearing snapshot");
+    fork
+      pulse_lane_reset(0, RX_RESET_MIN);
+      pulse_lane_reset(1, RX_RESET_MIN);
+      pulse_lane_reset(2, RX_RESET_MIN);
+    join
+    #(1000.0);
+    ring_write(SNAPSHOT_CLEAR, $urandom);
+    wait_snapshot(SNAPSHOT_CLEAR, 10_000.0, value);
+    check_value(value, 32'h2, "clearing snapshot before the trials completes");
+    for (int lane = 0; lane < 3; lane++) begin
+      ring_read(ALIGN_COUNT0 + 8'(lane), value);
+      trial_bank[lane] = int'(value[15:0]);
+      trial_count[lane] = 0;
+    end
+
+    // The ring offsets run from data word 1 of the write to the end of the handshake. Over the first
+    // 40 ns, where the outcome depends on how many core edges have taken the request, they step by half
+    // a core cycle.
+    offsets = '{-150.0, 0.5, 7.0, 13.5, 20.0, 26.5, 33.0, 39.5, 50.0, 63.0, 75.5, 88.0, 150.0, 250.0, 350.0, 450.0,
+                600.0, -250.0, -100.0, 20.0, 70.0, 150.0, 300.0, 500.0, 1200.0, 2000.0};
+    for (int trial = 0; trial < 27; trial++) begin
+      int  kind;
+      real offset;
+      kind = trial == 0 ? 2 : trial <= 17 ? 0 : 1;
+      offset = offsets[trial == 0 ? 0 : trial - 1];
+      offset = offset + real'($urandom_range(offset > 0.0 && offset < 40.0 ? 3_000 : 9_000, 0)) / 1000.0;
+      clearing_reset_trial(kind, offset, trial);
+    end
     ring_write(BLANK_THRESHOLD, 32'(case_threshold));
     ring_write(COMMIT, 32'h0);
     wait_copy(5_000.0, "threshold commit");
@@ -2307,6 +3072,11 @@
     ready_low_from = 0.0;
     ready_low_until = 0.0;
     ready_random_until = 0.0;
+    ready_hold = 1'b0;
+    core_edges = 0;
+    core_edge_time = 0.0;
+    ready_pulse_edge = -1;
+    ready_pulse_time = 0.0;
     watchdog_ns = 3.0e6;
     playback_time = 0.0;
     model_defaults();
