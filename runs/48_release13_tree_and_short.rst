Run 48: release 1.3 with the H-tree detour and the closing short mended
=======================================================================

Run 47's sign-off failed on one met1 short, and the project's clock report failed on ``core_clk``
(3.634 ns of insertion and 0.735 ns of skew at ss, against 3.5 and 0.6 ns). This run mends both and
lays the main line out again from the stage that the mends change. It runs ``make signoff
SIGNOFF_FLAGS=--record`` in run 47's clone and build folder, moved to commit fecb78e and then to
7c1b8ce while the ECO rounds ran (the later commits change ``flow/close.tcl`` and documents only,
and the closing stage had not started). Every stage up to ``downsized.odb`` kept run 47's
database, since its inputs are unchanged in content, and the stages from ``route_detail`` ran again.
Threads are pinned at 4, and 8 for the detailed router.

The short
---------

The closing rounds keep every clock wire out of the routers' reach: each clock net is detached
during the incremental global route and handed to the detailed router as a copy that opens with a
FIXED path, which the router reads as a fixed net. In run 47's round 1, the antenna buffer
``close_antenna_1_56668`` for ``u_deskew/ahead[0]``'s reset pin was legalized with its input pin
under a met1 segment of the clock leaf ``deskew_clk_c0112_2_leaf`` (y = 1535.27 um, x = 369.5 to
387.6 um), which the previous stages had routed across that row. The router could reach the pin
only through the fixed wire. It reported one met1 short through 22 iterations and none at the end,
and the new net ``net6644`` kept a met1 segment on top of the leaf's (x = 379.7 to 381.2 um). The
clock wire was the same in ``eco.odb``, ``close/round_1.odb`` and ``closed.odb``, so the router had
never moved it, and the change of commit dd7b1d8 (keep a clock wire that the router changed) could
not help.

The closing rounds now move every new or moved cell that lies under a clock net's li1, mcon or
met1 shape to the nearest free place within 20 um, in its own row or the two rows on either side,
clear of every clock shape and inside its own fence (commit d4be4e1). A clock net whose cell finds
no such place would lose its wire and be routed again, which did not happen here. A trial on run
47's ``eco.odb`` showed that the legalizer's own record of the rows still held the old places, and
the fillers went onto the two cells moved in the last pass::

    [WARNING DPL-0005] Overlap check failed (2).
     close_antenna_1_56668 (sky130_fd_sc_hd__buf_8) overlaps FILLER_563_821 (sky130_fd_sc_hd__fill_8)

so the rounds legalize again after such moves (commit c6e2670). A
second trial then ran to the end, and the buffer's input net left the leaf's row::

    close: close_antenna_1_56668: moved 2.72 um from under the wire of deskew_clk_c0112_2_leaf
    close: close_diode_1_43: moved 2.72 um from under the wire of frontend_clk\[0\]_c0013_1_leaf

The core clock tree
-------------------

The latest sinks of run 47 all lay under one second-level H-tree cell, west of the lane 2 buffer
(``core_branch_2_0001``): 3.225 to 3.634 ns at ss, where every other cell ended at 3.384 ns or
earlier. On that path the second-level inverter drove 0.367 pF (0.597 ns) and passed a slow edge to
the third level (0.494 ns). The tree step had put the driver at the centre of its parent cell, at
(836, 511) um just below the lane 2 buffer, and its three loads at the centre of its cell, at
(430, 945) um just above the macro. The routed wire went west along the macro's lower edge to
x = 123 um, north in the lane channel and back east: 1,684 um for 839 um.

Of the H-tree nets, that one was the longest against its direct distance (ratio 2.01, 845 um over);
the next were ``core_branch_2_0300`` (1.78) and ``core_branch_3_0302`` (1.62). The new step
``flow/tree.tcl``, run at the start of ``route_detail`` on the downsized database, moves each second
or third level driver whose guides are over twice the distance to its loads' centre and over 500 um
longer to the corner of the macro in its way nearest to its loads and its own driver, 30 um outside
the macro, and routes its two nets again globally with every other cell locked. It moved exactly
that driver::

    tree: core_branch_2_0001_buffer: guides of 1801 um for 839 um to its loads, moved to 956 968
    tree: 1 H-tree drivers moved

The last level is left alone, because its loads are gate copies spread over the cell, and the
guide length is then no sign of a detour.

On the filled database with the func ECO round's extraction, ``scripts/clock_report.py`` read, at
ss in ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 47, final layout
     - run 48, filled database
   * - ``core_clk`` sinks, earliest to latest
     - 2.899 to 3.634 ns
     - 2.905 to 3.378 ns
   * - ``core_clk`` skew
     - 0.735 ns
     - 0.473 ns

and the func ECO round found no late leaf to split (run 47's split six).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``synth`` to ``downsize``
     - kept, run 47's databases
   * - ``route_detail`` (with ``flow/tree.tcl``), ``fill``
     - 31 minutes, one H-tree driver moved, 0 router violations after 21 minutes of detailed route
   * - ``eco_func``
     - routed func setup +0.077 ns and hold +0.225 / +0.002 ns (ss / ff), 215 slew and 2
       capacitance pins; no late leaf split; setup +0.327 ns after the edits
   * - ``eco_shift``
     - routed shift hold -0.954 / -0.240 ns (ss / ff) before its hold repair
   * - ``close``
     - three rounds; five cells moved from under clock wires in round 1 (the deskew leaf's antenna
       buffer among them), none in round 2; round 3 finds nothing over a limit, with func setup
       +0.863 ns and hold +0.207 / +0.016 ns (ss / ff)
   * - ``final``, ``gds``, ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF FAIL on one met3 spacing; every project check passes

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` read, with the flow inputs of commit 7c1b8ce::

    SIGNOFF FAIL lohja_demod (not signed off): 27 passed; failed: routing, drc; not applicable: frozen,
        rebuilt, levels, faults, record
    FAIL  drc          3 of 4 items passed, 1827 s
            fail rule/m3.2: 1 of 'm3.2 : min. m3 spacing : 0.3um' at (1050.30, 1247.05) in lohja_demod
    FAIL  routing      5 of 6 items passed, 1859 s
            fail rules/Metal_Spacing/met3: 3 in .../routing/violations.txt: core_branch_2_0102 and
            net4850 at 1048.800 1247.045 um, ...

and of the project's checks only the sign-off command failed: the scan shift through all 12 chains,
the clock report, the Gray pointer report, the floorplan check and the four-state simulation passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 47
     - run 48
   * - LVS
     - fail (the short)
     - pass
   * - DRC, routing
     - pass
     - fail, one met3 spacing
   * - ``core_clk`` insertion / skew at ss (clock report)
     - 3.634 / 0.735 ns, over
     - 3.381 / 0.478 ns
   * - ``core_clk`` insertion at ff
     - 1.426 ns
     - 1.334 ns
   * - func setup, ss
     - +0.917 ns
     - +0.863 ns
   * - func hold, ss / ff
     - +0.228 / +0.040 ns
     - +0.207 / +0.016 ns
   * - shift hold, ss / ff
     - +0.154 / +0.040 ns
     - +0.131 / +0.016 ns
   * - power on the workload
     - 160.59 mW
     - 160.45 mW
   * - cell area
     - 916,635 um2
     - 916,733 um2
   * - Gray pointer spread, worst (``write1`` at ss)
     - 0.998 ns
     - 0.998 ns

The spacing lies where ``net4850``, a net that the closing stage's round 1 routed again after giving it
a repeater, passes under the FFT's first delay line, beside the second-level H-tree wire
``core_branch_2_0102``. That wire is 0.6 um wide on met3 by its non-default rule (y = 1247.16 to
1247.76 um), and ``net4850`` ran at y = 1246.63 to 1246.93 um, 0.23 um away. The closing rounds hold
the clock wires as copies that the detailed router reads as fixed, and the router reads a routed
segment at the layer's default width whatever the net's rule (0.3 um on met3), so it saw 0.38 um.
The ECO rounds route every net again, the trunk included, so they never met this. The closing rounds
now add each held wire's wide segments to the fixed copy as rectangles, which the router reads at
their size (commit ca94a10), and the closing stage runs again in run 49.

The hold margin at ff fell from 40 to 16 ps, on a path inside the FFT's flop delay line
(``u_fft/g_pair[2].g_flops.u_second/line_i[20]`` to ``line_i[31]``), in both modes.
