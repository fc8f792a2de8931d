Run 32: the antenna repair's heap underflow, and two trials of the closing stage
==============================================================================

Clean build
-----------

The run built commit 0a1cfc1 from an empty build folder with ``make signoff SIGNOFF_FLAGS=--record``,
the first clean build with the RTL fixes of the design review's third pass and the closing stage.
It stopped in the global routing stage after 43 minutes::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_branch_4_0712
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_branch_4_1013
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_branch_4_1404
    ...
    route: repaired global route: total overflow 0
    [INFO GRT-0015] Inserted 3144 diodes.
    [INFO GRT-0009] rerouting 1757 nets.
    [ERROR GRT-0183] Net core_branch_4_1013: heap underflow during 3D maze routing.
    Error: route.tcl, 105 GRT-0183

The fault is the one that stopped run 30 in its first ECO round. The first global route dropped the
non-default rule from three congested H-tree nets, and the antenna repair's reroute of one of them,
with the rule read again from the database, removed more usage from the grid than the net held.
Commit dac4ec0 takes the rule off the tree's nets for the antenna repair in the routing stage, as
the ECO rounds have done since run 30, and puts it back before the database is written, so that the
detailed route keeps the tree's width and spacing. The procedure now sits in ``flow/repair.tcl``
with the other repair helpers.

A second clean build, of commit b482e16 (the closing stage changes below), ran beside it up to the
global route and was then stopped, since its routing stage was the same. Its stages up to the clock
tree wrote the same files, byte for byte, as run 32's:

.. list-table::
   :header-rows: 1

   * - stage output
     - SHA-256, first 16 digits, both builds
   * - ``synth.v``
     - ad3cc3430dcb0df8
   * - ``floorplan.odb``
     - 1e30467c32e0ba25
   * - ``pdn.odb``
     - 41c10af226c5ccd6
   * - ``scan_replaced.odb``
     - 8541d235d9dc9c36
   * - ``global_place.odb``
     - d7b0be0383b747fe
   * - ``stitched.odb``, ``chains.txt``
     - aa2fe0efa9d6ee20, f095a678f26e5afd
   * - ``repair.odb``
     - 22942551f191155e
   * - ``placed.odb``
     - dcf6de3e8eafaf09
   * - ``cts.odb``
     - 26fbe95a77402cb1

The routing stage also read a setup WNS of -0.756 ns at ss after its repair and the fresh route of
every net (-0.021 ns on the first route), which the ECO rounds are there to mend. Run 33 shows what
they made of it.

Closing stage on run 30's ECO database
--------------------------------------

Two trials ran the closing stage on run 30's ``eco.odb`` (the database of record 31), each with
``make -o eco close``, ``final`` and ``gds`` and then ``signoff run --only`` on the checks that the
stage touches.

The first, with the test clock's feeds treated as data nets (commit b482e16 without the antenna
rule below and with three rounds), took the slew pins at ss from 207 to none. The feed to the ring
clock mux got a ``buf_16`` 1,115 um along its 2,230 um wire::

    close: u_ring_clock_mux/net6725: buf_16 1115 um along the wire of 2230 um to the farthest load, for 1 loads and 0 diodes
    close: round 3: 2 antenna nets with 2 gates over a ratio, 0 slew pins, 0 capacitance pins at ss

Two reset pins of the equalizer's control register stayed over the antenna ratio on met1 (647 and
733 against 400) although each round gave them a diode. The diodes were beside the pins but joined
the net above met1, so the checker found no diffusion on the pins' own wire. ``electrical`` passed
and ``slack`` passed 48 of 48. Commit b482e16 gives such a pin a buffer beside it in place of more
diodes, and adds a fourth round.

The second trial ran commit b482e16 itself, with four routing threads in place of eight because
two clean builds were running beside it.

From the stage's log::

    close: round 1: 36 antenna nets with 45 gates over a ratio, 207 slew pins, 0 capacitance pins at ss
    close: round 1: 46 repeaters, 0 drivers upsized, 14 antenna buffers, 77 diodes
    close: round 2: 0 antenna nets with 0 gates over a ratio, 35 slew pins, 0 capacitance pins at ss
    close: round 2: 4 repeaters, 4 drivers upsized, 0 antenna buffers, 4 diodes
    close: round 3: 0 antenna nets with 0 gates over a ratio, 0 slew pins, 0 capacitance pins at ss
    close: round 3: nothing over a limit

and the sign-off command, on ``antenna`` and ``electrical`` alone::

    PASS  antenna      1 of 1 items passed, 108 s
    PASS  electrical   19 of 19 items passed, 287 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 30, ECO database
     - record 31
     - first trial
     - second trial
   * - antenna nets
     - 36
     - 0
     - 2
     - 0
   * - slew pins at ss
     - 208
     - 1
     - 0
     - 0
   * - setup WNS ``func`` ss, stage's own timing
     - +0.292 ns
     - +0.286 ns
     - +0.284 ns
     - +0.289 ns
   * - hold WNS ``func`` ss / ff, stage's own timing
     - +0.283 / +0.051 ns
     - +0.282 / +0.050 ns
     - +0.282 / +0.049 ns
     - +0.282 / +0.049 ns
   * - stage time
     - 
     - 34 min
     - 31 min, final and GDS included
     - 40 min, at four routing threads

Not checked
-----------

The second trial went through ``antenna`` and ``electrical`` only. Its timing in ``shift``, where
the new repeater lies on the ring clock's test path, was not measured. The trials ran on run 30's
database, whose RTL predates the third review's fixes, so they show the stage's rules and not the
figures of the present design. Run 33 is the clean build of commit dac4ec0.
