Lohja-DEMOD reference model
===========================

The reference model is a Python package, ``model``, that builds the lane signal of the Lohja-DEMOD
specification (section Signal format) from payload bytes, passes it through a model of the three coil
lanes, and decodes it again with a floating-point receiver. It writes the test cases that the
top-level testbench reads. It needs Python 3.11 and numpy, and nothing else. You run every command
below from the root of the repository.

Signal format
-------------

``model/tones.py`` and ``model/coding.py`` hold the signal format, and the other modules and the
bit-accurate unit models import them.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``tones.bin_to_tone(b)``, ``tones.tone_to_bin(t)``
     - tone of bin ``b`` (``b`` below 128, otherwise ``b - 256``) and its inverse
   * - ``tones.data_bins()``
     - the 192 bins of data index 0 to 191, in ascending tone order (bin 152, tone -104, first)
   * - ``tones.pilot_bins()``
     - the 16 pilot bins in ascending tone order (tone -97 first)
   * - ``tones.null_bins()``, ``tones.used_bins()``
     - the 48 null bins, and the 208 data and pilot bins, in ascending tone order
   * - ``tones.training_point(b)``
     - the training pair ``(c0, c1)`` of bin ``b``, 0 to 255, from the LFSR seeded with all ones
   * - ``tones.qpsk(c0, c1)``
     - the point ``(1 - 2 c0) + j (1 - 2 c1)``
   * - ``coding.encode(bits)``
     - the pairs ``(c0, c1)`` of the rate-1/2 code, from state 0 (``encode_array`` gives a numpy array)
   * - ``coding.perm(j)``, ``coding.perm_inverse(k)``
     - the block interleaver permutation of data tones and its inverse
   * - ``coding.interleave(pairs)``
     - the 576 pairs of one data symbol as ``lanes[lane][data index]``
   * - ``coding.deinterleave(lanes)``
     - the inverse, back to the 576 pairs in decoder order
   * - ``coding.bytes_to_bits(data)``, ``coding.bits_to_bytes(bits)``
     - bytes to bits and back, most significant bit first

The encoder follows the two equations of the specification. ``c0`` takes the delays 0, 2, 3, 5 and 6,
and ``c1`` the delays 0, 1, 2, 3 and 6 (``coding.TAPS_C0`` and ``coding.TAPS_C1``).

On a training symbol the model sends the LFSR point on every used bin, the 16 pilot bins included.
On a data symbol every pilot carries ``1 + j``. The training bits of bin 0, 1 and 2 are (0, 0),
(0, 0) and (1, 1).

Transmitter
-----------

``model/transmitter.py`` turns the payload of one frame into three lanes of tones and then into
samples.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``payload(rng, data_symbols)``
     - 72 random bytes per data symbol, with the low six bits of the last byte cleared for the tail
   * - ``frame_tones(data)``
     - an array of shape (3, 2 + data symbols, 256): two training symbols, then the data symbols
   * - ``modulate(symbols)``
     - ``1600 * numpy.fft.ifft`` of every symbol, preceded by its last 32 samples
   * - ``frame_markers(symbols)``
     - the marker of one frame: sample 0 of every symbol, and samples 0 to 31 of the two training
       symbols
   * - ``quantize(samples)``
     - I and Q rounded to the nearest integer and clipped to -512 to 511
   * - ``pack_words(i, q, marker)``, ``unpack_words(words)``
     - the ``rx_dataN`` word (bits 9:0 I, bits 19:10 Q, bit 20 marker) and back

``frame_tones`` refuses a payload that is not a whole number of data symbols or whose last six bits are
not zero. With a unit channel the FFT of the 256 kept samples, divided by 4, gives 400 per component
on every used bin, within the rounding noise of about 1.6 rms.

Lane channel
------------

``model/channel.py`` models each coil lane as a single-pole band-pass resonance, applied to every symbol
in the frequency domain:

.. math::

   H_s(t) = \frac{1.5 \, e^{j (\varphi + s \, \Delta\varphi)}}{1 + j \, (t - t_r - s \, \Delta t) / w}

where ``t`` is the tone, ``s`` the symbol count from the start of the lane stream, ``t_r`` the
resonance tone and ``w`` the width. The width is set so that the used tone farthest from ``t_r`` sees a
gain of 0.5, so the gain runs from 0.5 to 1.5 over the used tones. ``random_resonance`` draws ``t_r``
from -25 to 25, the lane phase from the whole circle, and for a drifting channel a resonance drift of
0.1 to 0.2 tones per symbol and a phase drift of 1.0 to 1.5 degrees per symbol, each with a random
sign. The drift does not stop between frames.

Noise is added to the time samples before rounding. Its power is the mean power of the lane's symbol
samples divided by the SNR. An impulse replaces one sample with a value whose ``|I| + |Q|`` lies
between 990 and 1,010. The skew is a count of idle words (value 0, marker low) placed ahead of the
lane's first frame.

Test cases
----------

Every case folder in ``tests/cases`` holds five files (lane0.hex to lane2.hex, bytes.hex and info.hex),
and ``noisy`` a sixth, decoded.hex: the bytes that the bit-accurate chain decodes from it, errors
included. Every random choice in them comes from the case's own seed. To regenerate all of them you run:

.. code-block:: sh

   python3 -m model.make_cases

``--out FOLDER`` writes them elsewhere. The run takes under a second.

.. list-table::
   :header-rows: 1

   * - case
     - seed
     - frames x data symbols
     - skews (samples)
     - channel
     - special content
   * - ``handoff``
     - 1
     - 1 x 40
     - 0, 128, 61
     - drifting, 30 dB
     - none (2,880 bytes)
   * - ``workload``
     - 2
     - 2 x 20
     - 17, 90, 3
     - drifting, 30 dB
     - frames back to back
   * - ``blanking``
     - 3
     - 1 x 12
     - 0, 40, 80
     - drifting, 30 dB
     - 8 impulses on lane 1, threshold 758
   * - ``noisy``
     - 8
     - 1 x 30
     - 61, 128, 0
     - drifting, 6.5 dB
     - impulses on every lane, a short training marker on lane 0 symbol 1, expected output in decoded.hex
   * - ``markers``
     - 4
     - 2 x 8
     - 0, 64, 128
     - drifting, 30 dB
     - stray marker and short training marker in frame 0
   * - ``resets``
     - 5
     - 3 x 8
     - 5, 70, 128
     - static, 30 dB
     - none, the testbench applies the resets

Each lane file starts with 100 idle words plus the lane's skew. The frames then follow back to back,
and idle words fill the rest of the file, so every lane ends with at least 64 idle words and the lane
with the largest skew ends with exactly 64. Frame ``f`` of lane ``N`` therefore starts at line
``word 8 + f * word 9 + skew N`` of the data (comment lines not counted).

In ``blanking`` the impulses sit on lane 1 at these sample positions of their symbols (0 is the first
sample of the prefix): data symbol 3 at 49, 127 and 165, data symbol 4 at 108 and 162, and data symbol
9 at 62, 199 and 200. The largest clean ``|I| + |Q|`` of the case, on any lane, is 526, and the smallest
impulse is 990. The threshold of 758 lies 232 above the first and 232 below the second, so you must see
``BLANK_COUNT1`` = 8 and the other blank counts at 0.

In ``markers`` lane 2 carries one extra marker sample at sample 144 of data symbol 4 of frame 0. The
lane abandons two symbols on it (two alignment errors), lanes 0 and 1 each discard symbol 4, and the
frame is abandoned. The first training symbol of lane 0 in frame 0 has its marker high on sample 0
only, so lane 0 takes it for a data symbol and the group vote must still make it a training group.
Frame 1 is clean.

Files
~~~~~

Each file starts with two comment lines, which ``$readmemh`` skips: the command that generated it, and
the case name.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``lane0.hex`` to ``lane2.hex``
     - one ``rx_dataN`` word per line (6 hex digits) for each ``rx_clkN`` cycle after the resets end,
       all three files of equal length
   * - ``bytes.hex``
     - the payload, one byte per line (2 hex digits), all frames in order
   * - ``info.hex``
     - 32-bit words (8 hex digits), each with a comment, as listed below

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - lines of data in each lane file
   * - 1
     - payload bytes
   * - 2
     - frames
   * - 3
     - data symbols per frame
   * - 4 to 6
     - skew of lanes 0 to 2, in samples
   * - 7
     - blanking threshold that the run must program (0x7FF where none)
   * - 8
     - line of the first sample of frame 0 on a lane with skew 0 (100)
   * - 9
     - samples per frame, 288 x (2 + data symbols)
   * - 10
     - frame of the stray marker (0xFFFFFFFF where none)
   * - 11
     - symbol of the stray marker, counted from the first training symbol of its frame (0xFFFFFFFF where
       none)
   * - 12
     - impulse samples in the lane files

Reference receiver
------------------

``model/receiver.py`` decodes lane words back to bytes in floating point. It is written to follow the
block's own steps, so that its counts can be compared with the status registers.

1. The front end starts a symbol on every rising marker, abandons it if the next rising marker comes
   within 288 samples (an alignment error), and marks it as training if the marker is still high on
   sample 31. It keeps samples 32 to 287 and zeroes any sample whose ``|I| + |Q|`` is above the
   threshold, which flags the lane symbol as blanked.
2. The deskew groups the symbols of the three lanes that complete within 144 samples of the first.
   An unmatched symbol is discarded on its own lane, and the next group carries a gap. A group is a
   training group when two of its three lanes say so.
3. A frame opens with one or two training groups. A data group with a gap abandons the frame.
4. The weight of each used bin is the training point divided by the mean of the two training spectra.
   The lane noise comes from the difference of the two training spectra.
5. Each data symbol is equalized, and the soft value of a data tone is its equalized point divided by
   the noise and by the squared magnitude of its weight. A blanked lane symbol gives zero soft values
   and no update.
6. Each pilot's relative error is interpolated linearly across the used tones, and the weights are
   corrected by 2^-4 of it for the next symbol (the default ``weight_shift``).
7. A max-log Viterbi decoder with full traceback from state 0 gives the bits of the frame.

To decode the committed cases and print the bit errors per frame and the counts per lane, you run:

.. code-block:: sh

   python3 -m model.receiver tests/cases/*

A frame that the receiver abandons is printed as ``None``. The option ``--soft-levels 7`` rounds the
soft values to -7 to 7 before decoding, as the 4-bit soft input of the block does, and
``--no-tracking`` turns off the pilot tracking.

Bit-accurate chain
~~~~~~~~~~~~~~~~~~

With ``--bit-accurate`` the receiver keeps its own front end, deskew and frame assembly but replaces
steps 4 to 7 with the unit models ``model/fft.py`` and ``model/equalizer.py``, at the block's
``DSP_WIDTH`` of 11 (``DSP_WIDTH`` in ``model/receiver.py``) and the reset values of ``TRACKING``, and
``model/viterbi.py``. The slots of a group are fed to the
equalizer in the order in which their lane symbols completed, and the soft values are deinterleaved
into decoder steps as the specification gives. The equalizer model is started afresh for every frame,
which matches the block as long as the training symbols are not blanked.

.. code-block:: sh

   python3 -m model.receiver --bit-accurate tests/cases/*

Margin
~~~~~~

``python3 -m model.receiver --margin`` rebuilds every case with its own seeds at lower SNRs and
decodes the clean frames (all but frame 0 of ``markers``). It exits with 1 if a case has a bit error
at its own SNR. Each cell of the table gives the bit errors of three runs: floating point,
``--soft-levels 7``, and ``--bit-accurate``.

.. list-table::
   :header-rows: 1

   * - case (bits)
     - 30 dB
     - 12 dB
     - 10 dB
     - 8 dB
     - 6 dB
   * - ``handoff`` (23,040)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 70
     - 0 / 2 / 628
     - 151 / 162 / 4,597
   * - ``workload`` (23,040)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 5
     - 0 / 0 / 84
     - 55 / 62 / 1,178
   * - ``blanking`` (6,912)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 4
     - 8 / 8 / 123
     - 114 / 154 / 1,426
   * - ``markers``, frame 1 (9,216)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 1 / 1 / 57
   * - ``resets`` (13,824)
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 3 / 101
     - 26 / 28 / 833

Every case decodes without a bit error down to 10 dB in floating point and down to 12 dB through the
bit-accurate chain, so the cases have at least 18 dB of margin at their 30 dB. The runs at 20 and
15 dB gave no bit error either. Without pilot tracking, ``handoff`` gives 1,854 bit errors at 30 dB,
so its drift cannot be decoded without tracking, while the shorter frames of the other cases still
decode. Note that ``blanking`` also decodes without a bit error when no sample is blanked (threshold
0x7FF), so the case checks the blanking counts and the zeroing, and does not by itself show a gain
from blanking.

Status counters
---------------

``model/status.py`` models the thirteen status counters and the snapshot bank cycle by cycle, for
release 1.1 and release 1.2 (Lohja-DEMOD interface, section Clearing snapshot). ``StatusCounters.step``
takes one core cycle's strobes, the ``run`` level of the cycle before, and whether the bank is taken in
that cycle, with or without a clear. The bank takes the counters as they stand before the cycle's
events. A clearing take then restarts each counter from its own event of that cycle, and a plain take
leaves them counting. ``interval_counts`` returns the banks of a series of clearing snapshots, whose
sums with the counters left over equal the number of events. The release 1.1 model refuses a clear.

Tests
-----

The tests of the model are plain Python scripts that print each test as it runs and end with a line
such as ``13 passed, 0 failed``. They exit with 1 on any failure.

.. code-block:: sh

   python3 tests/model/test_signal_format.py
   python3 tests/model/test_model.py
   python3 tests/model/test_cases.py
   python3 tests/model/test_status.py

``test_signal_format.py`` checks the tone counts, the pilot tones, the first training bits and the LFSR
period, two encoder outputs worked by hand, the tail, and the interleaver. ``test_model.py`` checks the
sample scale, the markers, the word format, the channel range and drift, the noise level, the impulses,
the Viterbi decoder and the front end. ``test_cases.py`` checks that the committed cases equal a fresh
generation, that their layout agrees with ``info.hex``, and that the reference receiver decodes every
clean frame without a bit error, in floating point and through the bit-accurate chain, with the
expected blank, alignment and discard counts. You can pass it another case folder as its argument.
``test_status.py`` checks that the counts of successive clearing snapshots add up over 5,000 cycles of
random strobes, an event in the take cycle, a saturated counter, a plain snapshot, the byte counter while
the data path is stopped, and that the release 1.1 model refuses a clear. All four take about six seconds
together.
