Run 50: release 1.3 with the restart skip corrected
===================================================

The lane front end skipped eight elastic buffer words at every restart after ``CONTROL.run`` = 0,
on the assumption that the buffer was full. When a lane's clock had stood during the stop, or a lane
reset had emptied the buffer, the skip dropped the first words that the lane took after the restart,
and a marker that rose among them was missed. The front end now waits two cycles for its stood write
pointer synchronizer and skips only the words that the buffer holds (commit 99e4dbe). The lane
restart testbench, written for this correction, then showed that a marker rising on the first word
after the skipped words was still missed, because the restart set the previous marker bit to 1. The
bit now follows the skipped words and is set to 1 only after a full buffer (commit 4d82823). Both
changes alter the RTL of run 49's layout, so this run lays the main line out again.

Its clone is a clean checkout beside the locked copy, with an empty build folder and the threads
pinned at 4, and 8 for the detailed router. It was started at commit 99e4dbe and stopped in its
global route when commit 4d82823 came, and started again from synthesis. It was stopped once more
after the clock tree, whose database gave ``write1`` a Gray pointer spread of 1.087 ns by the
placement estimate (run 49's database read 1.011 ns there and 0.998 ns at sign-off). The shift hold
repair had put a delay cell on bits 0 and 2 of that bus only. The clock tree stage now evens out
each Gray pointer bus after that repair (commit 79ba77e), and the run went on from the clock tree
with flow inputs 79ba77e::

    cts: gray: g_lane[1].u_frontend/u_write_pointer_sync/stage1[1]$_DFF_PN0_/D at 1.163 ns against 2.251 ns, delay cell added
    cts: gray: g_lane[1].u_frontend/u_write_pointer_sync/stage1[3]$_DFF_PN0_/D at 1.294 ns against 2.251 ns, delay cell added

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``synth`` to ``cts``
     - 25 minutes from synthesis to the clock tree
   * - ``route_global``
     - overflow 0; func setup -0.734 ns before the repair and +0.206 ns after it, hold +0.202 /
       +0.023 ns (ss / ff) on the guides; 354 slew and 1 capacitance pins left for the later stages
   * - ``downsize``
     - no cell resized: the shift check found one endpoint below its floor with no change to blame
       and undid all 29,367 changes, as in run 47
   * - ``route_detail``, ``fill``
     - three H-tree drivers moved off macro detours, 0 router violations, 167 antenna nets left
       for the closing stage
   * - ``eco_func``
     - routed func setup -0.106 ns and hold +0.145 / +0.005 ns (ss / ff); 2 cells upsized on the
       decoder's metric gate enables, 109 nets changed; +0.03 ns at ss on a separate extraction of
       ``eco_func.odb``
   * - ``eco_shift``
     - routed shift hold -0.872 / -0.213 ns (ss / ff) before its hold repair, which inserted 6 hold
       buffers for 42 endpoints; two rounds of antenna diodes (359 and 124), 94 minutes in all
   * - ``close``, first start
     - round 1 timed func setup +0.025 ns and hold +0.169 / +0.032 ns (ss / ff), and found 25
       antenna nets, 140 slew pins and one tie cell abutting a cell that breaks npc.2; it stopped
       while moving that tie, see below
   * - ``close``, second start (f26269d)
     - three rounds, func setup -0.005 ns at ss at the end; final, GDS and sign-off: SIGNOFF FAIL on
       setup, see below
   * - ``close``, third start (69faf07)
     - setup sizing in round 1; the session ended on DRT-0073 for a new diode
   * - ``close``, fourth start (28c3c1e)
     - three rounds, func setup +0.106 ns and hold +0.173 / +0.035 ns at the end, nothing over a
       limit
   * - ``final``, ``gds``, sign-off
     - SIGNOFF PASS, 29 passed; every project check passed

The closing stage
-----------------

Round 1 added 37 repeaters, 10 antenna buffers and 57 diodes, and then stopped::

    [ERROR ODB-0359] Attempt to change the origin of LOCKED instance g_lane\[2\].u_rx_reset_sync/stage1$_DFF_PN0__13
    Error: close.tcl, 1201 ODB-0359

The rounds move ties off cells that break npc.2 after legalizing the edits, while every unchanged
cell is locked (commit d4be4e1 put the move there). Runs 48 and 49 found no such tie, so the move of
an unchanged, locked tie had not been run. The rounds now unlock the tie for the move and lock it
again (commit f26269d), and the closing stage ran again on the same ``eco.odb``. In that second
start round 1 moved the tie and went on to route its changed nets::

    close: g_lane\[2\].u_rx_reset_sync/stage1$_DFF_PN0__13: moved 0.46 um off g_lane\[2\].u_frontend/_1015_ (o21ai_0)
    close: 110 changed nets, 110 nets without wires after the global route and 175 nets over changed cells routed again
    close: round 1, pass 1: 7 gates over a ratio on the new wires

Round 2 then timed the routed result of round 1, and func setup had gone negative::

    close: round 2 ss: setup WNS -0.004 ns, hold WNS 0.173 ns
    close: round 2 ff: setup WNS 4.972 ns, hold WNS 0.035 ns
    close: round 2: 3 antenna nets with 3 gates over a ratio, 14 slew pins, 0 capacitance pins at ss, 0 tie cells abutting a cell that breaks npc.2

The worst path, from ``u_viterbi/u_acs/decision_valid`` to ``u_viterbi/u_acs/metric[175]`` (D), runs
along the decoder's metric update enable, which is repeated six times across the metric registers. One
of those repeaters came in round 1 for slew (``close_repeater_1_86788``, buf_8, 0.723 ns on the path at
ss). The closing rounds repaired slew without looking at the setup slack of the paths through the
net, which on this layout had only +0.025 ns, so the round turned a slew pin into a setup miss.
Round 3 found nothing over a limit and timed -0.005 ns, and the stage wrote ``closed.odb``; the run
was stopped in the final stage.

Sign-off of the second start
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran the final stage, the GDS and the sign-off on that
``closed.odb`` (flow inputs f26269d; later commits to 2bce4d7 changed records only)::

    FAIL  slack        47 of 48 items passed, 1213 s
            fail setup/func/ss_100C_1v60: -0.004917 ns (at least 0), u_viterbi/u_acs/decision_valid$_DFF_PN0_/Q to u_viterbi/u_acs/metric[175]$_DFFE_PN0P_/D; 1 of 20901 endpoints miss, by 0.004917 ns in all
    SIGNOFF FAIL lohja_demod (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check of the command passed, and so did every project check (scan shift, clock
report, Gray pointer report, floorplan check, four-state simulation). Power was 160.54 mW. The
closing stage's last figure and sign-off's agreed to the picosecond, as in run 49.

The closing rounds now size up the cells of every path with less than 0.05 ns of setup at ss on the
extracted wires, with ``repair_timing`` restricted to sizing and every cell on a clock net held, and
a round ends the stage only with setup met (commit 69faf07).

Third start: a diode without an access point
--------------------------------------------

With that change round 1 sized one cell up (``u_viterbi/u_acs/_30243_``, nor2_4 to nor2_8, setup
from +0.025 to +0.071 ns on the round's extraction) and went on with the same repeaters as before,
but the session ended in its second antenna pass::

    [ERROR DRT-0073] No access point for close_diode_1_60/DIODE (sky130_fd_sc_hd__diode_2).
    terminate called after throwing an instance of 'std::runtime_error'

A copy of the round in a scratch folder, with the same inputs and threads, ended in the same place:
right after the third diode of that pass was added and joined to its net, at its gate's pin and off
the site grid, while the incremental global route was open, and before the edits were legalized.
New diodes now start on the site grid of the row under the gate's pin and are joined to their nets
only after the edits are legalized (commit 28c3c1e).

Fourth start
------------

The closing stage ran again on the same ``eco.odb`` (flow inputs 28c3c1e)::

    close: round 1: setup WNS 0.071 ns at ss after 1 cells sized up, 10637 cells on clock nets held
    close: round 1: 37 repeaters, 0 drivers upsized, 9 antenna buffers, 58 diodes
    close: round 2 ss: setup WNS 0.002 ns, hold WNS 0.173 ns
    close: u_viterbi/u_acs/_27629_: clkbuf_8 to buf_8 for setup
    close: u_viterbi/u_acs/_29165_: buf_4 to buf_6 for setup
    close: round 2: setup WNS 0.109 ns at ss after 2 cells sized up, 10637 cells on clock nets held
    close: round 2: 2 repeaters, 1 drivers upsized, 1 antenna buffers, 3 diodes
    close: round 3 ss: setup WNS 0.106 ns, hold WNS 0.173 ns
    close: round 3 ff: setup WNS 4.972 ns, hold WNS 0.035 ns
    close: round 3: nothing over a limit, setup met

Round 1's slew repeaters again took the decoder's enable paths down to +0.002 ns, and round 2's
sizing gave back 0.107 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the same clone at commit 28c3c1e ran the final stage, the
GDS, the sign-off command and the project's own checks::

    PASS  slack        48 of 48 items passed, 650 s
    PASS  drc          3 of 3 items passed, 2105 s
    SIGNOFF PASS lohja_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: the command and every own check passed

The own checks are the scan shift through the 12 chains (and the broken copy failing on chain 3
alone), the clock report, the Gray pointer report at ss and ff, the floorplan check and the
four-state simulation. The run renewed ``runs/signoff.csv``. The layout picture is
``runs/50_final.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 49 (RTL of 80b7b16)
     - run 50, second start (sign-off FAIL)
     - run 50, fourth start
   * - func setup at ss
     - +0.863 ns
     - -0.005 ns
     - +0.106 ns
   * - func hold at ss / ff
     - +0.207 / +0.016 ns
     - +0.173 / +0.035 ns
     - +0.173 / +0.035 ns
   * - shift hold / removal at ss
     - +0.130 ns, the lower
     - +0.156 / +0.053 ns
     - +0.157 / +0.068 ns
   * - shift hold / removal at ff
     - +0.016 ns, the lower
     - +0.020 / +0.105 ns
     - +0.020 / +0.109 ns
   * - ``core_clk`` insertion and skew at ss (clock report)
     - 3.380 / 0.478 ns
     - 3.412 / 0.457 ns
     - 3.413 / 0.458 ns
   * - ``rx_clkN`` worst insertion / skew at ss
     - 1.923 / 0.023 ns
     - 1.946 / 0.026 ns
     - 1.946 / 0.026 ns
   * - Gray pointer buses, worst delay / spread
     - 2.511 / 0.998 ns
     - 2.468 / 0.356 ns
     - 2.468 ns (``write1``, ss) / 0.356 ns (``read2``, ss)
   * - power at sign-off
     - 160.45 mW
     - 160.54 mW
     - 160.53 mW
   * - static IR drop
     - 0.480%
     - 0.484% (VDD), 0.474% (VSS)
     - 0.484% (VDD), 0.474% (VSS)
   * - cell area
     - 916,733 um2
     - 916,919 um2
     - 916,878 um2
   * - routing and DRC
     - 0
     - 0
     - 0

The worst func setup path at ss now ends on the enable of a decoder metric gate copy
(``u_metric_gate/u_cell_c1103_2``) from ``u_viterbi/u_acs/decision_valid``, the path that closing
round 2 sized. The Gray pointer spread falls from 0.998 to 0.356 ns with the clock tree stage's
balance step. Fast-corner hold stays thin, +0.020 ns in shift (``scan_in[1]`` into the FFT's flop
delay line) and +0.035 ns in func.

Timing margins
--------------

Func setup is thin on this layout. The route stage's repair left +0.206 ns at ss on the guides,
against +0.607 ns in run 47, and the routed database before the func ECO round read -0.106 ns. The
round upsized two cells on the decoder's metric gate enables, and a separate extraction of
``eco_func.odb`` read +0.03 ns, with the worst paths from ``u_viterbi/u_acs/decision_valid`` to the
enables of the ``u_metric_gate`` copies. Closing round 1 read +0.025 ns. In run 49 the closing
stage's last figure and sign-off's agreed to the picosecond. The Gray pointer buses of lanes 1 and 2
arrive at their first stages between 2.23 and 2.47 ns at ss on that extraction, so the clock tree
stage's delay cells hold ``write1`` within about 0.22 ns.

Hand-off
--------

``make handoff`` then ran in the same clone at commit 98a2b66, whose changes after 28c3c1e are
documents, records and the kept release 1.2 ECO files, so every stage was kept. It wrote every view
and report in about 17 minutes, and its manifest check found every file. Its own timing of the
views read func setup +0.106 ns at ss, hold +0.173 / +0.035 ns (ss / ff), and shift hold +0.067 /
+0.023 ns. The 40-symbol run sent and received 2,880 of 2,880 bytes with 0 bit errors, and its last
byte came 2,339 cycles after the last sample, the pending row. Copies of its run, clock and Gray
pointer reports are ``runs/50_handoff_run.txt``, ``runs/50_clock_report.txt`` and
``runs/50_gray_report.txt``.

What is open
------------

This layout carries every correction of the main line's RTL and is release 1.3's signed-off layout.
The release notes and integration notes of release 1.3 are not written: ``make release-notes``
states a release run of ``make signoff`` and ``make handoff`` in one clean checkout of one commit,
and run 50's sign-off ran at 28c3c1e and its hand-off at 98a2b66, on stages kept from earlier
commits. The downsizing stage still resizes no cell.
