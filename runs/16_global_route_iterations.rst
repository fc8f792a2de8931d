Run 16: global route after the clock tree
=========================================

The first ``route_global`` stage on the clock tree's database (commit 5c9184d) routed with the router's
stock 50 congestion iterations and stopped on the overflow that was left (GRT-0116). With overflow
allowed, the next run ended with 29 tiles over capacity and lost over 5 ns::

    route: global route: 29 tiles over capacity
    route: global route ss: setup WNS -5.190 ns, hold WNS -0.446 ns

Its ``repair_design`` then sat on 98,759 nets for over 20 minutes and was stopped.

Cause
-----

Every tile left over capacity lies in the row just above an SRAM's data edge (``u_equalizer/u_store_low``
at y 1656.0, the FFT's first delay line at 1649.1, the second at 828.0, the survivor store at 614.1).
The macros' top edges lie 0.8 um above a multiple of the 6.9 um tile, so each 1.06 um pin reaches
0.8 um into that row, and the router gives those tiles no vertical capacity (``capacity:0 usage:1``).
No reroute can remove that overflow, and before the clock tree the router had found its way round it
(run 15). With the tree's buffers and rules in place it ripped up and rerouted around those tiles in
all 50 iterations, and the nets it moved came back as detours: the worst path became the core reset
tree, with single stages of 0.4 to 0.6 pF.

Trial
-----

The same clock tree database (commit b70caca) was routed globally with 5, 15, 30 and 50 iterations
and timed on the global-route parasitics.

.. list-table::
   :header-rows: 1

   * - congestion iterations
     - overflow
     - setup WNS at ss
     - setup TNS
     - hold WNS
     - run time
   * - 5
     - 681
     - -0.09 ns
     - -0.09 ns
     - -0.03 ns
     - 0 min 39 s
   * - 15
     - 194
     - -0.08 ns
     - -0.08 ns
     - -0.17 ns
     - 2 min 32 s
   * - 30
     - 81
     - -1.28 ns
     - -16.29 ns
     - -0.32 ns
     - 4 min 28 s
   * - 50
     - 76
     - -4.32 ns
     - -105.17 ns
     - -0.33 ns
     - 7 min 6 s

At 15 the overflow is 194 (met2 106, met4 50, met3 34, met1 4), about half of it in the SRAM pin rows,
and no path has been pushed onto a detour. The flow now stops the global router after 15 iterations
(``GRT_CONGESTION_ITERATIONS``) and leaves the rest to the detailed router, which is not held to tile
capacities.

Not checked
-----------

Whether a different vertical offset of the macros gives the pin rows capacity was not tried, since it
moves the floorplan. The guide's rule of starting the detailed route with no overflow is broken here
on purpose, and the detailed route's violations in run 17 show what it cost.
