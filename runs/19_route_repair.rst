Run 19: repair on the global route and the ECO rounds to the end
==================================================================

``make signoff`` in a fresh clone of commit 53680b7, with ``build/`` empty. The first invocation built
every stage up to ``fill`` and stopped in the ECO func round. The ECO script was then changed (commit
37c3a27), and a second ``make signoff`` in the same clone kept the stages before the ECO, whose
inputs were unchanged, and ran from the ECO to the end of the sign-off run. The layout is therefore
the one that the scripts of 37c3a27 build from the RTL of b70caca.

Global route
------------

Record 18 routed without any repair after the global route, and the ECO round then had 477 nets to
mend on the routed database. Repair now runs on the global route's parasitics, with each incremental
route accepting the pin rows' overflow::

    route: global route ss: setup WNS -0.185 ns, hold WNS -0.141 ns
    [INFO RSZ-0034] Found 1271 slew violations.
    [INFO RSZ-0038] Inserted 759 buffers in 610 nets.
    [INFO RSZ-0032] Inserted 98 hold buffers.
    route: repaired ss: setup WNS 0.328 ns, hold WNS 0.241 ns
    route: repaired ff: setup WNS 3.932 ns, hold WNS -0.010 ns
    route: 939 slew and 9 capacitance violations

``repair_antennas`` on the guides then inserted 5,773 diodes in five rounds. The detailed route
ended with 0 violations after 15 minutes, and 85 nets broke the antenna rule after it, against 868 in
record 18.

ECO rounds
----------

On the first invocation the ECO legalized with every cell free, and its detailed route stopped::

    [ERROR DRT-1231] Pin u_core_registers_gate/u_cell/CLK does not have access point

A trial with the unchanged cells locked and that net's wires removed went on, but the incremental
detailed route held 532 violations (shorts and spacing on met1 to met3 under the new cells) through
64 iterations. The ECO therefore now puts diodes on the guides and routes every signal net again from
its guides. Both rounds then ended clean:

.. list-table::
   :header-rows: 1

   * - round
     - extracted before the round
     - repair
     - detailed route
   * - func
     - setup ss -0.088 ns, hold ff -0.000 ns, 1,992 slew pins
     - 26 buffers, 15 resized, 3 hold buffers; 947 diodes
     - 0 violations in 19 minutes, 27 antenna nets
   * - shift
     - hold ss -1.252 ns (removal at the ring's reset synchronizer), 1,829 slew pins
     - 14 buffers, 11 resized, 25 hold buffers; 355 diodes
     - 0 violations in 15 minutes, 23 antenna nets

Sign-off
--------

::

    SIGNOFF FAIL lohja_demod (not signed off): 24 passed; failed: slack, record; open: antenna, drc,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - record 18
     - record 19
   * - setup WNS, func, ss
     - -0.400 ns
     - +0.214 ns
   * - hold WNS, func, ss / ff
     - -0.037 / -0.095 ns
     - +0.248 / +0.040 ns
   * - hold WNS, shift, ss / ff
     - -0.284 / -0.112 ns
     - -0.033 / -0.003 ns (ring_in_data[0] alone)
   * - removal WNS, shift, ss / ff
     - -1.360 / -0.386 ns
     - +0.535 / +0.253 ns
   * - antenna nets
     - 868
     - 23
   * - slew pins over 0.75 ns at ss
     - 3,742
     - 1,713
   * - register clock pins over 150 ps at tt
     - 47
     - 47 (worst 625 ps)
   * - DRC markers
     - 1 (npc.2)
     - 1 (npc.2)
   * - cell area
     - 883,675 um2
     - 923,050 um2

``slack`` failed on the hold miss and on two pending rows that no longer match a miss, and ``record``
on figures that differ from ``runs/signoff.csv``. Routing, LVS, IR drop (0.54%) and power (200.8 mW)
passed.

The project's own checks on the same layout: the scan shift simulation passed on all twelve chains,
and its broken copy failed on chain 3 alone. The Gray pointer report passed (2.55 ns at worst, spread
0.490 ns). The four-state simulation passed. The clock report failed on ``core_clk`` at ss, with an
insertion delay of 5.14 ns and a skew of 0.94 ns (1.29 ns in record 18), and on the 47 slow clock
pins. The floorplan check stopped with a Python error while it walked the routed wires (odb's Python
API has no shape iterator). That walk repeated the sign-off command's ``routing`` check and was taken
out, and the check then passed on the same database, 22 of 22.

Diagnosis
---------

The worst slews were the scan enables of clock gates and flops (3.06 ns at ss). The resizer never
repairs a net that the mode holds constant, and ``scan_en`` and ``test_mode`` are constant by case
analysis in both modes, so their trees were never buffered. Other misses were on FFT nets without a
timed path, which the resizer does not visit either. The SRAM output ``dout1[17]`` of the FFT's second
delay line drove 69.85 fF against its view's 27.56 fF.

The 47 slow clock pins were the deinterleaver's store registers and lane 2's buffer registers. Their
leaf nets carry sinks on both sides of the SRAM, and the routed wire goes round it: the net of
``read_data[5]`` had 0.33 pF of wire. The placement estimate takes the straight way over the macro, so
lowering the clock tree's split limit from 0.22 to 0.17 ns changed nothing.

Fixes that followed, in record 20: the repair lifts the case analysis while ``repair_design`` runs,
upsizes the drivers of untimed nets, buffers SRAM outputs over their limit, splits the far sinks of
slow leaf nets in the ECO func round, and adds delay cells after tester inputs in the ECO shift round.
