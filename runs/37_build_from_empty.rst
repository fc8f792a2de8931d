Run 37: a build from an empty build folder up to the shift ECO round
====================================================================

Run 35, the release run, kept the databases of earlier runs wherever a stage's inputs were
unchanged. This run builds commit 19377a4, whose flow inputs are those of bfe2083, with ``make eco``
from an empty build folder, at the pinned thread counts, and compares each stage's output with the file that run 35 used. A
whole ``make signoff`` from empty takes about four hours, which did not fit the rest of this session
with room to record it, so the run stops after the shift ECO round. It took 160 minutes, beside
other runs and a CI run.

.. list-table::
   :header-rows: 1

   * - stage
     - output
     - against run 35's file
   * - ``synth``
     - ``synth.v``
     - identical
   * - ``floorplan``
     - ``floorplan.odb``
     - identical
   * - ``pdn``
     - ``pdn.odb``
     - identical
   * - ``scan_replace``
     - ``scan_replaced.odb``
     - identical
   * - ``place_global``
     - ``global_place.odb``
     - identical
   * - ``scan_stitch``
     - ``stitched.odb``
     - identical
   * - ``place_repair``
     - ``repair.odb``
     - identical
   * - ``place_detail``
     - ``placed.odb``
     - identical
   * - ``cts``
     - ``cts.odb``
     - identical
   * - ``route_global``
     - ``route_global.odb``
     - differs in five pin access lists, as in record 36
   * - ``route_detail``
     - ``routed.odb``
     - identical
   * - ``fill``
     - ``filled.odb``
     - identical
   * - ``eco_func``
     - ``eco_func.odb``
     - identical
   * - ``eco_shift``
     - ``eco.odb``
     - identical

The global route wrote the database of the second run in record 36 byte for byte, and differs from
run 33's (kept in run 35) only in the five duplicate pin access entries described there. The detailed
route from it wrote run 35's ``routed.odb`` byte for byte, as it did in record 36.

With the second runs of the closing stage, the final database and the GDS in record 36, which wrote
run 35's files from the same inputs, every file that the sign-off run of record 35 read up to the
GDS header dates is what a build from empty gives at this commit. The sign-off run itself was not
repeated on this build.

Not checked
-----------

The closing stage, final database, GDS, sign-off run and hand-off were not run on this build.
