Run 49: release 1.3 signed off with the wide trunk segments held
=================================================================

Run 48 failed sign-off on one met3 spacing of 0.23 um between ``net4850``, which closing round 1 had
routed again, and the 0.6 um non-default wire of the H-tree branch ``core_branch_2_0102`` at
(1050.3, 1247.05) um. The closing rounds hand every clock net to the detailed router as a fixed copy
of its wire, and the router reads a routed segment at the layer's default width whatever its rule,
so it saw 0.3 um of that wire's width and placed the new net against it. The rounds now add each wide
segment of a held clock wire to the copy as a rectangle of its drawn size (commit ca94a10), and
release restores the wire as it was.

This run is ``make signoff SIGNOFF_FLAGS=--record`` in run 48's clone and build folder at commit
ca94a10. Every stage up to ``eco.odb`` kept run 48's database, since its inputs were unchanged in
content, and the closing stage, the final database, the GDS and the sign-off ran again. Threads are
pinned at 4, and 8 for the detailed router.

Closing rounds
--------------

Round 1 moved two new cells from under clock wires and routed no clock net again, and round 3 found
nothing over a limit::

    close: close_antenna_1_66673: moved 2.72 um from under the wire of deskew_clk_c0112_2_leaf
    close: 2 cells moved from under clock wires, 0 clock nets routed again
    close: round 3 ss: setup WNS 0.863 ns, hold WNS 0.207 ns
    close: round 3 ff: setup WNS 4.858 ns, hold WNS 0.016 ns
    close: round 3: nothing over a limit

Sign-off
--------

::

    PASS  routing      6 of 6 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 1672 s
    SIGNOFF PASS lohja_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks all passed: the scan shift through the 12 chains (and the broken copy
failing on chain 3 alone), the clock report (every clock within its limits), the Gray pointer report
at ss and ff, the floorplan check and the four-state simulation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 48
     - run 49
   * - routing and DRC
     - 1 marker (m3.2)
     - 0
   * - LVS
     - pass
     - pass
   * - func setup at ss
     - +0.863 ns
     - +0.863 ns
   * - func hold at ss / ff
     - +0.207 / +0.016 ns
     - +0.207 / +0.016 ns
   * - shift hold at ss / ff
     - +0.130 / +0.016 ns
     - +0.130 / +0.016 ns
   * - ``core_clk`` insertion and skew at ss (clock report)
     - 3.381 / 0.478 ns
     - 3.380 / 0.478 ns
   * - worst Gray pointer spread at ss (``write1``)
     - 0.998 ns
     - 0.998 ns
   * - power at sign-off
     - 160.45 mW
     - 160.45 mW
   * - static IR drop
     - 0.480%
     - 0.480%
   * - cell area
     - 916,733 um2
     - 916,733 um2

Two margins are thin. The worst Gray pointer spread is 2 ps under its 1.0 ns bound, and fast-corner
hold is +0.016 ns in both modes, on the FFT's flop delay lines.

This layout carries the RTL of commit 80b7b16. The main line then changed the lane front end's skip
of the elastic buffer's words at a restart (commit 99e4dbe), so run 50 lays the main line out again
and this run is not the release.
