Lohja-DEMOD interface
=====================

This document gives everything that can be seen at the ports of ``lohja_demod``: the pins, their timing,
the byte link, the register ring and its registers, and the outcome wherever two requests can meet on
one register or resource. It covers releases 1.1, 1.2 and 1.3. Release 1.2 adds the clearing
snapshot (``SNAPSHOT_CLEAR``, see Clearing snapshot) and a new ``ID``, and is otherwise the same at
every port and register. Release 1.3 has release 1.2's function at lower power and changes nothing
that this document describes: its ports, timing, registers and ``ID`` (0x4C4A0002) are those of
release 1.2. The signal that the lanes carry is given in the specification (Lohja-DEMOD
specification, section Signal format).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - clock
     - function
   * - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - in
     - 1
     - west
     - own
     - recovered clock of lane N, 20 MHz
   * - ``rx_rst_n0``, ``rx_rst_n1``, ``rx_rst_n2``
     - in
     - 1
     - west
     - asynchronous
     - reset of lane N, active low
   * - ``rx_data0``, ``rx_data1``, ``rx_data2``
     - in
     - 21
     - west
     - ``rx_clkN``
     - bits 9:0 I, bits 19:10 Q (two's complement), bit 20 frame marker
   * - ``core_clk``
     - in
     - 1
     - south
     - own
     - core clock, 75 MHz
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - core reset, active low
   * - ``byte_data``
     - out
     - 8
     - east
     - ``core_clk``
     - decoded byte
   * - ``byte_valid``
     - out
     - 1
     - east
     - ``core_clk``
     - ``byte_data`` holds a byte
   * - ``byte_ready``
     - in
     - 1
     - east
     - ``core_clk``
     - the MAC takes the byte
   * - ``ring_clk``
     - in
     - 1
     - north
     - own
     - register ring clock, 10 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - ring node reset, active low
   * - ``ring_in_data``
     - in
     - 16
     - north
     - ``ring_clk``
     - ring word from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - north
     - ``ring_clk``
     - high on the header word of a frame
   * - ``ring_out_data``
     - out
     - 16
     - north
     - ``ring_clk``
     - ring word to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - north
     - ``ring_clk``
     - frame flag to the next node
   * - ``test_clk``
     - in
     - 1
     - south
     - own
     - scan clock, 20 MHz
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - 1 selects ``test_clk`` in every domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - ``test_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 12
     - south
     - ``test_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - south
     - ``test_clk``
     - chain outputs

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``rx_dataN``
     - changes 3.0 to 22.0 ns after the rising edge of ``rx_clkN`` at the pin
   * - ``byte_data``, ``byte_valid``
     - output delay 6.0 ns on ``core_clk``
   * - ``byte_ready``
     - input delay 6.7 ns on ``core_clk``
   * - ``ring_in_data``, ``ring_in_frame``
     - input delay 45 ns on ``ring_clk``
   * - ``ring_out_data``, ``ring_out_frame``
     - output delay 40 ns on ``ring_clk``

Minimum input and output delays are 0 ns. Inputs are driven by ``sky130_fd_sc_hd__buf_4``, and outputs
see 10 fF. The lane data is captured on the rising edge of ``rx_clkN``, 28 ns after it stops changing.

Lanes
-----

Each lane takes one sample on every rising edge of ``rx_clkN`` from the third rising edge after
``rx_rst_nN`` and ``core_rst_n`` are both high, because the lane's reset is released through a
two-stage synchronizer. Samples at the first two edges are not taken. The sample format and frame marker are given in the specification. After any reset the
lane ignores samples until the frame marker rises. A marker that is already high on the first sample
taken after a reset is not a rising edge.

A stream ends when the remote stops sending symbols after the last sample of a whole symbol. Each
``rx_clkN`` must then run for at least three more rising edges with the frame marker low. The lane
takes the last sample into its buffer at the second edge and sees at the third that no marker follows.
If the clock stops after one edge, the last sample never reaches the buffer and the last symbol is lost.
If it stops after two, the lane never reports the stop, and the frame ends on the decoder's idle timer,
later than the specification's bound. A clock recovery that stops ``rx_clkN`` sooner than three edges
must assert ``rx_rst_nN`` between 1 us and 10 us after the lane's own last sample. After two edges the core has
then taken the last sample, and the reset reports the stop before the last group reaches the decoder.
After one edge the reset frees the unfinished symbol, and the frame is abandoned.

The lane can't tell a symbol that the remote left unfinished from a whole one while ``rx_clkN`` runs,
because it takes every word after the remote stops as a sample. The clock recovery of each lane must
therefore assert ``rx_rst_nN`` when it loses lock. A reset that comes before the lane has taken the
symbol's last sample (288 samples after its marker) frees the symbol, and the frame is abandoned. A
symbol that the lane completes before the reset is decoded as received, and its bytes are sent.

Byte link
---------

A byte is transferred on a rising edge of ``core_clk`` at which ``byte_valid`` and ``byte_ready`` are
both high. Once ``byte_valid`` is high it stays high, and ``byte_data`` stays unchanged, until the byte
is transferred. ``byte_ready`` may change at any edge and may be high while ``byte_valid`` is low.
``byte_valid`` is low during ``core_rst_n`` and at the first two rising edges of ``core_clk`` after
``core_rst_n`` rises. A byte offered when ``core_rst_n`` asserts is lost. Bytes leave in the order in
which they were sent, 72 per data symbol, and every byte of a frame leaves once the frame has ended
(see the specification, section Viterbi decoder).

When ``byte_ready`` is held low the decoder stops and the pipeline backs up to the lane buffers, which
then drop whole symbols. Each dropped group is counted once in ``DROP_COUNT``. No byte of a dropped or
damaged symbol is sent, provided that the lanes end their streams as given under Lanes. The
specification lists the losses that the block can't see (section Lost symbols).

Register ring
-------------

The ring carries 16-bit words with a frame flag, one word per ``ring_clk`` cycle. A frame is a header
word, with ``ring_in_frame`` high, followed by two data words, with the flag low.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:14
     - operation: 0 none, 1 read, 2 write, 3 none
   * - 13:8
     - node number
   * - 7:0
     - register address

The data words carry bits 31:16 and then bits 15:0 of the register value. The node number of this
block is 5.

The node forwards every word and flag to ``ring_out_data`` and ``ring_out_frame`` one ``ring_clk``
cycle after it arrives. On a read addressed to node 5 it replaces the two data words with the register's
value, taken when the header is forwarded. On a write addressed to node 5 it forwards the words as they
came and writes the register in the cycle after the second data word arrives. A header that arrives in
place of a data word ends the frame before it, which is then not acted on: a cut write changes no
register, and a cut read has already had its first data word replaced by the register's upper half. Frames for
other nodes, and words outside frames, are forwarded unchanged.

During ``ring_rst_n`` the node forwards words but neither reads nor writes: ``ring_out_data`` and
``ring_out_frame`` follow the input one cycle later, and an addressed read is forwarded with its data
words unchanged. The node's reset is released through a two-stage synchronizer, so a frame whose
header arrives at the first or second rising edge of ``ring_clk`` after ``ring_rst_n`` ends is also
forwarded unchanged and not acted on. A frame whose header arrives at the third edge or later is acted
on.

Registers
---------

Configuration registers are held in the ring domain and read back as written. Bits outside their
fields are ignored on write and read 0. They reach the core only through a commit. Status registers
are read from a snapshot bank that the core fills on request.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - read/write
     - 0x00000001
     - bit 0 ``run``: the data path runs; while 0 its clocks stop
   * - 0x01
     - ``BLANK_THRESHOLD``
     - read/write
     - 0x000007FF
     - bits 10:0: a sample with \|I\| + \|Q\| above this value is zeroed
   * - 0x02
     - ``TRACKING``
     - read/write
     - 0x00000034
     - bits 3:0 ``weight_shift``: LMS step 2^-weight_shift; bits 7:4 ``reliability_shift``: reliability
       averaging step 2^-reliability_shift
   * - 0x08
     - ``COMMIT``
     - write, read
     - 0
     - a write of any value commits; read: bit 0 copy in progress, bit 1 commit waiting
   * - 0x09
     - ``SNAPSHOT``
     - write, read
     - 0
     - a write of any value requests a snapshot; read: bit 0 snapshot in progress, and from release
       1.2 bit 1 the clear flag of the snapshot in progress or of the last one
   * - 0x0A
     - ``SNAPSHOT_CLEAR``
     - write, read
     - 0
     - from release 1.2: a write of any value requests a clearing snapshot; read as ``SNAPSHOT``.
       In release 1.1 this address reads 0 and ignores writes
   * - 0x10
     - ``STATUS``
     - read
     - 0
     - bit 0 core ready (live), bits 3:1 lane trained (lane 0 in bit 1), bit 4 frame open
   * - 0x11 to 0x13
     - ``BLANK_COUNT0`` to ``2``
     - read
     - 0
     - bits 15:0: samples zeroed on lane N
   * - 0x14 to 0x16
     - ``ALIGN_COUNT0`` to ``2``
     - read
     - 0
     - bits 15:0: alignment errors on lane N
   * - 0x17 to 0x19
     - ``DISCARD_COUNT0`` to ``2``
     - read
     - 0
     - bits 15:0: unmatched symbols discarded on lane N
   * - 0x1A
     - ``DROP_COUNT``
     - read
     - 0
     - bits 15:0: groups dropped because a lane buffer half was not free
   * - 0x1B
     - ``GROUP_COUNT``
     - read
     - 0
     - bits 15:0: data groups passed to the decoder
   * - 0x1C
     - ``FRAME_COUNT``
     - read
     - 0
     - bits 15:0: frames traced back and released
   * - 0x1D
     - ``BYTE_COUNT``
     - read
     - 0
     - bits 15:0: bytes transferred on the byte link
   * - 0x1F
     - ``ID``
     - read
     - 0x4C4A0001 (release 1.1), 0x4C4A0002 (releases 1.2 and 1.3)
     - block identifier

Counters are 16 bits wide and saturate at 0xFFFF. In release 1.1 they are cleared by ``core_rst_n``
only. From release 1.2 a clearing snapshot also restarts them, see Clearing snapshot. A read of any
other address returns 0, and a write to it, or to a read-only register, is ignored.

Clearing snapshot
~~~~~~~~~~~~~~~~~

From release 1.2 a write of any value to ``SNAPSHOT_CLEAR`` requests a snapshot that also restarts the
thirteen counters, so that software can read the counts of one reporting interval without a reset. A
write to ``SNAPSHOT`` is a plain snapshot, exactly as in release 1.1, and never clears a counter,
whatever value is written.

The node keeps a clear flag beside the snapshot request. A write to either address while no snapshot
is in progress raises the request and sets the flag, to 1 for ``SNAPSHOT_CLEAR`` and to 0 for
``SNAPSHOT``. The flag then holds until the next such write, and ``ring_rst_n`` clears it. Both
addresses read bit 0 as the snapshot in progress and bit 1 as the flag, so a read after a completed
clearing snapshot returns 0x00000002, and one after a plain snapshot returns 0.

The core takes the bank in one ``core_clk`` cycle, as in release 1.1. On a clearing snapshot each
counter restarts in that same cycle from that cycle's event: it holds 1 afterwards if its event counts
in the take cycle, and 0 otherwise. An event of the take cycle is therefore counted once, in the next
interval, and never lost. The counts that a series of clearing snapshots returns, the first one's
included, add up to the number of events since the core reset, as long as no counter reaches 0xFFFF
within an interval. A counter at
0xFFFF restarts like any other, and its bank value reads 0xFFFF. A plain snapshot after a clearing one
takes the counts since the clearing snapshot and leaves them running.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a write to ``SNAPSHOT`` or ``SNAPSHOT_CLEAR`` while a snapshot is in progress
     - ignored: neither the request nor its clear flag changes, and the snapshot in progress completes
       as it was requested
   * - an event in the take cycle of a clearing snapshot
     - not in the bank; the counter holds 1 afterwards
   * - ``ring_rst_n`` from a write to ``SNAPSHOT_CLEAR`` until the snapshot has completed
     - one of three outcomes, depending on where the request stood in the core's synchronizer when it
       dropped: nothing is taken, the bank is taken without a clear, or the bank is taken with a clear.
       There is never more than one take, and every counter gets the same decision. Both addresses read
       0 after the reset, so bit 1 no longer tells which outcome it was. Software that needs exact
       interval counts must then request a clearing snapshot and discard its counts
   * - ``core_rst_n`` before, during or just after a clearing snapshot
     - the counters, the bank and the core's copy of the flag are cleared; if the node still holds the
       request when core ready rises, the core completes it with the flag that the node holds, so the
       counters restart once more from 0


Status reads
~~~~~~~~~~~~

A status read (0x10 to 0x1D) returns 0x80000000 while core ready is low, as seen in the ring domain,
and 0x40000000 while a snapshot is in progress. Otherwise it returns the value that the last snapshot
took, except for the live core-ready bit of ``STATUS``. Before the first snapshot after a core reset the
bank holds zeros. ``ID`` and the configuration registers read the same in every state.

Commit and configuration copy
-----------------------------

A write to ``COMMIT`` loads the configuration registers into a staging bank and raises a copy request
towards the core. The staging bank then stays frozen until the core has acknowledged the request and
the acknowledge has dropped again. The core copies the staging bank into its own configuration at the
next slot boundary at which the deskew starts no slot of a group. While the deskew is idle this is
within 256 core cycles, and under steady traffic within one symbol period. While groups that backed
up behind a low ``byte_ready`` drain, they take the FFT's slots back to back, and the copy can wait up
to 3,328 core cycles (13 slots), because no more than four groups can follow one another without an
unused slot. A change takes effect for the samples and bins processed after the copy.

The node also raises a request by itself when ``ring_rst_n`` ends and when core ready rises, so that
both resets lead to a clean copy of the configuration registers as they are.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a write to a configuration register and a commit
     - the commit copies the registers as they are when the commit is written; a write in the same frame
       cannot happen, since one frame holds one operation
   * - a commit while a copy is in progress
     - the commit is remembered (``COMMIT`` bit 1); when the copy's acknowledge has dropped, the staging
       bank is loaded again with the registers as they are then and a new request is raised, so the last
       committed values always reach the core. Several commits during one copy lead to one further copy
   * - a configuration write while a copy is in progress
     - the register changes at once and is read back; the staging bank does not change
   * - ``ring_rst_n`` during a copy
     - the request drops; the core finishes or abandons the copy and drops its acknowledge; after the
       reset the node waits for the acknowledge to be low and raises a request with the defaults
   * - ``core_rst_n`` during a copy
     - the core's configuration returns to the defaults and its acknowledge drops; the node finishes the
       handshake, and raises a new request when core ready rises
   * - a snapshot request while a snapshot is in progress
     - ignored; the snapshot in progress completes
   * - a status read during ``core_rst_n``
     - returns 0x80000000
   * - ``core_rst_n`` during a snapshot
     - core ready falls, and status reads return 0x80000000 until it rises. The node still holds the
       request, so the core completes the snapshot after the reset with the cleared counters, and a
       status read returns 0x40000000 until it has completed. The bank then holds zeros
   * - a status read and a snapshot in one frame
     - cannot happen, since one frame holds one operation
   * - a lane buffer write and a read of one address
     - never in the same cycle: a lane writes a half only before its group is read or after the read of
       that word, see the specification, section Deskew

Core configuration
~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` the core runs with the reset values of the configuration registers until the first
copy. ``CONTROL.run`` = 0 stops the clocks of the data path (lane front ends, deskew, FFT, equalizer,
deinterleaver and decoder) at the copy. The byte output keeps its clock, so the bytes that it holds
when the data path stops, the offered byte and at most one behind it, are still transferred once each,
and no further byte is offered until ``run`` is 1 again. The frame in progress when the data path
stops is abandoned when it starts again. The core registers and the synchronizers keep running, so a
later copy with ``run`` = 1 starts the data path again where it stopped. The lanes realign at the next
frame marker after the restart. Every symbol that a lane had begun when the data path stopped is lost,
with the symbols that the elastic buffers could not hold while stopped. The words that a buffer holds
at the restart are dropped, and every sample that a lane takes after the restart is aligned. The
marker of the first such sample rises when the lane's sample before it, dropped or taken, had the
marker low. After a full buffer, which may have lost samples, and after a lane reset that left no
sample in the buffer, a marker that is already high on the first sample is not a rising edge.
