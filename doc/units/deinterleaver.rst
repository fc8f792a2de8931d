Deinterleaver
~~~~~~~~~~~~~

The deinterleaver (``deinterleaver``) holds two symbols in one ``sram_512x32`` and hands their soft
bits to the Viterbi decoder in the order in which they were coded. The memory is split into two halves
of 192 words, addressed as ``{half, word}``. Word ``k`` of a half holds data index ``k`` of all three
lanes, one byte per lane. Lane ``L`` is in bits ``8L+7`` to ``8L`` and is written with write mask bit
``L``. Each byte is ``{soft_q, soft_i}``, with ``soft_i`` in bits 3:0. Bits 31:24 are never written.

Write side
^^^^^^^^^^

The equalizer delivers at most one soft value per cycle, for any lane and data index in any order.
Each value is written at once into the half of the current group. The token (``group_end`` with
``group_kind``) closes that half, and the next group writes the other half. Halves are used in the
order 0, 1, 0, 1 and so on, and the read side takes them in the same order.

The first soft value of a group must come after the token of the group before it, because the token
is what moves the write side to the other half. The deskew starts a group only while it holds a free
half, so a half is never written before the last read of it has been requested. The memory therefore
never sees a read and a write of one address in one cycle.

.. list-table::
   :header-rows: 1

   * - ``group_kind``
     - the half carries
     - the read side
   * - 0, data
     - 192 words of soft values
     - delivers 576 steps; ``group_event`` pulses when the token arrives
   * - 1, training
     - a frame boundary
     - raises ``frame_end`` if any step has been delivered since the last frame end
   * - 2, discard
     - nothing
     - releases the half
   * - 3, abort
     - a frame abort
     - raises ``frame_end`` with ``frame_abort`` high if any step has been delivered since the last
       frame end

Read side
^^^^^^^^^

A data half is read as 192 words in the order ``perm(0)``, ``perm(1)`` to ``perm(191)``, where
``perm(j) = (j mod 12) * 16 + floor(j / 12)`` is the interleaver permutation (see Signal format). The
word address is therefore ``{half, j mod 12, floor(j / 12)}``, made by a row counter from 0 to 11 and a
column counter from 0 to 15. Each word gives three decoder steps, for lanes 0, 1 and 2 in that order.
``step_soft0`` is bits 3:0 of the lane's byte (``soft_i``) and ``step_soft1`` is bits 7:4
(``soft_q``). A step is taken in a cycle in which ``step_valid`` and ``step_ready`` are both high.

Read data arrives three cycles after the request. A buffer of two words sits between the memory and
the step register, and a read is requested only when a buffer entry is free for its data, counting the
entry that is emptied in the same cycle. This keeps one read in flight every three cycles, so you get
576 steps in 576 consecutive cycles while ``step_ready`` stays high. The next data half is read as soon
as the last word of the one before has been requested.

``frame_end`` is raised only after the last step of every earlier half has been taken. It stays high
until ``frame_end_ready`` is high, and ``frame_abort`` is valid with it. The read side then clears
its record of delivered steps.

``half_free`` pulses for one cycle when the read side has finished with a half. For a data half this is
the cycle after its last read is requested. A training or abort half is released once the steps before
it have been taken, and a discard half at once.

Idle flush
^^^^^^^^^^

A frame normally ends at the training group of the next frame. When the stream stops, the frame ends
once the deskew raises ``stream_idle`` (see the lane units, Stream end): every lane has stopped, every
completed symbol has been grouped or discarded, and no group waits for the FFT. The deinterleaver
keeps a report of ``stream_idle`` from the cycle in which it is high, while a group has started since
the last flush, until the flush is queued or a group starts. The last group can still be in flight
when ``stream_idle`` rises, and a lane that starts again drops ``stream_idle`` before that group's
token, so the kept report lets the flush follow the token whatever the remote sends next. In the first
cycle in which ``stream_idle`` is high or reported, no group is in flight between its ``group_start``
and its token, and a group has started since the last flush, a frame end is queued behind the halves
that are waiting. It is raised, with ``frame_abort`` low, once those halves have been read, and only if
steps have been delivered since the last frame end. In a stream that stops after its last symbol the
flush is queued in the cycle after that group's token.

A timer stays as the bound for a lane whose clock stops before the lane can become ``quiet`` (see the
interface, section Lanes). It counts core cycles since the last ``group_start``. When it reaches 1,792
and no group is in flight, a flush is queued as above. Either flush stops the timer until the next
``group_start``. If a group is still in flight when the timer reaches 1,792, the flush waits for its
token and follows that group. When nothing waits, ``frame_end`` rises 1,794 cycles after the cycle of
``group_start``, because queueing and raising the frame end take one cycle each.

The timer does not count cycles in which ``step_valid`` is high and ``step_ready`` low, or in which
``frame_end`` is high and ``frame_end_ready`` low. Under back-pressure from the byte link no half comes
free, so the deskew can start no group, and without this rule the timeout would cut a running frame and
trace it back from a state the encoder was never in.

The timeout is derived from two bounds, the same as when it was the only end of a stream:

- A symbol arrives every 1,080 core cycles, or every 1,080.16 cycles when the remote transmitter is
  150 ppm slow. A group waits up to 256 cycles for an FFT slot (see Throughput), so two starts in a
  running stream can be 1,080 + 256 = 1,336 cycles apart, or 1,337 when the remote is slow. The
  timeout must be longer, or it cuts a running frame.
- When a symbol is lost on one or two lanes, its loss is known only when its pairing window closes
  without it. A loss on every lane is reported sooner, once the groups before it have started. The first
  lane completes the lost symbol at most 1,080 cycles after the previous group's first completion, and
  the window closes 540 cycles later. The previous group started no earlier than that first
  completion, so ``stream_gap`` comes at most 1,620 cycles after the last ``group_start``. The timeout
  must be longer, or a frame that has lost a symbol is flushed from state 0 before the abort arrives,
  and the bytes at its end leave wrong.
- Seven 256-cycle slots, 1,792 cycles, leave 172 cycles over the second bound, and end the last frame
  of a stream about 1.7 symbol periods after its last group started.

Stream gaps
^^^^^^^^^^^

``stream_gap`` pulses when the deskew loses a symbol, and the frame in progress is then abandoned
behind the groups that have already started. The abort is queued behind the half of the group started
last, a group that starts in the same cycle included, while that half is in flight or waits. If no
half is reserved, the abort is due at once. When the read side reaches it, ``frame_end`` is raised with
``frame_abort`` high if steps have been delivered since the last frame end.

Data halves that arrive after the abort belong to the abandoned frame, because they follow the lost
symbol, or were formed before a discard or drop was found. They are released without being read until
the next training half, so the decoder never starts a frame in the middle of the code's trellis. ``group_event`` still counts them. A
flush and an abort that are queued behind one half give a single frame end, with ``frame_abort`` high.

Unit test
^^^^^^^^^

``tb_deinterleaver`` in ``tests/unit/control/`` plays the deskew and the equalizer for 112 groups, with
soft values in random order, and checks every step and frame end against a reference of the rules
above. The reference of the idle flush follows ``group_start``, ``group_end`` and ``stream_idle`` cycle
by cycle. You run it with the other control tests by ``tests/unit/control/run.sh``, which makes three
seeds. You can name benches to run only those (``tests/unit/control/run.sh tb_deinterleaver``), and
``RTL=folder`` tests another copy of the RTL.

.. list-table::
   :header-rows: 1

   * - case
     - check
   * - data, training, discard and abort halves in fixed and random order
     - step values in the order of ``perm(j)``, frame ends and aborts in place, one ``half_free`` per
       half with never more than two credits, one ``group_event`` per data token
   * - ``step_ready`` always high
     - 576 steps of a half in 576 cycles
   * - ``step_ready`` random, stalls of 2,500 cycles, ``frame_end_ready`` held for 6,000 cycles
     - no extra frame end
   * - ``stream_idle`` low, timer flush after data, a training half, a late token and a discard
     - ``frame_end`` 1,794 cycles after ``group_start`` when nothing waits, none without steps
   * - ``stream_idle`` high after reset, before the first group
     - no frame end
   * - ``stream_idle`` rising while the last data or discard group is in flight
     - the flush queued in the cycle after the group's token and raised after its steps, within one
       cycle per waiting step and 12 cycles more
   * - ``stream_idle`` rising after the last half has been read
     - ``frame_end`` two cycles later
   * - ``stream_idle`` rising and falling again while the last data group is in flight, as when the
       next stream starts soon
     - the flush queued in the cycle after the group's token, as if ``stream_idle`` were still high
   * - ``stream_idle`` after a training half, rising twice in one gap, and after a timer flush
     - no further frame end
   * - ``stream_gap`` one cycle before ``stream_idle``
     - a single frame end, with ``frame_abort`` high
   * - stream gaps at the start, while both halves are reserved, with nothing reserved and at random
     - abort behind the group started last, data dropped until the next training half
   * - a stream gap in the cycle in which the half of the group started last is released
     - abort due at once, the next data half dropped
   * - a stream gap while the half of the group started last waits behind the half being read
     - abort behind the waiting half, after its steps
   * - every cycle
     - no read and write of one address

The last two gaps are placed from the state of the read side (``release_half``, ``read_half`` and
``half_ready``), which the test reads inside the unit, because no input fixes their cycle.
