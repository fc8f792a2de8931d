Run 18: the first whole sign-off run
====================================

``signoff run signoff/lohja_demod.toml --record`` on the routed and filled layout of run 17, in both
modes and at ss, tt and ff. The RTL and netlist are those of commit b70caca, the layout was made by the
flow scripts of commit 0533a44 up to the ``fill`` stage, and the final database, DEF and GDS were
written from ``filled.odb`` by ``flow/final.tcl`` and the ``gds`` rule's KLayout command. The ECO
rounds had not finished when the run started (see below), so none of their changes is in this layout.

Verdict
-------

::

    SIGNOFF FAIL lohja_demod (not signed off): 24 passed; failed: antenna, drc, slack, clocks, electrical

Passed: lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings,
placement, macros, grid, routing (0 router violations), power, ir, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. ``record`` wrote ``runs/signoff.csv``. The run took 29 minutes on
six jobs. Its misses were entered in ``signoff/pending`` after it, so it reads FAIL; with those rows
``signoff run signoff/lohja_demod.toml --only antenna`` on the same layout reads OPEN.

Timing
------

Setup and hold of every mode at ss and ff, and at tt, from the extracted layout with 5% OCV. TNS is
the sum of the missing endpoints' slack that the run gives.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS
     - hold WNS / TNS
     - removal WNS
   * - func, ss
     - -0.400 / -0.400 ns (1 endpoint)
     - -0.037 / -0.057 ns (2)
     - +0.428 ns
   * - func, tt
     - +3.965 ns
     - -0.116 / -0.807 ns (19)
     - +0.203 ns
   * - func, ff
     - +4.689 ns
     - -0.095 / -0.743 ns (24)
     - met
   * - shift, ss
     - +19.758 ns
     - -0.284 / -6.929 ns (48)
     - -1.360 / -22.75 ns (70)
   * - shift, tt
     - +21.332 ns
     - -0.144 / -3.307 ns (61)
     - -0.637 / -7.796 ns (44)
   * - shift, ff
     - +21.954 ns
     - -0.112 / -2.121 ns (56)
     - -0.386 / -4.042 ns (37)

The one setup miss is in the add-compare-select (``u_viterbi/u_acs/branch[15]`` to ``metric[530]``),
whose launch and capture clocks differ by the routed tree's skew. The func hold misses are scan inputs
(``SCD``) of the deinterleaver's store registers, whose hold check holds with ``scan_en`` low too. In
shift the misses start at ports: ``ring_rst_n`` to the ring's reset synchronizer and ``ring_in_data``
to the ring node. Their input delay counts from the mean arrival of ``test_clk`` at the registers,
and the ring domain's registers see it later than the mean.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells / cell area (no fill, decap or tap)
     - 97,936 / 883,675 um2
   * - utilization (cells, taps and macros over the core)
     - 48.34%
   * - power on the workload, tt
     - 199.6 mW (clock 41.2, macros 85.4)
   * - static IR drop
     - 0.54% (9.76 mV)
   * - wire length / vias
     - 5,114,243 um / 696,936
   * - clock latency at ss, ``core_clk`` mean / ``test_clk`` mean
     - 4.30 / 6.09 ns
   * - port skew
     - 0.965 ns (passes)

Misses
------

- ``antenna``: 868 nets break the ratio, worst 768.55 against 400 on met3. No antenna repair ran on
  this layout (run 17).
- ``drc``: one npc.2 marker at (1032.57, 1299.32), the ``conb_1`` case that padding would have
  avoided. The legalizer crashes with the padding on (run 08).
- ``electrical``: 3,742 pins over the 0.75 ns slew limit at ss, worst 3.56 ns at
  ``u_viterbi/u_survivor_low/u_macro/csb1``, and 36 over their capacitance limit. The slew of the
  global-route wires was never repaired (run 17).
- ``clocks``: 47 register clock pins over 150 ps at tt, worst 390 ps at
  ``u_deinterleaver/u_memory/read_data[0]``.
- ``slack``: the table above.

The project's own checks
------------------------

On the same database, with the run's extracted parasitics:

- ``scripts/gray_report.py``: every bus within 6.0 ns and 1.0 ns; the longest is 2.55 ns
  (``write1`` at ss), the widest spread 0.484 ns (``read0`` at ss).
- ``scripts/clock_report.py``: ``core_clk`` insertion at ss 5.52 ns against 3.5, and skew 1.29 ns at
  ss and 0.71 ns at tt against 0.6 (0.43 ns at ff). Each ``rx_clkN`` is within its limits (1.93 ns and
  0.035 ns at most). 47 register clock pins are over 0.15 ns at tt, as in the sign-off run.
- ``tests/scan/run.sh``: all twelve chains shift on the final netlist, and the broken copy fails on
  chain 3 as it must (13 passed, 0 failed).

ECO rounds
----------

The func round on ``filled.odb`` added 178 buffers for slew, 31 for hold and one resize, legalized,
routed 1,500 nets again and ended its detailed route with 44 violations after 64 iterations, against
none before. It then placed 3,079 diodes for 871 nets, and the detailed route after them stopped::

    [ERROR DRT-0352] Input route guides are congested.

The antenna repair's own global route had not been told to accept the overflow of the SRAM pin rows.
The round now passes ``-allow_congestion`` to ``repair_antennas``. It had not been run again to the
end when this record was written, so no ECO change is in this sign-off run, and the flow's ``make
gds`` does not yet pass the ECO stages.

Not checked
-----------

``make signoff`` has not been run from a clean checkout in one piece; the stages were run one after
the other in the same build folder, with the script changes of runs 16 and 17 between them.
