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
   * - ``route_detail``, ``fill``
     - 22:05
     - 19 minutes, 0 router violations; 151 antenna nets left for the closing stage
   * - ``eco_func``
     - 22:30
     - routed func setup +0.065 ns and hold +0.219 / +0.047 ns (ss / ff), 215 slew pins and 1
       capacitance pin; 6 late ``core_clk`` leaves split; 93 nets changed, setup +0.341 ns after the
       edits
   * - ``eco_shift``
     - 23:31
     - routed shift hold -0.952 / -0.240 ns (ss / ff) before its hold repair, 119 slew pins
   * - ``close``
     - 00:02
     - three rounds; round 3 finds nothing over a limit, with func setup +0.917 ns and hold +0.228 /
       +0.040 ns (ss / ff) on its extraction
   * - ``final``, ``gds``
     - 00:03
     -
   * - ``make signoff SIGNOFF_FLAGS=--record`` (sign-off run and own checks)
     - 00:53
     - SIGNOFF FAIL on one short; the project's clock report fails on ``core_clk``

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
it, nor sits in its fan-in cone, is never blamed, so the stage falls back on undoing all. The next
section gives the cause.

The downsizing saved 16.4 mW on a flat estimate in record 43. Without it, the power goal rests on the
clock tree estimate of 152.61 mW and the wires added by the route, which put release 1.1's sign-off
figure 9.7 mW above its own clock tree estimate. The routed timing should be close to that of record 42's
layout, which was not downsized (setup +0.976 ns at ss and 397 slew pins after the detailed route, in
record 44's table), against -0.222 ns and 3,773 pins for run 44's downsized layout.

The shift check's five endpoints
--------------------------------

The five endpoints are shift hold checks at ff from lane 2's buffer words to its frontend's word
registers, all on ``test_clk``. Each floor is the endpoint's own routed slack, and each endpoint ends
0.6 to 0.7 ps below it once the blamed cells of rounds 1 and 2 are undone (slacks in ns).

.. list-table::
   :header-rows: 1

   * - endpoint (``g_lane[2].u_frontend/``)
     - startpoint (``g_lane[2].u_capture/``)
     - floor
     - round 1
     - rounds 2 and 3
   * - ``word[13]$_DFFE_PN_/D``
     - ``buffer_data[55]``
     - -0.0048
     - -0.0049
     - -0.0055
   * - ``word[17]$_DFFE_PN_/D``
     - ``buffer_data[80]``
     - 0.0026
     - at its floor
     - 0.0019
   * - ``word[18]$_DFFE_PN_/D``
     - ``buffer_data[60]``
     - 0.0146
     - at its floor
     - 0.0139
   * - ``word[20]$_DFFE_PN_/D``
     - ``buffer_data[146]``
     - 0.0308
     - 0.0302
     - 0.0302
   * - ``word[15]$_DFFE_PN_/D``
     - ``buffer_data[57]``
     - 0.0404
     - at its floor
     - 0.0397

The data paths are equal with and without the remaining 30,026 changes. What moves is the capture
clock. The output slew of ``u_core_clock_mux/u_cell`` at ff rises from 0.0709 to 0.0728 ns with
the same delay (0.1472 ns), and every later stage of the core tree is 0.7 ps late at the word
registers. The cause is ``wire5596``, a repeater of the ``test_mode`` tree that the func passes took
from ``buf_16`` to ``buf_6``. It drives the select of ``u_core_clock_mux`` and of lane 2's clock mux,
whose slew at ff grows from 0.211 to 0.351 ns. Case analysis disables the select arc, but OpenSTA
still takes the mux output slew over it, and at the ``mux2_8`` of the core that slew is the larger
one. Undoing all other changes leaves the five slacks as they are, and undoing ``wire5596`` alone
puts all five exactly back on their floors. The parasitics estimate plays no part, since the slacks
are the same with the changes undone before and after ``estimate_parasitics -global_routing``. The
cell lies on no clock net, so ``path_culprits`` could not name it, and ``get_fanin`` does not pass
the disabled select.

A change to ``path_culprits``, kept beside this record as ``runs/47_downsize_clock_side.diff`` and
not applied to this run's flow, names as its last resort the resized cells on the side inputs of the
endpoint's launch and capture clock paths. It walks from both registers' clock pins back through the
mode's clock network, and for each input off that network with an arc to the clock cell's output it
names the cells of that net and the drivers of its driver, as the rule for pins over a limit does.
Tried on this database with run 47's func sizes (30,073 cells, the same as the run), the shift check
undid ``wire5596`` and ``wire5597`` in round 2 and passed after round 3.

.. list-table::
   :header-rows: 1

   * - figure on the guides
     - run 47
     - with the change
   * - cells resized
     - 0
     - 30,024
   * - cell area
     - 984,594 um2
     - 832,636 um2
   * - func setup / hold at ss
     - +0.622 / +0.286 ns
     - +0.262 / +0.286 ns
   * - func setup / hold at ff
     - +4.843 / +0.051 ns
     - +4.766 / +0.051 ns
   * - shift setup / hold at ss
     - +19.939 / -0.913 ns
     - +19.676 / -0.806 ns
   * - shift setup / hold at ff
     - +22.060 / -0.288 ns
     - +21.984 / -0.235 ns
   * - pins over a slew, capacitance or fanout limit
     - 63
     - 87

The func setup at ss falls under the 0.3 ns margin after the incremental global route, as in run 44
(+0.256 ns), and the stage reports it. The steps ran by hand in the work tree with the settings of
``flow/config.mk``, not through ``make downsize``. The database did not go on to the detailed route
or the ECO rounds. Why run 46 passed the same check was not measured. Its lane 2 word registers
probably sat further above their floors. ``wire5597`` is undone too, although ``wire5596`` alone is
enough.

Sign-off
--------

After ``make gds`` the clone moved to commit ae6c613, which changes no flow input (only documents,
tests and the sign-off configuration's extra benches), and ``make signoff SIGNOFF_FLAGS=--record`` ran
in the same folder with every stage kept. The sign-off command read::

    FAIL  routing      4 of 6 items passed
        fail rules/Short/met1: 3 ... deskew_clk_c0112_2_leaf and net6644 at 379.730 1535.270 um ...
        fail shorts: 1 shorts: deskew_clk_c0112_2_leaf to net6644 on met1 at 380.420 1535.270 um
    FAIL  lvs          10 of 11 items passed
        fail shorts: 1 shorts: deskew_clk_c0112_2_leaf [u_deskew/ahead[0]$_DFF_PN0_/CLK ...] with net6644
            [ANTENNA_834/DIODE ...]
    SIGNOFF FAIL lohja_demod (not signed off): 27 passed; failed: routing, lvs; not applicable: frozen,
        rebuilt, levels, faults, record

Every other check passed, the power goal among them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 47
   * - power on the workload at tt (goal at most 170 mW)
     - 160.59 mW (clock 26.40, registers 25.47, combinational 43.24, macros 65.47)
   * - setup WNS, func, ss / hold WNS, func, ss / ff
     - +0.917 / +0.228 / +0.040 ns
   * - setup WNS, shift, ss / hold WNS, shift, ss / ff
     - +19.843 / +0.154 / +0.040 ns
   * - slew, capacitance, fanout; antennas; DRC
     - 0 pins; 0 nets; 0 markers
   * - static IR drop, VDD / VSS
     - 0.480% / 0.466%
   * - gate-level bench, equivalence, RTL comparison, mutants, coverage
     - pass; 24 of 24, 6 of 6, 7 of 7, 90% / 90%, 99.45% / 98.72%
   * - cell area; utilization as routed
     - 916,635 um2; 50.07% of the core less the keep-out
   * - ``core_clk`` insertion / skew at ss (project's clock report)
     - 3.634 / 0.735 ns, over the 3.5 / 0.6 ns limits
   * - each ``rx_clkN`` insertion / skew at ss
     - at most 1.923 / 0.019 ns
   * - Gray pointer buses, source to first stage / spread, worst at ss
     - 2.518 / 0.998 ns (``write1`` spread, 2 ps inside the 1.0 ns limit)

The short is one met1 segment of the clock leaf ``deskew_clk_c0112_2_leaf`` at y = 1535.27 um lying
over the new wire of ``net6644``, which the closing stage's round 1 made for a repeater beside
``u_deskew/ahead[0]``'s reset pin and two antenna diodes. The closing rounds hand the detailed router a
copy of each clock net whose first segment is fixed, and put the clock net's own wire back after the
route. Round 2's route reported a met1 short in its early passes and none at its end, so the router had
moved the clock leaf's unfixed segment, and putting the old wire back brought the short back. The
closing stage now keeps a clock net's new wire where the router changed it (commit dd7b1d8). A trial of
the closing stage with that change on this run's ``eco.odb`` (``make -o eco close`` in a work tree)
ran its three rounds with the same figures, kept no clock wire, and its ``closed.odb`` holds the same
two met1 segments at y = 1535.27 um, so the router left the copy unchanged and the short has another
cause. The change stays, since it can do no harm, and the short is open. Neither DRC nor LVS was run on
the trial.

The ``core_clk`` tree is late at ss on 31 sinks, all below gate copies at the block's west side:
``u_fft_gate/u_cell_c0005_2`` (9 sinks, 3.634 ns), ``u_fft_gate/u_cell_c0005_1`` (9, 3.617 ns),
``u_deskew_gate/u_cell_c0107_1`` (8, 3.526 ns) and ``u_fft_gate/u_cell_c0107_4`` (18, 3.508 ns), with
the lane 2 front end's gate copies just under the limit. The earliest sink is
``u_equalizer/u_store_high/read_address_q[6]`` at 2.620 ns. The func ECO round split six late leaves on
its own extraction, and the final extraction still reads 3.634 ns, so the split by itself does not
bring the tree inside its limits. This is the open item of the clock tree.

What is open
------------

The short and the ``core_clk`` insertion and skew. The release run is made again from the stage that their mends
change, and until then this record's other figures stand for the layout.

``runs/47_final.png`` is the final layout, drawn by ``make layout-image-final`` in the run's folder.
