Viterbi decoder
~~~~~~~~~~~~~~~

The decoder (``viterbi``) runs one add-compare-select step of the 64-state trellis per cycle, writes the
64 decision bits of every step to two survivor stores, and traces the stored decisions back in blocks
of 96 decoded steps. Each block is reversed into 12 bytes, which leave on the byte link to the byte
output. The unit is made of ``viterbi_acs`` (branch metrics, add-compare-select and decisions),
``viterbi_control`` (stall, traceback schedule and frame end), ``viterbi_traceback`` (state recursion,
reversal buffer and bytes) and two ``sram_256x32`` survivor stores.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - gated ``core_clk``, core reset, scan shift enable (holds the survivor chip selects inactive)
   * - ``root_clk``, ``run``
     - in
     - 1
     - ``core_clk`` at the root and ``CONTROL.run``, for the gates of the survivor ports and of the four
       gated banks
   * - ``step_valid``, ``step_ready``
     - in, out
     - 1
     - a step is taken in a cycle with both high
   * - ``step_soft0``, ``step_soft1``
     - in
     - 4
     - soft values for ``c0`` and ``c1``, two's complement, -7 to 7, positive for a zero bit
   * - ``frame_end``, ``frame_abort``, ``frame_end_ready``
     - in, in, out
     - 1
     - end of frame, taken in a cycle with ``frame_end`` and ``frame_end_ready`` high
   * - ``byte_in_valid``, ``byte_in_data``, ``byte_in_ready``
     - out, out, in
     - 1, 8, 1
     - decoded byte, taken in a cycle with valid and ready high
   * - ``frame_event``
     - out
     - 1
     - one-cycle pulse in the cycle after the last byte of a frame was taken

Trellis and metrics
^^^^^^^^^^^^^^^^^^^

The state after step ``n`` holds the last six input bits, ``(u[n], u[n-1], ..., u[n-5])``, with the
newest bit ``u[n]`` in bit 5. From state ``s`` the input bit ``u`` leads to state ``{u, s[5:1]}``. Every
state ``t`` therefore has an even predecessor ``2 (t mod 32)`` and an odd predecessor
``2 (t mod 32) + 1``, and both branches carry the input bit ``t[5]``. From the encoder equations in
`Signal format`_, the branch from the even predecessor carries

- ``c0 = t[5] ^ t[3] ^ t[2] ^ t[0]``
- ``c1 = t[5] ^ t[4] ^ t[3] ^ t[2]``

and the branch from the odd predecessor carries the complement of both bits.

A soft value ``x`` costs ``7 - x`` for a hypothesised zero bit and ``7 + x`` for a one. The branch metric
of a pair ``(b0, b1)`` is the cost of ``step_soft0`` for ``b0`` plus the cost of ``step_soft1`` for
``b1``, from 0 to 28. A soft value of 0 costs 7 either way and carries no information. The value -8
must never be given, because it would cost 15 for both bits.

Path metrics are 9 bits wide and wrap modulo 512. Each state adds the branch metric to the metric of
each predecessor and takes the odd candidate only when the 9-bit difference, odd minus even, is
negative as a two's complement number. A tie therefore keeps the even predecessor, which is the one
with the lower state number. The decision bit of a state is 1 when the odd predecessor was taken. At
the start of every frame state 0 has the metric 0 and every other state 128.

The modulo compare is exact while the candidates differ by less than 256. The two branches into a
state carry complementary pairs, so their metrics add up to at most 28 above twice the smallest branch
metric of the step, and the better one is at most 14 above it. The largest metric therefore grows by at
most 14 per step more than the smallest, and in the first five steps of a frame the spread is at most
128 + 5 x 14 = 198. From step 6 on, every state can be reached from the best state in six steps, so the
spread is at most 6 x 28 = 168. Two candidates then differ by at most 198 + 28 = 226. The model check
``model_metrics`` confirms this on 25,000 steps of heavy noise: the largest spread is 146, and the 9-bit
metrics take exactly the decisions of unbounded integer metrics.

Add-compare-select pipeline
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A step taken in cycle ``c`` has its four branch metrics registered at the end of ``c``. In cycle ``c + 1``
the 64 states add, compare and select, and the new path metrics and the decision bits are registered.
In cycle ``c + 2`` the decisions are written to both survivor stores at the address ``n mod 256``, where
``n`` is the step number within the frame (0 for the first step).

.. list-table::
   :header-rows: 1

   * - store
     - bits of each word
   * - ``u_survivor_low``
     - decision bit of state ``k`` in bit ``k``, states 0 to 31
   * - ``u_survivor_high``
     - decision bit of state ``k`` in bit ``k - 32``, states 32 to 63

The recursion from path metric to path metric is one 9-bit add, the sign of one 9-bit subtraction and
a 2:1 mux per state, behind the enable and restart mux of the metric register.

Traceback
^^^^^^^^^

Block ``b`` holds steps ``96 b`` to ``96 b + 95`` of a frame. It is traced once step ``96 b + 159`` has
been written, which means that its write was requested in an earlier cycle. The traceback pass starts in
state 0 at step ``96 b + 159`` and reads steps ``96 b + 159`` down to ``96 b``, one per cycle. Reads are
issued by step number, so they do not wait for the state. When the decisions of step ``n`` return, three
cycles after the read, with state ``s`` at step ``n``:

- the decoded bit of step ``n`` is ``s[5]``, which is used for the last 96 reads of the pass only
- the state at step ``n - 1`` becomes ``{s[4:0], d}``, where ``d`` is the decision bit of state ``s``

The first 64 reads only converge. After the last read of a pass the state returns to 0. Note that the
decoded bit of step ``n`` is fixed by the decision of step ``n + 6``, so the last six reads of every
pass cannot change its output.

The decoded bits arrive newest first, and a 96-bit reversal buffer turns them into bytes in step
order. The bit of step ``96 b + 8 k + j`` goes to bit ``7 - j`` of byte ``k``, so the oldest step of a
block is the most significant bit of its first byte. When a pass has delivered its last bit, the buffer
is copied to the 12-byte output register as soon as the previous bytes have all been taken.

A pass starts only while no byte is waiting in the output register. Nothing else can load the output
register before the copy of the pass in flight, so that copy always happens before the new pass
delivers its first bit. With ``byte_in_ready`` high, passes run back to back, and the first read of a
pass follows the last read of the one before it in the next cycle.

Flow control
^^^^^^^^^^^^

The survivor stores hold 2 x 96 + 64 = 256 steps. A step is released when the last read of a pass has
been issued, and each pass releases the 96 oldest unreleased steps. ``step_ready`` is high while fewer
than 256 steps of the frame are taken and unreleased. Step ``n`` is therefore taken only while
``n < 96 p + 256``, where ``p`` is the number of passes of the frame whose reads have all been issued.
A write never reaches a step that a later read still needs, and a survivor address is never read and
written in one cycle.

While the byte output holds ``byte_in_ready`` low, no pass starts, the stores fill and ``step_ready``
falls. The decoder resumes where it stopped when ready returns.

Frame end
^^^^^^^^^

``frame_end`` must be raised only after the last step of its frame has been taken, and no step of the
next frame may be offered while it is high. The decoder takes ``frame_end`` once every step of the
frame has been written, every block that can be traced has been traced, and no pass is issuing reads.

At a normal end the ``R`` steps that are not yet decoded, from step ``96 B`` to the last step
``N - 1``, are traced from state 0 at step ``N - 1`` by tail passes before ``frame_end_ready`` rises.
Here ``B`` is the number of blocks traced during the frame. The first tail pass reads steps ``N - 1``
down to ``96 B`` and decodes the oldest ``min(R, 96)`` of them. When ``R`` is more than 96, a second
tail pass reads steps ``N - 1`` down to ``96 B + 96`` and decodes all ``R - 96`` of them. ``R`` is at
least 64 once a block has been traced and at most 159, and it is 96 for a frame of whole symbols. The
frame length must be a multiple of 8 steps, so that every pass gives whole bytes.

.. list-table::
   :header-rows: 1

   * - frame length ``N`` (steps)
     - blocks traced
     - tail passes (reads, decoded steps)
   * - 8
     - 0
     - (8, 8)
   * - 152
     - 0
     - (152, 96), (56, 56)
   * - 248
     - 1
     - (152, 96), (56, 56)
   * - 576 k
     - 6 k - 1
     - (96, 96)

When ``frame_end`` is taken, the path metrics return to their frame start values and the step number
returns to 0. ``frame_event`` pulses after the last byte of the last tail pass has been taken.

When ``frame_abort`` is high with ``frame_end``, the decoder still traces every block that can be
traced, as above, and then drops the ``R`` remaining steps without a tail pass. The bytes of the traced
blocks leave as usual, and no ``frame_event`` is given for the frame. The bytes of every frame therefore
depend only on its steps and on ``frame_abort``, never on the timing of the handshakes. A ``frame_end``
with no step before it is taken at once and releases nothing.

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

The add-compare-select takes one step per cycle. The traceback spends 160 cycles per block, 960 cycles
per symbol of 576 steps, against 1,079 cycles per symbol from a transmitter 150 ppm fast. When a frame of
whole symbols ends, at most one block and the tail pass are left to trace, so the last byte follows the
last step after about 160 + 96 read cycles, the 3-cycle read and 13 cycles for the copy and the 12
bytes, provided ``frame_end`` comes at once and ``byte_in_ready`` stays high.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - unit test case
   * - cycles per 576 steps, steps offered in every cycle
     - 960.0
     - ``throughput``
   * - symbols offered every 1,079 cycles with 10% ready stalls, least time left when the last step of a
       symbol was taken
     - 181 cycles
     - ``paced``
   * - last byte after the last step
     - 240 cycles
     - ``throughput``

Size and timing
^^^^^^^^^^^^^^^

The figures below come from a synthesis of the unit alone with Yosys (``synth -top viterbi``,
``dfflibmap`` and ``abc -D 13333`` against ``sky130_fd_sc_hd__ss_100C_1v60``, survivor macros as
blackboxes). The path delay comes from a placement of ``viterbi_acs`` alone in OpenROAD, with
``repair_design``, ideal clocks and no uncertainty or OCV. It is an estimate, because the wires of the
placed block will differ.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - cells, including 2 survivor macros (planned 9,000)
     - 8,302
   * - flops, of which 576 hold path metrics
     - 1,070
   * - logic depth of the add-compare-select, branch register to metric register
     - 12 cells
   * - add-compare-select path at ss, placed alone
     - 9.68 ns (slack 3.36 ns at 13.333 ns)

Unit test
^^^^^^^^^

You run the unit test from the repository root with ``python3 tests/unit/viterbi/run.py``. It checks the
bit-accurate model (``model/viterbi.py``) against the payload and against unbounded metrics, builds the
testbench with Verilator against the PDK model of the survivor macro, and runs every case below. Each
case codes random frames with six zero tail bits, and the testbench checks every byte against the model,
the number of ``frame_event`` pulses, the byte handshake, and every survivor read against the model's
pass schedule and against the step that the address holds at that cycle. The run ends with a line such
as ``10 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - soft values
     - handshake
   * - ``clean_lengths``
     - 13 frames from 0 to 1,152 steps
     - no noise
     - no gaps or stalls
   * - ``clean_handshake``
     - 1, 2 and 1 symbols
     - no noise, values of 3
     - 30% step gaps, 30% ready stalls
   * - ``moderate_noise``
     - 2, 3 symbols and 200 steps
     - noise, 5% erased pairs, one lane of a symbol blanked
     - 20% gaps, 40% stalls
   * - ``heavy_noise``
     - 3 symbols and 1 symbol
     - noise with decoding errors, 10% erased pairs
     - 10% gaps, 20% stalls
   * - ``abort``
     - 7 frames, 4 of them aborted
     - noise
     - 20% gaps, 50% stalls
   * - ``ready_held_low``
     - 4 symbols and 96 steps
     - noise
     - 95% stalls, so that the stores fill
   * - ``throughput``
     - 10 symbols
     - noise
     - no gaps or stalls
   * - ``paced``
     - 12 symbols, one offered every 1,079 cycles
     - noise, 2% erased pairs
     - 10% stalls

Except in ``heavy_noise``, the model must also return the payload exactly. The macro model prints
every access, and Verilator can set its ``VERBOSE`` parameter only on the top module, so the runner
drops those lines. It fails the case on the model's warning of a read and a write of one address.
