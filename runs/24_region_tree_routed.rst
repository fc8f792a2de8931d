Run 24: region clock tree taken to sign-off
===========================================

``make signoff SIGNOFF_FLAGS=--record`` in a clone whose build held run 21's stages up to detailed
placement, which have the same inputs and were kept by their stamps. The clone was at commit 5de9502
(the clock tree of record 22) when it started and was moved to 64f2c62 (the ECO's antenna repair in
one iteration, record 23) before the ECO stages began, so every stage from the clock tree on ran the
scripts of 64f2c62. The sign-off configuration is that of 64f2c62, with run 21's pending rows.

Verdict::

    SIGNOFF FAIL lohja_demod (not signed off): 26 passed; failed: slack; open: antenna, electrical

``slack`` failed only on its pending row: setup at ss is now met, and the command asks for the row to
go. Every timing check passes in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 24
   * - setup WNS, ``func``, ss
     - -0.937 ns
     - +0.712 ns
   * - setup TNS, ``func``, ss
     - -0.937 ns
     - 0 ns
   * - hold WNS, ``func``, ss / ff
     - +0.206 / +0.032 ns
     - +0.178 / +0.036 ns
   * - setup WNS, ``shift``, ss
     - +19.255 ns
     - +18.376 ns
   * - hold / removal WNS, ``shift``, ss
     - +0.164 / +0.164 ns
     - +0.178 / +0.289 ns
   * - hold / removal WNS, ``shift``, ff
     - +0.002 / +0.133 ns
     - +0.036 / +0.236 ns
   * - ``core_clk`` insertion / skew at ss, routed (``scripts/clock_report.py``)
     - 5.085 / 0.896 ns
     - 4.065 / 0.674 ns
   * - ``core_clk`` insertion / skew at tt
     - 2.812 / 0.483 ns
     - 2.332 / 0.393 ns
   * - antenna nets (sign-off)
     - 47
     - 24
   * - slew pins at ss / capacitance pins
     - 79 / 2
     - 116 / 1
   * - power on the workload, tt
     - 200.5 mW
     - 196.6 mW
   * - cell area, routed utilization
     - 916,695 um2, 50.07%
     - 911,873 um2, 50.00%

The rest passed as in run 21: DRC with no marker, LVS, routing with no violation, IR drop 0.54% on
VDD and 0.53% on VSS, the register clock pins (``clocks``), the bench, coverage (99.3% of lines and
branches), mutants (90% and 95%), gate-level simulation and equivalence. Of the project's own checks,
scan shift through all twelve chains, the Gray pointer report (worst 2.545 ns and 0.468 ns of spread
at ss), the floorplan check and the four-state simulation passed. The clock report failed on
``core_clk`` at ss only, with the ``rx_clkN`` trees at 1.92 ns and 0.035 ns.

Setup
-----

Run 21's only setup miss came from a ``clkbuf_1`` that the ECO's slew repair had placed on a long
decision net. The repair now uses buffers of size 4 and up, and the worst setup path at ss is an
ordinary one in the equalizer (``control[103]`` to ``change_qq_10[17]``) with 0.712 ns to spare.

Antennas and slew
-----------------

With up to eight diodes a gate, the shift round's two antenna rounds took the detailed route's 46
antenna nets to 34 and then 24, against 52 to 58 to 47 in run 21 with two. The worst is 2,152.50
against 400 on met3 at the scan input of an FFT delay-line read register. The diodes cost slew: 38
of the pins over 0.75 ns at ss are diode pins on nets that a round gave several diodes, and the worst
slew pin is ``din0[16]`` of the equalizer's low store (1.878 ns), which keeps eight diodes from the
global route's repair. The two limits trade antenna nets for slew pins, and neither setting clears
both. A net that needs more than two diodes wants a buffer beside its gate instead, which no script
does yet.

Global route
------------

The global route still left 135 tiles over capacity (run 21: 149), all but five of them in the tile
rows that hold the top 0.8 um of an SRAM, where the router gives a tile with pins no vertical
capacity. The detailed route ended without violations.

What was not checked
--------------------

The stages up to detailed placement were run 21's, which the stitching and clock tree fixes of commit
3e3d186 would now build slightly differently. The clock figures rest on the SRAMs' typical timing
view, like every path through the macros.
