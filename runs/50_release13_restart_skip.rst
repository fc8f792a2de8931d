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
of those repeaters came in round 1 for slew (``close_repeater_1_86788``, buf_8, 0.724 ns on the path at
ss, timed on round 1's database with round 2's extraction). The closing rounds repair slew without
looking at the setup slack of the paths through the net, which on this layout had only +0.025 ns, so
the round turned a slew pin into a setup miss of 4 ps. The run was stopped during round 2. Its next
work is to weigh a repeater against the setup slack of its net in the closing rounds, or to leave the
route stage with more setup margin, before the closing stage runs again.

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

What is open
------------

The closing stage, the final database, the GDS and ``make signoff SIGNOFF_FLAGS=--record`` of this
run are still to be run to the end (about 35, 5 and 40 minutes), so nothing of this layout is signed off, and the project's own
checks have not run on it. Every stage up to ``eco.odb`` is kept in its build folder, and since the
stages redo themselves only when the content of their inputs changes, the run resumes at the closing
stage.
