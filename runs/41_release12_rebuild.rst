Run 41: releases 1.1 and 1.2 rebuilt on a new machine
======================================================

The machine that builds the project was replaced by one with a clean tool install. Before any
comparison of release 1.3 with release 1.2, both releases are rebuilt here from their release
commit: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 03f693e, with an empty
build folder of its own, outside the main line's checkout, so that the sign-off command's ``lock``
check reads not applicable (the locked bench is release 1.2's merged bench, which 03f693e's ``tb/``
predates). The threads are pinned at 4, and 8 for the detailed router, as in runs 38 and 40.

The run started at 19:52 and had not ended when this record was written. It is resumed in the same
build folder, where every stage that has ended is kept, and this record is completed with both
verdicts, the project's own checks and every figure of the README's target table against run 40.

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage's log
   * - ``synth`` to ``cts``
     - 20:08, 16 minutes from the start
     - 623 gate copies with a leaf buffer each, H-tree of 234 drivers on 4 levels
   * - ``route_global``
     - 21:04
     - overflow 8 after the first route, 0 after the repair's route; ss setup WNS -0.756 ns and hold
       +0.230 ns after repair, ff setup +4.950 ns and hold +0.032 ns; 215 slew and 4 capacitance pins
   * - ``route_detail``, ``fill``
     - 21:42
     -
   * - ``eco_func``
     - 22:34
     - routed ss setup WNS -1.554 ns, -0.547 ns after the edit; ff hold +0.022 ns
   * - ``eco_shift``
     - still running at 01:00, in its detailed route
     - routed ss hold WNS -1.113 ns and ff -0.251 ns before its repair

The global route took 56 minutes and the ECO rounds about 50 minutes each, with the main line's own
runs beside them on the same 15 cores, so stage times here are not those of an idle machine.

Not yet checked
---------------

Nothing of the sign-off run has run yet. Run 38's and run 40's databases are not on this machine,
so the rebuild is compared with them by the sign-off figures and the project's reports, not byte by
byte.
