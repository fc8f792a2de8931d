// Viterbi decoder unit testbench

`timescale 1ns/1ps

module viterbi_tb;

  localparam int  MAX_ENTRIES     = 1 << 17;
  localparam int  MAX_BYTES       = 1 << 14;
  localparam int  MAX_READS       = 1 << 18;
  localparam int  SYMBOL_STEPS    = 576;
  localparam int  MAX_SYMBOLS     = MAX_ENTRIES / SYMBOL_STEPS;
  localparam real PERIOD          = 13.333;

  logic       clk;
  logic       rst_n;
  logic       step_valid;
  logic [3:0] step_soft0;
  logic [3:0] step_soft1;
  logic       step_ready;
  logic       frame_end;
  logic       frame_abort;
  logic       frame_end_ready;
  logic       byte_in_valid;
  logic [7:0] byte_in_data;
  logic       byte_in_ready;
  logic       frame_event;

  viterbi dut (
    .clk            (clk),
    .root_clk       (clk),
    .run            (1'b1),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .step_valid     (step_valid),
    .step_soft0     (step_soft0),
    .step_soft1     (step_soft1),
    .step_ready     (step_ready),
    .frame_end      (frame_end),
    .frame_abort    (frame_abort),
    .frame_end_ready(frame_end_ready),
    .byte_in_valid  (byte_in_valid),
    .byte_in_data   (byte_in_data),
    .byte_in_ready  (byte_in_ready),
    .frame_event    (frame_event)
  );

  // Each entry holds a frame end in bit 9, its abort flag in bit 8, soft1 in bits 7:4 and soft0 in 3:0.
  logic [9:0] stimulus [MAX_ENTRIES];
  logic [7:0] expected [MAX_BYTES];

  // Each planned read holds the frame number in bits 31:20 and the step of that frame in bits 19:0.
  logic [31:0] read_plan [MAX_READS];
  logic [31:0] shadow [256];

  string name;
  string stimulus_file;
  string expected_file;
  string reads_file;
  int    entries;
  int    expected_bytes;
  int    expected_events;
  int    planned_reads;
  int    gap_percent;
  int    stall_percent;
  int    pace;
  int    timeout;
  int    seed;
  logic  measure;

  int    cycle;
  int    start_cycle;
  int    entry;
  int    steps_taken;
  int    received;
  int    mismatches;
  int    events;
  int    errors;
  int    reads;
  int    read_errors;
  int    frames_ended;
  int    frame_writes;
  int    stall_cycles;
  int    last_step_cycle;
  int    last_byte_cycle;
  int    late_symbols;
  int    slack;
  int    symbol_cycle [MAX_SYMBOLS];
  logic  offered;
  logic  held_valid;
  logic [7:0] held_data;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // read the case
  initial begin
    if (!$value$plusargs("name=%s", name)) name = "case";
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus file given");
    if (!$value$plusargs("expected=%s", expected_file)) $fatal(1, "no +expected file given");
    if (!$value$plusargs("entries=%d", entries)) $fatal(1, "no +entries count given");
    if (!$value$plusargs("bytes=%d", expected_bytes)) $fatal(1, "no +bytes count given");
    if (!$value$plusargs("events=%d", expected_events)) $fatal(1, "no +events count given");
    if (!$value$plusargs("reads=%s", reads_file)) $fatal(1, "no +reads file given");
    if (!$value$plusargs("read_count=%d", planned_reads)) $fatal(1, "no +read_count given");
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("pace=%d", pace)) pace = 0;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    measure = $test$plusargs("measure");
    if (entries > MAX_ENTRIES || expected_bytes > MAX_BYTES || planned_reads > MAX_READS) begin
      $fatal(1, "case too large for the testbench");
    end
    $readmemh(stimulus_file, stimulus, 0, entries - 1);
    if (expected_bytes > 0) $readmemh(expected_file, expected, 0, expected_bytes - 1);
    if (planned_reads > 0) $readmemh(reads_file, read_plan, 0, planned_reads - 1);
    for (int address = 0; address < 256; address++) shadow[address] = '1;
    void'($urandom(seed));
    $display("%s: %0d entries, %0d bytes, %0d frame events expected, gap %0d%%, stall %0d%%, pace %0d",
             name, entries, expected_bytes, expected_events, gap_percent, stall_percent, pace);
  end

  // reset
  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // Present entries in order, with random gaps, and hold each one until it is taken.
  function automatic logic may_offer(int index, int step);
    if ($urandom_range(99) < gap_percent) return 1'b0;
    if (pace == 0 || stimulus[index][9]) return 1'b1;
    return cycle >= start_cycle + (step / SYMBOL_STEPS) * pace;
  endfunction

  always @(posedge clk) begin
    int step;
    int deadline;
    if (!rst_n) begin
      cycle       <= 0;
      start_cycle <= 1;
      entry       <= 0;
      steps_taken <= 0;
      late_symbols <= 0;
      slack       <= pace;
      offered     <= 1'b0;
      step_valid  <= 1'b0;
      step_soft0  <= '0;
      step_soft1  <= '0;
      frame_end   <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      step = steps_taken;

      if ((step_valid && step_ready) || (frame_end && frame_end_ready)) begin
        if (step_valid) begin
          if (step % SYMBOL_STEPS == 0) begin
            symbol_cycle[step / SYMBOL_STEPS] <= cycle;
          end
          if (pace != 0 && step % SYMBOL_STEPS == SYMBOL_STEPS - 1) begin
            deadline = start_cycle + (step / SYMBOL_STEPS + 1) * pace;
            if (cycle > deadline) late_symbols <= late_symbols + 1;
            if (deadline - cycle < slack) slack <= deadline - cycle;
          end
          step            = step + 1;
          last_step_cycle <= cycle;
        end
        entry       = entry + 1;
        offered     = 1'b0;
        step_valid  <= 1'b0;
        frame_end   <= 1'b0;
        frame_abort <= 1'b0;
      end
      steps_taken <= step;

      if (!offered && entry < entries && may_offer(entry, step)) begin
        offered     = 1'b1;
        step_valid  <= ~stimulus[entry][9];
        frame_end   <= stimulus[entry][9];
        frame_abort <= stimulus[entry][9] & stimulus[entry][8];
        step_soft0  <= stimulus[entry][3:0];
        step_soft1  <= stimulus[entry][7:4];
      end
    end
  end

  // byte sink with random stalls
  always @(posedge clk) begin
    if (!rst_n) begin
      byte_in_ready <= 1'b0;
    end else begin
      byte_in_ready <= $urandom_range(99) >= stall_percent;
    end
  end

  // check every byte, the output handshake and the survivor ports
  always @(posedge clk) begin
    if (!rst_n) begin
      received     <= 0;
      mismatches   <= 0;
      events       <= 0;
      errors       <= 0;
      stall_cycles <= 0;
      held_valid   <= 1'b0;
    end else begin
      if (byte_in_valid && byte_in_ready) begin
        if (received >= expected_bytes) begin
          if (errors < 5) $display("%s: ERROR extra byte %02h at cycle %0d", name, byte_in_data, cycle);
          errors <= errors + 1;
        end else if (byte_in_data !== expected[received]) begin
          if (mismatches < 5) begin
            $display("%s: ERROR byte %0d is %02h, expected %02h", name, received, byte_in_data, expected[received]);
          end
          mismatches <= mismatches + 1;
        end
        received        <= received + 1;
        last_byte_cycle <= cycle;
      end

      if (held_valid && (!byte_in_valid || byte_in_data !== held_data)) begin
        $display("%s: ERROR byte %02h withdrawn or changed before it was taken at cycle %0d", name, held_data, cycle);
        errors <= errors + 1;
      end
      held_valid <= byte_in_valid & ~byte_in_ready;
      held_data  <= byte_in_data;

      if (frame_event) begin
        events <= events + 1;
        $display("%s: frame event %0d at cycle %0d, %0d bytes so far", name, events + 1, cycle, received);
      end

      if (step_valid && !step_ready) begin
        stall_cycles <= stall_cycles + 1;
      end

      if (dut.decision_valid && dut.read_enable && dut.write_address == dut.read_address) begin
        $display("%s: ERROR survivor read and write of address %0d in cycle %0d", name, dut.read_address, cycle);
        errors <= errors + 1;
      end
    end
  end

  // Follow every survivor read against the planned schedule, and against what the address holds.
  always @(posedge clk) begin
    if (!rst_n) begin
      reads        <= 0;
      read_errors  <= 0;
      frames_ended <= 0;
      frame_writes <= 0;
    end else begin
      if (dut.read_enable) begin
        if (reads >= planned_reads) begin
          if (read_errors < 5) $display("%s: ERROR unplanned survivor read at cycle %0d", name, cycle);
          read_errors <= read_errors + 1;
        end else if (dut.read_address != read_plan[reads][7:0] || shadow[dut.read_address] != read_plan[reads]) begin
          if (read_errors < 5) begin
            $display("%s: ERROR read %0d of address %0d holding %08h, planned step %08h, at cycle %0d",
                     name, reads, dut.read_address, shadow[dut.read_address], read_plan[reads], cycle);
          end
          read_errors <= read_errors + 1;
        end
        reads <= reads + 1;
      end

      if (dut.decision_valid) begin
        shadow[dut.write_address] <= {frames_ended[11:0], 20'(frame_writes)};
      end
      if (frame_end && frame_end_ready) begin
        frames_ended <= frames_ended + 1;
        frame_writes <= 0;
      end else begin
        frame_writes <= frame_writes + (dut.decision_valid ? 1 : 0);
      end
    end
  end

  // finish once every entry is taken and every byte has left, or at the timeout
  initial begin
    int idle;
    int symbols;
    real per_symbol;
    idle = 0;
    @(posedge rst_n);
    while (idle < 400 && cycle < timeout) begin
      @(posedge clk);
      idle = (entry == entries && received >= expected_bytes) ? idle + 1 : 0;
      if (cycle % 20000 == 0 && cycle > 0) begin
        $display("%s: cycle %0d, %0d of %0d entries taken, %0d bytes", name, cycle, entry, entries, received);
      end
    end

    symbols = steps_taken / SYMBOL_STEPS;
    $display("%s: %0d steps taken in %0d cycles, %0d cycles with step_ready low, %0d bytes, %0d frame events",
             name, steps_taken, last_step_cycle - start_cycle, stall_cycles, received, events);
    if (measure && symbols >= 4) begin
      per_symbol = real'(symbol_cycle[symbols - 1] - symbol_cycle[1]) / real'(symbols - 2);
      $display("FIGURE %s cycles_per_symbol %0.1f", name, per_symbol);
      $display("FIGURE %s last_byte_cycles %0d", name, last_byte_cycle - last_step_cycle);
    end
    if (pace != 0) begin
      $display("FIGURE %s slack_cycles %0d", name, slack);
    end

    if (cycle >= timeout) $display("%s: ERROR timeout at cycle %0d with %0d of %0d entries taken", name, cycle, entry, entries);
    if (received != expected_bytes) $display("%s: ERROR %0d bytes received, %0d expected", name, received, expected_bytes);
    if (events != expected_events) $display("%s: ERROR %0d frame events, %0d expected", name, events, expected_events);
    if (late_symbols != 0) $display("%s: ERROR %0d symbols were not taken within their %0d cycles", name, late_symbols, pace);
    if (mismatches != 0) $display("%s: ERROR %0d bytes differ from the model", name, mismatches);
    if (reads != planned_reads) $display("%s: ERROR %0d survivor reads, %0d planned", name, reads, planned_reads);
    if (read_errors != 0) $display("%s: ERROR %0d survivor reads off the plan", name, read_errors);

    if (cycle < timeout && received == expected_bytes && events == expected_events && late_symbols == 0 &&
        mismatches == 0 && errors == 0 && reads == planned_reads && read_errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
    end
    $finish;
  end

endmodule
