Lohja-DEMOD verification
========================

The top-level testbench (``lohja_demod_tb`` in ``tb/lohja_demod_tb.sv``) drives ``lohja_demod`` only at
its ports, as its neighbours on the chip would, and judges every run by itself. The three lanes carry
cases written by the reference model, the MAC side takes bytes on the byte link, and a ring driver reads
and writes the registers. What the bench expects comes from the specification (Lohja-DEMOD
specification) and the interface document (Lohja-DEMOD interface), never from the RTL. A short
four-state simulation in Icarus checks separately that no control output is unknown after reset.

Running the bench
-----------------

You run every bench run from any folder of the checkout with::

    tests/bench/run.sh

The script builds the bench with Verilator (``--binary --timing``) in ``build/tb/``, and runs it from the
repository root once for each entry of the list below, with ``+period_ns=13.333`` added last, as the
sign-off command does. It copies the two OpenRAM macro models from the PDK with ``VERBOSE`` set to 0 and
writes simple models of ``sky130_fd_sc_hd__sdlclkp_4`` and ``sky130_fd_sc_hd__mux2_4``. The sign-off
command makes its own cell models from Liberty. You can give one or more plusargs entries to make only
those runs, and ``RTL=folder`` builds another copy of the RTL::

    tests/bench/run.sh "+test=ring +seed=1"
    RTL=build/tb/my_rtl tests/bench/run.sh "+test=markers"

The build takes two to four minutes, depending on the machine's load, and on the main line's RTL the
twelve runs together took 24.4 s of simulation. Each run prints its steps as it goes and ends with a
line such as ``96 passed, 0 failed``, followed by ``BENCH PASS`` or ``BENCH FAIL``. A run fails on any
failed check, on a fault seen by a monitor, or on its watchdog. Its log is ``build/tb/run_NAME.log``.

.. list-table::
   :header-rows: 1

   * - plusargs
     - case
     - remote clock against ``core_clk``
   * - ``+test=workload``
     - workload, two passes
     - 150 ppm fast
   * - ``+test=handoff``
     - handoff
     - 150 ppm fast
   * - ``+test=slow``
     - noisy
     - 150 ppm slow
   * - ``+test=blanking``
     - blanking
     - 150 ppm fast
   * - ``+test=markers``
     - markers
     - 150 ppm fast
   * - ``+test=backpressure +seed=1``
     - resets, two passes
     - 150 ppm fast
   * - ``+test=ring +seed=1``
     - blanking, four passes
     - 150 ppm fast
   * - ``+test=reset_lanes +seed=1``
     - resets, three passes
     - 150 ppm fast
   * - ``+test=reset_core +seed=2``
     - resets
     - 150 ppm fast
   * - ``+test=reset_ring +seed=3``
     - resets
     - 150 ppm fast
   * - ``+test=reset_min +seed=4``
     - resets, six passes
     - 150 ppm slow
   * - ``+test=reset_sweep +seed=5``
     - blanking, four passes
     - 150 ppm fast

Every remote clock offset is taken against ``core_clk`` as run, not against 75 MHz. With
``+period_ns=13.333`` the core clock itself runs 25 ppm fast, and a remote clock 150 ppm fast then runs
175 ppm above the nominal 20 MHz.

The seed sets ``$urandom`` and so chooses the moments of the resets and holds, the lane phases and the
ring idle words. The bench reads its cases with ``$readmemh`` and writes no files.

Stimulus
--------

The cases in ``tests/cases/`` are written by ``python3 -m model.make_cases``. Each holds one 21-bit lane
word per line for each lane, the payload bytes, and an ``info.hex`` with the sizes, the lane skews, the
blanking threshold and the places of the damaged markers. The bench checks on loading that the files
are complete, that the sizes agree, and that the markers follow the frame format except where the
markers case damages them and where the run names a short training marker.

The ``noisy`` case is sent at 6.5 dB, where the decoder gets 511 of its 2,160 bytes wrong. Its expected
stream is therefore not the payload but ``decoded.hex``, the bytes that the bit-accurate model chain
(``python3 -m model.receiver --bit-accurate``) decodes, errors included. Because any change to a soft
value at this SNR can move a decoded byte, the case checks the FFT, the equalizer and the decoder
exactly, which the 30 dB cases cannot do. The case also has these features:

- impulses in data symbols on all three lanes (2, 1 and 4 samples), so that every ``BLANK_COUNTn``
  counts, and none in a training symbol, because the model starts a fresh equalizer for every frame
- lane 2 at skew 0 and lane 1 at skew 128, so that lane 2 waits longest for its group
- a marker on lane 0 that is high only on the first sample of training symbol 1, so that the training
  vote of that group rests on lanes 1 and 2

The bench fails when ``decoded.hex`` is missing or incomplete, or when it does not differ from the
payload, or when more than half of its bytes differ.

A run plays the case's lane words once or several times (passes), with idle words between passes where
the run needs time for register work. Every pass carries the same payload, so the byte checker tells
passes apart by time.

.. list-table::
   :header-rows: 1

   * - signal
     - stimulus
   * - ``core_clk``
     - ``+period_ns``, edges placed to the picosecond so that the mean period is exact
   * - ``rx_clk0`` to ``rx_clk2``
     - one remote period of 3.75 core periods divided by 1.00015 when fast and by 0.99985 when slow
       (49.9913 and 50.0063 ns at ``+period_ns=13.333``), with a random phase per lane that steps by 1
       to 5 ps every 200 to 400 cycles, within 0.3 ns
   * - ``rx_data0`` to ``rx_data2``
     - driven 10 ns after the rising edge of the lane's clock, starting at the first edge after the
       resets end
   * - ``ring_clk``
     - 100 ns with a random phase. Words are driven 30 ns after the rising edge, and idle cycles carry
       random words outside any frame
   * - ``byte_ready``
     - high, except where a run holds it low or toggles it at random in bursts of 1 to 40 cycles
   * - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``
     - held at 0

Every run starts with all resets asserted for 1 us with the clocks running, and releases them together.

What every run checks
---------------------

The monitors run for the whole of every run.

- **Byte link.** ``byte_valid`` is low during ``core_rst_n`` and at the first two rising edges of
  ``core_clk`` after it rises. Once ``byte_valid`` is high it stays high, with ``byte_data`` unchanged,
  until the byte is taken. A byte is taken at every rising edge with ``byte_valid`` and ``byte_ready``
  high, and a byte offered when ``core_rst_n`` asserts is lost. ``byte_valid``, ``byte_data`` while
  valid and ``scan_out`` are never unknown.
- **Byte link timing.** ``byte_valid``, and ``byte_data`` while valid, are sampled 6.0 ns after each
  rising edge of ``core_clk`` (the output delay) and again 0.5 ns before the next rising edge, and must
  not change in between. A cycle in which ``core_rst_n`` asserts is not checked.
- **Ring forwarding.** Every word and frame flag leaves one cycle after it arrives, also during
  ``ring_rst_n``, except the two data words of a read addressed to node 5 whose header arrived outside
  ``ring_rst_n``. Those words are checked by the read itself.
- **Bytes.** At the end of the run the received bytes are matched to the payload. They must form runs
  that each start at the first byte of a frame and follow the payload from there, in order. No run
  crosses a core reset, and each byte leaves after the last sample of its symbol and within six symbol
  periods of it. A frame that loses data symbol ``h`` is abandoned behind its last formed group, and
  because the decoder still traces every block whose 64 following steps were written, it gives exactly
  its first 72 ``h`` - 12 bytes. Frames that a run names must arrive complete.
- **Counters.** Status reads go through a ``SNAPSHOT``, and ``BYTE_COUNT`` must lie between the bytes
  taken since the last core reset before the request and after the snapshot completed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - review finding
   * - ``workload``
     - Two frames of 2 + 20 symbols at 150 ppm fast, with skews of 0, 0 and 128 samples, so that two
       lanes complete every symbol together and the third 128 samples later: every byte, a mid-frame
       snapshot (``STATUS`` shows ready, three lanes trained and a frame open), the final counters (no
       discard or drop), and the throughput figure. The case is played twice, the second pass directly
       after the first one's trailing idle words, so the lanes pause only for the case's idle words
       and the earliest lane starts again before the first stream has been flushed. The last byte of the first stream must come at most 2,500 core cycles after
       the edge that launches its last sample, and each lane counts one alignment error at the second
       stream's first marker.
     - equalizer weight width, at the width of the top level; a lane read second while its next symbol
       but one arrives
   * - ``handoff``
     - One frame of 2 + 40 symbols with skews of 0, 128 and 61 samples at 150 ppm fast: all 2,880 bytes
       without an error, no alignment error, and the last byte at most 2,500 core cycles after the edge
       that launches the last sample of the frame on the latest lane. Each lane clock stops three edges
       after the lane's last sample, the fewest that the interface allows (``+stop_edges=N`` gives another
       count). The run prints the figure and the hand-off lines.
     - training marker held for the prefix; end of frame and release of the last bytes
   * - ``slow``
     - One frame of 2 + 30 symbols of the noisy case at 150 ppm slow. ``BLANK_THRESHOLD`` is written and
       committed before traffic. Every byte must equal the bit-accurate model's, ``BLANK_COUNTn``
       equals the impulse samples of each lane, and the frame is counted once with no alignment error,
       discard or drop.
     - end of frame and release of the last bytes
   * - ``blanking``
     - ``BLANK_THRESHOLD`` is written and committed before traffic. ``BLANK_COUNT1`` equals the number of
       impulse samples, the other lanes count 0, and every byte arrives.
     - none
   * - ``markers``
     - A stray marker on lane 2 (skew 128) in data symbol 4 of frame 0, and a training marker on lane 0
       that is high for one sample only. ``ALIGN_COUNTn`` follows the marker rule, lanes 0 and 1 each
       discard one symbol, frame 0 gives its first 276 bytes and is not counted in ``FRAME_COUNT``, and
       frame 1 arrives exactly.
     - training marker held for the prefix; lane resets and stray markers with 128-sample skew
   * - ``backpressure``
     - ``byte_ready`` low for 8 to 11 symbol periods from inside frame 0, then at random through most of
       frame 0 of the second pass. Every byte belongs to an intact symbol, ``DROP_COUNT`` is at least 1
       and at most the number of symbols that came during the holds, and the frames clear of the holds
       arrive exactly.
     - byte_ready held low and admission
   * - ``ring``
     - Reset values, read-back, ignored writes and unknown addresses, frames for other nodes and without
       an operation, a write cut short by a header, two commits back to back (``COMMIT`` reads 3), a
       write during a copy (read back at once, not copied), a commit during a copy (the last committed
       threshold must reach the core, seen in ``BLANK_COUNT1``), a snapshot during traffic
       (status reads 0x40000000 while it runs), ``CONTROL.run`` cleared (no byte leaves) and set again
       through commits, and status reads during ``core_rst_n`` (0x80000000).
     - configuration copy while ring writes and resets happen
   * - ``reset_lanes``
     - ``rx_rst_n0``, ``rx_rst_n1`` and ``rx_rst_n2`` alone, each in frame 0 of its own pass for 250 ns
       to 2 us. The release is placed so that the third edge after it, the first whose sample is taken,
       takes the first sample of the next symbol. The lane sees that marker already high, which is no
       rising edge, so it loses two symbols and the partners of both are discarded. A lane that took a
       sample with a low marker before it would lose one. Frames 1 and 2 arrive exactly, and no
       alignment error or drop is counted.
     - lane resets and stray markers with 128-sample skew
   * - ``reset_core``
     - ``core_rst_n`` alone for 1.2 to 3 us in mid-traffic. Status reads return 0x80000000 during the
       reset, the node requests a copy when core ready rises, the bank holds zeros until the next
       snapshot, ``DISCARD_COUNTn`` shows the symbols that each lane saw before the latest lane, and
       frames 1 and 2 arrive exactly.
     - lane resets and stray markers with 128-sample skew
   * - ``reset_ring``
     - ``ring_rst_n`` alone while ``CONTROL.run`` = 0 holds the data path stopped. A read inside the
       reset is forwarded unchanged, a write whose header arrives in the first cycle after the reset is
       acted on, the configuration reads its defaults, and the copy of the defaults starts the data path
       again, so frames 1 and 2 arrive exactly.
     - configuration copy while ring writes and resets happen
   * - ``reset_min``
     - Eight trials from traffic at random moments, each reset alone and all five together, one
       random set, and the three lane resets together about 40 samples into data symbol 3 on the latest lane,
       while every lane writes that symbol and no member waits in the pairing window. Every reset is
       at its minimum length (250, 400 and 400 ns). After each trial the configuration reads back, the
       copy completes, a snapshot reads, and the next frame arrives exactly. A ring reset alone loses
       nothing, and a frame that loses a symbol on some lanes or on all three is abandoned, so no
       wrong byte is sent as good.
     - lane resets and stray markers with 128-sample skew; configuration copy while ring writes and
       resets happen
   * - ``reset_sweep``
     - Minimum-length resets stepped across each transfer between clocks: ``ring_rst_n`` and
       ``core_rst_n`` in each of the 12 ring cycles after a commit and of the 8 after a snapshot request,
       and each lane reset and ``core_rst_n`` in eight steps of one eighth of a lane clock cycle across
       the pointer crossings. After each, the copy and the snapshot complete and the configuration reads
       back, and the pass after each sweep decodes exactly with ``BLANK_COUNT1`` showing that the
       committed threshold reached the core.
     - configuration copy while ring writes and resets happen

Figures
-------

Two runs print figures for the sign-off command.

.. list-table::
   :header-rows: 1

   * - line
     - run
     - meaning
   * - ``FIGURE symbol_cycles N``
     - ``workload``
     - mean core cycles per decoded symbol of 72 bytes in steady state. The limit is 1,080.
   * - ``FIGURE last_byte_cycles N``
     - ``handoff``
     - core cycles from the launch of the last sample of the frame, on the latest lane, to the transfer
       of its last byte. The run fails above the specification's bound of 2,500 cycles, or when the
       last byte is missing. The plan's target of two symbol periods (2,160 cycles) stays open.

The first byte of every symbol leaves on the 256-cycle slot grid of the FFT, so consecutive symbols are
1,024 or 1,280 cycles apart, and a mean over two end points moves by up to 13 cycles with the slot
phase. ``symbol_cycles`` is therefore the least-squares slope of the first-byte times of all 40 data
symbols against their places in the stream. At 150 ppm fast the lanes deliver a symbol every 1,079.84
cycles, and a block that keeps up gives that value within about one cycle. Note that this margin is
smaller than the noise, so a figure just above 1,080 can come from the slot phase alone.

Run ``handoff`` also prints these lines for the hand-off report, in this order:

.. list-table::
   :header-rows: 1

   * - line
     - value in the run
   * - ``HANDOFF skew_samples A B C``
     - the lane skews of the case in samples (0, 128 and 61)
   * - ``HANDOFF remote_ppm P``
     - the remote clock's offset in ppm against ``core_clk`` as run, at the nominal relation of 3.75
       core periods per sample, positive when fast (150.0)
   * - ``HANDOFF symbols T D``
     - training and data symbols of the frame (2 and 40)
   * - ``HANDOFF bytes_sent N``
     - payload bytes sent (2,880)
   * - ``HANDOFF bytes_received N``
     - bytes taken on the byte link
   * - ``HANDOFF bit_errors N``
     - bits that differ between each received byte and the payload byte that it is aligned to (0).
       Where a byte differs, the count first tries to skip up to eight payload bytes as lost, and then
       up to eight received bytes as extra, and takes the first skip after which the next four
       received bytes agree with the payload. Lost and extra bytes add no bit error.

Clearing snapshot checks
------------------------

The runs below check the clearing snapshot and ``ID`` 0x4C4A0002, from the interface document
(sections Registers and Clearing snapshot) and the registers section of the specification. A model of
the 13 counters in the bench checks every snapshot's bank, plain or clearing.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what the clearing snapshot adds
   * - ``ring``
     - Two passes after the core reset. Plain snapshots written with 0, 1, 3 and 0xFFFFFFFF keep every
       counter running, a write to 0x0A clears, and four pairs of writes to either address while a
       snapshot is in progress change neither the request nor the flag. Four successive clearing
       intervals and a last quiet one: the sum of their ``BYTE_COUNT`` equals the bytes that the link
       carried. With ``byte_ready`` held low, one byte is let through at each core edge from 1 before to
       8 after the request's ring edge, and each is counted exactly once. From edge 2 it falls in the
       next interval, and at edge 2 its event is in the take cycle, so the counter reads 1. Both
       snapshot addresses read 0 idle, 0x1 or 0x3 in progress, 0 after a plain and 0x2 after a clearing
       snapshot, and 0 after ``ring_rst_n``. 0x0B replaces 0x0A among the addresses that read 0.
   * - ``blanking``
     - Lane 1 sends 257 symbols at ``BLANK_THRESHOLD`` 0. ``BLANK_COUNT1`` reads 0xFFFF at a clearing
       snapshot and exactly 768 after three more symbols. The same phase takes ``ALIGN_COUNT0`` to
       ``2`` to 1,101 and ``BLANK_COUNT0`` and ``2`` to 1,210, and checks ``DISCARD_COUNTn`` exactly.
   * - ``reset_sweep``
     - 27 trials at the minimum reset lengths. In 18, ``ring_rst_n`` falls from 150 ns before to 600 ns
       after a clearing request, in half-core-cycle steps over the first 40 ns, and a clearing write
       arrives in the first cycle after a reset. In 9, ``core_rst_n`` falls from 250 ns before to 2 us
       after one. Marker bursts give the ``ALIGN`` counters known values, so the bank shows what was
       taken and a following clearing snapshot what was cleared. A ring reset that comes with no core
       edge after the write takes and clears nothing, one after three or more edges takes and clears,
       and one after one or two edges may give either single decision, shared by every counter. After
       a core reset the bank and the counters are 0, the request completes and the flag reads 0x2.
   * - ``reset_ring``, ``reset_min``
     - ``ID`` only

Release 1.2 was signed off with these checks as a patch on a copy of the bench, which the main line's
``tb/`` now holds. In sign-off's run of commit d4cae14 of the patch (every item of the bench check
passed, with 27.5 s of simulation against 20.7 s for release 1.1's bench on the same copy), line
coverage was 99.44% (1,421 of 1,429), branch coverage 99.41% (839 of 844), and every new line and
branch of the RTL change was covered. Mutants were caught at 93.3% over all modules (28 of 30, one
proved equal) and 90% in control logic (18 of 20). The survivors of the default draw were release 1.1's
four, none in the clearing logic. Informative draws with other seeds (``--seed 2`` and ``--seed 3``)
led to the saturation phase of the ``blanking`` run, which now catches a counter bit stuck at 0 and the
blanking of lanes 0 and 2. They still leave ``GROUP_COUNT`` bit 9 (512 groups take about 7.4 ms) and
the copy of ``reliability_shift`` uncaught. An earlier version of the patch, run on release 1.1's RTL,
failed all three changed runs (wrong ``ID``, 0x0A reading 0, no clear). The bench takes about 2 minutes
35 seconds to compile, against 1 minute 50 seconds without these checks, because Verilator inlines
every call of a task.

The bench does not check the take cycle against the ports to the cycle. It takes it from the
specification's "two or three core edges" and measured edge 2.

Four-state simulation
---------------------

You run the four-state check with::

    tests/four_state/run.sh [RTL folder]

It compiles the RTL with Icarus (``iverilog -g2012``) together with the OpenRAM macro models and the
simple models of the two kit cells in ``tests/four_state/kit_cells.v``. The bench
(``tests/four_state/four_state_tb.sv``) starts from X in every flop and memory, runs all clocks, holds
``rx_rst_n0`` to ``rx_rst_n2`` for 250 ns and ``core_rst_n`` and ``ring_rst_n`` for 400 ns, and then
runs 30 us with idle lanes. It fails when ``byte_valid`` is unknown or floating at any time, or high
during ``core_rst_n``, when ``byte_data`` is unknown while ``byte_valid`` is high, or when
``ring_out_frame``, ``ring_out_data`` or ``scan_out`` is unknown or floating after the resets. The run
takes a few seconds, ends with ``FOUR-STATE PASS`` or ``FOUR-STATE FAIL``, and the script exits
non-zero on a failure.

Icarus 13 does not read every SystemVerilog construct (an earlier version of the equalizer stopped it
with an internal assertion on a member select of an array of packed structs). When it cannot read the
RTL, the script says so and simulates instead the RTL as Yosys reads it (``read_slang``, ``proc``,
``bwmuxmap``), written out as Verilog. That netlist keeps every flop and mux of the RTL, but a mux passes
X where the RTL's ``if`` takes one branch, so the check is then somewhat stricter than on the RTL
itself. When the RTL does not elaborate at all, the script fails.

Clock gating check
------------------

Release 1.3 clocks each SRAM port only at the edges where its macro is selected, each port's address,
mask and data registers only with a request, and each gated register bank only at the edges where the
bank loads. A gate that is held open, or opened by a wider enable, changes no output of the block, so
the bench cannot see it. The clock gating check counts those edges instead. You run it with::

    make gating-check

The target builds the locked bench with the RTL and ``tests/gating/edge_monitors.sv``, makes four
bench runs, and then runs the self-test described below. ``GATING_RTL=folder`` checks another copy of
the RTL and ``GATING_TABLE=file`` reads another bank table. Both parts together take about two
minutes on the two cores that ``GATING_JOBS`` allows.

How edges are counted
~~~~~~~~~~~~~~~~~~~~~

A monitor is bound to ``clk0`` and ``clk1`` of ``u_macro`` in every instance of ``sram_512x32`` and
``sram_256x32``. At each rising edge of the macro's clock pin it reads the chip select pin (``csb0``
or ``csb1``) through ``$sampled``, which gives the value at the start of the time step, before the
select register's update at the same edge. The edge is active when that value is low and idle when
it is high. At the falling edge the monitor compares the value with the select that the macro model
latched (``csb0_reg``), so that a race between the gated clock and the select register would fail the
check instead of giving a wrong count. A marker bound to every macro model makes sure that no macro
lies outside the two wrappers. Each duty is the share of the ``core_clk`` cycles of all four runs.

Each bank in ``tests/gating/banks.txt`` gets a monitor of its own, which counts the rising edges of
the bank's gated clock at which the load enable, sampled in the same way, is low. Each line of the
table names one bank:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - holds
   * - bank
     - the name printed in the results
   * - module
     - the module that holds the bank's clock gate. Every instance of it is checked.
   * - gated clock
     - the gate's output in that module (``metric_clk``)
   * - load enable
     - the rest of the line, an expression in that module that is high when the bank loads
       (``read_pipe[2]``)

The load enable is the bank's own, without the run enable, because a stopped unit takes no edge. The
table lists the eight gated banks of the specification and the wrappers' input registers, one entry
for each port and size (``write_inputs_512`` and so on), 28 instances in all. The FFT's delay lines
keep their input registers on the FFT's clock, so the entries of ``sram_256x32`` take
``!HOLD_IDLE_INPUTS`` into their load enable.

Runs and verdict
~~~~~~~~~~~~~~~~

The bench is built with Verilator and the sign-off command's flags, with the kit's functional models
of the cells (``sky130_fd_sc_hd.v`` with ``FUNCTIONAL``) and of the two macros, read from
``$PDK_ROOT`` at run time. The macros' access messages are turned off in copies under
``build/gating``. The runs are ``workload``, ``ring`` with seed 1, ``reset_core`` with seed 2 and
``backpressure`` with seed 1, each with ``+period_ns=13.333`` last. The check prints the active and
idle edges and the duty of every port and bank, and it fails when:

- a port or bank takes an idle edge, or no active edge
- the macro latched another select than the pin held before the edge
- a run does not end with ``BENCH PASS``
- a table entry names a module, clock or signal that the RTL does not have, or a module with no
  instance
- a macro lies outside the two wrappers, or no edge is counted at all

The last line reads ``N passed, N failed`` over the runs, ports and banks, and the results are also
written to ``build/gating/check/result.json``.

Self-test
~~~~~~~~~

``tests/gating/self_test.py`` copies the RTL to ``build/gating/self_test/rtl`` and ties to 1 the
enable of two gates there: the first gate in ``sram_512x32`` that drives a clock pin of ``u_macro``,
and the gate that drives the clock of the table's first bank. It then runs the check on the copy. The
self-test passes only when the check fails on exactly that pin of every ``sram_512x32`` instance and
on every instance of that bank, with every run passing. When the RTL has no such gate, the self-test
fails.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - RTL
     - check
     - self-test
   * - release 1.2's RTL
     - fails on all 20 ports, with 146,154 to 296,170 idle edges each (992 on each port of the FFT
       delay lines, during resets), and on all eight bank entries, whose clocks do not exist
     - fails, with no gate to hold open
   * - release 1.3's RTL, CI on commit f05636d
     - passes, with no idle edge on 20 ports and 28 bank instances in 336,316 core cycles (65 s)
     - passes, with exactly the five ``clk0`` ports of ``sram_512x32`` and the path metrics failing

With the write gate of ``sram_512x32`` enabled by the unregistered ``write_enable`` instead of the
registered select, every run fails and the check counts idle edges on all five ``clk0`` ports. A copy
of the RTL with the test enable of ``u_write_input_gate`` tied to 1 in ``sram_256x32``, as mutant 21
does to one instance (see Release 1.3 results), fails on exactly the write inputs of the three
held-input 256-word wrappers (``u_equalizer.u_store_high``, ``u_viterbi.u_survivor_high`` and
``u_survivor_low``), with all four runs passing (``tests/gating/run.py --rtl`` on the copy).

Lost symbol testbench
---------------------

The second top-level testbench (``lohja_demod_loss_tb`` in ``tb/lohja_demod_loss_tb.sv``) plays short
frames with symbols lost in ways that the main bench does not reach, and checks at the ports that no
byte of a lost or damaged symbol leaves and that ``FRAME_COUNT`` counts only whole frames. The sign-off
configuration lists it as an extra bench. You run its fourteen runs with::

    tests/bench/run_loss.sh

The script is ``tests/bench/run.sh`` with ``TOP=lohja_demod_loss_tb``, and builds in
``build/lohja_demod_loss_tb/``. The runs take about 4 s of simulation together.

The frames come from the ``loss`` case, eight frames of one to five data symbols, each on its own
channel at 30 dB, written by ``python3 tests/cases/loss/make_cases.py``. The generator checks that
every frame decodes to its payload on the bit-accurate chain. A run builds one stream of two or three
of these frames and applies its own lane skews. Its checker matches the received bytes to the stream's
frames in order. A whole frame must arrive complete, and a frame that loses data symbol m may give at
most its first 72 (m - 1) - 12 bytes. Any other byte is a wrong byte and fails the run.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run does
     - what must hold
   * - ``+test=stray_marker``, seeds 1 and 4
     - one stray marker sample on every lane inside a data symbol, at lane skews of 88 to 115 samples
     - the frame is abandoned, the next one is whole
   * - ``+test=lane_resets``, seeds 1 and 5
     - every lane reset for 600 ns to 1 us from count 12 to 32 of one data symbol, skews up to 8
       samples
     - the frame is abandoned, the next one is whole
   * - ``+test=refused_loss``, seeds 2 and 9
     - ``byte_ready`` low for 2,000 to 7,000 cycles, then one data symbol lost on one lane by a reset
       or a missing marker while the lanes still refuse symbols
     - the frame is abandoned, and the loss is counted in ``DROP_COUNT`` or ``DISCARD_COUNTn``
   * - ``+test=restart``, seeds 10 and 7
     - ``CONTROL.run`` = 0 copied around the first training symbol of a frame, and 1 after a data
       symbol of the next one
     - no byte of the stopped frames, the third frame whole
   * - ``+test=lane_stop``, seeds 1 and 3
     - each lane clock stops two edges after its last sample, and each lane reset follows 1 to 10 us
       later, at skews 0, 128 and 94
     - both frames whole, no discard, the last byte within 2,500 cycles
   * - ``+test=status_reset +seed=1``
     - status reads whose header comes at the first, second or third ring edge after
       ``core_rst_n`` falls
     - every such read returns 0x80000000
   * - ``+test=restart_sample +seed=1``
     - ``CONTROL.run`` = 0 copied at the edge that loads index 0 of lane 0's first training symbol
       into the front end's payload register, and 1 during the frame's first data symbol
     - no byte of the stopped frame, the next two frames whole
   * - ``+test=restart_marker``, seeds 1 and 2
     - as ``restart_sample``, with the stop at the edge at which lane 0's write pointer synchronizer
       comes to show the marker word of the first training symbol, before the front end reads it
     - as for ``restart_sample``, and ``ALIGN_COUNT0`` to ``2`` read 0

Run ``restart_sample`` places the stop to the cycle. It releases ``core_rst_n`` at a known time and
the lanes carry no symbol before the stream, so every slot is unused and the stop comes at core edge
6 + 256 n after the release, counting from the first edge after it (see Slots in the lane units). It
sets lane 0's phase and offset so that the payload register of lane 0's front end takes index 0 at
that edge, from the front end's latency of four core edges after the elastic buffer write. The restart
must clear that sample. If it leaves the lane, the deskew admits it into a half that is never freed,
and lane 0 refuses symbols from then on. A stop one cycle earlier or later holds no such sample, and
the run then passes with that fault as well.

Run ``restart_marker`` uses the same placement, with lane 0's first marker word written into the
elastic buffer 1.5 core cycles before the stop edge. The write pointer synchronizer shows the word
from the stop edge on, and the front end would read it at the next edge, which the stopped clock
does not give. The lane clocks run on while the data path stands, so at the restart the buffer is
full and the marker word is the oldest of the eight words held. The front end must skip it with the
other seven (see Reading the buffer in the lane units). A front end that reads it in the restart
cycle takes it as a rising edge and leaves it out of the count of held words. Its symbol count then
stands while the seven words are skipped, and the next marker comes as an alignment error, so
``ALIGN_COUNT0`` reads 1. The frames and the other counters are the same in both cases. With the
write 2.5 or 0.5 cycles before the stop edge, the synchronizer shows the word in time for the last
read before the stop or only after the restart, and the run passes with that fault. At 1.5 cycles
all of seeds 1 to 20 fail with it.

Lane clock stop testbench
-------------------------

The third top-level testbench (``lohja_demod_stop_tb`` in ``tb/lohja_demod_stop_tb.sv``) covers the
one case in which the deinterleaver's idle timer ends a frame. Every lane clock stops two edges after
the lane's last sample and no ``rx_rst_nN`` follows, so no lane reports the stop (see the interface,
section Lanes). The frame must still end, later than the bound of 2,500 cycles, and both frames must
leave whole. The run notes the last byte's delay and does not check it. The sign-off configuration
lists the testbench as an extra bench. You run it with::

    tests/bench/run_stop.sh

It builds in ``build/lohja_demod_stop_tb/``. Each run plays case frames 1 and 2 of the ``loss`` case
at a random remote offset within 150 ppm and random skews up to 128 samples, and takes about 0.3 s.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run does
     - what must hold
   * - ``+test=clock_stop``, seeds 2 and 5
     - every lane clock stops two edges after its last sample, with no lane reset
     - 288 bytes, equal to both frames, within 60 us of the last sample

Lane restart testbench
----------------------

The fourth top-level testbench (``lohja_demod_restart_tb`` in ``tb/lohja_demod_restart_tb.sv``) stops
the data path between two streams and starts it again, and checks that every lane finds the first
marker that rises after the restart (see the interface, section Core configuration). A run plays four
streams with a restart before each of the last three (``+restarts=N`` gives another number). Each
stream holds two frames of the ``loss`` case, chosen at random among those with one to three data
symbols, and the remote offset is random within 150 ppm. ``byte_ready`` stays high. The sign-off
configuration lists the testbench as an extra bench. You run it with::

    tests/bench/run_restart.sh

It builds in ``build/lohja_demod_restart_tb/``. Each run simulates about 0.7 ms and takes 0.6 to 1.2 s.
After each stream the testbench waits for the stream's bytes, takes a snapshot and compares the
counters with the previous snapshot. At the end its checker matches the received bytes to the frames
of all streams in order, as in the lost symbol testbench.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run does
     - what must hold
   * - ``+test=clock_return``, seeds 1 and 2
     - every lane clock stands while ``CONTROL.run`` = 0 and 1 are copied, and returns 2 to 12
       samples before its lane's next marker
     - after each stream every byte has left, ``FRAME_COUNT`` has risen by 2, and ``DROP_COUNT`` and
       ``DISCARD_COUNT0`` to ``2`` have not risen. Every frame leaves whole
   * - ``+test=lane_reset``, seeds 1 and 2
     - the lane clocks run on, and one lane reset ends 2 to 6.5 samples before the restart copy
     - as for ``clock_return``
   * - ``+test=lane_reset_first``, seeds 1 and 2
     - as ``lane_reset``, with the reset lane's marker on the first word that it takes after the
       restart
     - as for ``clock_return``

In ``clock_return`` each lane clock runs three to seven edges after the lane's last sample, with the
marker low, and then stops. Once every byte has left, ``CONTROL.run`` = 0 is committed, and 100 to
2,000 core cycles after its copy ``CONTROL.run`` = 1 is committed. When that copy has completed, the
clocks return at skews of 0 to 12 samples. A lane first takes the two samples that its capture held
when its clock stopped, so a clock that returns k samples before the marker puts the marker on the
(k + 3)th word taken after the restart. One lane returns 2 to 5 samples before its marker, and another
7 to 12. This is needed because a training symbol lost on all three lanes at once leaves the frame
whole and counts no discard.

In ``lane_reset`` the lane clocks keep running with the marker low between streams, so the buffers
are full while the data path stands. One lane's ``rx_rst_nN`` is held low for 200 to 300 ns during
the stop and released 2 to 6.5 samples before the restart copy lands. That lane's marker is the
second or third word that it takes after the restart. The other lanes' markers follow 8 to 12 samples
later, because a full buffer takes no word until the front end has read the held words. The
testbench places the restart from the commit: it sends the commit's header at a planned ring edge,
and the copy raises the restart at the third core edge after the ring edge that takes the commit's
second data word. It checks that the header was taken at the planned edge. The core's part of the
latency can't be seen at the ports. In a copy of the testbench that followed the top level's
``restart``, all 90 restarts of seeds 1 to 30 landed at the predicted core edge.

``lane_reset_first`` runs as ``lane_reset``, but the reset lane's marker is the first word that the
lane takes after the restart. The words that the lane's buffer holds at the restart are skipped, and
they carry the marker low. The testbench draws the release again until the lane has written at least
one word by the restart, because a marker on the first sample after a lane reset is not a rising
edge (see the interface, section Lanes). Over seeds 1 to 30 the lane held one to four words at the
restart, and the log gives the number for each restart.

Two older front ends fail these runs. You can run the testbench on a copy of the RTL that holds one
of them with ``RTL=folder``. The front end of commit 99e4dbe's parent skipped eight words after every
restart and fails all six runs. The front end of commit 9f4f04c set its previous marker bit high at
the restart and left it there through the skipped words, so it missed a marker on the first word
after them. It fails only ``lane_reset_first``. In every failing run each restart raises
``DISCARD_COUNTn`` on one or two lanes:

.. list-table::
   :header-rows: 1

   * - run
     - main line
     - front end of commit 9f4f04c
     - front end of commit 99e4dbe's parent
   * - ``clock_return``, seed 1
     - 53 passed, 0 failed
     - 53 passed, 0 failed
     - 47 passed, 6 failed. After the three restarts ``DISCARD_COUNTn`` read 1 1 0, 1 2 1 and
       2 2 2
   * - ``clock_return``, seed 2
     - 53 passed, 0 failed
     - 53 passed, 0 failed
     - 50 passed, 3 failed
   * - ``lane_reset``, seed 1
     - 50 passed, 0 failed
     - 50 passed, 0 failed
     - 44 passed, 6 failed
   * - ``lane_reset``, seed 2
     - 50 passed, 0 failed
     - 50 passed, 0 failed
     - 44 passed, 6 failed
   * - ``lane_reset_first``, seed 1
     - 50 passed, 0 failed
     - 44 passed, 6 failed. After the three restarts ``DISCARD_COUNTn`` read 1 0 1, 1 1 2 and
       2 2 2
     - 44 passed, 6 failed
   * - ``lane_reset_first``, seed 2
     - 50 passed, 0 failed
     - 44 passed, 6 failed
     - 44 passed, 6 failed

Seeds 1 to 30 of all three tests pass on the main line. Every restart of ``clock_return`` and
``lane_reset`` in seeds 1 to 30 fails on the front end of 99e4dbe's parent, and every restart of
``lane_reset_first`` in seeds 1 to 30 fails on that of 9f4f04c. Every frame still leaves whole with
the older front ends, since the lane that misses a training symbol aligns on the second one. Only the
discard counters show the fault.

Unit tests
----------

You run every unit test with ``make unit-test``. Each unit section of the specification describes its
own test under "Unit test". The unit tests check, among other things, what the bench cannot reach from
the ports:

.. list-table::
   :header-rows: 1

   * - unit test
     - checks that the bench cannot make
   * - lanes (``tests/unit/lanes/run.py``)
     - the front end's ``quiet`` before every word taken, and the deskew's groups, gap flags,
       ``stream_idle`` and ``lost_event`` to the cycle against a model of its rules, for symbols lost
       by lane clear, restart, stray marker or refusal, before or after index 0
   * - equalizer (``tests/unit/equalizer/run.py``)
     - every soft value, and the pilot corrections bit by bit, at ``WIDTH`` 11, 12 and 14
   * - control (``tests/unit/control/run.sh``)
     - the deinterleaver's idle flush by ``stream_idle`` and by the timer to the cycle, the idle report
       kept when ``stream_idle`` falls before the last token, and stream gaps at the release of the
       newest half and while it waits; saturation of all 13 status counters
   * - SRAM wrappers (``tests/unit/sram/run.sh``)
     - every edge at each macro clock pin and input register clock against a cycle model, and the
       read data through run stops and ``scan_en``, for both wrappers and without held inputs
   * - reset crossings (``tests/unit/crossings/run.sh``)
     - on ``lohja_demod``, that a lane reset while ``CONTROL.run`` = 0 leaves no elastic buffer word
       loaded less than two core cycles after its write, twice, or from before the reset once the
       reset has ended, and that ``u_ring_node.staging_bank`` holds from the fall of ``ring_rst_n``
       until ``u_core_registers.config_request_sync`` has fallen

SRAM wrapper unit bench
~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/sram/sram_tb.sv`` runs one wrapper against a cycle model of the specification's wrapper
timing (Lohja-DEMOD specification, section SRAM wrappers), with the kit's functional cell models and
the macro models in Icarus. It drives the wrapper as a unit would, from a unit clock on a gate of its
own, with a plan of 4,075 cycles for ``sram_512x32`` and 3,819 for ``sram_256x32``. The plan fills
every word, then makes isolated writes and reads with a run stop in their cycle or one of the
three after, back-to-back writes and reads, reads one and two cycles after a write of their address,
bursts stopped in the middle, both ports in every cycle as in the FFT's 128-word delay line, two
windows of ``scan_en``, and random traffic with random stops. An idle port gets random address, mask
and data, which the wrapper must never use.

At each falling root edge the bench checks the edges of the past root cycle. A macro clock pin must
rise at most once, never with its chip select inactive outside ``scan_en``, and with it active
exactly when the model takes a request. An input register clock must rise exactly in the cycles
with a request of its port, or in every cycle without held inputs. The chip selects must be inactive
while ``scan_en`` is high, and the read data must equal the model's whenever the model knows it.

``tests/unit/sram/run.sh`` runs ``sram_512x32``, ``sram_256x32`` and ``sram_256x32`` with
``HOLD_IDLE_INPUTS`` = 0, each with seeds 1 and 2. Its self-test then builds copies of the wrappers
with one fault each and requires the bench to fail on every build:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - builds
   * - (a)
     - write select inverted at the macro, at the chip select pin and the port gate together
     - 3
   * - (b)
     - write port gate enabled by the unregistered ``write_enable``
     - 3
   * - (c)
     - write port gate enable held at 1
     - 3
   * - (d)
     - test enable of the write input gate held at 1
     - 2, since without held inputs the gate does not exist
   * - (e)
     - read data register loading in every cycle
     - 3

The script prints each run and each case as it goes and ends with ``N passed, M failed``. On the main
line it ends with ``36 passed, 0 failed``: the 6 runs pass and the bench fails on all 14 faulty
builds. The whole script takes about 13 s.

What is not checked
-------------------

- The bench runs at the top level's ``DSP_WIDTH`` only, since it does not override parameters.
- ``STATUS`` bit 4 (frame open) is checked only in mid-frame. The documents do not say when it falls.
- ``TRACKING`` has no effect that the bench can see, so only its read-back and its copy are checked.
- The bits of the configuration registers outside their fields are written as 0 and not checked.
- A read cut short by a header is not sent, because its first data word leaves before the cut is
  known.
- ``DISCARD_COUNTn`` and ``GROUP_COUNT`` are checked exactly only where the loss is fixed by the
  stimulus (lane and core resets placed clear of symbol boundaries, the stray marker). After random
  holds of ``byte_ready`` and a stopped data path only bounds are checked.
- Counter saturation at 0xFFFF is not reached. Only ``BLANK_COUNTn`` could reach it in a short run
  (with ``BLANK_THRESHOLD`` at 0 it counts 256 samples per symbol, so 256 symbols or 3.7 ms of lane
  time). Every other counter counts at most one event per symbol, or 72 per symbol for
  ``BYTE_COUNT``, which needs 910 symbols. The core registers unit test saturates all 13 counters
  instead (see the unit document of the registers).
- The deinterleaver's idle timer ends a frame only when a lane clock stops before its lane can report
  the stop, that is fewer than three edges after the last sample. No sign-off run does this. Run
  ``handoff`` with ``+stop_edges=2`` reaches the timer and fails the 2,500-cycle bound, as the
  interface's rule expects. The deinterleaver unit test checks the timer to the cycle. The lane reset
  that the interface allows in place of the three edges, asserted 1 us to 10 us after the last sample,
  is not run at the end of a stream.
- A remote that stops inside a symbol while its lane clocks run, without a lane reset, is outside the
  specification's limits and is not run. The lane counts on with idle words, so the padded symbol
  forms a group and its bytes are sent as good. The specification requires the clock recovery to
  assert the lane reset on loss of lock, and the ``reset_min`` trial with all three lane resets covers
  the reset that follows.
- A marker on the first word that a lane takes after a restart is run only after a lane reset with
  one to four words held (``lane_reset_first``). Two cases are not run, because the front end treats
  the marker as no rising edge in both. After a full buffer, words may have been dropped while the
  data path stood, so the front end sets its previous marker bit high after the skipped words. After
  a lane reset that leaves no word in the buffer at the restart, the first word taken is also the
  first sample after the reset. In ``clock_return`` the nearest marker is the fifth word taken.
- A marker missing on all three lanes at once is not run. The specification states that the frame is
  then ended as a good frame behind the last whole symbol, and its last bytes, traced back from state
  0, can differ from the payload.
- The exact bytes of a frame with decoder errors are checked only in the ``slow`` run, and only at
  the top level's ``DSP_WIDTH`` of 11 and the reset values of ``TRACKING``, the settings at which the
  model chain is run.
- ``HANDOFF bit_errors`` is a figure for the hand-off report and decides nothing, since the byte
  checker fails the run on any lost, extra or wrong byte. Its alignment holds across at most eight lost
  or eight extra bytes in a row. After a longer gap every later byte is compared by its place in the
  received order, and a bit error within four bytes after a gap counts up to four misaligned bytes
  as well. A lost byte together with an extra byte leaves ``HANDOFF bytes_received`` equal to the
  bytes sent. In a copy of the bench that lost four received bytes, repeated one and inverted one bit
  of another, run ``handoff`` printed ``HANDOFF bit_errors 1`` and failed.
- Scan (``test_mode``, ``scan_en``) is not exercised by this bench.
- The gating check runs four of the twelve bench runs (``workload``, ``ring``, ``reset_core`` and
  ``backpressure``), and not scan shift, where ``scan_en`` opens every gate while the chip selects are
  held inactive.
- The load enables in the gating check's bank table are written by hand, and most are the gate's own
  enable. The check finds a gate held open or opened by a wider enable, but not a bank whose gate and
  table entry share the same wrong enable.
- The wrapper unit bench, the gating check and the bench are zero-delay simulations, so the gates'
  setup and hold are left to the sign-off timing check.

Release 1.3 results
-------------------

CI's ``make ci`` on commit f05636d, which holds release 1.3's RTL and the bench in ``tb/``, passes the
model tests, the unit tests, the four-state simulation, the gating check with its self-test and the
sign-off command's function checks (``make bench``). The SRAM wrapper unit bench came after that
commit and passes on the main line as given under SRAM wrapper unit bench. The function checks give:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - bench runs
     - 12 of 12, ``symbol_cycles`` 1,079.55, ``last_byte_cycles`` 2,339
     - every run passes
   * - line coverage
     - 99.44% (1,432 of 1,440)
     - 90%
   * - branch coverage
     - 98.72% (847 of 858)
     - 90%
   * - mutants, all modules
     - 26 of 30 (one more proved equivalent)
     - 26 of 30
   * - mutants, control logic
     - 18 of 20
     - 14 of 20

Six of the eleven branches that no run takes are the fall-through of a gated bank's load enable
(``rtl/core_registers.sv:159``, ``rtl/deinterleaver.sv:212``, ``rtl/viterbi_acs.sv:81`` and ``95``,
``rtl/viterbi_traceback.sv:83`` and ``115``). The bank's gate opens only while its load enable is
high, so the bank never sees it low, which is why branch coverage fell from release 1.2's 99.41%.

With one job the twelve runs take 39.4 s of simulation, against 35.2 s with release 1.2's RTL. That
is close to the 40 s above which the sign-off command notes that the gate-level bench and the mutants
get slow. Under CI's load the runs took 56 s, and the bench check passed with that note.

Six mutants survive. Two are in the logic that release 1.3 added, and each fails another test:

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - mutant
     - change
     - why the bench passes
     - test that fails on it
   * - 4
     - ``write_enable_q`` of lane 1's buffer inverted (``rtl/sram_512x32.sv:33``)
     - The port's gate and chip select still agree, and each write lands one cycle late from the held
       input registers. No lane buffer word is read that soon, and the gating check sees no idle edge.
     - case (a) of the SRAM wrapper unit bench's self-test, the same inversion, in both wrappers
   * - 21
     - a test enable held at 1 (``rtl/clock_gate.sv:10``). Its label names the read gate of the
       FFT's first delay line, but the pin that it changes is ``SCE`` of the write input gate of
       ``u_viterbi.u_survivor_high``
     - That store's write address, mask and data registers load in every cycle, which changes no
       output.
     - the gating check, on a copy of the RTL with that test enable tied to 1 (see Clock gating
       check), and case (d) of the SRAM wrapper unit bench's self-test
   * - 8, 12, 105, 107
     - the traceback's ``output_delay`` without a reset, the front end's ``word`` load condition held
       true, a deskew half that never returns from reading to free, the deinterleaver's timer
       loaded with 9
     - in logic that release 1.3 did not change, as described under Earlier results
     - the deinterleaver unit test for mutant 107, none for the three that change no output

With the lost symbol testbench the draw changed, and seven mutants survived on commit e4aadcb. Run
``restart_sample`` of that testbench and the lane clock stop testbench were added for two of them. The
sign-off command's function checks (``--only lock,design,bench,coverage,mutants``) then give:

.. list-table::
   :header-rows: 1

   * - check
     - commit e4aadcb
     - with the two new tests
     - bar
   * - mutants, all modules
     - 27 of 30, survivors 5, 9 and 21
     - 27 of 30, survivors 5, 9 and 21
     - 26 of 30
   * - mutants, control logic
     - 16 of 20, survivors 101, 105, 106 and 108
     - 18 of 20, survivors 105 and 106
     - 14 of 20

Mutant 101 leaves ``sample_valid`` of lane 0's front end uncleared by ``restart``. Only a sample that
the payload register holds when the data path stops can then leave, and only an index 0 sample changes
anything, so ``restart_sample`` stops the data path at exactly that edge. Mutant 108 forces bit 3 of
the idle timer in every load but the one at ``group_start``. The timer then never equals 1,792, no
timer flush comes, and the last frame of a stream whose lane clocks stop after two edges loses its
last 12 bytes, which run ``clock_stop`` reports at both seeds.

Mutants 5, 9 and 21 are those described above as 4, 8 and 21. Mutant 106 is the half that never
returns from reading to free. Mutant 105 inverts the first three terms of ``gap_start``, so that a
group whose record carries a loss raises ``lost_event`` in every cycle but count 1 of its first
slot. A record carries a loss only if a group still waits when the next one forms, since a loss is
otherwise reported as soon as the queue empties. That waiting group holds a half of every lane, and
the new group the other, and its slots free those halves at counts 0, 256 and 512 after its start. A
lane sends the index 0 of its next symbol about 124 cycles after its own completion, so the lanes in
positions 1 and 2 refuse it and the symbol after the carrier is dropped. If the carrier is a frame's
first training group, that frame is therefore abandoned in any case. The extra aborts queue behind
halves that the loss abandons already, or behind the training half, which gives no frame end because
no step has been delivered since the abort, and the next training half stops the discard. No port
run has been found that shows this mutant, and none of the loss testbench's runs at seeds 1 to 15,
or of ``refused_loss`` at holds of 2,000 to 12,000 cycles, forms a group whose record carries a loss.

The draw has changed again since then, and on commit 388ad6c a new control mutant survived. Mutant
105 of that draw holds ``~restart`` at 1 in ``read_word`` of lane 0's front end
(``rtl/lane_frontend.sv:71``), so that the front end reads the buffer in the restart cycle. A word
is read there only if the write pointer synchronizer showed it at the stop edge and the front end
had not read it yet. That word is then taken, since the skip count is loaded two cycles later and no
longer holds it. Run ``restart_marker`` was added for this mutant, and it places lane 0's first
marker word there. Mutants 106 and 107 of this draw are those numbered 105 and 106 above.

.. list-table::
   :header-rows: 1

   * - check
     - commit 388ad6c
     - with ``restart_marker``
     - bar
   * - mutants, all modules
     - 27 of 30, survivors 5, 9 and 21
     - 27 of 30, survivors 5, 9 and 21
     - 26 of 30
   * - mutants, control logic
     - 17 of 20, survivors 105, 106 and 107
     - 18 of 20, survivors 106 and 107
     - 14 of 20

Earlier results
---------------

The figures below come from commit 880aef3, which holds the RTL with the rules of Lost symbols (the
deskew's kept stops, the gap flag of a freed half and ``lost_event``, and the deinterleaver's kept idle
report) and the bench with the three stream end cases. ``tests/bench/run.sh`` passes all twelve runs in
10.9 s of simulation. The workload run prints ``FIGURE symbol_cycles 1079.55`` at skews of 0, 0 and 128
samples and gives the first stream's last byte 2,229 cycles after its last sample. Run ``handoff``, with
its lane clocks stopped three edges after the last sample, prints ``FIGURE last_byte_cycles 2339``,
within the specification's bound of 2,500 cycles and above the plan's target of 2,160, and reports
2,880 bytes received with no bit error at ``HANDOFF remote_ppm 150.0``. The ``slow`` run receives all
2,160 bytes of the noisy case equal to the bit-accurate model's. ``make unit-test`` and
``make four-state`` pass on the same commit.

Each new bench check was seen to fail on a bad input, the runs on the RTL of commit 2025b5f (before
the rules of Lost symbols) and the lane clock stops by ``+stop_edges``:

.. list-table::
   :header-rows: 1

   * - run and check
     - commit 880aef3
     - bad input
   * - ``workload``, last byte of the first stream
     - 2,229 cycles, pass
     - RTL of commit 2025b5f: 3,502 cycles, fail
   * - ``reset_min``, all three lane resets inside one data symbol
     - frame abandoned, pass
     - RTL of commit 2025b5f: 300 faults in the byte checker, fail
   * - ``handoff``, lane clocks stopped after the last sample
     - 3 edges: 2,339 cycles, pass
     - 2 edges: 2,685 cycles, fail. 1 edge: 39 groups, 73 bytes missing, fail

The new unit checks failed in the same way on scratch copies of the RTL, each with one rule taken out.

.. list-table::
   :header-rows: 1

   * - rule taken out
     - unit cases that fail
   * - ``lost_event`` never pulses
     - stream end with a lost symbol, symbol lost on every lane with the stream idle
   * - no gap from a half freed while it is written
     - lane clear on every lane, stray marker on every lane, symbol lost on every lane with the stream
       idle, stray marker as a group forms
   * - no kept stop
     - all seven stream end cases (``stream_idle`` falls at the first marker, and does not rise between
       two streams)
   * - gap flag cleared by every group that forms
     - stray marker as a group forms
   * - no gap for a group whose halves all follow a stop
     - all 19 deskew cases, at the first group
   * - no kept idle report in the deinterleaver
     - ``tb_deinterleaver`` at every seed, a flush 206 cycles late in the case whose idle report falls
       before the token

The sign-off command's function checks (``signoff run signoff/lohja_demod.toml --only
lock,design,bench,coverage,mutants``) pass on commit 880aef3, with the verdict ``SIGNOFF PARTIAL``
because that run leaves out every other check. The command counts 17.4 s of simulation for the twelve
runs, and gives the same two figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - line coverage
     - 99.44% (1,409 of 1,417)
     - 90%
   * - branch coverage
     - 99.40% (832 of 837)
     - 90%
   * - mutants, all modules
     - 28 of 30 (one more proved equivalent)
     - 26 of 30
   * - mutants, control logic
     - 18 of 20
     - 14 of 20

The mutation check draws its mutants from each expression's text. The packing of the equalizer's
staging words at RTL freeze changed the text of ``rtl/equalizer_corrections.sv`` and so the draw
there, the stream end changed it in the deinterleaver, and the rules of Lost symbols changed it in the
deskew and the deinterleaver again. The RTL with the stream end gave the same figures with the bench
before its last changes (sign-off run on commit c09cde5).

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (at least 85%)
     - control logic (at least 70%)
   * - bench as first committed
     - 17 of 30
     - 18 of 20
   * - present bench, ``DSP_WIDTH`` 12
     - 27 of 30
     - 19 of 20
   * - present bench, ``DSP_WIDTH`` 11
     - 26 of 30
     - 19 of 20
   * - present bench, frozen RTL (runs, record 18)
     - 27 of 30
     - 19 of 20
   * - bench of commit c09cde5, RTL with the stream end
     - 27 of 30
     - 18 of 20
   * - bench and RTL with the stream end (commit 5b75a00)
     - 27 of 30
     - 18 of 20
   * - present bench, RTL with the rules of Lost symbols (commit 880aef3)
     - 28 of 30
     - 18 of 20

The noisy case catches six numeric mutants in the FFT and equalizer, a lane buffer that writes in every
cycle without a request, the lost count of ``BLANK_COUNT2`` and a training flag of lane 2 that is
taken after its group closed. The byte link timing monitor catches a byte output clocked on the falling
edge, and the placement of the lane reset release catches a lane reset that skips its synchronizer.
On commit 880aef3 four mutants survive. Three of them change no output under any input:

- ``output_delay`` of the traceback without a reset. Its three stages are only read together with
  ``valid_delay``, which is reset and has the same depth, so a stale bit never reaches a shift.
- The load condition of the front end's ``word`` register held true. The register then also loads while
  the buffer is empty, but ``word_valid`` is low in that cycle and every use of ``word`` waits for a
  valid load. The condition exists for the clock-domain crossing and has no effect in simulation.
- A half of the deskew that never returns from reading to free. Both states are eligible for admission
  and leave only by admission, so the lane behaves the same.

The fourth is a miss of the bench. The idle timer of the deinterleaver is loaded with 9 instead of 1 at
a group start, so a timer flush comes 8 cycles early. The timer ends a frame only when a lane clock
stops before its lane can report the stop, which the interface's rule for the lane clocks excludes, so
no sign-off run reaches it. The deinterleaver unit test checks the timer flush at 1,794 cycles after
``group_start``, and fails on this mutant in a copy of the RTL at every seed (flush 8 cycles before the
timeout).

The earlier draw of commit 5b75a00 had one more miss, ``gap_reserved`` of the deinterleaver with its
release term stuck at 0, so a gap finds the newest half reserved only while its group is in flight. A
gap that comes while that half waits behind the half being read is then due at once, and the waiting
half's symbol is lost with the abort. The hold of run ``backpressure`` does make this happen, but the
bench cannot tell from the ports which symbol a hold loses, so it cannot tell 72 ``h`` - 12 bytes from
72 (``h`` - 1) - 12 (frame 0 gave 204 bytes instead of 276 with the bench of commit 253dcda, and the
run passed). The present draw does not hold this mutant. The deinterleaver unit test places the gap
from the state of the read side, and fails on it and on its inverse.

At ``DSP_WIDTH`` 11, before RTL freeze, another survivor was drawn: bit 48 of the pilot correction bank
read (``rtl/equalizer_corrections.sv``), inverted. The noisy case caught it at width 12 and not at
width 11, where the changed correction moves no soft value across a decoder decision. The equalizer
unit test now compares the corrections bit by bit at ``WIDTH`` 11. An inverted read of bit 0 of pilot
3 of lane 0 changes no soft value there, and fails 108 of its correction checks.

Comparison of the netlist with the RTL
--------------------------------------

The sign-off command's ``rtl`` check proves every register's next state in the final netlist against
the RTL. Synthesis maps the eight-entry delay line of the reliability target in the equalizer
(``target``) as a memory and packs it into two 32-bit words, so its bits carry the words' names in the
netlist. In run 33 the check paired most of them by itself, but not bit 6 of each entry, and it then
found four registers fed by those bits (``reliability_12[6]`` and ``reliability_difference_10[6]`` to
``[8]``) different from the RTL. ``signoff/lohja_demod.toml`` lists the delay line under
``[[retimed]]``. On run 33's final netlist the check then proved 8,790 of the 8,798 registers, and the
eight compare points fed by the delay line rest on 64 random runs of 20,000 cycles, with no difference.
A packed array in the RTL, as used for the staging words and the FFT's flop delay lines, would keep the
names. It was not made, because it changes the netlist after RTL freeze and every layout figure with
it.
