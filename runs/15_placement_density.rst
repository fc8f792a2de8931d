Run 15: placement density and the global-route detours
=====================================================

``make place_reports`` from the ``scan_replaced.odb`` of run 08, with two changes tried side by side in
their own build folders: ``PLACE_DENSITY`` 0.35 in place of 0.5, and the placer's routability-driven
mode at 0.5. Netlist, floorplan, grid and the repair and legalization steps are those of run 08.

Cause
-----

Run 08 lost 6.4 ns between the placement estimate and the global route on the equalizer's
``reliability_scale`` registers. The worst path after global route starts at a ``sdfxtp_1`` whose
output net holds one load, a gain buffer 200 um away, and still reads 0.716 pF::

     1    0.716   10.499    7.354    7.354 ^ u_equalizer/reliability_scale_base_12[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                  10.870    1.638    8.992 ^ gain2983/A (sky130_fd_sc_hd__buf_2)

The route guides of that net run as a staircase of met1 and met2 over some 400 um south of both
pins. The global router had needed all 50 of its extra iterations to remove overflow (84 left, in the
add-compare-select between the survivor macros and in the equalizer), and its rip-up and reroute had
sent nets the long way round. The loss is therefore congestion, and no pipeline stage is needed.

The core less the keep-out and the macros leaves about 4.3 mm2 for 0.9 mm2 of cells. At a target
density of 0.5 the placer packs each unit to about half and leaves the rest empty (run 08 picture),
so the add-compare-select's shuffle wiring meets capacities of 13 to 16 tracks per tile and asks one
more.

Result
------

::

    density 0.35:       func ss: setup WNS 1.585 ns, hold WNS 0.486 ns
                        func ss after global route: setup WNS 0.216 ns, hold WNS 0.510 ns
                        Total          2664208        695252           26.10%             0 /  0 /  0
    routability, 0.5:   func ss: setup WNS -0.159 ns, hold WNS 0.477 ns

.. list-table::
   :header-rows: 1

   * - figure, func at ss
     - run 08, density 0.5
     - density 0.35
     - routability-driven, 0.5
   * - setup WNS, placement estimate
     - +1.453 ns
     - +1.585 ns
     - -0.159 ns
   * - setup WNS after global route
     - -4.988 ns
     - +0.216 ns
     -
   * - global route overflow
     - 84
     - 0
     - not finished, stopped in extra iteration 35 of 50
   * - global route time
     - 11 min 18 s
     - 3 min 36 s
     -
   * - wire length after global route
     - 6,282,670 um
     - 6,355,141 um
     -

At 0.35 the overflow is gone, the router needs no detour, and the worst path after global route is the
equalizer's LMS product (``u_equalizer/change_ii_10``, +0.22 ns). Wire length grows by 1.2%. The
routability-driven mode inflated cells, lost 1.7 ns at placement and still overflowed, so its global
route was stopped. The flow now places at a density of 0.35.

Not checked
-----------

Both figures use ideal clocks. The clock tree, routing and extraction come in the next runs.
