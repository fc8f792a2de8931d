Run 25: one make signoff from a clean checkout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 64f2c62 with an empty build
folder, and took 164 minutes from the RTL to the project's own checks: synthesis, floorplan, grid,
scan, placement, the region clock tree of record 22, global and detailed routing, fill, the two ECO
rounds with the one-iteration antenna repair of record 23, the final database, DEF, netlists and GDS,
then the whole sign-off run in both modes at ss, tt and ff, then scan shift, the clock report, the
Gray pointer report, the floorplan check and the four-state simulation. Nothing was reused from
another build, and the clone did not move during the run. The sign-off configuration is that of
64f2c62, with run 21's pending rows.

Verdict::

    SIGNOFF FAIL lohja_demod (not signed off): 26 passed; failed: slack; open: antenna, electrical

As in run 24, ``slack`` failed only on its pending row for the setup miss of run 21, which no longer
fails (``nothing fails under the pending row ... remove the row``). Every setup, hold, recovery and
removal check passed in both modes at every corner. The row was removed after the run, and the
pending rows for antennas, slew and the clock tree were renewed from this run's figures. With them,
``signoff run --only slack,antenna,electrical`` on this build, in an output folder of its own, read::

    PASS  slack        48 of 48 items passed, 278 s
    SIGNOFF PARTIAL lohja_demod (not signed off): 1 passed; open: antenna, electrical; not run: lock, ...

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 25
   * - setup WNS / TNS, ``func``, ss
     - -0.937 / -0.937 ns
     - +0.685 / 0 ns
   * - setup WNS, ``func``, tt / ff
     -
     - +3.352 / +4.303 ns
   * - hold WNS, ``func``, ss / ff
     - +0.206 / +0.032 ns
     - +0.180 / +0.048 ns
   * - removal WNS, ``func``, ss / ff
     -
     - +0.429 / +0.122 ns
   * - setup WNS / TNS, ``shift``, ss
     - +19.255 / 0 ns
     - +18.415 / 0 ns
   * - hold / removal WNS, ``shift``, ss
     - +0.164 / +0.164 ns
     - +0.180 / +0.277 ns
   * - hold / removal WNS, ``shift``, ff
     - +0.002 / +0.133 ns
     - +0.048 / +0.231 ns
   * - antenna nets
     - 47
     - 24 (worst 1,269.59 against 400 on met3 at an add-compare-select gate)
   * - slew pins at ss / tt / ff
     - 79 / /
     - 95 / 16 / 1 (worst 1.807 ns at ``din0[16]`` of the equalizer's low store)
   * - capacitance pins at ss
     - 2
     - 1 (270.9 fF against 227.1 at an add-compare-select gate)
   * - register clock-pin slew at tt
     - 115 ps
     - 129 ps (limit 150)
   * - ``core_clk`` insertion / skew at ss (``scripts/clock_report.py``)
     - 5.085 / 0.896 ns
     - 4.053 / 0.694 ns
   * - ``core_clk`` insertion / skew at tt / ff
     - 2.812 / 0.483, 1.854 / 0.317 ns
     - 2.328 / 0.412, 1.555 / 0.256 ns
   * - ``rx_clkN`` insertion / skew at ss, worst lane
     - 1.931 / 0.035 ns
     - 1.933 / 0.039 ns
   * - Gray pointer buses, worst delay / spread at ss
     - 2.55 / 0.500 ns
     - 2.543 / 0.479 ns
   * - IR drop, VDD / VSS
     - 0.54%
     - 0.541% / 0.528%
   * - power on the workload, tt
     - 200.5 mW
     - 196.6 mW
   * - cell area, routed utilization
     - 916,695 um2, 50.07%
     - 911,823 um2, 50.00%
   * - global route, tiles over capacity
     - 149
     - 135

The other checks passed: the bench (12 runs, 1,079.96 core cycles a symbol on the workload), coverage
(99.28% of lines, 99.27% of branches), mutants (90% of all, 95% of control), gate-level simulation,
equivalence, the RTL comparison, crossings, LVS, DRC with no marker, routing with no violation, the
grid, IR, power and the register clock pins. Scan shift passed through all twelve chains on the final
netlist, and its broken copy failed on chain 3 alone. The floorplan check passed (22 items, placed
utilization 50.00%), and so did the four-state simulation.

Antenna rounds
--------------

The detailed route left 139 antenna nets, the ECO func round 76, and the shift round's detailed
route 54. Its two rounds of diodes took them to 28 and then 24. The diodes that the rounds add
stand on the same nets as the slew pins: the low store's ``din0[16]`` keeps the eight diodes of the
global route's repair, and ``ANTENNA_924`` is the worst diode pin at tt (0.949 ns).

Compared with run 24
--------------------

Runs 24 and 25 ran the same scripts from the clock tree on. The global route and its repair gave
the same figures in both, so the placement was the same, and the detailed routes then differed (148
and 139 antenna nets). The sign-off figures agree within 0.03 ns of slack, 0.02 ns of clock
insertion and skew, and 21 slew pins.

What was not checked
--------------------

The SRAMs have a typical timing view only, so every path through them, and the clock report's macro
pins, are estimates. The last byte of a frame still leaves 2,684 cycles after the last sample in
bench run ``handoff``, against 2,160.
