Run 47: release 1.3 with the lost-symbol and reset corrections
==============================================================

This run lays out the main line at commit 80b7b16, whose RTL corrects how lost symbols reach the
decoder, clears the lanes at a restart, keeps a lane's completed symbol at its reset and holds the
staging bank and core ready through the resets (README, section Status). It runs ``make gds`` in a
clean clone beside the locked copy, with an empty build folder and the threads pinned at 4, and 8 for
the detailed router, and it is to be completed with ``make signoff SIGNOFF_FLAGS=--record`` in the
same folder. It was first started at commit c3748e0 and stopped in its global route when the deskew
took one more correction (80b7b16), and every stage from synthesis on then ran again on the new
content.

Run 46, on another clone, laid out commit 14ddaa4 (the main line before the corrections) from an
empty build folder on the same machine. Its downsizing gave exactly run 44's figures (30,317 cells
resized, func setup +0.256 ns at ss on the guides), so the flow repeats across the two machines. It
was stopped after that stage, since run 47 had reached the same point.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - result
   * - ``synth`` to ``cts``
     - 20:53
     - 8 minutes from synthesis to the clock tree
   * - ``power_cts``
     - 21:27
     - 152.61 mW on the workload at tt, against 152.91 mW without the corrections (record 42)
   * - ``route_global``
     - 21:29
     - overflow 14 before the repair and 0 after it; func setup +0.607 ns and hold +0.277 / -0.086 ns
       (ss / ff) on the guides; 110 slew and 1 capacitance pins left for the later stages
   * - ``downsize``
     - 21:46
     - no cell resized, see below
   * - ``route_detail``
     - running at the stop
     -

The global route's own lines::

    route: global route: total overflow 14
    route: global route ss: setup WNS -0.537 ns, hold WNS 0.227 ns
    route: repaired ss: setup WNS 0.607 ns, hold WNS 0.277 ns
    route: repaired ff: setup WNS 4.843 ns, hold WNS -0.086 ns
    route: repaired global route: total overflow 0

Downsizing kept nothing
-----------------------

The func passes resized 30,073 cells with setup held at +0.304 ns at ss. The shift check then found
five shift endpoints below their floors for which no remaining change was to blame, and by the
stage's rule it undid every change::

    downsize: shift check, round 3: 5 endpoints below a floor and 0 pins over a limit with no change
        to blame, so all 30026 changes are undone
    downsize: 0 cells resized

So this layout goes on at the clock tree's sizes. Run 46, with the RTL before the corrections, passed
the same check. The floors of those endpoints are their own routed shift hold slacks (down to
-0.913 ns at ss, which the shift ECO round mends), and a change that neither lies on the path nor loads
it, nor sits in its fan-in cone, is never blamed, so the stage falls back on undoing all. Why these five
endpoints stay below with every blamed cell undone has not been diagnosed.

The downsizing saved 16.4 mW on a flat estimate in record 43. Without it, the power goal rests on the
clock tree estimate of 152.61 mW and the wires added by the route, which put release 1.1's sign-off
figure 9.7 mW above its own clock tree estimate. The routed timing should be close to that of record 42's
layout, which was not downsized (setup +0.976 ns at ss and 397 slew pins after the detailed route, in
record 44's table), against -0.222 ns and 3,773 pins for run 44's downsized layout.

What is not yet known
---------------------

The detailed route, the ECO rounds with the late-leaf split of ``core_clk``, the closing rounds, the
sign-off run and the project's own checks are still to come. This record is completed with them.
