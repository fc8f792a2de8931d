Lohja-DEMOD runs
================

Each run that decided something has a record of its own in this folder. Figures that a run did not
measure are left empty.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 01, floorplan on stand-in units
     - floorplan and grid, 45.05% utilization
     -
     -
     -
     -
     -
     - 876,340 um2 cells
   * - 02, first synthesis
     - synthesis, 97,866 cells
     -
     -
     -
     -
     -
     - 617,159 um2 cells
   * - 03, fences in global placement
     - global placement failed, GPL-0305
     -
     -
     -
     -
     -
     -
   * - 04, timing-driven global placement
     - stopped after 24 min
     -
     -
     -
     -
     -
     -
   * - 05, repair run time
     - repair in 1 min, against 16 to over 52 min
     -
     -
     -
     -
     -
     -
   * - 06, legalization
     - detailed placement failed twice, DPL-0006 and signal 11
     -
     -
     -
     -
     -
     -
   * - 07, placement
     - detailed placement, 23 of 23 floorplan checks
     - -2.160 ns (ss, global route); +1.664 ns (placement)
     - 0.000 ns (placement); not measured after global route
     - -0.395 ns (shift, ss)
     - 57
     -
     - 3,246,923 um2, 47%
   * - 08, Viterbi reset path
     - detailed placement, global route
     - -4.988 ns (ss, global route); +1.453 ns (placement)
     - 0.000 ns (placement)
     - -0.394 ns (shift, ss)
     - 84
     -
     -
   * - 11, scan insertion
     - scan stitching, 8,900 flops in 12 chains
     -
     -
     -
     -
     -
     -
   * - 12, scan shift simulation
     - shift through all 12 chains, 13 passed, 0 failed
     -
     -
     -
     -
     -
     -
   * - 13, trial clock tree
     - tree and repair on an unrepaired placement; ss insertion 5.29 ns over 3.5 ns
     - -5.59 ns
     -
     - 0.00 ns
     -
     -
     -
   * - 15, placement density 0.35
     - detailed placement, global route with 0 overflow
     - +0.216 ns (ss, global route); +1.585 ns (placement)
     - 0.000 ns (placement)
     - +0.486 / +0.151 ns (func, ss / ff, placement)
     - 0
     -
     - 3,277,801 um2, 48%
   * - 16, global route iterations
     - global route on the clock tree, 15 of 50 congestion iterations
     - -0.08 ns (ss, global route, 15 iterations); -4.32 ns at 50
     - -0.08 ns (15 iterations); -105.17 ns (50)
     - -0.17 ns (15 iterations)
     - 194 (15 iterations); 76 (50)
     -
     -
   * - 17, first detailed route
     - detailed route and fill, 868 antenna nets
     - -0.400 ns (ss, extracted)
     - -0.400 ns
     - -0.037 / -0.095 ns (func, ss / ff)
     - 149 (global route)
     - 0 (router)
     - 3,331,146 um2, 48%
   * - 18, first whole sign-off run
     - SIGNOFF FAIL, 24 passed; antenna, drc, slack, clocks, electrical failed
     - func -0.400 ns (ss); shift +19.758 ns (ss)
     - func -0.400 ns (ss); shift 0 ns
     - func -0.037 / -0.095 ns, shift -0.284 / -0.112 ns (ss / ff); shift removal -1.360 / -0.386 ns
     -
     - 1 (npc.2); 0 router violations
     - 883,675 um2 cells, 48.34%
   * - 19, repair on the global route, ECO rounds to the end
     - ``make signoff`` to the end: SIGNOFF FAIL, 24 passed; slack and record failed, antenna, drc,
       clocks, electrical open
     - func +0.214 ns (ss); shift +19.021 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.248 / +0.040 ns, shift -0.033 / -0.003 ns (ss / ff); shift removal +0.535 / +0.253 ns
     - 149 (global route)
     - 1 (npc.2); 0 router violations
     - 923,050 um2 cells, 48.91% of the whole core
   * - 20, repair of held nets, SRAM outputs and far clock sinks
     - ``make signoff`` to the end: SIGNOFF FAIL on stale pending rows and moved figures; with those
       updated, SIGNOFF OPEN, 27 passed; antenna, clocks, electrical open
     - func +0.155 ns (ss); shift +19.327 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.175 / +0.029 ns, shift +0.175 / +0.011 ns (ss / ff); shift removal +0.110 / +0.118 ns
     - 149 (global route)
     - 0; 0 router violations
     - 928,194 um2 cells, 50.24% of the core less the keep-out
   * - 21, diode pruning, antenna rounds on the routed wires, tie cells
     - ``make signoff SIGNOFF_FLAGS=--record`` to the end: SIGNOFF OPEN, 26 passed; antenna, slack,
       electrical open
     - func -0.937 ns (ss); shift +19.255 ns (ss)
     - func -0.937 ns (1 endpoint); shift 0 ns
     - func +0.206 / +0.032 ns, shift +0.164 / +0.002 ns (ss / ff); shift removal +0.164 / +0.133 ns
     - 149 (global route)
     - 0; 0 router violations
     - 916,695 um2 cells, 50.07% of the core less the keep-out
   * - 22, clock gates by region and an inverter H-tree, on run 21's placement
     - clock tree stage; ``core_clk`` insertion 4.476 ns and skew 0.475 ns at ss on placement
       estimates, against 5.343 and 0.506 ns for run 21's tree
     - func +0.96 ns (ss, placement estimate)
     -
     - func +0.05 ns (stage repair margin)
     -
     -
     -
   * - 23, clean build of run 21's scripts with the two untried ECO changes
     - ``make signoff`` from an empty build; stopped in the ECO func round with GRT-0183 in the
       antenna repair's second iteration
     - func +0.362 ns (ss, global route after repair)
     -
     - func +0.252 / +0.030 ns (ss / ff, global route after repair)
     - 151 (global route)
     -
     -
   * - 24, region clock tree and one-iteration ECO antenna repair, to sign-off
     - ``make signoff SIGNOFF_FLAGS=--record`` to the end: SIGNOFF FAIL, 26 passed; slack failed on
       its stale pending row alone, antenna and electrical open
     - func +0.712 ns (ss); shift +18.376 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.178 / +0.036 ns, shift +0.178 / +0.036 ns (ss / ff); shift removal +0.289 / +0.236 ns
     - 135 (global route)
     - 0; 0 router violations
     - 911,873 um2 cells, 50.00% of the core less the keep-out
   * - 26, SRAM top edges on the router's tile grid, on run 24's clock tree database
     - first global route with macros moved in place: 25 tiles over capacity with the top edges on
       the grid, against 135 at 0.8 um above it; a rebuild of commit 2ffab75 to the global-route
       stage: no overflow
     - func +0.312 ns (ss, global route after repair)
     -
     - func +0.314 / +0.047 ns (ss / ff, global route after repair)
     - 0 (global route)
     -
     -
   * - 25, one ``make signoff`` from a clean checkout of 64f2c62
     - ``make signoff SIGNOFF_FLAGS=--record`` to the end in 164 min: SIGNOFF FAIL, 26 passed; slack
       failed on its stale pending row alone, antenna and electrical open
     - func +0.685 ns (ss); shift +18.415 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.180 / +0.048 ns, shift +0.180 / +0.048 ns (ss / ff); shift removal +0.277 / +0.231 ns
     - 135 (global route)
     - 0; 0 router violations
     - 911,823 um2 cells, 50.00% of the core less the keep-out
   * - 27, clock gates cloned to the leaf under a four-level inverter H-tree, on the floorplan of
       record 26
     - global route; ``core_clk`` insertion 3.815 ns and skew 0.512 ns at ss on the global route's
       parasitics, against 4.642 and 0.711 ns for the committed tree on the same placement
     - func +0.185 ns (ss, global route after repair)
     -
     - func +0.354 / +0.052 ns (ss / ff, global route after repair)
     - 0 (global route)
     -
     -
   * - 29, routing stage stops on overflow after its repair, on the record 26 rebuild's tree
     - global route; the repair's incremental route warned of congestion (GRT-0115) without a
       report; a new route of every net at 15 iterations left an overflow of 26, at 50 none
     - func +0.270 ns (ss, global route after the new route)
     -
     - func +0.180 / -0.022 ns (ss / ff, global route after the new route)
     - 0 (global route after repair, 50 iterations)
     -
     -
   * - 30, a clean build with the stream-end RTL, the routing stop and the gate-copy tree
     - ``make signoff SIGNOFF_FLAGS=--record``: stopped in the first ECO round (GRT-0183), went on at
       11ed849 from the fill: SIGNOFF OPEN, 27 passed, antenna and electrical open; ``core_clk``
       3.518 / 0.525 ns at ss
     - func +0.292 ns (ss); shift +20.386 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.283 / +0.051 ns, shift +0.215 / +0.004 ns (ss / ff); shift removal +0.242 / +0.221 ns
     - 13 (first global route), 0 (after the repair)
     - 0; 0 router violations
     - 910,889 um2 cells, 49.98% of the core less the keep-out
   * - 31, closing stage on run 30's ECO database
     - closing stage, final, GDS and the sign-off checks it touches: 36 antenna nets to 0, 208 slew
       pins at ss to 1
     - func +0.286 ns (ss, stage's own timing); slack check 48 of 48
     -
     - func +0.282 / +0.050 ns (ss / ff, stage's own timing)
     -
     -
     -
   * - 32, clean build of the third review's RTL; two closing-stage trials on run 30's database
     - global route: stopped in the antenna repair (GRT-0183); stages to the clock tree repeated
       byte for byte by a second clean build; trials: 36 antenna nets and 207 slew pins to none
     - func -0.756 ns (ss, after the routing stage's repair, global-route estimate); trials +0.289 ns
       (ss, stage's own timing)
     -
     - func +0.230 / +0.032 ns (ss / ff, global-route estimate)
     - 8 (first global route), 0 (after the repair)
     -
     -
   * - 33, release run of version 1.0, commit dac4ec0
     - sign-off: SIGNOFF FAIL, 26 passed, failed rtl (4 registers), antenna (1 clock net), drc (1
       ``npc.2``); every own check passed; ``core_clk`` 3.438 / 0.547 ns at ss
     - func +0.083 ns (ss); shift +20.258 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.172 / +0.021 ns, shift +0.060 / +0.021 ns (ss / ff); shift removal +0.634 / +0.227 ns
     - 8 (first global route), 0 (after the repair)
     - 1 (``npc.2``); 0 router violations
     - 914,731 um2 cells, 50.04% of the core less the keep-out
   * - 34, closing stage with the tie and clock-diode rules on run 33's ECO database, commit 97061e4
     - sign-off: SIGNOFF FAIL, 26 passed; rtl, antenna and drc failed only on their stale pending
       rows (no item under them); every own check passed
     - func +0.083 ns (ss); shift +20.258 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.173 / +0.021 ns, shift +0.060 / +0.021 ns (ss / ff)
     -
     - 0; 0 router violations
     - 914,761 um2 cells, 50.04% of the core less the keep-out
   * - 35, release run of version 1.1, commit bfe2083
     - sign-off: SIGNOFF PASS, 29 passed; every own check passed; ``core_clk`` 3.438 / 0.547 ns at ss
     - func +0.083 ns (ss); shift +20.258 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.173 / +0.021 ns, shift +0.060 / +0.021 ns (ss / ff); shift removal +0.634 / +0.227 ns
     - 8 (first global route, run 33), 0 (after the repair)
     - 0; 0 router violations
     - 914,761 um2 cells, 50.04% of the core less the keep-out
   * - 36, second runs of the global route, detailed route, shift ECO round and closing stage
     - each from the main run's input database: detailed route, shift ECO round and closing stage
       identical byte for byte; the global route differs only in five pin access lists, which the
       detailed route does not carry into its database
     -
     -
     -
     -
     -
     -
   * - 37, build of 19377a4 from an empty build folder up to the shift ECO round
     - every database byte for byte equal to run 35's, but the global route (five duplicate pin
       access entries, the same detailed route)
     -
     -
     -
     -
     -
     -
   * - 38, ``make signoff`` of commit 4622856 (release 1.1) from an empty build folder
     - sign-off: SIGNOFF PASS, 29 passed; every own check passed; every database equal to run 35's
       but the global route (swapped indices, the same detailed route)
     - func +0.083 ns (ss); shift +20.258 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.173 / +0.021 ns, shift +0.060 / +0.021 ns (ss / ff); shift removal +0.634 / +0.227 ns
     - 8 (first global route), 0 (after the repair)
     - 0; 0 router violations
     - 914,761 um2 cells, 50.04% of the core less the keep-out
   * - 39, release 1.2: the clearing snapshot as an ECO on run 38's final database
     - sign-off of release 1.2: ``slack``, ``electrical``, ``clocks``, ``constrained``, ``routing``,
       ``antenna``, ``frozen``, ``lvs`` and the bench pass; ``equiv`` and ``gatesim`` fail on
       ``data_hold[0]`` and ``data_hold[1]`` of the ring node; not signed off
     - func +0.083 ns (ss); shift +20.258 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.173 / +0.021 ns, shift +0.066 / +0.021 ns (ss / ff)
     - 0 (incremental routes)
     - 0 router violations; DRC not read
     - 406 cells added, 80 removed, 1,240 nets routed again against release 1.1
   * - 40, release 1.2 built again with the self-loop mend, and the release run of both releases
     - SIGNOFF PASS on release 1.1 (29 checks) and release 1.2 (30 checks) in one ``make signoff``,
       every own check passing on both; hand-off of release 1.2 written
     - func +0.083 ns (ss); shift +20.258 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.173 / +0.021 ns, shift +0.065 / +0.021 ns (ss / ff)
     - 0 (incremental routes)
     - 0 router violations, 0 DRC markers
     - 406 cells added, 80 removed, 1,240 nets routed again against release 1.1; 916,866 um2 cells
   * - 41, ``make signoff`` of commit 03f693e (releases 1.1 and 1.2) on a new machine, from an empty
       build folder, resumed once
     - SIGNOFF PASS on release 1.1 (28 checks) and release 1.2 (29 checks), ``lock`` not
       applicable, every own check passing on both; every target figure equal to runs 38 and 40
     - func +0.083 ns (ss); shift +20.258 ns (ss)
     - func 0 ns; shift 0 ns
     - func +0.173 / +0.021 ns, shift +0.065 / +0.021 ns (ss / ff), release 1.2
     - 0 (incremental routes)
     - 0 router violations, 0 DRC markers
     - 406 cells added, 80 removed, 1,240 nets routed again against release 1.1; 916,866 um2 cells;
       191.79 mW
   * - 42, release 1.3's RTL on the main line's layout, judged by ``make power``
     - clock tree; the first global route stopped
     - func +1.031 ns (ss, placed)
     - 0 ns
     - func +0.480 ns (ss, placed)
     -
     -
     - 3,291,869 um2 placed with macros (release 1.1: 3,282,861 um2); 152.26 mW on the workload on the
       clock tree database, against 182.14 mW for release 1.1's
   * - 43, downsizing on a routed database of commit 03f693e (``make -o eco downsize``, the stage as
       it stood after the shift ECO round)
     - the stage routed clean and stopped at its own check: func setup at ss below 0 on the new
       extraction
     - func -0.098 ns (ss, downsized); +0.056 ns (ss, sized on the old wires)
     -
     - func +0.175 / +0.022 ns (ss / ff, downsized); shift not timed
     - 0 (incremental global route)
     - 0 router violations; 276 antenna nets left for the closing stage
     - 30,946 cells resized, 154,750 um2 less cell area, no cell added or removed
   * - 44, release 1.3's layout on the main line's build, downsizing ahead of the detailed route
     - the func ECO round, run again with the late-leaf split after a script edit stopped it; lost in
       its detailed route with the machine, not resumed
     - func -0.222 ns (ss, routed), +0.024 ns after the first func round's repair
     -
     - func -0.482 / -0.224 ns (ss / ff, routed, before repair)
     - 0 (global route and the downsizing's incremental route)
     - 0 router violations after the detailed route; 3,773 slew pins routed, before repair
     - 30,317 cells downsized, cell area 994,379 to 839,177 um2; ``core_clk`` insertion 3.515 ns
       at ss on the filled database
   * - 45, ``make signoff SIGNOFF_FLAGS=--record`` of release 1.3 from an empty build folder
     - detailed route, lost with the machine and not resumed; every database up to ``downsized.odb``
       equal byte for byte to run 44's
     -
     -
     -
     - 0
     -
     -
   * - 46, the main line before the lost-symbol corrections (commit 14ddaa4), ``make gds`` from an
       empty build folder on a new machine
     - downsizing, stopped once run 47 had reached the same stage
     - func +0.567 ns (ss, guides, after the route repair); +0.256 ns downsized, as run 44
     -
     - func -0.113 / -0.310 ns (ss / ff, guides, before the ECO rounds)
     - 0 after the route repair
     -
     - 30,317 cells downsized, as run 44
   * - 47, release 1.3 with the lost-symbol and reset corrections (flow inputs 80b7b16), ``make gds``
       from an empty build folder and ``make signoff SIGNOFF_FLAGS=--record``
     - GDS; SIGNOFF FAIL on one met1 short (routing, lvs); ``core_clk`` insertion 3.634 ns and skew
       0.735 ns at ss, over
     - func +0.917 ns (ss, closing round 3); +0.607 ns on the guides after the route repair
     -
     - func +0.228 / +0.040 ns (ss / ff, closing round 3)
     - 0 after the route repair (14 before it)
     - 0 markers; 1 short
     - no cell downsized (the shift check undid all 30,026 changes); 916,635 um2 cells, 50.07% as
       routed; 160.59 mW at sign-off
   * - 48, run 47 from the detailed route with the H-tree detour and the closing short mended (flow
       inputs 7c1b8ce), ``make signoff SIGNOFF_FLAGS=--record``
     - GDS; SIGNOFF FAIL on one met3 spacing (routing, drc); every project check passes, ``core_clk``
       insertion 3.381 ns and skew 0.478 ns at ss
     - func +0.863 ns (ss, sign-off)
     -
     - func +0.207 / +0.016 ns, shift +0.131 / +0.016 ns (ss / ff, sign-off)
     - 0
     - 1 marker (m3.2)
     - 916,733 um2 cells; 160.45 mW at sign-off
   * - 49, run 48 from the closing stage with the wide trunk segments held (flow inputs ca94a10),
       ``make signoff SIGNOFF_FLAGS=--record``
     - GDS; SIGNOFF PASS, 29 passed; every project check passes
     - func +0.863 ns (ss, sign-off)
     -
     - func +0.207 / +0.016 ns, shift +0.130 / +0.016 ns (ss / ff, sign-off)
     - 0
     - 0
     - 916,733 um2 cells; 160.45 mW at sign-off
   * - 50, release 1.3 with the restart skip corrected (flow inputs 79ba77e; closing stage at
       f26269d, 69faf07 and 28c3c1e), ``make gds`` from an empty build folder, then
       ``make signoff SIGNOFF_FLAGS=--record``
     - GDS; SIGNOFF PASS, 29 passed; every project check passes. Earlier: the closing stage's first
       start stopped on a locked tie (ODB-0359), its second start signed off FAIL on func setup
       (-0.005 ns), its third ended on DRT-0073 for a new diode; each mended
     - func +0.206 ns (ss, guides, after the route repair); +0.025 ns in closing round 1; +0.106 ns
       (ss, sign-off)
     -
     - func +0.173 / +0.035 ns, shift +0.068 / +0.020 ns, the lower of hold and removal (ss / ff,
       sign-off)
     - 0 after the route repair
     - 0
     - 916,878 um2 cells; 160.53 mW at sign-off; no cell downsized (the shift check undid all
       29,367 changes)
