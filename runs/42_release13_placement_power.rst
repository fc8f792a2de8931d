Run 42: release 1.3's clock gating judged at placement and on the clock tree
============================================================================

Release 1.3 is to draw at most 170 mW on the workload at tt, against release 1.2's 191.8 mW (run
40). Each change was judged on the main line's own layout with ``make power``, which runs the
locked bench's workload on the database's netlist in Verilator, reads the activity of every pin
from a SAIF from the first byte out to the end (95,240 core cycles), and reports power at tt with
placement parasitics. The sign-off figure adds the specification's fixed 5 mW for each of the ten
macros, so the tables carry it too. The threads were pinned at 4.

Placement
---------

The main line's netlist was placed twice with the same floorplan and settings: once with release
1.2's RTL (commit 1a2481b) and once with the first version of release 1.3's RTL, which had the port,
bank and input gates and valid-only loads of the equalizer's tone fields (commit c3c3d9c). Neither
database has a clock tree, so the clock network row holds only gates and muxes.

.. list-table::
   :header-rows: 1

   * - group, mW
     - release 1.2's RTL
     - release 1.3's first RTL
   * - SRAM macros, views
     - 35.27
     - 15.74
   * - SRAM macros, fixed figure
     - 50.00
     - 50.00
   * - clock network, no tree
     - 4.22
     - 3.47
   * - registers
     - 33.49
     - 26.40
   * - combinational
     - 40.14
     - 39.67
   * - total
     - 163.12
     - 135.28

The SRAM ports' share fell by 19.5 mW, close to the 19.9 mW that the views' edge energy gives at the
measured port duties, and the gated banks' registers by 7.1 mW. The deinterleaver holds the decoder's soft values between steps,
so the add-compare-select's branch registers were left loading in every cycle, since only 3,332 of
their 382,042 toggles fall on idle cycles.

The tone fields' valid-only loads were first judged from an earlier placement run of release 1.2's
RTL, whose window started at 0 us: there their 358 registers drew 1.66 mW, against 1.88 mW with the
loads, and the equalizer's other logic 11.80 against 11.76 mW, which read as no saving, and the
change was taken out (commit 605b6c0). That comparison mixed two windows. The clock tree databases
below, with one window, give the equalizer 34.06 mW with the loads and 34.56 mW without, about
0.5 mW in their favour, while the Viterbi decoder, whose RTL is the same in both, differs by 0.4 mW
between the two layouts. The saving is about the size of the placement's own scatter, so the change
stays out; it may come back if the routed layout's margin to the goal is thin.

Placed timing of release 1.3's first RTL at ss was +1.031 ns of setup (release 1.2's RTL: +1.823 ns)
and +0.480 ns of hold, both on placement parasitics before the tree.

Clock tree
----------

The tree step found 55 clock gates on the ``core_clk`` root (release 1.1: 11) and copied them into
721 gate copies with a leaf buffer each (623), with a latest arrival of 3.653 ns at its balancing
(3.676 ns). ``make power_cts`` on the clock tree's database, with the tree's own slews:

.. list-table::
   :header-rows: 1

   * - group, mW
     - release 1.1, its clock tree database from commit 03f693e
     - release 1.3's first RTL
     - release 1.3's RTL, tone fields reverted
   * - SRAM macros, views
     - 35.27
     - 15.74
     - 15.74
   * - SRAM macros, fixed figure
     - 50.00
     - 50.00
     - 50.00
   * - clock network
     - 22.43
     - 20.11
     - 19.81
   * - registers
     - 33.63
     - 26.48
     - 26.29
   * - combinational
     - 40.80
     - 39.94
     - 41.07
   * - total
     - 182.14
     - 152.26
     - 152.91

The reverted RTL's tree has 695 gate copies. The gates and leaf buffers that release 1.3 adds cost
less than the leaf nets that they stop, so the clock network fell by 2.3 to 2.6 mW. On the reverted
RTL's clock tree database every port gate lies within 28 um of its macro's clock pin (median 24 um),
at the leaf gate level. Release 1.2's sign-off power was 9.7 mW above release 1.1's clock
tree figure, from the routed wires and the ECO, so release 1.3 can be expected near 163 mW before
the downsizing stage. That is an estimate. Only the sign-off run of the release 1.3 layout decides
the goal.

Routing trial
-------------

The first global route of release 1.3's first RTL was stopped after 34 minutes, in the router's
extra iterations to remove overflow, when the tone fields were taken out, so that the layout of the
reverted RTL could be built in its place. Release 1.1's first global route had ended in 10 minutes
with an overflow of 8 on this machine (run 41), with fewer jobs beside it.

The reverted RTL's build went on to the global route, whose first route took 17 minutes and ended
with these lines, against release 1.1's in run 41::

    route: global route: total overflow 15
    route: global route ss: setup WNS -0.177 ns, hold WNS 0.277 ns
    route: global route ff: setup WNS 4.732 ns, hold WNS -0.012 ns

    route: global route: total overflow 8
    route: global route ss: setup WNS -0.021 ns, hold WNS 0.242 ns
    route: global route ff: setup WNS 4.711 ns, hold WNS -0.019 ns

Its repair and the route after it ended with::

    route: repaired ss: setup WNS 0.567 ns, hold WNS -0.113 ns
    route: repaired ff: setup WNS 4.955 ns, hold WNS -0.310 ns
    route: repaired global route: total overflow 0
    route: 369 slew and 2 capacitance violations

against release 1.1's -0.756 ns of setup and +0.230 / +0.032 ns of hold at ss / ff, with 215 slew and
4 capacitance pins. Setup is better, and hold at both corners is short where release 1.1's was
met, which the ECO rounds must mend. Its paths were not read yet. The antenna repair and the stages
after it are kept in the build folder for the next session.

Not checked
-----------

No layout of release 1.3 is routed yet, and no sign-off check has run on one. The placement and
clock tree figures use placement parasitics and ideal or estimated clock slews, and count no
glitches. The SRAM ports' select duties in the two runs' port tables were read at the falling edge
of the port clock, where a gated port's select has already moved on, so those columns are wrong for
gated ports. The power run now reads the select at the rising edge (commit aa7333c), which has not
been run yet.
