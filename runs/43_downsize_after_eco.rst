Run 43: downsizing after the shift ECO round
============================================

Release 1.3 must draw at most 170 mW on the workload at tt, against release 1.2's 191.8 mW. This run
tries the downsizing stage (``flow/downsize.tcl``, ``make downsize``) on a routed database of the
released design: ``eco.odb`` and its SRAM views from a build of commit 03f693e that was in progress
beside this run, copied into this checkout's build folder. Only the downsizing stage ran, with
``make -o eco downsize ROUTE_THREADS=4``, and then ``make downsize-power``.

Trials
------

Two trials on earlier databases of the same build set the stage's shape.

On ``cts.odb``, with placement estimates, ``repair_timing -recover_power 100`` resized 5,616 cells
in 5 minutes. It keeps any move that leaves the worst setup slack above half its starting value, and
the worst slack at ss fell from 1.41 to 0.71 ns. It checks neither hold nor slew nor capacitance.
The stage's own passes, with the registers still free, resized 32,221 cells in 4 minutes, and the
worst slack at ss ended at 0.057 ns over the 0.05 ns floor. At tt with every input toggling once in
ten cycles the power read:

.. list-table::
   :header-rows: 1

   * - ``cts.odb``, placement estimates
     - cells resized
     - power at flat activity
   * - as built
     - 0
     - 111.0 mW
   * - ``repair_timing -recover_power 100``
     - 5,616
     - 108.0 mW
   * - the stage's passes
     - 32,221
     - 94.4 mW

The registers' own power fell by only 0.2 mW of that, so the stage holds every cell with a pin on a
clock net, and no clock net changes.

On ``eco_func.odb`` the first version of the route step routed in detail only the resized cells'
nets and the nets whose li1 or met1 wires crossed a resized cell, 62,129 nets, around the kept
wires, as the closing stage does for its few nets. After 21 iterations and over an hour at four
threads it still read::

    [INFO DRT-0199]   Number of violations = 27.
    Viol/Layer        met1
    Metal Spacing        8
    Short               19

It was stopped there. The route step now routes every signal net again in detail from its guide
after the incremental global route, as the ECO rounds do.

The stage on ``eco.odb``
------------------------

The ECO round's extraction took 3 minutes and the sizing session 6. The sizing session held
10,471 cells on 1,595 clock nets and 151 cells on the 65 Gray pointer nets, and found 35,448 other
cells with a smaller size in their family. Its passes read::

    downsize: pass 1: 30029 cells tried one size down, 29744 kept, 29744 resized in all
    downsize: pass 2: 10617 cells tried one size down, 10378 kept, 30766 resized in all
    downsize: pass 3: 3892 cells tried one size down, 3636 kept, 30912 resized in all
    downsize: pass 4: 1613 cells tried one size down, 1490 kept, 30940 resized in all
    downsize: pass 5: 406 cells tried one size down, 406 kept, 30945 resized in all
    downsize: pass 6: 4 cells tried one size down, 4 kept, 30946 resized in all

Most undoing was for slew: the first pass's 30,029 steps put 1,050 new pins over a limit and one
endpoint below its floor, and undoing 285 cells in two rounds cleared them. The shift check and the
second func check undid nothing. In all 30,946 cells changed master in 137 ways, and the cell area
fell by 154,750 um2. The most frequent changes:

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - ``nand2_2`` to ``nand2_1``
     - 10,427
   * - ``nand2_4`` to ``nand2_1``
     - 2,864
   * - ``nand3_2`` to ``nand3_1``
     - 2,074
   * - ``nor2_2`` to ``nor2_1``
     - 1,829
   * - ``buf_2`` to ``buf_1``
     - 1,484
   * - ``buf_12`` to ``buf_4``
     - 1,243
   * - ``inv_2`` to ``inv_1``
     - 909
   * - ``buf_4`` to ``buf_1``
     - 824
   * - ``buf_12`` to ``buf_2``
     - 746

Legalizing moved none of the resized cells, and the incremental global route of their 53,478 nets
ended without overflow.
Every signal net was then routed again in detail from its guide at four threads, which took about
100 minutes beside two other routing runs on the machine and ended clean::

    [INFO DRT-0199]   Number of violations = 51844.
    [INFO DRT-0199]   Number of violations = 22587.
    [INFO DRT-0199]   Number of violations = 19614.
    [INFO DRT-0199]   Number of violations = 1971.
    [INFO DRT-0199]   Number of violations = 146.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 0.
    downsize: detailed route: no violation
    downsize: 276 nets over an antenna ratio, for the closing stage to mend

The downsized layout, extracted again, then failed the stage's own check in ``func`` at ss, and the
stage stopped before the ``shift`` check and before it wrote ``downsized.odb``::

    downsize: downsized, func at ss: setup WNS -0.098 ns, hold WNS 0.175 ns
    downsize: downsized, func at ff: setup WNS 4.757 ns, hold WNS 0.022 ns
    downsize: 345 pins over a slew, capacitance or fanout limit as downsized

.. list-table::
   :header-rows: 1

   * - mode, corner
     - as routed (``eco.odb``), setup / hold
     - as sized, on the old wires
     - as downsized, on its own extraction
   * - ``func``, ss
     - +0.119 / +0.172 ns
     - +0.056 / +0.172 ns
     - -0.098 / +0.175 ns
   * - ``func``, ff
     - +4.930 / +0.021 ns
     - +4.761 / +0.021 ns
     - +4.757 / +0.022 ns
   * - ``shift``, ss
     - +20.258 / +0.066 ns
     - +19.612 / +0.172 ns
     - not timed
   * - ``shift``, ff
     - +22.161 / +0.021 ns
     - +21.992 / +0.021 ns
     - not timed

The whole stage took 128 minutes: 3 for the extraction, 6 for the sizing, 3 for the shift check,
about 110 for the route session and 8 for the second extraction and the func check.

Power at tt with every input toggling once in ten cycles, both layouts extracted at nominal RC
(``scripts/power_flat.tcl``, run by hand on ``downsize/downsized.odb``, since the stage wrote no
``downsized.odb``), fell by 16.4 mW, nearly all of it in the logic:

.. list-table::
   :header-rows: 1

   * - group
     - ``eco.odb``
     - downsized
   * - sequential
     - 12.0 mW
     - 11.9 mW
   * - combinational
     - 86.8 mW
     - 70.4 mW
   * - clock
     - 9.47 mW
     - 9.47 mW
   * - macro
     - 6.88 mW
     - 6.88 mW
   * - total
     - 115 mW
     - 98.6 mW

These figures are a rough guide only. The workload sets the activity that sign-off reads, and the
macros' share there is far larger.

Cause
-----

The 50 ps setup margin is too small for a route that redoes every signal net. The worst setup path
at ss lost 0.154 ns between the sizes on the old wires and the same sizes on the new wires, while an
ECO round changes few nets and came within 50 ps. The passes also bring many paths to the floor at
once, so any path that the new wires slow is likely to fail. The pins over a slew, capacitance or
fanout limit rose from 131 to 345, which the closing stage would mend, and which the route also
moves: the sizing judged them on the old wires.

Not done
--------

The worst path on the new wires was not read, and the stage was not run again with a larger setup
margin. The ``shift`` mode, the closing stage, the clock report and the Gray pointer report were not
run on the downsized layout.

What followed
-------------

The downsizing stage moved ahead of the detailed route, onto the global route's guides, with the
route repair's margins as its floors, so that the ECO rounds time and mend the downsized cells on
their own routed wires (record 44).
