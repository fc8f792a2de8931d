Run 28: closing antennas, slew and capacitance on the routed database
=====================================================================

Run 25 ended the ECO rounds with 24 nets over an antenna ratio, 95 pins over the 0.75 ns slew
limit at ss and one pin over its capacitance limit. Each ECO round ends with a whole detailed route,
and each whole route moved nets over a ratio again (139 after the detailed route, then 76, 54, 28
and 24). The new ``close`` stage runs between ``eco`` and ``final``. It mends each violation at its
cause, routes again only the nets that it changed, and measures the result on extracted wires.

Cause
-----

The stage's first round classified run 25's ``build/flow/eco.odb`` from ``check_antennas`` and from
the slew and capacitance checks on the extracted wires at ss. Its counts are those of sign-off::

    close: round 1 ss: setup WNS 0.685 ns, hold WNS 0.180 ns
    close: round 1 ff: setup WNS 4.303 ns, hold WNS 0.048 ns
    close: round 1: 24 antenna nets with 27 gates over a ratio, 95 slew pins, 1 capacitance pins at ss

On the side-area rule a wire of length L on a layer of thickness t has 2Lt of side area, so a gate
of area A carries at most 400 A / 2t of wire alone, and one diode_2 raises the ratio from 400 to
2,774 along the kit's table. The wire lengths in the classification are the side areas over the
ratio, turned into wire on the violating layer in this way.

.. list-table::
   :header-rows: 1

   * - input
     - gate area
     - met1 or met2 alone
     - met3 or met4 alone
   * - SRAM input (macro view)
     - 0.060 um2
     - 34 um
     - 15 um
   * - sdfxtp_1 D
     - 0.159 um2
     - 91 um
     - 40 um
   * - nand2_1 A
     - 0.2475 um2
     - 141 um
     - 62 um
   * - buf_8 A
     - 0.7425 um2
     - 424 um
     - 186 um
   * - buf_16 A
     - 1.485 um2
     - 849 um
     - 371 um
   * - buf_8 A with one diode_2
     - 0.7425 um2
     - 2,942 um
     - 1,287 um

The 27 gates fall in two classes:

.. list-table::
   :header-rows: 1

   * - class
     - gates (nets)
     - layers
     - ratio
     - wire on the layer
     - diodes on the net
   * - no diffusion on the gate's wire (limit 400)
     - 19 (16)
     - met1 to met3
     - 413 to 1,270
     - 64 to 393 um
     - none on 11 nets, 1 to 5 on 5, within 10 um of the gate on one
   * - diodes on the net, limit raised by them and still over
     - 8 (8)
     - met4
     - 5,440 to 13,734
     - 204 to 803 um
     - 8 to 24; flop D inputs of the add-compare-select (sdfxtp_1) and six SRAM inputs

The 95 slew pins and the capacitance pin lie on 18 nets with 309 to 2,963 um of routed wire. Eleven
drivers are at their largest size (seven buf_16, two nand3_4, an xnor2_4 and an sdfstp_4), and
eleven of the nets carry diodes, up to ten. Three nets had neither a driver at its largest size nor
a diode. Some of the long nets take a detour: a buf_16 net with 708 um between driver and load is
routed over 2,808 um.

Fix
---

The stage (``make close``, script ``flow/close.tcl``) runs in up to three rounds. Each round extracts
the routed wires in a session of its own, as the ECO rounds do, and classifies and mends in the next
session, in ``func`` at ss and ff. The third round only measures.

* A gate with no diffusion on its wire gets diodes beside it, as many as its ratio needs with 30% to
  spare, at most two (one for each gate of this run). A gate whose wire carries diodes already gets
  a buf_8 beside it, which drives it over a short wire, so that the long wire ends on a gate three to
  twelve times larger with the old diodes beside it.
* A net over the slew or capacitance limit gets a buf_8 on its routed wire halfway from the driver to
  the farthest load over the limit, measured along the wire, and the repeater drives the loads beyond
  that point with the diodes beside them. Its input gets one diode, since it ends a wire of up to
  1.5 mm. A driver that is not at its largest size on a net without diodes is swapped for the
  largest instead (two buf_6 and a nor2_4).
* The changed cells are legalized with every other cell locked, the changed nets are routed
  globally, and the detailed router routes only the changed nets and the nets whose li1 or met1
  wires cross a changed cell. Clock nets keep their wires: the global router removes the wires of
  every net that it routes again, and the detailed router rips up any wire that is not fixed. For
  the detailed route each clock net gets a copy of its wire that opens with a FIXED path, and the
  original comes back afterwards.
* The antennas are checked again after the route, and the gates over a ratio are mended once more
  in the same session.

Trials
------

Two earlier trials of the stage left the clock nets open to the routers. In both, two branches of
the core clock tree (``core_branch_sw`` and ``core_branch_nw``) came back with about 700 um of met1
in place of met3, 0.91 ns of slew at ss, and hold at ss fell to -0.216 and -0.331 ns in the
equalizer. The first of them also placed the repeaters at the Manhattan middle of a detoured net, which
left the far part 1.2 to 2.0 mm long.

Result
------

``make -o eco close`` ran the stage on a copy of run 25's ``build/flow/eco.odb`` at commit 59955da,
with eight routing threads on the shared machine, and took 25 minutes: 14.5 for the first round,
8.5 for the second and 2.3 for the third, which found nothing over a limit. The ECO shift round
takes about 60 minutes. ``make final gds`` then wrote the final database and GDS from
``build/flow/closed.odb``. The stage's own lines::

    close: round 1: 15 repeaters, 3 drivers upsized, 8 antenna buffers, 34 diodes
    close: 69 changed nets, 69 nets without wires after the global route and 120 nets over changed cells routed again
    close: round 1, pass 1: 4 gates over a ratio on the new wires
    close: round 1, pass 2: 1 gates over a ratio on the new wires
    close: round 2: 1 antenna nets with 1 gates over a ratio, 29 slew pins, 0 capacitance pins at ss
    close: round 2: 4 repeaters, 0 drivers upsized, 0 antenna buffers, 4 diodes
    close: round 3: 0 antenna nets with 0 gates over a ratio, 0 slew pins, 0 capacitance pins at ss

In all, 27 buf_8 and 42 diodes were added and three drivers upsized, and the detailed routes took
234 of the 98,680 nets. Every detailed route ended with no violation, and the total wire length went from
5,093,844 to 5,097,169 um. The gates that the stage's own routes put over a ratio (four after the
first route, one after the second) were mended within the stage.

``signoff run signoff/lohja_demod.toml --only antenna,electrical,slack --out build/signoff/trial -j 4``
on the result read::

    FAIL  antenna      1 of 2 items passed, 110 s
            fail pending/nets: nothing fails under the pending row lohja_demod:antenna:nets: remove the row
    FAIL  electrical   19 of 20 items passed, 315 s
            fail pending/*: nothing fails under the pending row lohja_demod:electrical:*: remove the row
    PASS  slack        48 of 48 items passed, 316 s

Both pending rows were removed after this run. Run 25's figures are from its own sign-off run on the
same ``eco.odb``.

.. list-table::
   :header-rows: 1

   * - class
     - run 25
     - run 28
   * - antenna gates without diffusion on their wire (met1 to met3)
     - 19 gates on 16 nets
     - 0
   * - antenna gates whose diodes fall short (met4)
     - 8 gates on 8 nets
     - 0
   * - antenna nets at sign-off
     - 24 (worst 1,269.59 against 400)
     - 0
   * - slew pins at ss / tt / ff
     - 95 / 16 / 1 (worst 1.807 ns)
     - 0 / 0 / 0 (worst 0.689 ns, an SRAM address pin)
   * - capacitance pins at ss
     - 1 (270.9 fF against 227.1)
     - 0

.. list-table::
   :header-rows: 1

   * - slack at sign-off
     - run 25
     - run 28
   * - setup WNS, ``func``, ss / tt / ff
     - +0.685 / +3.352 / +4.303 ns
     - +0.682 / +3.353 / +4.304 ns
   * - hold WNS, ``func``, ss / ff
     - +0.180 / +0.048 ns
     - +0.179 / +0.048 ns
   * - setup WNS, ``shift``, ss
     - +18.415 ns
     - +18.417 ns
   * - hold WNS, ``shift``, ss / ff
     - +0.180 / +0.048 ns
     - +0.179 / +0.048 ns

With the two rows removed, a second run in an output folder of its own,
``--only antenna,electrical,routing,lvs,drc``, read::

    PASS  antenna      1 of 1 items passed, 271 s
    PASS  electrical   19 of 19 items passed, 465 s
    PASS  routing      6 of 6 items passed, 541 s
    PASS  lvs          11 of 11 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 1843 s
    SIGNOFF PARTIAL lohja_demod (not signed off): 5 passed; not run: lock, design, ...

The scan shift simulation (``tests/scan/run.sh`` on the final database) passed on all twelve chains,
and its broken copy failed on chain 3 alone, as it must::

    scan: broken copy failed on chain 3 alone, as expected
    13 passed, 0 failed

Not checked
-----------

The stage ran on run 25's database, on the floorplan before record 26, and not in a build from the
RTL, so ``make signoff`` and the other sign-off checks were not run on it. In particular
equivalence, gate-level simulation, IR drop, power and the clock report were not run on the closed
layout. The stage times ``func`` only, and ``shift`` was judged by sign-off alone. It reports slack
in every round but does not stop when slack is lost, and it does not check that the clock wires come
back unchanged, which this run's hold figures show they did. The 30% antenna margin is that of the
global-route stage and was not derived from measured growth between guides and routes, and a gate
that needs more than two diodes always gets a buffer. The ECO shift round still ends with its own
antenna rounds and whole routes, which the stage makes redundant but which were left in place.
