Lohja-DEMOD specification
=========================

Lohja-DEMOD is the three-lane OFDM demodulator of a subsea coupler modem. Three coil pairs carry one
striped 40 Mb/s link. Each lane delivers OFDM symbols of 288 samples (256 plus a 32-sample cyclic prefix)
at 20 MS/s on its own recovered clock. The block aligns the lanes, transforms and equalizes each symbol,
deinterleaves the soft bits across the lanes, decodes them with a 64-state Viterbi decoder and hands
bytes to the link MAC on a valid/ready link. The core runs at 75 MHz (13.333 ns).

The block is one flat level, ``lohja_demod``, in sky130hd with ten SRAM macros. This document describes
release 1.3, which has the function, ports and registers of release 1.2 and clocks its memories and
wide registers only when they are used (see Power). The ports and registers are specified in the
interface document (Lohja-DEMOD interface). This document gives the signal format that the block
receives, the function of each unit, the clocks, resets and modes, and the derivation of
the main sizes and margins.

.. contents::
   :local:
   :depth: 1

Signal format
-------------

A frame is two training symbols followed by one or more data symbols. Every symbol is sent on all three
lanes at once. The lanes are recovered from one remote transmitter, so they share one frequency, but
each lane has its own phase and its own delay (the lane skew), of up to 128 samples.

Tone plan
~~~~~~~~~

The 256 FFT bins are numbered 0 to 255. Bin ``b`` carries tone ``t = b`` for ``b < 128`` and
``t = b - 256`` otherwise.

.. list-table::
   :header-rows: 1

   * - tones
     - count
     - use
   * - 0
     - 1
     - null (DC)
   * - 105 to 127 and -128 to -105
     - 47
     - null (guard bands)
   * - ±(6 + 13m), m = 0 to 7
     - 16
     - pilots
   * - every remaining tone from -104 to 104 (neither DC nor a pilot)
     - 192
     - data

Data tones are numbered 0 to 191 in ascending tone order (data index 0 is tone -104, data index 191 is
tone 104). Pilots are numbered 0 to 15 in ascending tone order (pilot 0 is tone -97, pilot 15 is tone 97).

Constellation
~~~~~~~~~~~~~

Every used tone carries a QPSK point ``(1 - 2 c0) + j (1 - 2 c1)`` for the bit pair ``(c0, c1)``, so a
zero bit sends a positive component. On data symbols the pilots carry ``1 + j``.

On a training symbol every used tone, pilots included, carries a known point. Its bit pair is taken from a 7-bit linear
feedback shift register with the polynomial x^7 + x^4 + 1, seeded with all ones. The register is stepped
twice for each bin from bin 0 to bin 255, and the two output bits give ``c0`` and then ``c1`` of that bin,
whether or not the bin is used. One step shifts the register left and feeds back bit 6 XOR bit 3 into
bit 0; the output bit is the new bit 0.

Coding and interleaving
~~~~~~~~~~~~~~~~~~~~~~~

Payload bytes are sent most significant bit first. They are coded by a rate-1/2 convolutional code of
constraint length 7 with the generators 171 and 133 (octal). The encoder starts each frame in state 0,
and the last six bits of every frame are zero, which returns the encoder to state 0. Input bit ``u[n]``
gives the pair

- ``c0[n] = u[n] ^ u[n-2] ^ u[n-3] ^ u[n-5] ^ u[n-6]`` (133)
- ``c1[n] = u[n] ^ u[n-1] ^ u[n-2] ^ u[n-3] ^ u[n-6]`` (171)

with ``u[n-k] = 0`` before the start of the frame.

One data symbol carries 576 input bits, so 576 pairs, or 72 bytes. Pair ``s`` (0 to 575) of a symbol goes
to lane ``s mod 3`` and data tone ``perm(floor(s / 3))``, where the block interleaver permutation is

``perm(j) = (j mod 12) * 16 + floor(j / 12)``, for j = 0 to 191.

Consecutive decoder steps therefore take lanes 0, 1 and 2 of one data tone, and consecutive tones are 16
data tones apart.

Samples and markers
~~~~~~~~~~~~~~~~~~~

A symbol is the 256-point inverse transform of its tones, preceded by a copy of its last 32 samples (the
cyclic prefix). Each sample is sent as 10-bit two's complement I and Q. The block decodes samples
with an rms level of about 40 to 100 in each component (I and Q) at the pin. The frame marker is high on the
first sample of every symbol. On the two training symbols of a frame it stays high for the whole
cyclic prefix (32 samples). It is low on every other sample.

A sample is launched on the rising edge of its lane's ``rx_clkN``, one sample per cycle.

Throughput
~~~~~~~~~~

One symbol from all three lanes (768 FFT samples, 576 decoded bits) arrives every
288 x 75 / 20 = 1,080 core cycles, or every 1,079.84 cycles when the remote transmitter is 150 ppm fast.
Every unit is sized so that its busy time per symbol fits in 1,079 cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - busy cycles per symbol
     - limit (150 ppm fast)
   * - FFT, three slots of 256 plus at most 256 waiting
     - 1,024
     - 1,079
   * - equalizer
     - 768
     - 1,079
   * - deinterleaver write / read
     - 576 byte writes / 192 word reads
     - 1,079 on each port
   * - add-compare-select
     - 576
     - 1,079
   * - traceback, 6 blocks of 160 reads
     - 960
     - 1,079
   * - byte output
     - 72
     - 1,079

Latency of the last byte
~~~~~~~~~~~~~~~~~~~~~~~~

When the stream stops after a frame, its last byte leaves at most 2,500 core cycles after the rising
edge of ``rx_clkN`` that launches the last sample of the frame on the latest lane, provided that:

- ``byte_ready`` is high from the last sample on,
- every lane ends the stream as the interface requires (section Lanes), with ``rx_clkN`` running for
  at least three rising edges after the last sample, or ``rx_rst_nN`` asserted in the time given there,
- every lane is silent between this stream and the next for longer than the lane skew (128 samples).

The chain below is that of bench run ``handoff``, with each step's length read from a trace of the
run's unit signals.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles, handoff run
     - bound
   * - last sample at the pin to the symbol's completion in the deskew
     - 13
     - 13
   * - wait for the next slot boundary, then the group's start
     - 121
     - 260
   * - three FFT slots, the FFT and equalizer latency, to the group's token
     - 1,059
     - 1,059
   * - read of the last half, paced by the traceback of five blocks of 160 reads
     - 897
     - 897
   * - last traceable block, tail pass of 96 reads and frame end, to the last byte
     - 248
     - 248
   * - total
     - 2,338
     - 2,477

The table's run had the remote's offset set against a nominal 50 ns, and the bench now sets it against
``core_clk`` as run, which gives 2,339 cycles. Only the slot wait varies. The three FFT slots and the traceback are the floor of about 2,220
cycles, because the decoder can take the last symbol's steps only as fast as five traceback passes
free the survivor stores. The plan's target of two symbol periods (2,160 cycles) is therefore out of
reach of this architecture, and it stays open with this figure. The bound of 2,500 cycles leaves 23
cycles for the remote's offset and for the elastic buffers' phase.

The pace comes from the survivor stores, which hold 256 steps in the two 256x32 macros and are read
once a cycle. Two changes were estimated from the table above and not built. Reading the stores on
the write port as well, while the add-compare-select waits, would trace two blocks at once and give
about 2,230 cycles. A traceback depth of 32 with blocks of 112 steps fills the same 256 steps and
would give about 2,260 cycles, at a depth under the usual five constraint lengths. Both together
would give about 2,190. Only stores that hold the last symbol's 576 steps beside the unreleased ones
would let the decoder take one step a cycle to the end, for about 2,020 cycles, and the memory plan
fixes their size.

The frame ends at the cause. Every lane reports when it has passed the end of a symbol without the
next marker, and the deskew reports the stream idle once all three have, the pairing window has
closed and no group waits. The deskew keeps each lane's report until the next group forms, and the
deinterleaver keeps the idle report until the flush is queued. The flush therefore follows the last
group however soon the next stream starts, provided that every lane is silent between the two streams
for longer than the lane skew. The decoder then traces the frame back as soon as its last group has
reached the deinterleaver. The idle timer of 1,792 cycles ends a frame only when a lane clock
stops before its lane can report the stop, and the bound does not hold then.

A remote that stops inside a symbol while its lane clock runs sends idle words, which the lane takes as
the rest of the symbol. The symbol completes, the stream goes idle, and the frame is flushed as a good
frame with a symbol that the remote never finished. The block can't tell such a symbol from a whole
one, so the clock recovery must assert ``rx_rst_nN`` when it loses lock (see the interface, section
Lanes). A reset that comes while the symbol is still written frees it, and the frame is abandoned (see
Lost symbols).

Lost symbols
~~~~~~~~~~~~

A symbol lost on one or two lanes leaves its partners waiting in the deskew's pairing window, and the
window's timeout discards them and abandons the frame. A symbol lost on all three lanes at once leaves
nothing in the window, and is found in one of two ways:

- A lane reset that comes after the symbol's marker, or a stray marker, loses the symbol on every
  lane. The deskew orders the loss behind the groups formed before it, and reports it to the decoder as
  soon as they have all started, so the frame is abandoned behind them before the idle timer can end
  it. The next group carries the gap flag as well.
- A missing marker stops every lane. The next group's three symbols all follow a stop, and a data
  group of that kind carries the gap flag and abandons the frame.

A missing marker on all three lanes can't be told apart from the end of the stream until the next marker
arrives. The deskew sees the stream idle before the next symbol completes, because the last group leaves
its slots within 1,100 cycles of its completion. The frame is therefore ended as a good frame behind the
last whole symbol, and its last bytes are traced back from state 0. The symbols that follow are
discarded up to the next training group. At the very end of a stream the missing symbol is not seen at
all, and the frame leaves one symbol short with ``frame_abort`` low.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - memories
   * - lane capture (x3)
     - ``lane_capture``
     - ``rx_clkN``
     - none
   * - lane front end (x3)
     - ``lane_frontend``
     - ``core_clk``
     - none
   * - deskew
     - ``deskew``
     - ``core_clk``
     - 3 x 512x32 lane buffers
   * - FFT
     - ``fft256``
     - ``core_clk``
     - 2 x 256x32 delay lines
   * - equalizer
     - ``equalizer``
     - ``core_clk``
     - 512x32 and 256x32 weight stores
   * - deinterleaver
     - ``deinterleaver``
     - ``core_clk``
     - 512x32
   * - Viterbi decoder
     - ``viterbi``
     - ``core_clk``
     - 2 x 256x32 survivor stores
   * - byte output
     - ``byte_output``
     - ``core_clk``
     - none
   * - core registers
     - ``core_registers``
     - ``core_clk``
     - none
   * - register ring node
     - ``ring_node``
     - ``ring_clk``
     - none

Wrappers hold every SRAM (``sram_512x32``, ``sram_256x32``), clock gate (``clock_gate``, on
``sky130_fd_sc_hd__sdlclkp_4``), test clock mux (``clock_mux``), synchronizer (``sync_2ff``) and reset
synchronizer (``reset_sync``). The top parameter ``DSP_WIDTH`` sets the FFT and equalizer data width,
11 by default and 11 to 14 allowed. It changes the cell count and no cycle count.

Every unit is pipelined for one 13.333 ns cycle at the slow corner. Each unit is described in its own
section below, and the signals between the units are listed in `Unit interfaces`_.

.. include:: units/lanes.rst

.. include:: units/fft.rst

.. include:: units/equalizer.rst

.. include:: units/deinterleaver.rst

.. include:: units/decoder.rst

.. include:: units/output.rst

.. include:: units/registers.rst

SRAM wrappers
~~~~~~~~~~~~~

Each wrapper uses port 0 of its macro for writes only and port 1 for reads only, and registers every
macro input beside its pin. A request made in cycle ``c`` is taken by the macro at the start of cycle
``c + 2``. Read data arrives after the falling edge of that cycle and is registered at its end, so it is
valid in cycle ``c + 3`` and held until the next read. A write requested in cycle ``c`` is seen by a read
requested in cycle ``c + 1`` or later. A read and a write of one address requested in the same cycle
return undefined data, and no unit makes such a pair. While ``scan_en`` is high both chip selects are
held inactive.

Each port has its own clock gate on the core root, enabled by the run enable and the port's
registered select, the register that drives the macro's chip select pin. The gate latches its enable
while the clock is low and passes the rising edge that ends the enable's cycle, which is the edge at
which the macro samples the pin. The macro is therefore clocked only at the start of a cycle in which
it takes a request (cycle ``c + 2`` above). The gate must not be enabled by the unregistered request,
which would open it one cycle early, at an edge where the pin is still inactive, and keep it shut at
the edge that takes the request. The select register stays on the unit's clock, so that it returns to
inactive in the cycle after the last request.

The address, mask and data registers of a port load only at the end of a cycle with a request (cycle
``c``), on a second gate that the unregistered request opens. The FFT's delay lines request both ports
in every cycle, so their ports are clocked whenever the FFT runs, and their input registers stay on the
FFT's clock (``sram_256x32`` with ``HOLD_IDLE_INPUTS`` = 0). In ``shift`` every gate passes the test
clock.

Unit interfaces
---------------

Every signal below is on the gated ``core_clk`` of its unit unless stated. A valid signal is a
single-cycle strobe. Widths use ``W = DSP_WIDTH``.

Lane front end to deskew (one set per lane)
  ``sample_valid``, ``sample_index[7:0]`` (0 to 255, after prefix removal), ``sample_i[9:0]``,
  ``sample_q[9:0]`` (zero where blanked), ``sample_blanked`` (this sample was zeroed),
  ``symbol_training`` (valid with every sample), ``symbol_abort`` (the symbol being delivered was
  abandoned before index 255), ``symbol_open`` (the lane has taken a symbol's marker and not yet its
  last sample), ``lane_clear`` (the lane's receive side is in reset, and the symbol that it has begun is
  lost). ``restart`` from the core registers clears every lane in the same way when the data path
  starts again after ``CONTROL.run`` = 0.

Deskew to FFT
  ``fft_in_first`` (high on the first cycle of every 256-cycle slot, whether or not the slot is used),
  ``fft_in_valid``, ``fft_in_i[9:0]``, ``fft_in_q[9:0]``, and the slot tag ``fft_in_tag[6:0]``, which
  holds, from bit 6 down, ``gap`` (a symbol of the stream was lost before this group), ``lane[1:0]``,
  ``position[1:0]`` (0 to 2, the slot's place in its group), ``training`` (the group vote) and
  ``blanked`` (this lane's symbol had a blanked sample). The tag is held for the whole slot.
  Samples come in natural order, index ``k`` in cycle ``k`` of the slot. In an unused slot
  ``fft_in_valid`` is low and the samples are zero.

Deskew to deinterleaver
  ``group_start`` (a group has entered the FFT; it holds one deinterleaver half from here on) and the
  return ``half_free`` (the deinterleaver has released a half). The deskew starts a group only while it
  holds a free half. ``stream_gap`` pulses when a symbol of the stream is lost (a drop, a discard, a
  restart, or any other loss, reported once the groups formed before it have started):
  the deinterleaver then abandons the frame behind the halves that are already reserved, so the decoder
  neither waits for the lost symbol nor flushes the frame from a wrong state. ``stream_idle`` is high
  while the stream has ended (every lane stopped, the pairing window closed, no group waiting), and the
  deinterleaver then ends the frame behind its last group.

FFT to equalizer
  ``fft_out_first``, ``fft_out_valid``, ``fft_out_bin[7:0]`` (the natural bin number of this output),
  ``fft_out_i[W-1:0]``, ``fft_out_q[W-1:0]``, and the slot tag as above, delayed with the data. Bins
  leave in bit-reversed order, one per cycle, after a fixed latency.

Equalizer to deinterleaver
  ``soft_valid``, ``soft_lane[1:0]``, ``soft_index[7:0]`` (data index 0 to 191), ``soft_i[3:0]``,
  ``soft_q[3:0]`` (signed, -7 to 7, positive for a zero bit), and the group token ``group_end`` with
  ``group_kind[1:0]`` (0 data, 1 training, 2 discard, 3 abort), one cycle after the last soft value of
  the group, or for a group without soft values at the time that the last one would come. A data group
  that carries ``gap`` gives abort: the frame in progress is abandoned, and data groups are discarded
  until the next training group. A training group that carries ``gap`` is a training group and opens a
  new frame.

Deinterleaver to Viterbi decoder
  ``step_valid``, ``step_soft0[3:0]``, ``step_soft1[3:0]``, ``step_ready`` (from the decoder),
  ``frame_end`` with ``frame_end_ready`` (trace the frame back from state 0 and release it), and
  ``frame_abort``, valid with ``frame_end`` (drop the frame's undecoded steps and release nothing more
  of it).

Viterbi decoder to byte output
  ``byte_in_valid``, ``byte_in_data[7:0]``, ``byte_in_ready``.

Events to core registers
  one-cycle strobes that the status counters count: per lane ``blank_event`` (a sample was zeroed),
  ``align_error_event``, ``discard_event`` (an unmatched symbol was discarded); ``drop_event`` (a group
  was dropped at admission), ``group_event`` (a data group reached the deinterleaver),
  ``frame_event`` (a frame was traced back and released), ``byte_event`` (a byte left the block).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``core_clk``
     - PLL, south edge beside the keep-out
     - 13.333 ns
     - 0.400 / 0.050 ns
   * - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - lane CDRs, west edge
     - 50 ns
     - 1.500 / 0.050 ns
   * - ``ring_clk``
     - configuration controller, north edge
     - 100 ns
     - 3.000 / 0.050 ns
   * - ``test_clk``
     - test controller, south edge
     - 50 ns
     - 1.500 / 0.050 ns

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1,
``scan_en`` = 1). In ``shift`` the ``clock_mux`` at the root of each domain selects ``test_clk``, so
every domain runs on the test clock. The functional clocks are mutually asynchronous.

Each domain root feeds clock gates only, and every sink lies below exactly one gate, at the same depth
as every other sink of its domain. Each ``rx_clkN`` and ``ring_clk`` has one gate with its enable tied
high. The core root feeds 55 gates:

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - enable
   * - unit, data path
     - 8
     - ``CONTROL.run`` (the three lane front ends, the deskew, the FFT, the equalizer, the
       deinterleaver and the decoder)
   * - unit, always running
     - 3
     - tied high (the core reset synchronizers, the core registers and the byte output)
   * - SRAM port
     - 20
     - the run enable and the port's registered select (see `SRAM wrappers`_)
   * - SRAM inputs
     - 16
     - the run enable and the port's request, in every wrapper but the FFT's delay lines
   * - register bank
     - 8
     - the run enable and the bank's load enable, as listed below

The gates whose enable is tied high clock the core reset synchronizers, the crossing synchronizers, the
core registers and the run-enable register itself, so that a stopped data path can always be started
again, and the byte output, so that the bytes that it holds when the data path stops are still taken
once each. Every gate's test enable is ``scan_en``.

The eight register banks below are wide and load only now and then, and each has a separate gate. A
bank keeps its load enable in its logic, so its gate changes no value, and a gate that is held
open costs power but changes no output. The FFT has no bank gate (see Power).

.. list-table::
   :header-rows: 1

   * - bank
     - unit
     - loads on
     - registers
   * - path metrics (``metric``)
     - Viterbi decoder
     - ``restart`` or ``branch_valid``
     - 576
   * - decisions
     - Viterbi decoder
     - ``branch_valid``
     - 64
   * - reversal buffer
     - Viterbi decoder
     - ``shift``
     - 96
   * - output bytes (``held``)
     - Viterbi decoder
     - ``copy``
     - 96
   * - pilot corrections (``staging``)
     - equalizer
     - ``pilot_write``
     - 240
   * - pilot banks (``bank``)
     - equalizer
     - ``commit``, or a write of pilot 0
     - 768
   * - word buffer (``entry``)
     - deinterleaver
     - ``read_pipe[2]``
     - 48
   * - snapshot bank
     - core registers
     - ``snapshot_take`` (no run enable, since the core registers always run)
     - 212

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
     - bound
   * - lane write pointer, ``rx_clkN`` to ``core_clk`` (4-bit Gray)
     - ``sync_2ff``
     - 6.0 ns
   * - lane read pointer, ``core_clk`` to ``rx_clkN`` (4-bit Gray)
     - ``sync_2ff``
     - 6.0 ns
   * - lane buffer words, ``rx_clkN`` to ``core_clk``
     - held data, selected by the synchronized pointer
     - 13.333 ns
   * - ``rx_rst_nN`` into ``core_clk``, ``core_rst_n`` into ``rx_clkN``
     - ``sync_2ff`` / ``reset_sync``
     - 13.333 ns
   * - configuration request and commit data, ``ring_clk`` to ``core_clk``
     - ``sync_2ff`` on the request, staging bank held
     - 13.333 ns
   * - configuration acknowledge, core ready, snapshot acknowledge, ``core_clk`` to ``ring_clk``
     - ``sync_2ff``
     - 13.333 ns
   * - snapshot bank, ``core_clk`` to ``ring_clk``
     - held data, read after the synchronized acknowledge
     - 13.333 ns
   * - snapshot clear flag, ``ring_clk`` to ``core_clk`` (release 1.2)
     - held data, loaded while the synchronized snapshot request is low
     - 6.0 ns

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``rx_rst_nN``, ``ring_rst_n``), asserted
asynchronously within its own domain and released through ``reset_sync``. A reset that crosses into
another domain is synchronized in both directions of its edge, so it never clears a running flop of the
other domain at an arbitrary time. ``test_mode`` bypasses every reset synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the other domains see
     - minimum length
   * - ``rx_rst_nN``
     - lane N's capture logic and its elastic buffer
     - the core side of lane N is cleared synchronously, also while ``CONTROL.run`` is 0. The symbol that
       lane N has begun is lost, and a symbol that it has completed stays in the deskew. The other lanes'
       symbols that lose their partner are discarded when their windows close
     - 250 ns
   * - ``core_rst_n``
     - the whole core pipeline, the status counters and the core's copy of the configuration
     - every lane's capture side is cleared through its own ``reset_sync``; the ring node sees core ready
       fall, and requests a configuration copy when it rises again
     - 400 ns
   * - ``ring_rst_n``
     - the ring node and the configuration registers (to their defaults); the staging bank is loaded
       with the defaults when the reset ends
     - the core keeps running with its configuration and takes the defaults at the next copy, which the
       ring node requests when its reset ends
     - 400 ns

A lane waits for a rising frame marker after its reset, and no port accepts a transfer while the logic
behind it is in reset: ``byte_valid`` is low during ``core_rst_n``, ring words are forwarded but not
acted on during ``ring_rst_n``, and the lane capture writes nothing during ``rx_rst_nN``.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum length of each reset covers the slowest clock that it must reach and every synchronizer that
it passes.

- ``rx_rst_nN``: two ``rx_clkN`` edges to release the lane's own synchronizer and four ``core_clk``
  edges for the core side to see it (100 + 53 ns), with margin, 250 ns.
- ``core_rst_n``: two ``rx_clkN`` edges for the capture side (100 ns) and three ``ring_clk`` edges for
  the ring node to see core ready fall (300 ns), 400 ns.
- ``ring_rst_n``: three ``ring_clk`` edges for the node's own synchronizers (300 ns), 400 ns.

Floorplan
---------

The block is a rectangle of 1.6:1, long side east-west. Its utilization is counted as standard cells,
taps and macros over the core less the keep-out, and starts at 45%. With ``A`` the area of cells, taps
and macros and ``H`` the core height, the core less the keep-out is ``1.6 H^2 - (H / 5)^2 = 1.56 H^2``,
so ``H = sqrt(A / (0.45 x 1.56))``. The macros take 2.376 mm2 (five 683.1 x 416.54 um and five
479.78 x 397.5 um). With about 0.53 mm2 of cells the core is about 3,260 x 2,035 um and the keep-out
about 410 um square. The outline is fixed from the measured area at RTL freeze.

.. code-block:: text

    north: ring node and register bank
   +------+---------+---------+---------+---------+----------------+
   | lane0| [LB0]   |         | [EW]    | [DI]    |                |
   | rx   |         | [FD0]   |         |         | traceback      |
   | lane1| [LB1]   |  FFT    |  EQ     | [VS0]   | byte output    |  east
   | rx   |         | [FD1]   | [ER]    |  ACS    |                |
   | lane2| [LB2]   |         |         | [VS1]   |                |
   +------+-+-------+---------+---------+---------+----------------+
   | keep- |  core_clk, test_clk and test ports on the south edge
   | out   |

LB0 to LB2 are the lane buffers, FD0 and FD1 the FFT's 128-word and 64-word delay lines, EW and ER the
equalizer's 512-word and 256-word stores, DI the deinterleaver, and VS0 and VS1 the survivor stores.
The macros stand in columns in data-flow order and are never rotated, because their pins are on met4.
Each macro has a logic channel above and below it and at least 60 um to its neighbours, and is placed
R0 or MX so that its read edge faces a channel. The keep-out at the south-west corner, a fifth of the
block height on a side, holds the PLL: it takes no cells, macros or signal routing, and only met5 straps
cross it. Each lane's ``rx_clkN`` logic is fenced within about 150 um of its pins, with its Gray pointer
source and first synchronizer stage side by side. Signals route on met1 to met4; met4 and met5 carry
power.

Clock tree
----------

``core_clk`` enters beside the keep-out and must reach ten macros and about 8,000 flops across 3.3 mm,
with insertion delay at most 3.5 ns and skew at most 0.6 ns at every corner. The farthest sink is about
4.8 mm from the pin, so the tree is budgeted element by element at the slow corner.

.. list-table::
   :header-rows: 1

   * - element
     - budget at ss
   * - port buffer and test clock mux
     - 0.5 ns
   * - trunk to the centre of the sinks, 2.2 mm, paralleled ``clkbuf_16`` about every 1.5 mm on wide met4 and met3
     - 0.7 ns
   * - H-tree to one tap per quadrant, 1.3 mm, and on to the centre of each of sixteen regions
     - 0.5 ns
   * - one clock gate level below each tap
     - 0.5 ns
   * - leaf tree, at most two levels
     - 0.7 ns
   * - total
     - 2.9 ns

The trunk and H-tree are placed by script, and the tree builder makes only the leaf trees below the
gates. Each clock gate is copied into every region that holds its sinks and sits at that region's
centre, so every sink lies below exactly one clock gate at equal depth. Each macro clock pin hangs on the
leaf tree of its own port gate, which is placed beside the macro, so the macro's clock arrives as it
would on its unit's leaf tree and the half-cycle read paths keep their budget. Each ``rx_clkN`` tree
stays inside its fence, for insertion at most 3.0 ns and skew at most 0.5 ns.

Power
-----

Cell rails on met1 join met4 straps, which join met5 straps. The met5 straps cross the whole block, the
keep-out included, while met4 straps and met1 rails stop at the keep-out. Each macro's met4 ring joins
the met5 straps that cross it. The supply enters at the ends of the met5 straps on the east and west
edges, where the chip grid joins, and the static drop from there to any cell or macro pin must be at
most 3% of each rail. The drop analysis takes 5 mW for each macro, the figure of the sign-off limits.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The block must draw at most 170 mW at tt on the bench's ``workload`` run, the goal of the sign-off
configuration, which the sign-off power check measures on the final layout. That check adds the
limits' 5 mW to every macro, 50 mW in all, which no design change moves. Release 1.2 drew 191.8 mW in
its sign-off run (run 40), so release 1.3 must draw 21.8 mW less, about 15% of the 141.8 mW that the
design can change.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2, run 40
   * - SRAM macros, with the fixed 50 mW
     - 85.4 mW
   * - clock network
     - 29.8 mW
   * - registers and logic
     - 76.6 mW
   * - total
     - 191.8 mW

The SRAM views charge a fixed energy at every rise and every fall of a port's clock pin, whether the
port is selected or not, 13.81 pJ on a 512-word port and 9.59 pJ on a 256-word port. They put no
energy on the other inputs. A port clocked in every cycle therefore draws 2 x 13.81 pJ x 75 MHz =
2.07 mW, or 2 x 9.59 pJ x 75 MHz = 1.44 mW on a 256-word port. The ten 512-word and ten 256-word
ports draw 35.1 mW together, and 35.2 mW with the macros' leakage, against the 35.4 mW that run 40's
macro figure holds besides the fixed 50 mW. An idle port costs as much as a busy one, and only a stopped
clock saves its power.

The duties below are the shares of time with each port's chip select active in the workload power
run (``make power``) of release 1.2's RTL, and the last column is the measured power of release
1.3's gated ports (see `Measured at placement`_).

.. list-table::
   :header-rows: 1

   * - macros
     - words
     - select duty, write / read
     - ports clocked in every cycle
     - ports clocked at that duty
     - release 1.3, measured
   * - lane buffers, x3
     - 512
     - 22.3% / 22.3%
     - 12.43 mW
     - 2.77 mW
     - 2.80 mW
   * - equalizer, lanes 0 and 1
     - 512
     - 36.2% / 32.9%
     - 4.14 mW
     - 1.43 mW
     - 1.48 mW
   * - equalizer, lane 2
     - 256
     - 18.1% / 16.5%
     - 2.88 mW
     - 0.50 mW
     - 0.52 mW
   * - deinterleaver
     - 512
     - 45.6% / 15.2%
     - 4.14 mW
     - 1.26 mW
     - 1.32 mW
   * - survivor stores, x2
     - 256
     - 45.6% / 75.7%
     - 5.75 mW
     - 3.49 mW
     - 3.69 mW
   * - FFT delay lines, x2
     - 256
     - 99.9% / 99.9%
     - 5.75 mW
     - 5.75 mW
     - 5.75 mW
   * - total
     -
     -
     - 35.09 mW
     - 15.20 mW
     - 15.56 mW

In release 1.2 every register took every edge of its unit's clock, and a register with a load enable
loaded through a feedback mux, so it drew its clock power in every cycle. Release 1.3 makes these
changes, each where it saves power without moving a cycle:

- Each SRAM port is clocked only at the edges at which its macro is selected (see `SRAM wrappers`_).
  Its gate is enabled by the registered select, because the gate passes the edge that ends its
  enable's cycle, and only the register that drives the chip select pin is valid at that edge.
- Each of the eight wide register banks that load only now and then has a separate gate (see
  `Clocks and modes`_).
- The address, mask and data registers of each SRAM port load only with a request. The views put no
  energy on the macro inputs, so this saves only those registers' clock and the switching of their
  wires, and it is done only where it costs nothing: the gate opens from the unregistered request, one
  edge ahead of the port gate, and the FFT's delay lines keep their input registers on the FFT's
  clock.
- After timing closure at global route, and before the detailed route, a downsizing stage sizes
  cells with slack down, and the ECO rounds then mend what the routed wires show. The clock network and the six
  Gray pointer buses are held out, because the clock report and the Gray pointer report measure their
  skew and spread and the resizer does not, and both reports run on the final layout after it
  (Lohja-DEMOD physical design, section Routing).

The FFT keeps every register loading in every cycle and has neither bank gates nor valid-only loads.
Its idle slots carry zeros that push the last lane's results out, and its flop delay lines must keep
step with its two SRAM delay lines, whose ports run whenever the FFT runs. A register held during an
idle slot would keep the last lane of a group inside the FFT until the next group.

Every sink stays below exactly one gate at equal depth, so the clock tree's structure and budget
(section Clock tree) are those of release 1.2. The gates' enables are ordinary data paths that end at
each gate's setup and hold checks, and they are timed in both modes.

Measured at placement
~~~~~~~~~~~~~~~~~~~~~

``make power`` measured the main line's placed database at tt on the workload's activity, once with
release 1.2's RTL and once with release 1.3's (commit c3c3d9c). The rows of the gated registers add
each register's power and the switching of its output net, from the instance files of the two runs.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2's RTL
     - release 1.3's RTL
   * - SRAM macros, views
     - 35.27 mW
     - 15.74 mW
   * - SRAM macros, fixed figure
     - 50.00 mW
     - 50.00 mW
   * - the eight gated banks, 2,100 registers
     - 8.35 mW
     - 2.09 mW
   * - SRAM address, mask and data registers outside the FFT, 426 registers
     - 1.74 mW
     - 0.71 mW
   * - equalizer tone fields, 358 registers
     - 1.66 mW
     - 1.88 mW
   * - clock network, gates and muxes only
     - 4.22 mW
     - 3.47 mW
   * - other registers and logic
     - 60.72 mW
     - 61.39 mW
   * - total
     - 161.96 mW
     - 135.28 mW

The two runs are not exactly comparable. The first counts from 0 us over 101,070 core cycles, with
the reset, the configuration and the filling of the pipeline, and the second from the first byte out
(77.7 us) over 95,240 cycles, where every port is busier. Neither has a clock tree, whereas run 40's
routed tree drew 29.8 mW. The second run also had the equalizer's tone fields (bin number, data
index, pilot number, interpolation weight and training point) loading only from a valid bin. On the
clock tree databases, with the same window, the equalizer drew 34.06 mW with those loads and 34.56 mW
without, about 0.5 mW less, while the unchanged Viterbi decoder differed by 0.4 mW between the two
layouts. The change saves about as much as placement moves the figures, so it was taken out, and the
tone fields load in every cycle, as in release 1.2. Whether release 1.3 meets its goal is decided by the sign-off power
check of the release run still to come.

Test
----

Scan is full. There are twelve chains: eight in ``core_clk``, one in each ``rx_clkN`` domain and one in
``ring_clk``. Chains stay inside one clock domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. ``scan_en`` drives the flops' scan enable and every clock gate's test
enable. The scan ports are declared in the RTL, and their chains are stitched by placement.

Size
----

The plan's estimates are set against the cells of the first synthesis at ``DSP_WIDTH`` = 11 (runs,
record 07). The flow maps for delay, which gives about 2.5 times the cells of the estimate, mostly
small gates, and the outline is sized from the measured area. No area mapping was run to compare. Of the
widths 11 to 14, 11 comes nearest the planned count, so it is the default.

.. list-table::
   :header-rows: 1

   * - unit
     - estimated cells
     - synthesized cells
     - cell area (um2)
   * - lane capture and front end, x3
     - 3,000
     - 3,251
     - 36,779
   * - deskew
     - 800
     - 1,240
     - 13,986
   * - FFT
     - 12,000
     - 32,529
     - 184,242
   * - equalizer
     - 8,000
     - 30,950
     - 206,223
   * - deinterleaver
     - 600
     - 560
     - 7,068
   * - Viterbi decoder
     - 9,000
     - 17,542
     - 101,632
   * - byte output
     - 300
     - 55
     - 729
   * - register ring node and core registers
     - 2,500
     - 3,316
     - 26,614
   * - top level (clock muxes, gates, synchronizers)
     -
     - 88
     - 1,055
   * - total, before timing repair
     - 36,200
     - 89,531
     - 578,328

RTL freeze
----------

The RTL is frozen at commit b70caca, after the first whole sign-off run (runs, record 18) and the two
changes that the RTL comparison called for: the equalizer's staging words and the FFT's flop delay
lines are packed arrays, so that synthesis keeps their flops under the RTL's names. Every later change
to ``rtl/`` needs a reason from a report, a review or a failing test.

One change followed, because the bench's last-byte figure failed (2,684 cycles against 2,160): a
stream now ends at its cause rather than on the idle timer (see Latency of the last byte). It adds
the lanes' ``quiet`` flags and the deskew's ``stream_idle``, a few dozen cells, and the full flow is
run again from synthesis.

Two further changes complete the stream end. The flush follows the last group even when the next
stream starts soon, and a symbol lost on all three lanes at once abandons the frame (see Latency of the
last byte and Lost symbols). Together they add 14 flops to the deskew and the deinterleaver.

Release 1.2 changes the ring node and the core registers for the clearing snapshot (Lohja-DEMOD
interface, section Clearing snapshot). Release 1.3 adds the clock gates of section Power, and moves no cycle
at any port.

The outline is fixed at the one that the frozen netlist gave at the starting utilization of 45%. The
floorplan stage builds it from the numbers of sites and rows in the flow settings, whatever the area of
a later netlist, and reports the sizing that the netlist itself would give beside it. Scan, the
clock tree and repair add about 300,000 um2 of cells, so the routed layout stands near 50%.

.. list-table::
   :header-rows: 1

   * - outline
     - frozen
   * - core
     - 3,320.74 x 2,075.36 um (7,219 sites by 763 rows)
   * - die
     - 3,331.78 x 2,086.24 um
   * - keep-out
     - 414.92 x 416.16 um
   * - utilization at the floorplan, cells, taps and macros over the core less the keep-out
     - 45.02%
   * - utilization as routed (record 33)
     - 50.04%
