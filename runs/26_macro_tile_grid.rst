Run 26: SRAM top edges on the global router's tile grid
=======================================================

Every global route since run 16 left about 130 to 150 tiles over capacity, and run 24's route
(135 tiles) had all but a few of them in five rows of tiles::

    violation type: Vertical congestion
        srcs: net:u_fft/g_pair\[0\].g_memory.u_first/u_delay_line/net6508
        comment: capacity:0 usage:1 overflow:1
        bbox = (1145.4000, 1649.1000) - (1152.3000, 1656.0000) on Layer -

Each such row starts 0.8 um below the top edge of an SRAM (1649.9 um for the FFT's first delay
line). The floorplan put every top edge 0.8 um above a multiple of the 6.9 um tile, so the row holds
the macro's top 0.8 um and the pins along it, and the router gives those tiles no vertical capacity.

Trial
-----

Run 24's clock tree database was loaded, every macro was moved by less than half a tile so that its
top edge came to the stated offset above the tile grid, and the first global route of the routing
stage was run with the stage's settings (layer adjustments, 15 congestion iterations) at four
threads. The cells were not moved again, so a few of them overlap a macro's halo, and the moved
macros no longer sit on their power grid. The count is of tiles in the congestion report.

.. list-table::
   :header-rows: 1

   * - top edge above the tile grid
     - tiles over capacity
     - with no vertical capacity
   * - 0.8 um (run 24's floorplan)
     - 135
     - 104
   * - 0 um
     - 25
     - 4
   * - 3.45 um
     - 41
     - 23
   * - 6.0 um
     - 6
     - 4

With the edge on the grid, or 0.9 um below a grid line, no row of tiles holds a thin strip of a
macro with its pins, and the SRAM rows leave the report. The other tiles lie in the logic, most with
one track too many, and the difference between 25 and 6 of them was not traced: the moved macros sit
over cells that the trial did not move. The edge on the grid was taken, since it needs no margin
below a grid line, and the rebuild below confirmed it.

Change
------

The floorplan script now puts every macro's top edge on the tile grid. The floorplan check of CI
passed on the new floorplan (60 um channels, orientations, utilization 45.02%).

Rebuild to the global route
---------------------------

A fresh clone of commit 2505913, which also carries the stitching and clock tree fixes of commit
3e3d186, ran ``make route_global`` from an empty build folder. The global route left no overflow::

    Total          2676893        727169           27.16%             0 /  0 /  0

The routing stage then stopped, because the router writes its congestion report only where
overflow remains and the stage read the report without checking for it. Commit 2ffab75 counts a
missing report as no overflow, after removing any old one before the route, and the stage ran again
from the kept clock tree:

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
     - rebuild
   * - global route, tiles over capacity
     - 135
     - 0
   * - setup / hold WNS at ss on the global route
     - -0.429 / +0.041 ns
     - -0.368 / +0.309 ns
   * - after the stage's repair, setup / hold WNS at ss, hold at ff
     - +0.187 / +0.275 / +0.053 ns
     - +0.312 / +0.314 / +0.047 ns
   * - slew / capacitance violations left on the global route
     - 73 / 20
     - 99 / 0
   * - latest core sink at the clock tree stage, balancing buffers
     - 4.273 ns, 181
     - 4.348 ns, 247

The rebuild stopped after the global-route stage, so the detailed route, the ECO rounds and sign-off
on the new floorplan are not known.
