Run 45: release 1.3's release run, stopped
==========================================

The release run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of the main line beside
the locked copy, so that the sign-off command's ``lock`` check applies, with an empty build folder of
its own and the threads pinned at 4, and 8 for the detailed router.

It started at 04:28 at commit 7fad31f. It was stopped once at about 06:05 in ``route_global``, while a
change of the clock tree was tried (record 44), and resumed at 06:13 at the same commit, with the
stages that had ended kept by their content stamps. During its global route the clone moved to
commit 9f223ee, which changes only ``flow/eco.tcl`` (the func ECO round's split of late leaves), a
script that no stage before the ECO rounds reads.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - against run 44
   * - ``synth`` to ``cts``
     - 04:58
     - ``synth.v``, ``floorplan.odb``, ``placed.odb`` and ``cts.odb`` equal byte for byte
   * - ``route_global``
     - 08:08
     - ``route_global.odb`` equal byte for byte
   * - ``downsize``
     - 08:22
     - ``downsized.odb`` equal byte for byte, so the stamp that run 44 wrote by hand for its
       downsizing stage stands for a real run of the stage
   * - ``route_detail``
     - running at the stop
     -

The machine that held the clone and its build folder was replaced during the detailed route, and
neither was kept, so the run ended there without a verdict. It was not resumed. The main line has
since corrected how symbols are lost and how resets meet held data, which changes the RTL, so the
next release run is made at the corrected commit (run 47, ``runs/47_release13_corrected.rst``).
