Run 34: tie cells and clock-net diodes in the closing stage
===========================================================

Run 33 failed three sign-off checks on one item each: an antenna gate on a clock net that the closing
stage left alone, an ``npc.2`` marker where a ``conb_1`` abuts an ``o21ai_0``, and four equalizer
registers that the RTL comparison could not pair. This run takes the fix of each through the closing
stage and a whole sign-off run on run 33's own ECO database.

It built commit 97061e4 with ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout whose build
folder held a copy of run 33's. Every stage up to the shift ECO round found its inputs unchanged and
kept its database. The closing stage ran again (37 minutes), then the final database, the GDS, the
sign-off run and the project's checks.

Causes and fixes
----------------

**npc.2.** ``scripts/tie_neighbours.py`` abuts ``conb_1`` on each side of every cell of the library
and runs the 0.27 um spacing check on the merged npc shapes. Five cells break it, each by one edge of
its R0 outline: the left edge of ``o21ai_0``, ``and3_1``, ``a2111oi_0`` and ``a21boi_2``, and the
right edge of ``a21boi_0``. On run 33's final layout the table finds exactly one tie with such a
neighbour, the pair of the DRC marker. The closing stage now counts these pairs in each round and,
after the edits are legalized, moves each such tie to the nearest place with a free site on both
sides. Here the tie ``_0578__119`` moved 2.72 um to the next row.

**Clock-net antenna.** A gate on a clock net now gets diodes by the same rule as a data gate, and never
a buffer. The clock net is routed again without its non-default rule in the global route, as in the
ECO rounds, and with it in the detailed route. The clock gate copy's input took one ``diode_2``.

**RTL comparison.** Synthesis maps the equalizer's eight-entry delay line ``target`` as a memory and
packs it into two 32-bit words (``target[1]`` and ``target[2]`` in the netlist). The check paired most
bits but not bit 6 of each entry, and then found the four registers fed by them different. The delay
line is listed under ``[[retimed]]``. A run of the ``rtl`` check alone on run 33's final netlist with
the entry read::

    PASS registers: 8790 of 8798 registers' next states proved equal to the RTL
    PASS random: 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 8 of 26728 compare points rest on 20000 random cycles

The closing stage read::

    close: round 1: 24 antenna nets with 25 gates over a ratio, 130 slew pins, 1 capacitance pins at ss, 1 tie cells abutting a cell that breaks npc.2
    close: u_fft_gate/u_cell_c0706_1/CLK: 1 diodes for 618.35 on met3
    close: u_fft/g_pair\[0\].g_memory.u_first/u_butterfly/_0578__119: moved 2.72 um off u_fft/g_pair\[0\].g_memory.u_first/u_butterfly/_0578_ (o21ai_0)
    close: round 1: 35 repeaters, 3 drivers upsized, 7 antenna buffers, 53 diodes
    close: round 2: 0 antenna nets with 0 gates over a ratio, 16 slew pins, 0 capacitance pins at ss, 0 tie cells abutting a cell that breaks npc.2
    close: round 2: 3 repeaters, 5 drivers upsized, 0 antenna buffers, 3 diodes
    close: round 3: 0 antenna nets with 0 gates over a ratio, 0 slew pins, 0 capacitance pins at ss, 0 tie cells abutting a cell that breaks npc.2
    close: round 3: nothing over a limit

Result
------

The sign-off command read ``SIGNOFF FAIL lohja_demod (not signed off): 26 passed; failed: rtl,
antenna, drc``, and each of the three failed only on its pending row, which the checkout still held::

    FAIL  antenna      1 of 2 items passed
            fail pending/nets: nothing fails under the pending row lohja_demod:antenna:nets: remove the row
    FAIL  rtl          7 of 8 items passed
            fail pending/registers: nothing fails under the pending row lohja_demod:rtl:registers: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/npc.2: nothing fails under the pending row lohja_demod:drc:rule/npc.2: remove the row

Every other check and every project check passed. The three rows left the pending list (run 35 is
the sign-off run with the list as committed).

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - run 34
   * - antenna nets
     - 1
     - 0
   * - DRC markers
     - 1 (``npc.2``)
     - 0
   * - registers that the RTL comparison finds different
     - 4
     - 0 (8 compare points on random runs)
   * - setup WNS ``func`` ss / ff
     - +0.083 / +4.929 ns
     - +0.083 / +4.929 ns
   * - hold WNS ``func`` ss / ff
     - +0.172 / +0.021 ns
     - +0.173 / +0.021 ns
   * - ``core_clk`` insertion / skew at ss
     - 3.438 / 0.547 ns
     - 3.438 / 0.547 ns
   * - cell area
     - 914,731 um2
     - 914,761 um2

Not checked
-----------

The ties still come out of the detailed placement without padding, and the closing stage moves the
ones that break the rule, so a DRC marker of this kind is now mended at the end of the flow, not
avoided at its start. The closing stage was run once at this commit. The table of
``scripts/tie_neighbours.py`` covers abutment along a row, not ties in the rows above and below.
