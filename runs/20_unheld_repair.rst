Run 20: repair of held nets, SRAM outputs and far clock sinks
==============================================================

One ``make signoff``, in a clone whose build held the stages of run 19 up to ``cts``. Those have the
same inputs and were kept by their stamps. The clone was at commit e1ba2e8 when the routing stages
ran, and it was moved to e57f236 before the ECO stages and to 2d32079 before the project's own checks.
No script that a stage had already run changed afterwards, so every stage ran the scripts of
2d32079. The stages from ``route_global`` on carry the fixes that run 19's diagnosis called for:

- ``repair_design`` runs with the modes' case analysis on ``test_mode``, ``scan_en`` and ``scan_in``
  lifted, so that their trees are buffered.
- The drivers of nets that stay over the slew limit, which the resizer never visits because no timed
  path runs through them, are upsized to the strongest size of their cell.
- In the ECO rounds, an SRAM output over its view's capacitance limit gets a buffer beside the pin.
- In the ECO func round, leaf clock nets with register clock pins over 0.22 ns at ss give their sinks
  over 150 um from the leaf buffer a clkbuf_16 of their own.
- In the ECO shift round, delay cells go after tester inputs whose removal or hold slack stays under
  0.02 ns after hold repair.

Global route and ECO rounds
---------------------------

.. list-table::
   :header-rows: 1

   * - step
     - run 19
     - run 20
   * - slew pins after repair on the global route (global-route estimate)
     - 939
     - 123
   * - drivers upsized on the global route
     -
     - 21 (11 left at their strongest size)
   * - antenna nets after the detailed route
     - 85
     - 91
   * - slew pins on the extracted wires before the ECO func round
     - 1,992
     - 602
   * - setup ss / hold ff before the ECO func round
     - -0.088 / -0.000 ns
     - +0.174 / -0.000 ns
   * - leaf clock nets split in the ECO func round
     -
     - 4 (11 sinks)
   * - antenna nets after the ECO func round
     - 27
     - 38
   * - hold ss before the ECO shift round
     - -1.252 ns
     - -1.712 ns

The ECO shift round inserted 32 hold buffers. Its port check then found no tester input under
0.02 ns of removal or hold slack, so no delay cell went in.

Sign-off
--------

::

    SIGNOFF FAIL lohja_demod (not signed off): 24 passed; failed: drc, slack, record; open: antenna,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults

``drc`` and ``slack`` failed only on four pending rows of earlier misses that no longer matched a miss
(npc.2, setup in func, hold, removal in shift), and ``record`` on figures that had moved. The rows were
removed, and ``signoff run signoff/lohja_demod.toml --record --only slack,size,placement`` on the same
layout then passed those three checks and wrote ``runs/signoff.csv``. The whole run, repeated on the
same layout with the configuration of commit 6820b14, then read::

    SIGNOFF OPEN lohja_demod (not signed off): 27 passed; open: antenna, clocks, electrical; not
    applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - removal WNS
   * - func, ss
     - +0.155 ns
     - +0.175 ns
     - +0.438 ns
   * - func, tt
     - +3.772 ns
     - +0.075 ns
     - +0.208 ns
   * - func, ff
     - +4.538 ns
     - +0.029 ns
     - +0.124 ns
   * - shift, ss
     - +19.327 ns
     - +0.175 ns
     - +0.110 ns
   * - shift, tt
     - +21.085 ns
     - +0.069 ns
     - +0.090 ns
   * - shift, ff
     - +21.790 ns
     - +0.011 ns
     - +0.118 ns

No endpoint misses, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - antenna nets
     - 23
     - 24 (most at ratios of 412 against 400)
   * - slew pins over 0.75 ns at ss / capacitance pins
     - 1,713 / 3
     - 250 / 1
   * - register clock pins over 150 ps at tt
     - 47 (worst 625 ps)
     - 1 (185 ps)
   * - DRC markers
     - 1 (npc.2)
     - 0
   * - cell area
     - 923,050 um2
     - 928,194 um2

Routing (0 violations), LVS, IR drop (0.54%) and power (200.7 mW) passed. The remaining slews are
scan enables of FFT delay-line flops (1.67 ns at worst) and nets whose drivers are at their strongest
size. The ECO's repair times the nets that it changes by wire load model (EST-0027), so it finds fewer
misses than sign-off does.

The project's own checks, with the sign-off run's parasitics: the scan shift simulation passed on all
twelve chains, and its broken copy failed on chain 3 alone. The Gray pointer report passed (2.55 ns at
worst, spread 0.496 ns). The floorplan check passed 22 of 22, with 50.24% utilization as routed. The
four-state simulation passed. The clock report failed on ``core_clk`` at ss, with 5.07 ns of insertion
delay and 0.89 ns of skew (2.80 and 0.48 ns at tt, which pass), and on the one slow clock pin.

``runs/20_final.png`` was drawn from ``final.odb`` by ``flow/write_boxes.tcl`` and
``flow/layout_image.py``.
