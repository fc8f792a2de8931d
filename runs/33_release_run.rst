Run 33: the release run
=======================

The run is the release run of version 1.0. It built commit dac4ec0 with ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout whose build folder held run 32's stages from synthesis
to the clock tree. Those stages found their inputs unchanged and kept their databases, since the
commits between 0a1cfc1 and dac4ec0 change nothing that they read (the routing, ECO and closing
scripts, the closing stage's round count, documents and the pending list), and a second clean build
had written the same files byte for byte (record 32). Everything from the global route
on ran at dac4ec0: global route 34 minutes, detailed route 21, fill, the functional ECO round 28,
the shift ECO round 65, the closing stage 41 minutes, and the sign-off run and the project's checks
37 minutes. ``make handoff`` ran on the same build beside the sign-off run.

The command read::

    SIGNOFF FAIL lohja_demod (not signed off): 26 passed; failed: rtl, antenna, drc; not applicable: frozen, rebuilt, levels, faults, record

and the project's checks ``signoff: failed: sign-off``: scan shift on all twelve chains, the clock
report, the Gray pointer report, the floorplan check and the four-state simulation passed.

Setup, hold, recovery and removal are met in both modes at every corner, and slew, capacitance,
IR drop, clocks, LVS, routing and the gate-level bench pass. ``core_clk`` meets its insertion and
skew limits at every corner. Three checks failed on items that the pending list did not hold:

- ``antenna``, one net: ``core_branch_4_0706`` on met3 at ``u_fft_gate/u_cell_c0706_1/CLK``, ratio
  618.35 against 400, a leaf net of the core clock's H-tree that the closing stage leaves alone.
- ``drc``, one marker: ``npc.2`` (n-implant spacing, 0.27 um) at (940.57, 1306.44), the rule that
  a ``conb_1`` tie cell breaks beside some cells. There the ``o21ai_0``
  ``u_fft/g_pair[0].g_memory.u_first/u_butterfly/_0578_`` abuts its tie cell ``_0578__119``. The
  pair abuts already in ``placed.odb`` and at the same place in every later database. The
  detailed placement places tie cells without padding, since the legalizer crashed in its padding
  check on this netlist, and leaves the rule to the DRC check, which run 30 passed by chance.
- ``rtl``, 4 of 8,798 registers whose next state differs from the RTL, all in the equalizer
  (``reliability_12[6]`` and ``reliability_difference_10[6]`` to ``[8]``), while ``equiv`` and the
  gate-level bench pass. The check's list of points names them as unmatched registers, beside 25
  registers of the RTL without a partner and equalizer registers found only in the final netlist
  (``target[1][6]``, ``[14]``, ``[22]`` and ``[30]``). That points to registers that synthesis
  merged or renamed, which was not shown. Run 30 passed this check with the RTL before the third
  review's fixes, which did not touch the equalizer.

Each is now a row of the pending list with its figure. The release goes on from this database and
says that it is not signed off.

The stages
----------

The routing stage's first global route left an overflow of 8, and the route of every net after the
repair none. With the clock tree's rule off for the antenna repair, the repair's reroute of 74 nets
ended without the heap underflow of record 32. The functional ECO round found six add-compare-select
paths short of setup on the extracted wires, the worst at ``u_viterbi/u_acs/metric[177]``::

    eco: routed func ss: setup WNS -1.554 ns, hold WNS 0.179 ns
    eco: edited func ss: setup WNS -0.547 ns, hold WNS 0.179 ns

and ``repair_timing`` upsized four cells on them to +0.026 ns before the round's detailed route. The
shift round mended hold from -1.113 ns at ss and -0.251 ns at ff. The closing stage then read::

    close: round 1 ss: setup WNS 0.119 ns, hold WNS 0.172 ns
    close: round 1: 24 antenna nets with 25 gates over a ratio, 130 slew pins, 1 capacitance pins at ss
    close: round 1: 35 repeaters, 3 drivers upsized, 7 antenna buffers, 52 diodes
    close: round 2 ss: setup WNS 0.083 ns, hold WNS 0.172 ns
    close: round 2: 1 antenna nets with 1 gates over a ratio, 14 slew pins, 0 capacitance pins at ss
    close: round 2: 3 repeaters, 5 drivers upsized, 0 antenna buffers, 3 diodes
    close: round 3: 1 antenna nets with 1 gates over a ratio, 0 slew pins, 0 capacitance pins at ss
    close: round 3: 0 repeaters, 0 drivers upsized, 0 antenna buffers, 0 diodes

The gate left over the ratio is the clock input of a clock gate copy, ``u_fft_gate/u_cell_c0706_1/CLK``
(``sdlclkp_4``), at 618 against 400 on met3, on a 224 um leaf net of the H-tree with two loads and no
diode. The stage leaves functional clock nets alone, since it would have to route them again, so
rounds 3 and 4 changed nothing. No test clock feed was over the slew limit in this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 30
     - run 33
   * - setup WNS ``func`` ss / ff
     - +0.292 / +4.952 ns
     - +0.083 / +4.929 ns
   * - hold WNS ``func`` ss / ff
     - +0.283 / +0.051 ns
     - +0.172 / +0.021 ns
   * - setup WNS ``shift`` ss
     - +20.386 ns
     - +20.258 ns
   * - hold WNS ``shift`` ss / ff
     - +0.215 / +0.004 ns
     - +0.060 / +0.021 ns
   * - ``core_clk`` insertion / skew at ss, routed
     - 3.518 / 0.525 ns
     - 3.438 / 0.547 ns
   * - ``core_clk`` insertion / skew at tt and ff
     - 2.042 / 0.327, 1.398 / 0.228 ns
     - 1.984 / 0.319, 1.361 / 0.223 ns
   * - each ``rx_clkN`` at ss, worst
     - 1.924 / 0.030 ns
     - 1.937 / 0.036 ns
   * - Gray pointer buses, worst delay / spread
     - 2.522 / 0.371 ns
     - 2.564 / 0.420 ns
   * - antenna nets
     - 36
     - 1
   * - slew pins over 0.75 ns at ss, capacitance pins
     - 208, 0
     - 0, 0
   * - DRC markers
     - 0
     - 1 (npc.2)
   * - registers whose next state differs from the RTL (sign-off ``rtl``)
     - 0
     - 4
   * - global route overflow, first route / after the repair
     - 13 / 0
     - 8 / 0
   * - IR drop, worst rail
     - 0.53%
     - 0.535%
   * - power on the workload, tt
     - 189.5 mW (clock 29.9 mW)
     - 191.8 mW (clock 29.8 mW, SRAMs 85.4 mW)
   * - cell area, synthesized cells
     - 910,889 um2, 90,111
     - 914,731 um2, 90,211
   * - coverage lines / branches, mutants all / control
     - 99.43 / 99.40%, 90 / 90%
     - 99.44 / 99.40%, 93 / 90%
   * - bench, cycles a symbol / last byte
     - 1,079.55 / 2,339
     - 1,079.55 / 2,339

Worst paths
-----------

From the sign-off run's reports (``timing/MODE/CORNER``), the worst path of each check:

- ``func`` setup at ss, +0.083 ns: ``u_viterbi/u_acs/decision_valid`` to ``u_viterbi/u_acs/metric[178]``,
  the add-compare-select of the design review's row 9, which the functional ECO round mended from
  -1.554 ns on the routed wires.
- ``func`` hold at ss, +0.172 ns: ``u_equalizer/u_store_high/write_data_q[27]`` to the high store's
  ``din0[27]``. At ff, +0.021 ns: ``u_equalizer/u_store_high/read_address_q[3]`` to its ``addr1[3]``.
- ``shift`` setup at ss, +20.258 ns: the FFT's second delay line, macro read to ``read_data[9]``.
- ``shift`` hold at ss, +0.060 ns: ``ring_in_data[8]`` to ``u_ring_node/ring_out_data[8]``. At ff,
  +0.021 ns, the same SRAM address path as in ``func``.

Clock tree
----------

The gate-copy tree of record 27 met both limits of ``core_clk`` at ss for the first time: 3.438 ns
of insertion and 0.547 ns of skew, against 3.518 and 0.525 ns in run 30. The structure is the same,
and the placement moved with the RTL fixes. The latest sinks are lane 2's front-end flops at the
west end of the H-tree. Their path at ss, with the late derate, spends 0.97 ns in the port, mux and
trunk, 1.81 ns in the four H-tree levels and 0.66 ns in the gate copy and its leaf buffer. The first
two H-tree levels take 0.49 and 0.58 ns with their wire, each ``clkinv_16`` driving 0.35 to 0.38 pF,
so the margin of 62 ps is small and lies there (clock guide, Measured tree).

Hand-off
--------

``make handoff`` first ran on the same build while the sign-off command ran. Its IR step failed
there, because the sign-off run's IR results did not exist yet. It then ran again after the sign-off
run, on the same build, and wrote every view and report in 10 minutes. The files of the two passes
are the same except the three SPEF files, whose header carries the time of writing. The release
notes in ``doc/release_notes.rst`` were written by ``scripts/release_notes.py``, the command of
``make release-notes``, from the run and the second hand-off, with ``--pending`` naming the pending
list of the commits that follow the release, which holds the three new rows. The Gray pointer
report, the 40-symbol run and the clock report of the hand-off are kept as ``33_gray_report.txt``,
``33_handoff_run.txt`` and ``33_clock_report.txt``.

Not checked
-----------

The stages from synthesis to the clock tree ran in run 32's build, at commit 0a1cfc1, and not again
here. The shift ECO round and the final stage were not repeated to test their repeatability, and
the closing stage only ran once on this database. The equalizer's four registers of the ``rtl``
check were not traced to a synthesis or flow step. The utilization as routed is 50.04% of the
core less the keep-out (floorplan check).
