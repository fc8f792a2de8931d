Run 17: first detailed route
============================

``make gds`` on the netlist of commit b70caca (both array fixes in), from the clock tree to the
routed, filled database. Routing scripts of commit 0533a44: global route stopped after 15
congestion iterations (run 16), no repair and no antenna repair on the global route, detailed route
on eight threads.

Repairs on the global route
---------------------------

Both repairs that the global-route stage first held never ended. After ``repair_design`` (650 slew
and 16 capacitance violations, 517 buffers) the incremental route had not finished after 30 minutes,
and the incremental route inside ``repair_antennas`` (635 jumpers and 3,857 diodes) had not finished
after 10. The incremental router keeps widening the region that it reroutes while any overflow is
left, and the overflow in the SRAM pin rows can't be removed (run 16). Both repairs were taken out of
that stage; slew, capacitance and timing go to the ECO rounds, and antennas are counted after the
detailed route.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 41094.
    [INFO DRT-0199]   Number of violations = 15797.
    [INFO DRT-0199]   Number of violations = 13514.
    [INFO DRT-0199]   Number of violations = 1221.
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 5114242 um.
    Total number of vias = 696936.
    [INFO ANT-0002] Found 868 net violations.

The route started from 149 tiles of overflow and ended without a violation in 15 minutes. The
overflow in the pin rows cost nothing that the router could not mend.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - detailed route
   * - overflow / violations
     - 149 tiles
     - 0
   * - wire length
     -
     - 5,114,242 um (met1 1,749,043, met2 1,576,304, met3 1,237,682, met4 551,212)
   * - vias
     -
     - 696,936
   * - setup / hold WNS at ss, func
     - -0.082 / -0.142 ns (global-route estimate)
     - -0.400 / -0.037 ns (extracted)
   * - hold WNS at ff, func
     - -0.165 ns
     - -0.095 ns
   * - antenna violations
     -
     - 868 nets, 1,223 pins
   * - placed area, cells, taps and macros
     - 3,331,146 um2, 48%
     -

First ECO round
---------------

The first ECO round on the filled database found 3,742 slew and 36 capacitance violations by the
timer's count (``repair_design`` saw 477 and 8 at its own margins), 31 hold and one setup endpoint.
It added 178 buffers for slew and 31 for hold, and then stopped in legalization (DPL-0036): with every
old cell locked, 209 new buffers, most of them in the add-compare-select, found no site. The round now
legalizes with every cell free to move, routes every net whose cells changed or moved, and repairs the
antennas after its detailed route.

Not checked
-----------

The violations after the ECO rounds, DRC, LVS and the rest are judged by the sign-off run of record 18.
