// SRAM wrapper testbench

`timescale 1ns/1ps

module sram_tb #(
  parameter int WORDS = 512,
  parameter bit HOLD_IDLE_INPUTS = 1'b1
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int CAPACITY = 16384;
  localparam int RESET_CYCLES = 3;
  localparam int SHOWN_ERRORS = 10;
  localparam int STREAM_LAG = 125;

  // clocks, reset and modes
  logic root_clk = 1'b0;
  logic run = 1'b1;
  logic scan_en = 1'b0;
  logic rst_n;
  logic clk;

  always #6.667 root_clk = ~root_clk;

  clock_gate u_unit_gate (
    .clk        (root_clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (clk)
  );

  // unit side of the wrapper
  logic                    write_enable = 1'b0;
  logic [3:0]              write_mask = '0;
  logic [ADDRESS_BITS-1:0] write_address = '0;
  logic [31:0]             write_data = '0;
  logic                    read_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] read_address = '0;
  logic [31:0]             read_data;

  if (WORDS == 512) begin : g_wrapper
    sram_512x32 dut (
      .clk          (clk),
      .root_clk     (root_clk),
      .run          (run),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable),
      .write_mask   (write_mask),
      .write_address(write_address),
      .write_data   (write_data),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data)
    );
  end else begin : g_wrapper
    sram_256x32 #(
      .HOLD_IDLE_INPUTS(HOLD_IDLE_INPUTS)
    ) dut (
      .clk          (clk),
      .root_clk     (root_clk),
      .run          (run),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable),
      .write_mask   (write_mask),
      .write_address(write_address),
      .write_data   (write_data),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (read_data)
    );
  end

  // request plan, one entry per cycle of the unit clock
  logic                    plan_write [0:CAPACITY-1];
  logic [3:0]              plan_mask [0:CAPACITY-1];
  logic [ADDRESS_BITS-1:0] plan_write_address [0:CAPACITY-1];
  logic [31:0]             plan_data [0:CAPACITY-1];
  logic                    plan_read [0:CAPACITY-1];
  logic [ADDRESS_BITS-1:0] plan_read_address [0:CAPACITY-1];
  logic                    plan_scan [0:CAPACITY-1];
  int                      plan_stop [0:CAPACITY-1];
  int                      planned = 0;
  int                      seed = 1;
  int                      first_seed;

  function automatic int below(input int limit);
    below = ($random(seed) & 32'h7fffffff) % limit;
  endfunction

  function automatic logic [31:0] random_word();
    random_word = $random(seed);
  endfunction

  function automatic int random_address();
    random_address = below(WORDS);
  endfunction

  task automatic add_cycle(input logic write, input logic [3:0] mask, input int write_to,
                           input logic [31:0] data, input logic read, input int read_from);
    if (planned >= CAPACITY - 16) begin
      $fatal(1, "the plan holds at most %0d cycles", CAPACITY - 16);
    end
    if (write && read && write_to == read_from) begin
      $fatal(1, "cycle %0d would read and write address %0d together", planned, write_to);
    end
    plan_write[planned]         = write;
    plan_mask[planned]          = mask;
    plan_write_address[planned] = write_to[ADDRESS_BITS-1:0];
    plan_data[planned]          = data;
    plan_read[planned]          = read;
    plan_read_address[planned]  = read_from[ADDRESS_BITS-1:0];

    // fill an idle port with noise, which the wrapper must never use
    if (!write) begin
      plan_mask[planned]          = 4'(below(16));
      plan_write_address[planned] = ADDRESS_BITS'(random_address());
      plan_data[planned]          = random_word();
    end
    if (!read) begin
      plan_read_address[planned] = ADDRESS_BITS'(random_address());
    end
    planned++;
  endtask

  task automatic add_write(input int address, input logic [31:0] data, input logic [3:0] mask);
    add_cycle(1'b1, mask, address, data, 1'b0, 0);
  endtask

  task automatic add_read(input int address);
    add_cycle(1'b0, 4'h0, 0, 32'h0, 1'b1, address);
  endtask

  task automatic add_idle(input int count);
    repeat (count) add_cycle(1'b0, 4'h0, 0, 32'h0, 1'b0, 0);
  endtask

  // Offset 1 stops the cycle after the last request added, offset 0 the request's own cycle.
  task automatic add_stop(input int offset, input int length);
    plan_stop[planned - 1 + offset] = length;
  endtask

  task automatic add_scan(input int length);
    for (int index = 0; index < length; index++) begin
      plan_scan[planned + index] = 1'b1;
    end
  endtask

  task automatic add_random(input int count, input int hot_addresses);
    logic write;
    logic read;
    int   write_to;
    int   read_from;
    for (int index = 0; index < count; index++) begin
      write     = below(2);
      read      = below(2);
      write_to  = below(4) == 0 ? random_address() : below(hot_addresses);
      read_from = below(4) == 0 ? random_address() : below(hot_addresses);
      if (write && read && write_to == read_from) begin
        read_from = (read_from + 1) % WORDS;
      end
      if (below(300) == 0) begin
        add_scan(1 + below(6));
      end
      add_cycle(write, 4'(below(16)), write_to, random_word(), read, read_from);
    end
  endtask

  function automatic logic plan_write_at(input int cycle_index);
    plan_write_at = cycle_index >= 0 && cycle_index < planned && plan_write[cycle_index];
  endfunction

  function automatic logic plan_read_at(input int cycle_index);
    plan_read_at = cycle_index >= 0 && cycle_index < planned && plan_read[cycle_index];
  endfunction

  function automatic logic scan_at(input int cycle_index);
    scan_at = cycle_index >= 0 && cycle_index < planned && plan_scan[cycle_index];
  endfunction

  function automatic logic request_at(input int cycle_index);
    request_at = plan_write_at(cycle_index) || plan_read_at(cycle_index);
  endfunction

  // The driver acts as a unit would. Its requests change only after an edge of the unit clock,
  // and the run enable changes after an edge of the root clock, like the register that holds it.
  int   cycle = -1;
  int   root_cycle = 0;
  int   stop_left = 0;
  logic gated_edge = 1'b0;

  always @(posedge root_clk) begin
    gated_edge = run || scan_en;
    root_cycle++;
    #1;
    if (gated_edge) begin
      cycle++;
      drive(cycle);
      stop_left = (cycle < planned && !plan_scan[cycle]) ? plan_stop[cycle] : 0;
    end
    run = stop_left == 0;
    if (stop_left > 0) begin
      stop_left--;
    end
  end

  task automatic drive(input int cycle_index);
    if (cycle_index < planned) begin
      write_enable  = plan_write[cycle_index];
      write_mask    = plan_mask[cycle_index];
      write_address = plan_write_address[cycle_index];
      write_data    = plan_data[cycle_index];
      read_enable   = plan_read[cycle_index];
      read_address  = plan_read_address[cycle_index];
      scan_en       = plan_scan[cycle_index];
    end else begin
      write_enable = 1'b0;
      read_enable  = 1'b0;
      scan_en      = 1'b0;
    end
  endtask

  // edges in the current root cycle
  int clock_edges = 0;
  int write_port_edges = 0;
  int read_port_edges = 0;
  int write_input_edges = 0;
  int read_input_edges = 0;

  always @(posedge clk) clock_edges++;
  always @(posedge g_wrapper.dut.u_macro.clk0) write_port_edges++;
  always @(posedge g_wrapper.dut.u_macro.clk1) read_port_edges++;
  always @(posedge g_wrapper.dut.write_input_clk) write_input_edges++;
  always @(posedge g_wrapper.dut.read_input_clk) read_input_edges++;

  // reference model and results
  logic [31:0] memory [0:WORDS-1];
  logic [31:0] read_value [0:CAPACITY-1];
  logic        read_known [0:CAPACITY-1];
  logic [31:0] expected_data = '0;
  logic        expected_known = 1'b0;
  int          errors = 0;
  int          writes_taken = 0;
  int          reads_taken = 0;
  int          masked_writes = 0;
  int          writes_killed = 0;
  int          reads_killed = 0;
  int          reads_after_write_next = 0;
  int          reads_after_write_second = 0;
  int          stopped_root_cycles = 0;
  int          scan_cycles_held = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR cycle %0d, root cycle %0d: %s", cycle, root_cycle, message);
    end
  endtask

  // A request of cycle r reaches the chip select pins in cycle r + 1, so scan_en in that cycle
  // decides whether the macro takes it at the edge that starts cycle r + 2.
  function automatic logic write_taken(input int request_cycle);
    write_taken = plan_write_at(request_cycle) && !scan_at(request_cycle + 1);
  endfunction

  function automatic logic read_taken(input int request_cycle);
    read_taken = plan_read_at(request_cycle) && !scan_at(request_cycle + 1);
  endfunction

  // Reads see the writes of earlier cycles only, so the read goes first.
  task automatic take_request(input int request_cycle);
    int address;
    if (request_cycle < 0) begin
      return;
    end
    if (plan_read_at(request_cycle)) begin
      address = plan_read_address[request_cycle];
      read_value[request_cycle] = memory[address];
      read_known[request_cycle] = read_taken(request_cycle);
      if (read_taken(request_cycle)) begin
        reads_taken++;
        if (write_taken(request_cycle - 1) && plan_write_address[request_cycle - 1] == address) begin
          reads_after_write_next++;
        end
        if (write_taken(request_cycle - 2) && plan_write_address[request_cycle - 2] == address) begin
          reads_after_write_second++;
        end
      end else begin
        reads_killed++;
      end
    end
    if (write_taken(request_cycle)) begin
      address = plan_write_address[request_cycle];
      for (int lane = 0; lane < 4; lane++) begin
        if (plan_mask[request_cycle][lane]) begin
          memory[address][8*lane +: 8] = plan_data[request_cycle][8*lane +: 8];
        end
      end
      writes_taken++;
      if (plan_mask[request_cycle] != 4'hf && plan_mask[request_cycle] != 4'h0) begin
        masked_writes++;
      end
    end else if (plan_write_at(request_cycle)) begin
      writes_killed++;
    end
  endtask

  task automatic check_port(input string name, input int edges, input logic select_n,
                            input logic access, input logic idle_allowed);
    if (edges > 1) begin
      error($sformatf("%s rose %0d times in one root cycle", name, edges));
    end else if (edges == 1 && select_n !== 1'b0 && !idle_allowed) begin
      error($sformatf("%s rose with its chip select inactive (%b)", name, select_n));
    end
    if (access != (edges == 1 && select_n === 1'b0)) begin
      error($sformatf("%s rose %0d times with its select active, expected %0d", name,
                      edges == 1 && select_n === 1'b0, access));
    end
  endtask

  task automatic check_inputs(input string name, input int edges, input logic expected);
    if (edges != expected) begin
      error($sformatf("%s input clock rose %0d times, expected %0d", name, edges, expected));
    end
  endtask

  // Check at the falling root edge, after every register and gate has settled.
  always @(negedge root_clk) begin
    if (clock_edges != gated_edge) begin
      error($sformatf("unit clock rose %0d times, expected %0d", clock_edges, gated_edge));
    end
    if (!gated_edge) begin
      stopped_root_cycles++;
    end

    if (gated_edge) begin
      take_request(cycle - 2);
      if (plan_read_at(cycle - 3)) begin
        expected_data  = read_value[cycle - 3];
        expected_known = read_known[cycle - 3];
      end
    end

    check_port("clk0", write_port_edges, g_wrapper.dut.u_macro.csb0_reg,
               gated_edge && write_taken(cycle - 2), gated_edge && scan_at(cycle - 1));
    check_port("clk1", read_port_edges, g_wrapper.dut.u_macro.csb1_reg,
               gated_edge && read_taken(cycle - 2), gated_edge && scan_at(cycle - 1));

    if (HOLD_IDLE_INPUTS) begin
      check_inputs("write", write_input_edges, gated_edge && (plan_write_at(cycle - 1) || scan_at(cycle - 1)));
      check_inputs("read", read_input_edges, gated_edge && (plan_read_at(cycle - 1) || scan_at(cycle - 1)));
    end else begin
      check_inputs("write", write_input_edges, gated_edge);
      check_inputs("read", read_input_edges, gated_edge);
    end

    if (scan_en) begin
      if (g_wrapper.dut.u_macro.csb0 !== 1'b1 || g_wrapper.dut.u_macro.csb1 !== 1'b1) begin
        error($sformatf("chip selects %b %b during scan_en", g_wrapper.dut.u_macro.csb0,
                        g_wrapper.dut.u_macro.csb1));
      end
      if (expected_known) begin
        scan_cycles_held++;
      end
    end

    if (expected_known && read_data !== expected_data) begin
      error($sformatf("read_data %h, expected %h", read_data, expected_data));
    end

    clock_edges       = 0;
    write_port_edges  = 0;
    read_port_edges   = 0;
    write_input_edges = 0;
    read_input_edges  = 0;
  end

  function automatic int count_stops(input logic in_burst);
    int stops = 0;
    for (int index = 1; index < planned - 1; index++) begin
      if (plan_stop[index] > 0 && !plan_scan[index] && request_at(index - 1) &&
          (!in_burst || (request_at(index) && request_at(index + 1)))) begin
        stops++;
      end
    end
    count_stops = stops;
  endfunction

  task automatic require(input string name, input int count);
    if (count == 0) begin
      error($sformatf("coverage: no %s", name));
    end
  endtask

  // plan, run and report
  int address;
  int other;
  int scan_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    for (int index = 0; index < CAPACITY; index++) begin
      plan_write[index] = 1'b0;
      plan_read[index]  = 1'b0;
      plan_scan[index]  = 1'b0;
      plan_stop[index]  = 0;
    end
    for (int index = 0; index < WORDS; index++) begin
      memory[index] = 'x;
    end

    // reset
    add_idle(RESET_CYCLES + 3);

    // fill every word, back to back
    for (int index = 0; index < WORDS; index++) begin
      add_write(index, random_word(), 4'hf);
    end
    add_idle(4);

    // isolated writes and reads, stopped in each of the three cycles that follow
    for (int offset = 0; offset <= 3; offset++) begin
      address = random_address();
      add_write(address, random_word(), 4'(1 + below(15)));
      add_stop(offset, 1 + below(4));
      add_idle(5);
      add_read(address);
      add_stop(offset, 1 + below(4));
      add_idle(5);
    end

    // back-to-back writes to different addresses, then back-to-back reads
    address = random_address();
    for (int index = 0; index < 8; index++) begin
      add_write((address + index) % WORDS, random_word(), 4'(below(16)));
    end
    for (int index = 0; index < 8; index++) begin
      add_read((address + index) % WORDS);
    end
    add_idle(4);

    // write, then read one and two cycles later
    for (int gap = 0; gap <= 1; gap++) begin
      address = random_address();
      add_write(address, random_word(), 4'hf);
      add_idle(gap);
      add_read(address);
      add_idle(4);
      add_write(address, random_word(), 4'(1 + below(15)));
      add_stop(1, 2);
      add_idle(gap);
      add_read(address);
      add_idle(4);
    end

    // two writes to one address, and a read just ahead of a write
    address = random_address();
    add_write(address, random_word(), 4'hf);
    add_write(address, random_word(), 4'hf);
    add_read(address);
    add_write(address, random_word(), 4'hf);
    add_read(address);
    add_idle(4);

    // bursts, stopped in the middle
    address = random_address();
    for (int index = 0; index < 32; index++) begin
      add_write((address + index) % WORDS, random_word(), 4'(below(16)));
      if (index == 12) begin
        add_stop(1, 3);
      end
    end
    for (int index = 0; index < 32; index++) begin
      add_read((address + index) % WORDS);
      if (index == 20) begin
        add_stop(1, 2);
      end
    end
    for (int index = 0; index < 32; index++) begin
      add_cycle(1'b1, 4'hf, (address + 32 + index) % WORDS, random_word(), 1'b1, (address + index) % WORDS);
      if (index % 9 == 4) begin
        add_stop(1, 1 + below(3));
      end
    end
    add_idle(4);

    // Use both ports in every cycle, as the FFT's 128-word delay line does with its read
    // trailing the write by 125 words.
    for (int index = 0; index < 300; index++) begin
      add_cycle(1'b1, 4'hf, index % WORDS, random_word(), 1'b1,
                ((index - STREAM_LAG) % WORDS + WORDS) % WORDS);
    end
    add_idle(4);

    // Hold read data through a scan window without requests. Every port is clocked then, so a
    // read data register that loads without a read picks up the macro's undefined output.
    add_read(random_address());
    add_idle(4);
    add_scan(6);
    add_idle(6);
    add_idle(4);

    // Write two words, then scan over writes to them. The write just before the window reaches the
    // pins with scan_en high and is lost, and the one in the window's last cycle reaches them after.
    address = random_address();
    other = (address + 1) % WORDS;
    add_write(address, random_word(), 4'hf);
    add_write(other, random_word(), 4'hf);
    add_read(random_address());
    add_idle(3);
    add_read((address + 2) % WORDS);
    add_write(address, random_word(), 4'hf);
    scan_start = planned;
    add_scan(6);
    for (int index = 0; index < 5; index++) begin
      add_cycle(1'b1, 4'(below(16)), index % 2 ? other : address, random_word(), 1'b1,
                (address + 8 + below(WORDS - 16)) % WORDS);
    end
    add_write((address + 3) % WORDS, random_word(), 4'hf);
    add_idle(2);
    add_read(address);
    add_read(other);
    add_read((address + 3) % WORDS);
    add_idle(4);

    // random traffic on a few hot addresses and across the array
    add_random(3000, 8);
    add_idle(8);

    // random stops, never in shift
    for (int index = RESET_CYCLES + 3; index < planned; index++) begin
      if (plan_stop[index] == 0 && !plan_scan[index] && below(12) == 0) begin
        plan_stop[index] = 1 + below(5);
      end
    end

    $display("plan of %0d cycles for sram_%0dx32, HOLD_IDLE_INPUTS %0d, seed %0d, scan window at %0d",
             planned, WORDS, HOLD_IDLE_INPUTS, first_seed, scan_start);

    rst_n = 1'b0;
    wait (cycle == RESET_CYCLES);
    #2 rst_n = 1'b1;

    wait (cycle == planned);
    @(negedge root_clk);
    @(posedge root_clk);

    require("masked write", masked_writes);
    require("read one cycle after a write of its address", reads_after_write_next);
    require("read two cycles after a write of its address", reads_after_write_second);
    require("write lost to scan_en", writes_killed);
    require("read lost to scan_en", reads_killed);
    require("read data held through scan_en", scan_cycles_held);
    require("stop after a request", count_stops(1'b0));
    require("stop inside a burst", count_stops(1'b1));
    $display("%0d cycles in %0d root cycles (%0d stopped), %0d writes (%0d masked), %0d reads",
             cycle, root_cycle, stopped_root_cycles, writes_taken, masked_writes, reads_taken);
    $display("%0d and %0d reads one and two cycles after a write of their address, %0d stops after a request, %0d inside bursts",
             reads_after_write_next, reads_after_write_second, count_stops(1'b0), count_stops(1'b1));
    $display("%0d writes and %0d reads lost to scan_en, read data held for %0d root cycles of scan_en",
             writes_killed, reads_killed, scan_cycles_held);
    $display("RESULT sram_tb %s, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
