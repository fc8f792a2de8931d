Run 35: the release run of version 1.1
======================================

The run is the release run of version 1.1. It built commit bfe2083 with ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout whose build folder held a copy of run 34's. Every stage
found its inputs unchanged and kept its database: synthesis to the clock tree from run 32's clean
build, the global route to the shift ECO round from run 33, and the closing stage, the final
database and the GDS from run 34. The commits after 97061e4 change the pending list, documents and
the release-notes template, which no stage reads. The sign-off run took 31 minutes and the project's
checks 4, and ``make handoff`` ran on the same build after them.

The command read::

    SIGNOFF PASS lohja_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's checks ``signoff: the command and every own check passed``: scan shift on all
twelve chains, the clock report, the Gray pointer report, the floorplan check and the four-state
simulation.

The three checks that failed in run 33 passed::

    PASS  antenna      1 of 1 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 8 of 26728 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
            note: density was not checked

The RTL comparison proved 8,790 of 8,798 registers, and the eight fed by the equalizer's retimed delay
line showed no difference in 64 random runs of 20,000 cycles (record 34). The pending list holds one
row of the project's own, the last byte of a frame at 2,339 cycles against 2,160.

Figures
-------

The database differs from run 33's by the closing stage's diode on the clock gate copy's input and
the moved tie cell, so every timing and clock figure is run 33's to the third decimal.

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - run 35
   * - verdict
     - SIGNOFF FAIL, 26 passed, failed rtl, antenna, drc
     - SIGNOFF PASS, 29 passed
   * - setup WNS ``func`` ss / ff
     - +0.083 / +4.929 ns
     - +0.083 / +4.929 ns
   * - hold WNS ``func`` ss / ff
     - +0.172 / +0.021 ns
     - +0.173 / +0.021 ns
   * - setup WNS ``shift`` ss
     - +20.258 ns
     - +20.258 ns
   * - hold WNS ``shift`` ss / ff
     - +0.060 / +0.021 ns
     - +0.060 / +0.021 ns
   * - ``core_clk`` insertion / skew at ss, tt, ff
     - 3.438 / 0.547, 1.984 / 0.319, 1.361 / 0.223 ns
     - 3.438 / 0.547, 1.984 / 0.319, 1.361 / 0.223 ns
   * - each ``rx_clkN`` at ss, worst
     - 1.937 / 0.036 ns
     - 1.937 / 0.036 ns
   * - Gray pointer buses, worst delay / spread
     - 2.564 / 0.420 ns
     - 2.564 / 0.420 ns
   * - antenna nets, DRC markers
     - 1, 1
     - 0, 0
   * - registers that the RTL comparison finds different
     - 4
     - 0
   * - slew and capacitance pins, clock-pin slew at tt
     - 0, 121 ps
     - 0, 121 ps
   * - IR drop, worst rail; power on the workload, tt
     - 0.535%; 191.8 mW
     - 0.535%; 191.8 mW
   * - cell area, utilization as routed
     - 914,731 um2, 50.04%
     - 914,761 um2, 50.04%
   * - coverage lines / branches, mutants all / control
     - 99.44 / 99.40%, 93 / 90%
     - 99.44 / 99.40%, 93 / 90%
   * - bench, cycles a symbol / last byte
     - 1,079.55 / 2,339
     - 1,079.55 / 2,339

Worst paths
-----------

From the sign-off run's reports (``timing/MODE/CORNER``), the worst path of each check:

- ``func`` setup at ss, +0.083 ns: ``u_viterbi/u_acs/decision_valid`` to ``u_viterbi/u_acs/metric[178]``,
  the add-compare-select.
- ``func`` hold at ss, +0.173 ns: ``u_equalizer/u_store_high/write_data_q[27]`` to the high store's
  macro. At ff, +0.021 ns: ``u_equalizer/u_store_high/read_address_q[3]`` to the same macro.
- ``shift`` setup at ss, +20.258 ns: the FFT's second delay line, macro read to ``read_data[9]``.
- ``shift`` hold at ss, +0.060 ns: ``ring_in_data[8]`` to ``u_ring_node/ring_out_data[8]``. At ff,
  +0.021 ns, the same SRAM address path as in ``func``.

The add-compare-select keeps a thin setup margin, and the hold margin at ff on the SRAM address is
21 ps. ``core_clk`` insertion has 62 ps to spare, limited by the H-tree's first two levels (record
33).

Not checked
-----------

A whole build of bfe2083 from an empty build folder was not run in this session, since one takes
about four hours. The stages that were kept rest on their content stamps and on the repeatability
runs of records 32 and 36. The DRC check did not judge density.
