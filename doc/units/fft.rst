FFT
~~~

``fft256`` transforms every 256-cycle slot from the deskew into 256 bins. It is a radix-2^2 single-path
delay feedback pipeline with decimation in frequency. It takes one complex sample per cycle and runs in
every cycle, so the bins of every slot leave after the same latency and no flush is needed. The unit is
made of two ``fft_sram_stage`` and six ``fft_flop_stage`` butterfly stages, each containing an
``fft_butterfly``, and three ``fft_twiddle`` multipliers, each with an ``fft_twiddle_rom``. The two
longest delay lines are ``sram_256x32`` wrappers.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - gated ``core_clk``, core reset, scan shift enable (holds the delay-line chip selects inactive)
   * - ``root_clk``, ``run``
     - in
     - 1
     - ``core_clk`` at the root and ``CONTROL.run``, for the gates of the delay-line ports
   * - ``in_first``
     - in
     - 1
     - high with sample 0 of every slot, every 256 cycles
   * - ``in_valid``, ``in_tag``
     - in
     - 1, 7
     - slot used and slot tag, held for the whole slot
   * - ``in_i``, ``in_q``
     - in
     - 10
     - sample, two's complement, zero in an unused slot
   * - ``out_first``
     - out
     - 1
     - high with the first output of a slot
   * - ``out_valid``, ``out_tag``
     - out
     - 1, 7
     - ``in_valid`` and ``in_tag`` of the slot whose bins are leaving
   * - ``out_bin``
     - out
     - 8
     - natural bin number of the current output
   * - ``out_i``, ``out_q``
     - out
     - ``WIDTH``
     - bin, two's complement

The parameter ``WIDTH`` is the top's ``DSP_WIDTH``, 11 to 14. It changes the data path width and no
cycle count.

Structure
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - stage
     - delay (words)
     - delay line
     - butterfly
     - followed by
   * - 1
     - 128
     - ``sram_256x32``
     - halving
     -
   * - 2
     - 64
     - ``sram_256x32``
     - saturating, with -j
     - twiddle multiplier, 256-point block
   * - 3
     - 32
     - flops
     - halving
     -
   * - 4
     - 16
     - flops
     - saturating, with -j
     - twiddle multiplier, 64-point block
   * - 5
     - 8
     - flops
     - halving
     -
   * - 6
     - 4
     - flops
     - saturating, with -j
     - twiddle multiplier, 16-point block
   * - 7
     - 2
     - flops
     - halving
     -
   * - 8
     - 1
     - flops
     - saturating, with -j
     - output

A stage with delay ``D`` works on blocks of ``2D`` samples. While the first ``D`` samples of a block
arrive, they are written into the delay line, and the line's output, the differences of the previous
block, is passed on. While the second ``D`` samples arrive, the stage forms the sum and the difference
of the stored sample and the new one, passes on the sum and writes the difference into the line. Every
stage registers its output, so a stage adds ``D + 1`` cycles.

The unit counts the position of the sample in its input register from ``in_first``, and every stage
control is derived from that count. A stage is in its second half when bit ``log2(D)`` of the position
of its input sample is 1. In the second stage of a pair the new sample is multiplied by -j when bit
``log2(D) + 1`` is 1 as well.

A delay line in SRAM is written at the address given by the count and read at the count minus
``D - 3``, modulo 256. Because the wrapper returns read data three cycles after the request, the loop
through the macro is exactly ``D`` cycles long. The read and write addresses of one cycle are 125 apart
in stage 1 and 61 apart in stage 2, so they never meet. Both ports are enabled in every cycle, the write
mask is all ones, and a word holds I in bits ``WIDTH - 1`` to 0 and Q in the next ``WIDTH`` bits, with
the upper bits zero.

Every register of the unit loads in every cycle, and the unit has no bank gate. The zeros of its idle
slots push the last lane's results out, and its flop delay lines keep step with the two SRAM delay
lines only while every stage moves on in every cycle. The delay lines'
wrappers keep their address and data registers on the unit's clock (``HOLD_IDLE_INPUTS`` = 0), and
their ports are clocked whenever the unit runs.

Arithmetic
^^^^^^^^^^

A sample enters as ``{in_i, WIDTH - 10 zeros}`` and ``{in_q, WIDTH - 10 zeros}``, which is the 10-bit
value sign-extended to ``WIDTH`` bits and shifted left by ``WIDTH - 10``.

For a stored sample ``a`` and a new sample ``b``, the butterflies give:

.. list-table::
   :header-rows: 1

   * - butterfly
     - sum
     - difference
   * - halving
     - ``(a + b) >>> 1``
     - ``(a - b) >>> 1``
   * - saturating
     - ``sat(a + b)``
     - ``sat(a - b)``
   * - saturating, with -j
     - ``sat(a_i + b_q)``, ``sat(a_q - b_i)``
     - ``sat(a_i - b_q)``, ``sat(a_q + b_i)``

The sums are formed in ``WIDTH + 1`` bits. ``>>>`` is an arithmetic shift, so halving truncates towards
minus infinity and cannot overflow. ``sat`` limits a value to ``-2^(WIDTH-1)`` and
``2^(WIDTH-1) - 1``. The -j form swaps the parts of ``b`` instead of negating one, so the most negative
input value needs no special case.

The twiddle factors are 12-bit two's complement with 10 fraction bits, so 1.0 is 1024 and every part
lies between -1024 and 1024. They are built from a table of ``C(r) = round(1024 cos(2 pi r / 256))``
and ``S(r) = round(1024 sin(2 pi r / 256))`` for ``r`` = 0 to 63, rounded half up, which is generated
into ``rtl/fft_twiddle_rom.sv`` by ``python3 -m model.make_twiddles``. The factor for exponent ``e``
(in steps of ``2 pi / 256``) approximates ``exp(-j 2 pi e / 256)``. With ``r = e mod 64`` and
``q = floor(e / 64)`` its parts are:

.. list-table::
   :header-rows: 1

   * - ``q``
     - real part
     - imaginary part
   * - 0
     - ``C(r)``
     - ``-S(r)``
   * - 1
     - ``-S(r)``
     - ``-C(r)``
   * - 2
     - ``-C(r)``
     - ``S(r)``
   * - 3
     - ``S(r)``
     - ``C(r)``

The multiplier after a block of ``N = 2^B`` points (B = 8, 6, 4) takes the low ``B`` bits of the
sample's position ``p``. The group is ``g = p[B-1] + 2 p[B-2]``, the index within the group is
``n = p[B-3:0]``, and the exponent is ``e = n g 256 / N``, modulo 256. For a sample ``x`` and a factor
``w`` the products are

- ``real = sat(floor((x_i w_re - x_q w_im + 512) / 1024))``
- ``imag = sat(floor((x_i w_im + x_q w_re + 512) / 1024))``

which rounds half up. The factor 1.0 passes a sample unchanged.

With four halving stages the bins are the unnormalized DFT of the ``WIDTH``-bit input divided by 16,
``X[b] = sum over n of x[n] exp(-j 2 pi b n / 256)``. Relative to the 10-bit samples this is the DFT
times ``2^(WIDTH-10) / 16``, or the DFT divided by 4 at ``WIDTH`` 12. A bin part therefore saturates
when the DFT of the 10-bit samples exceeds 8,192 in that part, at every width, and a wider data path
adds only fraction bits. Note that the stages before the last saturate too, so a signal whose partial
sums exceed the range is clipped even where its final bins would fit.

The model ``model/fft.py`` was compared with ``numpy.fft.fft / 16`` of the shifted input on 20 slots of
random samples from -128 to 128 per width (``python3 -m model.fft``). The negative mean comes from the
truncation in the halving stages.

.. list-table::
   :header-rows: 1

   * - ``WIDTH``
     - largest error (LSB)
     - rms error (LSB)
     - mean error (LSB)
   * - 11
     - 5.01
     - 1.098
     - -0.441
   * - 12
     - 5.59
     - 1.066
     - -0.413
   * - 13
     - 5.21
     - 1.067
     - -0.398
   * - 14
     - 5.76
     - 1.162
     - -0.392

Slot timing
^^^^^^^^^^^

The position count is set to 0 in the cycle after ``in_first`` and steps by one in every other cycle,
so the unit follows the first ``in_first`` after reset and stays aligned while ``in_first`` comes every
256 cycles. When ``in_first`` is high in cycle ``T``, ``out_first`` is high in cycle ``T + 273`` and
the 256 bins of that slot leave in cycles ``T + 273`` to ``T + 528``.

.. list-table::
   :header-rows: 1

   * - part of the latency
     - cycles
   * - input register
     - 1
   * - delay lines, 128 + 64 + ... + 1
     - 255
   * - stage output registers
     - 8
   * - three twiddle multipliers (products, sums, saturation)
     - 9
   * - total
     - 273

Output ``k`` of a slot (``k`` = 0 to 255) carries bin ``bitrev8(k)``, the bits of ``k`` in reverse
order, and ``out_bin`` gives that number, so the bins leave as 0, 128, 64, 192, 32 and so on. The
bins are not reordered.

``out_valid`` and ``out_tag`` hold the ``in_valid`` and ``in_tag`` of the slot for all its 256 outputs.
They are taken in cycle ``T + 16`` and passed to the outputs in cycle ``T + 272``, so ``in_valid`` and
``in_tag`` must be held for the whole slot. An unused slot, with its zero samples, gives zero bins with
``out_valid`` low.

After reset the count starts at 0, and ``out_first`` and ``out_bin`` run on that count until the
first ``in_first`` realigns it. As long as ``in_valid`` is low before the first ``in_first``, every
output slot that starts before ``T + 273`` of the first slot carries ``out_valid`` low, ``out_tag`` 0 and
undefined bins.

Timing
^^^^^^

Every path runs between two registers with at most one adder or one multiplier between them. In a
flop stage the loop runs from the last word of the line through the butterfly and back to the first
word. In an SRAM stage it runs from the read data register of the wrapper through the butterfly to the
write data register of the wrapper, and the half cycle after the falling edge stays inside the wrapper.
A twiddle multiplier looks up its factor two cycles ahead of its data, forms the four real products
in one cycle, the two sums with the rounding constant in the next and the saturation in the third, and
its output register feeds the next butterfly.

Unit tests
^^^^^^^^^^

You run the unit tests from the repository root with ``tests/unit/fft/run.sh``, which builds in
``build/unit_fft``. You can give the widths to test as arguments (11 to 14 by default). The script checks
that ``rtl/fft_twiddle_rom.sv`` matches its generator and that the model stays within 8 LSB (rms 1.5
LSB) of ``numpy.fft.fft / 16``. For every width it lints the unit with ``verilator --lint-only -Wall``
and runs ``tests/unit/fft/fft_tb.sv`` under Verilator with the SRAM macro model, starting every flop and
SRAM word from random values. The testbench releases reset 37 cycles before the first slot and drives
16 consecutive slots: random samples at three amplitudes, two single tones, full-scale DC, a full-scale
tone, a full-scale alternating sequence, an impulse, three OFDM symbols and four unused slots. It checks
every output against ``model/fft.py`` bit for bit, ``out_valid`` and ``out_tag`` on every output of a
slot, ``out_first`` and ``out_bin`` in every cycle from ``T + 2`` of the first slot, and
``out_valid`` low on the output slot before the first. The script also fails when the SRAM model
reports a read and a write of one address in one cycle. The last run gave 85 passed, 0 failed.

``tests/unit/fft/synth.sh WIDTH`` synthesizes the unit with Yosys (``synth``, then ``dfflibmap`` and
``abc`` on the ss_100C_1v60 library without the lpflow cells) and estimates its timing with OpenROAD
before placement, with an ideal clock and no wire load, before and after cell sizing.

.. list-table::
   :header-rows: 1

   * - ``WIDTH``
     - generic cells
     - sky130 cells
     - flops
     - worst slack as mapped (ns)
     - worst slack after sizing (ns)
   * - 11
     - 16,701
     - 14,179
     - 2,277
     - -1.15
     - -0.03
   * - 12
     - 18,239
     - 15,216
     - 2,451
     - -0.14
     - 0.14
   * - 13
     - 19,572
     - 16,374
     - 2,625
     - -0.99
     - 0.04
   * - 14
     - 20,864
     - 17,479
     - 2,799
     - -0.95
     - 0.00

The worst paths are the multipliers and the saturating butterflies behind the high-fanout stage
controls. The margin is small, and the placed design must confirm it. About 1,500 of the flops at
``WIDTH`` 12 are the flop delay lines (63 words of 24 bits).
