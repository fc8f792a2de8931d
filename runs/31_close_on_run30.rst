Run 31: the closing stage on run 30's ECO database
==================================================

The closing stage of record 28 had run on run 25's database only. Here it ran on run 30's ``eco.odb``
(the present floorplan, netlist and clock tree) in a checkout of commit 2025b5f, with ``make -o eco
close``, then ``final`` and ``gds``, and the sign-off command's checks that the stage touches:
``signoff run --only antenna,electrical,slack,clocks,routing,drc,lvs``. The stage took 34 minutes at
eight routing threads, beside run 30's own sign-off.

Rounds
------

From the stage's log (``close/round_N/classes.rpt`` holds each round's classification)::

    close: round 1: 36 antenna nets with 45 gates over a ratio, 207 slew pins, 0 capacitance pins at ss
    close: round 1: 45 repeaters, 0 drivers upsized, 11 antenna buffers, 79 diodes
    close: 137 changed nets, 137 nets without wires after the global route and 182 nets over changed cells routed again
    close: round 2: 1 antenna nets with 1 gates over a ratio, 36 slew pins, 0 capacitance pins at ss
    close: round 2: 4 repeaters, 4 drivers upsized, 0 antenna buffers, 5 diodes
    close: round 3: 0 antenna nets with 0 gates over a ratio, 1 slew pins, 0 capacitance pins at ss
    close: round 3: last round, the pins and gates above stay over their limits

Most antenna gates had no diode and were just over the ratio of 400 on met1 to met3. Three decision
flops of the add-compare-select carried 18 diodes each and were still over on met4 (ratios 6,781 to
7,956), and the stage put a ``buf_8`` beside each. The slew nets were long: the repeaters went halfway
along routed wires of up to 3,776 um to the farthest load.

.. list-table::
   :header-rows: 1

   * - figure
     - run 30, ECO database
     - after the closing stage
   * - antenna nets (sign-off ``antenna``)
     - 36
     - 0
   * - slew pins over 0.75 ns at ss / tt / ff (sign-off ``electrical``)
     - 208 / 71 / 29
     - 1 / 1 / 0
   * - capacitance pins
     - 0
     - 0
   * - setup WNS ``func`` ss (stage's own timing)
     - +0.292 ns
     - +0.286 ns
   * - hold WNS ``func`` ss / ff (stage's own timing)
     - +0.283 / +0.051 ns
     - +0.282 / +0.050 ns
   * - sign-off ``slack``
     - 48 of 48
     - 48 of 48

The sign-off run read::

    SIGNOFF FAIL lohja_demod (not signed off): 5 passed; failed: antenna; open: electrical; not run: ...

with ``slack``, ``clocks``, ``routing``, ``lvs`` and ``drc`` passed. It failed ``antenna`` only because
nothing failed under its pending row ("remove the row"). The one slew pin left is ``u_ring_clock_mux/wire5451/A``, 1.223 ns at ss and 0.842 ns at tt, a
buffer on the ring clock's test mux input. It is a clock net, which the stage leaves alone, and it
was over in run 30 as well (the clock report lists it in ``shift``).

Not checked
-----------

The stage's result went through the checks named above only, not through the gate-level bench,
equivalence, IR drop, power or the project's own checks. It has not run inside a clean
``make signoff``. The ring clock mux's slew pin needs a fix in the clock tree stage.
