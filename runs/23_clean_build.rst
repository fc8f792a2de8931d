Run 23: clean build, stopped in the ECO func round
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 62bd917 with an empty build
folder, to take the scripts of run 21 and the two ECO changes that no run had yet taken to sign-off
(buffers under size 4 barred from the ECO's slew repair, and up to eight diodes a gate in the shift
round's antenna rounds) from the RTL to sign-off in one piece. Synthesis to fill took 49 minutes.
The ECO func round then stopped in its antenna repair on the guides::

    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
    [INFO GRT-0015] Inserted 1584 diodes.
    [INFO GRT-0302] Inserted 22 jumpers for 15 nets.
    [INFO GRT-0015] Inserted 390 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_branch_nw
    [ERROR GRT-0183] Net u_equalizer/u_store_low/net5164: heap underflow during 3D maze routing.

Cause and fix
-------------

The repair's first iteration put in diodes and jumpers, and its second rerouted the nets around them,
took the trunk's non-default rule off one H-tree branch and stopped. The router itself asks for one
iteration where the routing source is the detailed route (GRT-0121). The further iterations had only
put more diodes beside gates that had some already, and ``prune_diodes`` then took those off again
(2,528 of them in run 21's round). Commit 64f2c62 runs the ECO's repair in one iteration. The
global-route stage keeps five, since its routing source is the global route.

Repeatability
-------------

The same commit's inputs had built run 21's stages up to fill in another clone. The databases of
synthesis, floorplan, grid, scan replacement and global placement were identical byte for byte. From
scan stitching on they were not, although the chains file and every line of the stitching log were
the same, so the later stages differ slightly:

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 23
   * - global route, tiles over capacity
     - 149
     - 151
   * - after repair on the global route, setup / hold WNS at ss
     - +0.319 / +0.262 ns
     - +0.362 / +0.252 ns
   * - slew / capacitance violations left on the global route
     - 123 / 10
     - 103 / 11
   * - stacked diodes pruned after the global route's antenna repair
     - 3,434
     - 3,510
   * - antenna nets after the detailed route
     - 161
     - 157

The cause was found afterwards. Scan stitching removed its old tie nets in the order of their
handles sorted as text, and the clock tree stage sorted its leaf nets the same way, while a handle's
text holds a memory address that changes from run to run. Commit 3e3d186 visits those nets by name.
Two stitching runs on run 23's globally placed database then wrote identical databases, and so did
two clock tree runs on its placed database. Runs 24 and 25 were started before that commit, so a
rebuild of their scripts reproduces their figures closely but not exactly. The later stages were not
tested for repeatability.

Next
----

A second clean build of commit 64f2c62 (run 25) took the place of this one. It also carries the
clock tree of record 22.
