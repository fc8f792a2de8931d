Lane capture
~~~~~~~~~~~~

Each lane has its own ``lane_capture`` in the ``rx_clkN`` domain. It holds the port register and the
write side of an elastic buffer of eight 21-bit words in flops. The core side of the buffer is in
``lane_frontend``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated ``rx_clkN`` and the lane's synchronized reset
   * - ``rx_data``
     - in
     - 21
     - lane sample, bit 20 the frame marker
   * - ``read_pointer``
     - in
     - 4
     - Gray read pointer from ``core_clk``, asynchronous
   * - ``write_pointer``
     - out
     - 4
     - Gray write pointer, straight from its register
   * - ``buffer_data``
     - out
     - 168
     - the buffer, word ``a`` in bits ``21a + 20`` to ``21a``

``rx_data`` is registered on every rising edge of ``clk``. The first sample that counts is the one
registered on the first edge at which ``rst_n`` is already high, and it is written on the edge after
that. On every edge at which the port register holds such a sample and the buffer is not full, its
content is written to the word addressed by the three low bits of the binary write pointer, and the
Gray write pointer steps by one. The fourth bit is the wrap bit.

``read_pointer`` is synchronized with ``sync_2ff`` (``WIDTH`` 4). The buffer is full when the write
pointer equals the synchronized read pointer with its two upper bits inverted, which is the Gray form of
a distance of eight words. While ``rst_n`` is low nothing is written and the write pointer is 0.

The core reads one word per ``core_clk`` cycle, faster than the lane writes. As seen by the writer, the
buffer holds the words that the core has not yet read plus those whose read has not yet crossed back,
at most three words, so the buffer never fills while the data path runs. When ``CONTROL.run`` stops
the core side, the buffer fills and the samples that follow are lost until the core reads again.

Lane front end
~~~~~~~~~~~~~~

``lane_frontend`` is the core side of the elastic buffer. It aligns the samples to the frame marker,
removes the cyclic prefix and blanks impulses.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated ``core_clk`` and the core reset
   * - ``lane_clear``
     - in
     - 1
     - the lane's receive side is in reset, synchronized into ``core_clk``
   * - ``restart``
     - in
     - 1
     - the data path starts again after ``CONTROL.run`` = 0, one cycle
   * - ``write_pointer``
     - in
     - 4
     - Gray write pointer from the lane, asynchronous
   * - ``buffer_data``
     - in
     - 168
     - the lane's buffer, held data
   * - ``read_pointer``
     - out
     - 4
     - Gray read pointer, straight from its register
   * - ``blank_threshold``
     - in
     - 11
     - ``BLANK_THRESHOLD`` from the core configuration
   * - ``sample_valid``, ``sample_index``, ``sample_i``, ``sample_q``, ``sample_blanked``,
       ``symbol_training``, ``symbol_abort``
     - out
     - 1, 8, 10, 10, 1, 1, 1
     - samples to the deskew, see `Unit interfaces`_
   * - ``blank_event``, ``align_error_event``
     - out
     - 1
     - strobes to the status counters
   * - ``quiet``
     - out
     - 1
     - the lane has stopped (see Stream end under Deskew)
   * - ``symbol_open``
     - out
     - 1
     - the lane has taken a symbol's rising edge and not yet its count 287

.. rubric:: Reading the buffer

``write_pointer`` is synchronized with ``sync_2ff`` (``WIDTH`` 4). In every cycle in which the read
pointer differs from the synchronized write pointer, the word addressed by the read pointer's three low
bits is taken from ``buffer_data`` into a register, and the Gray read pointer steps by one. The word is
stable at that time, because the writer does not touch it again until the read pointer has passed it
and crossed back. The word register loads only in those cycles, so it never samples a word that the
lane may be changing. A sample leaves the unit in the third cycle after the cycle in which its word was
taken.

While ``lane_clear`` is high, the read pointer and every control register return to their reset
values in each cycle, exactly as after ``rst_n``, and no sample or event leaves the unit. The write
pointer synchronizer has only ``rst_n``, and it follows the lane's write pointer to 0 within two cycles.
A lane reset resets the write pointer at once and reaches ``lane_clear`` through a synchronizer of the
same depth, so the core sees both within one cycle of each other. A word read in that cycle is cleared
before it leaves the unit. The unit's clock gate is enabled by ``CONTROL.run`` or ``lane_clear``, so a
lane reset while the data path stands clears the read side as well, and both pointers start again at 0.

``restart`` clears the alignment and the sample outputs as ``lane_clear`` does, and the read pointer
then holds for two cycles. The write pointer synchronizer stood with the unit's clock, and in those
cycles it comes to show the buffer as it was at the restart. The unit then skips as many words as the
buffer holds (the synchronized write pointer less the read pointer, 0 to 8). Those words were taken
before the restart, and when the buffer was full the lane dropped the words after them, so no symbol
is aligned across that gap. Every word that the lane takes after the restart is aligned, and the unit
waits for a rising edge. The previous marker value is kept through the restart and follows the
skipped words, because the lane's words run on unbroken unless the buffer was full, so a marker that
rises on the first word after them is found. After a full buffer the previous value is set to 1.

.. rubric:: Marker alignment

The unit keeps the previous marker value, a lock flag and a count. The previous value resets to 1, so
a marker that is already high after a reset or a clear is not a rising edge. The lock flag resets to 0.
A rising edge is a word with the marker high whose previous word had it low.

A rising edge starts a symbol, and that sample has count 0. Every later word of the symbol has the
count of the word before it plus one. After count 287 the count goes on until the next rising edge and
saturates at 511. Counts 0 to 31 are the cyclic prefix and are dropped. While the lock flag is set,
samples with counts 32 to 287 are delivered with ``sample_index`` equal to the count less 32. Before
the first rising edge after a reset or a clear nothing is delivered.

When a rising edge arrives, the count that its word would have had in the old symbol decides what
happens to the old symbol. In every case the new symbol starts.

.. list-table::
   :header-rows: 1

   * - count of the rising-edge word in the old symbol
     - ``align_error_event``
     - ``symbol_abort``
   * - none, first rising edge after a reset or a clear
     - no
     - no
   * - 288, the old symbol was complete
     - no
     - no
   * - 33 to 287, index 0 was delivered and index 255 was not
     - yes
     - yes
   * - 1 to 32, or 289 and above
     - yes
     - no

``symbol_abort`` is registered with the sample outputs, so it is never high together with
``sample_valid``. It comes at least 32 cycles before the first sample of the new symbol. A marker that
stays high without a rising edge is never an error.

A symbol whose marker is high at count 31 is a training symbol, and ``symbol_training`` is high with
every delivered sample of it. Because every rising edge restarts the count, a marker that is high at
count 31 has been high since count 0.

``symbol_open`` is high while the lock flag is set and the count is below 288, that is from a
symbol's rising edge until its count 287 has been taken. ``quiet`` is high while the lock flag is clear, or once a word with count 288 has arrived without a
rising edge. In a running stream the marker of the next symbol rises on the word after count 287, so
a lane whose count passes 287 has stopped sending symbols. ``quiet`` falls with the next rising edge.

.. rubric:: Impulse blanking

A delivered sample is blanked when ``|I| + |Q|`` exceeds ``blank_threshold``, with I and Q taken as
10-bit two's complement numbers, so the sum runs from 0 to 1,024. A blanked sample leaves with
``sample_i`` and ``sample_q`` at zero and ``sample_blanked`` high, and ``blank_event`` pulses in the
same cycle. Prefix samples are never blanked or counted. The reset value 0x7FF of
``BLANK_THRESHOLD`` therefore blanks nothing, and a threshold of 0 blanks every sample that is not
zero.

The sum is formed in one adder as ``(I xor sI) + (Q xor sQ) + sI``, where ``sI`` and ``sQ`` are the
sign bits, which is ``|I| + |Q| - sQ``. The next stage compares it with the threshold and takes the
missing ``sQ`` into account by accepting equality when Q is negative.

Deskew
~~~~~~

``deskew`` writes each lane's symbols into that lane's buffer, matches the symbols of the three lanes by
completion time, and feeds every matched group to the FFT in three consecutive slots.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - gated ``core_clk``, core reset, and the scan enable for the lane buffer wrappers
   * - ``root_clk``, ``run``
     - in
     - 1
     - ``core_clk`` at the root and ``CONTROL.run``, for the gates of the lane buffer ports
   * - ``lane_clear``, ``symbol_open``, ``symbol_abort``, ``sample_valid``, ``sample_blanked``,
       ``symbol_training``
     - in
     - 3
     - one bit per lane
   * - ``restart``
     - in
     - 1
     - the data path starts again after ``CONTROL.run`` = 0
   * - ``sample_index``, ``sample_i``, ``sample_q``
     - in
     - 3 x 8, 3 x 10, 3 x 10
     - indexed by lane
   * - ``fft_in_first``, ``fft_in_valid``, ``fft_in_i``, ``fft_in_q``, ``fft_in_tag``
     - out
     - 1, 1, 10, 10, 7
     - slots to the FFT
   * - ``group_start``, ``half_free``
     - out, in
     - 1
     - deinterleaver credits
   * - ``copy_point``
     - out
     - 1
     - the core may copy a committed configuration
   * - ``discard_event``, ``drop_event``
     - out
     - 3, 1
     - strobes to the status counters
   * - ``lane_quiet``, ``stream_idle``
     - in, out
     - 3, 1
     - the lanes' ``quiet`` flags, and the end of the stream to the deinterleaver
   * - ``lost_event``
     - out
     - 1
     - a lost symbol, reported once the groups formed before it have started

.. rubric:: Lane buffers

Each lane has one ``sram_512x32`` of two halves of 256 words. Sample ``k`` of a symbol in half ``h`` is
written at address ``{h, k}`` with the write mask 4'b0111.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 9:0
     - ``sample_i``
   * - 19:10
     - ``sample_q``
   * - 20
     - ``sample_blanked``
   * - 21
     - ``symbol_training``
   * - 23:22
     - 0

The deskew keeps the state of every half and its flags in registers. The training flag is taken from
the symbol's index 0 sample. The blanked flag is the OR of ``sample_blanked`` over the symbol.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - left when
   * - free
     - holds nothing that is needed
     - a symbol is admitted into it
   * - writing
     - the lane is writing a symbol into it
     - index 255 is written (to waiting, grouped or free), or ``symbol_abort``, ``lane_clear`` or
       ``restart`` arrives (to free)
   * - waiting
     - its symbol is a member of the open window
     - the window forms a group (to grouped), or drops or discards it (to free)
   * - grouped
     - its symbol belongs to a formed group
     - its first read is issued (to reading)
   * - reading
     - the FFT reads it
     - its last read is issued (to free), or a symbol is admitted into it (to writing)

Samples of a lane are ignored while its ``lane_clear`` is high and in the cycle of ``restart``.
``symbol_abort`` frees the half being written, and its symbol does not complete.

.. rubric:: Admission

A lane admits a symbol only when its index 0 sample arrives, and only into a half that is free or
reading. It takes half 0 if that half can be used, otherwise half 1. When neither half can be used,
the symbol is refused. The lane then writes none of its samples, and the deskew only remembers that a
refused symbol is under way until its index 255 arrives or ``symbol_abort``, ``lane_clear`` or
``restart`` ends it.

A half becomes reading at the end of the cycle in which its first read is issued, so a symbol is
admitted into it one cycle after that read at the earliest. The reads take one word per cycle in
ascending order, and the writes take at most one word per cycle, so the write of index ``k`` comes at
least one cycle after the read of index ``k``. The deskew therefore never writes and reads one address
in the same cycle, and no word is overwritten before it has been read.

Admission into a half that is being read is what keeps two halves per lane enough while the
deinterleaver has credits. Take a group whose last symbol completes ``d`` cycles after that of the
lane in slot position ``p``. The group's first read is issued at most 257 cycles after its last
completion, and the read of position ``p`` starts 256 ``p`` cycles later. That lane's next symbol but
one sends its index 0 1,080 + 33 x 3.75 = 1,203.75 cycles after its own completion, so it is admitted
when ``d + 257 + 256 p < 1,203``. The slots go in completion order, so ``d`` is at most the skew of
480 cycles for ``p`` = 0 and 0 for ``p`` = 2. The tightest case is ``p`` = 0, with 466 cycles to
spare. When credits run out, the groups wait and the lanes refuse symbols, which are then dropped as
described below.

.. rubric:: Pairing window

A symbol completes in the cycle in which its index 255 sample arrives. A refused symbol completes in
the same way, as a refused member. A completion in a cycle with no live window opens a window in that
cycle (cycle ``t``). Completions in cycles ``t`` to ``t + 539`` join the window as that lane's member.
In cycle ``t + 540`` the window times out, and a completion in that cycle opens a new window.

- When all three lanes are members, the window closes in that cycle. If no member is refused, the three
  form a group. If any member is refused, the group is dropped: the real members' halves are freed and
  ``drop_event`` pulses once.
- When the window times out with fewer than three members, each real member is discarded on its own
  lane. Its half is freed and ``discard_event`` pulses for that lane. If any member was refused, the
  group is dropped as well, and ``drop_event`` pulses once.
- When a lane completes again while it has a member in the live window, its older member is discarded
  (with ``discard_event`` if it was real, or ``drop_event`` if it was refused) and the new symbol takes
  its place.
- ``lane_clear`` and ``restart`` free the lane's writing half and end a refused symbol. A member that
  the lane completed before stays in the window, and a half that belongs to a formed group is never
  freed.

``discard_event`` and ``drop_event`` are registered, so they pulse in the cycle after the decision.

The window of 540 cycles (144 samples) sits halfway between the two limits that pairing must meet. The
symbols of one group complete within the skew of 128 samples, or 480 cycles, so the window must be
longer than 480 cycles. Symbols of one lane complete 1,080 cycles apart, and a window opened by the
latest lane of symbol ``k`` (when the earlier lanes lost theirs) must close before the earliest lane's
symbol ``k + 1`` completes, 1,080 - 480 = 600 cycles later. The window therefore leaves 60 cycles (16
samples) on each side, far more than the three or four cycles of synchronizer and sample-time jitter.
A remote clock 150 ppm fast shortens the symbol period by 0.16 cycles.

.. rubric:: Groups

A group is recorded with the half of each lane, the lanes' completion order, the training vote and the
gap flag. The order follows the cycles in which the members joined, lanes that joined in one cycle
going in ascending lane order, and a member that replaced an older one keeps the older one's place.
A group is a training group when at least two of its three symbols are training symbols.

A lane loses a symbol when ``lane_clear`` or ``restart`` comes while ``symbol_open`` is high or while
the lane writes or refuses a symbol, and when ``symbol_abort`` ends a symbol that it writes or refuses.
A clear therefore loses the symbol from its rising edge on, before its index 0 as well. Every loss is
ordered behind the groups formed before it. A lane that loses a symbol while its member waits in the
live window has lost a later symbol than the member's, so that loss waits until the window closes.
Every other loss, and every ``discard_event``, ``drop_event`` and ``restart``, follows the last group
formed, and sets the gap flag.

The next group to be formed takes the gap flag into its record and clears it, and carries it in all
three of its slots. A loss decided in the cycle in which a group forms is of an older symbol, so that
group carries it too, except a loss that waited for that group, which sets the flag for the next group.
The decoder abandons the frame on a gap, because a missing symbol breaks the code's trellis.

The loss also reaches the decoder through ``lost_event`` as soon as every group formed before it has
started (see Stream end), so that the frame is abandoned even when the next group comes later than
the decoder's idle timer. A missing marker on all three lanes frees nothing, because the lanes only stop. Each half therefore
records whether its lane had stopped since the lane's previous index 0 sample, admitted or refused, or since a reset, and a group
whose three halves all did carries the gap flag as well. Such a group either opens a new stream, where
it is a training group and the flag has no effect, or follows a symbol lost on every lane. A group with
one or two such halves is not marked, because a late marker on one lane leaves its symbol whole, and a
lane that lost its symbol alone has its partners discarded by the window.

At most two groups wait at once, because each lane has two halves.

.. rubric:: Slots

A slot counter runs from 0 to 255 and wraps, starting at 0 in the first cycle after ``rst_n`` rises.
The reads for a slot are issued while the counter runs from 0 to 255, and its samples are presented
three cycles later, because the wrapper returns read data in cycle ``c + 3``. Sample ``k`` of a slot is
therefore presented when the counter is ``k + 3`` (modulo 256), and ``fft_in_first`` is high when the
counter is 3, in every slot whether it is used or not.

In the cycle in which the counter is 255, the deskew decides the next slot.

#. If the group of the current slot has a slot left, its next position follows.
#. Otherwise, if a group waits and the deskew holds a deinterleaver credit, the oldest waiting group
   starts in position 0 and takes one credit.
#. Otherwise the slot is unused.

A group formed in the deciding cycle waits for the next boundary, so a group waits at most 256 cycles
for its first slot, and with its three slots it takes at most 1,024 of the 1,079 cycles of a symbol
period. Credits start at 2 after reset, and each ``half_free`` pulse returns one.

In slot position ``p`` of a group, the samples of the half of the lane in place ``p`` of the completion
order are presented in natural order. ``fft_in_valid`` is high and ``fft_in_tag`` holds, for the whole
slot:

.. list-table::
   :header-rows: 1

   * - tag bits
     - field
   * - 6
     - the group's gap flag
   * - 5:4
     - lane
   * - 3:2
     - position ``p``
   * - 1
     - the group's training vote
   * - 0
     - the lane's blanked flag

In an unused slot ``fft_in_valid`` is low and the samples and the tag are zero. ``group_start`` pulses
with ``fft_in_first`` of a group's first slot, and ``copy_point`` pulses with ``fft_in_first`` of every
unused slot. The lane's blanked flag is taken when the slot is decided, because the half can be admitted
again, and its flags rewritten, once its first read has been issued.

.. rubric:: Stream end

``stream_idle`` is registered and is high when, in the cycle before, all three lanes had stopped,
the pairing window was closed, no group waited and no slot was given to a group. Every completed
symbol has then been grouped or discarded and every group has entered the FFT, so no later group can
belong to the frame in progress. The flag lags the window's closing by one cycle, so a discard at the
close reaches the deinterleaver as ``stream_gap`` before the stream is seen idle.

A lane has stopped while it is ``quiet``, and it stays stopped until the next group forms. The stop is
kept because the lanes end a stream up to the skew apart, and the earliest lane of a stream that starts
again soon can send its next symbol before the last group of the old one has left its slots. Without the
kept stop, ``stream_idle`` would not rise between the two streams, and the old frame would end only at
the new frame's training group. The kept stop is cleared in the cycle in which a group forms, so a lane
that is still ``quiet`` in that cycle is stopped again in the next. A lane that starts again before the
last group of the old stream has formed loses its stop at that group, so the stream is seen idle only
when every lane stays silent between two streams for longer than the skew between lanes (128 samples).
After a reset every lane is stopped, and ``stream_idle`` stays high until the first symbol completes and
opens the pairing window.

``lost_event`` is registered. It reaches the deinterleaver as ``stream_gap``, and the frame is
abandoned behind the last group that has started, so the report must wait for the groups that formed
before the loss. A loss is reported in the first cycle in which no group waits and no group has been
given a slot without its ``group_start``. A group given a slot at the boundary pulses ``group_start``
in the cycle in which the report of counter value 2 arrives, and the deinterleaver counts that start
before the abort. A loss that a waiting group has already taken into its record is reported instead
when the counter is 1 in that group's first slot, one cycle ahead of its ``group_start``. The gap flag
stays set until the next group forms, so that group still carries it and the equalizer closes the frame.
A second report without a step in between gives no second frame end, because no step has been delivered
since the first.

.. rubric:: Unit tests

The lane unit tests run from the repository root with ``python3 tests/unit/lanes/run.py``, in the
build folder ``build/unit_lanes``. They compare ``lane_capture`` and ``lane_frontend`` with the model
in ``model/frontend.py`` on random streams with stray, short, late and training markers at several
thresholds and through a lane reset. They drive ``deskew`` with synthetic symbols of three lanes at
skews of 0, 64 and 128 samples, with aborted and refused symbols, withheld credits, lane clears before
and after index 0 and after a completed member, a restart, a replaced member, window timeouts, and
symbols lost on every lane. You can give ``--rtl`` to test another copy of the RTL, and
``--only frontend`` or ``--only deskew`` to run one testbench.

The front end test logs ``quiet`` once before each word is taken from the buffer, together with that
word, and compares it with the rule above applied to the words of the stream. The words taken must
form a run of the stream, because the first words can be lost to the resets. ``quiet`` must also be
high throughout ``lane_clear``.

The deskew testbench plays one vector per cycle. Besides the samples, ``symbol_abort``,
``lane_clear`` and ``lane_quiet`` of each lane, a vector holds ``symbol_open``, ``restart`` and a
flag that withholds the credits. ``symbol_open`` follows the front end. It rises one cycle ahead of
the time of the symbol's marker sample and falls one cycle ahead of index 255, because the front end
registers its count one cycle ahead of the sample outputs. A stray marker opens a symbol of its own, and a
clear or a restart closes the open symbol. The testbench returns a credit 500 cycles after each
``group_start``, or as soon as the credits are no longer withheld.

The test runs the vectors of each case through a cycle model of the rules in this section, written in
``run.py``. The model gives every group with its members, order, training vote, blanked flags and gap
flag, the cycles in which groups form, the discard and drop counts, every change of ``stream_idle``
and every pulse of ``lost_event``. Each case also states the groups and counts that it expects, and
most cases the cycles of ``lost_event``, worked out by hand from the rules. If the model disagrees
with a case, the test reports the case as failed before it runs the RTL. The RTL must then match the
model in every item, to the cycle.

Note these points of timing, which the cases rely on. A loss, discard or drop decided in cycle ``c``
is pending from cycle ``c + 1``, so with no group waiting and no group short of its ``group_start``
``lost_event`` is high in cycle ``c + 2``. A loss reported behind a group that was given a slot at
the boundary shows on ``lost_event`` in the cycle of that group's ``group_start``, and a loss that a
group carries in its record shows one cycle before it. The first group after reset follows a stop
on every lane and so carries the gap flag in every case. Where the ``lane_quiet`` flags stay low,
``stream_idle`` never rises.

In the stream end cases every lane is quiet until its first marker and, if it stops, from the word
after its last symbol. The test then expects ``stream_idle`` high from cycle 1 to two cycles after
the first symbol completes, and again from the cycle after the first cycle in which every condition of
the rule holds.

.. list-table::
   :header-rows: 1

   * - case
     - what the case checks
   * - skews 0 64 128, skews 128 0 64, skews 64 64 0
     - the completion order, the training vote and the blanked flags, without a loss
   * - stray abort
     - lane 1 loses symbol 2 after group 1 has started, and ``lost_event`` follows two cycles after
       the abort. The discards of lanes 0 and 2 at the window timeout are reported as well, and group
       3 carries the gap
   * - refused symbol, credits withheld
     - symbol 4 is refused on every lane, lane 2 is cleared in its refused symbol 5 without touching
       its grouped halves, and symbol 6 is admitted on lane 0 alone. Three drops, one of them from the
       refused members of symbol 5 at the timeout
   * - admission while reading
     - every lane admits symbol 6 into the half that group 2 reads in that lane's slot, with two drops
   * - lane clear
     - lane 2 is cleared while it writes symbol 2, and the loss is reported at once. Lane 0 is
       cleared while its member of symbol 5 waits. The member stays and group 5 forms whole, and the
       loss of symbol 6 is reported with the start of group 5
   * - replaced member
     - lane 0 completes symbol 3 inside the window of its symbol 2, so its symbol 2 is discarded
   * - timeout and group in one cycle
     - the window times out in the cycle in which a new group forms. The group carries the discard as
       its gap, and ``lost_event`` comes one cycle before its ``group_start``
   * - stream end after a group
     - no slot given, after the last group's third slot
   * - stream end with a late lane
     - the late lane's ``quiet``, 300 cycles after the last slot
   * - stream end with a lost symbol
     - the window closed, by the timeout of the last symbol that lane 2 never sends, one cycle after
       the discards, with ``lost_event`` in the same cycle
   * - stream end with a group waiting
     - no group waiting, once withheld credits return long after every lane is quiet
   * - stream stops inside a symbol
     - lane 2 is never quiet, so the stream never goes idle, and the discards of lanes 0 and 1 are
       reported all the same
   * - lane clear on every lane, stray marker on every lane
     - symbol 4 is lost on every lane while it is written, with ``lane_quiet`` low, so the gap of
       group 5 comes from the losses alone and no discard is counted. The clear is reported once.
       The stray marker of lane 0 comes before group 3 starts and is reported with that start, and
       those of lanes 1 and 2 are reported two cycles after each
   * - symbol lost on every lane, stream idle
     - every lane is reset inside symbol 4 and is quiet until symbol 5. The loss is reported two cycles
       after the reset, ahead of the stream end once group 3 has left its slots, and group 5 carries
       the gap
   * - stop kept while the earliest lane restarts
     - every lane pauses for one symbol period, and lane 0 starts again before group 3 has left its
       slots. ``stream_idle`` rises after the slots all the same, and group 5 carries the gap
   * - stray marker as a group forms
     - lanes 0 and 1 lose symbol 4 in the cycle in which group 3 forms, which the test confirms from
       the model. Their members stay, group 3 forms whole, the losses are reported with its start,
       and group 5 carries the gap
   * - lane clear before index 0 on every lane
     - every lane is cleared at count 8 of symbol 4, when only ``symbol_open`` shows the symbol. The
       losses of lanes 0 and 1 wait for group 3, one report comes with its start, and group 5 carries
       the gap
   * - lane clear after the member completes
     - lane 0 ends its stream first and is reset 200 cycles after its last symbol completes. Its
       member stays, the last group forms without a gap, and no loss is reported
   * - window timeout with refused members
     - credits are withheld until symbol 4 is refused, and lane 2 misses symbol 4. The refused
       members of lanes 0 and 1 time out with one drop, which is reported with the start of group 3,
       the last group waiting
   * - restart while the lanes write
     - a restart frees the halves that every lane writes for symbol 4, the loss is reported two
       cycles after it, and group 5 carries the gap
   * - loss on the early lane before the group forms
     - lane 0 is reset in symbol 4 while lane 2 still writes symbol 3. Group 3 forms whole, the loss
       is reported with its start, and the discards of symbol 4 at the timeout follow
