Run 30: a clean build with the stream-end RTL, the routing stop and the gate-copy tree
======================================================================================

The run built commit 3dfc92d from an empty build folder with ``make signoff SIGNOFF_FLAGS=--record``:
the RTL change by which a stream ends at its cause, the routing stage's stop on overflow after its
repair (record 29) and the clock tree of record 27, a copy of every core clock gate at each cluster of
sinks under a four-level ``clkinv_16`` H-tree. It stopped in the first ECO round after 74 minutes::

    [INFO GRT-0015] Inserted 1527 diodes.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_branch_4_0111
    [ERROR GRT-0183] Net net5196: heap underflow during 3D maze routing.
    Error: eco.tcl, 499 GRT-0183

The antenna repair's global route had dropped the non-default rule from a congested H-tree net and
then failed, as the repair had on a clock net in record 23. Commit 11ed849 takes the rule off the
tree's 242 nets while an ECO round routes globally and puts it back for every detailed route. The
checkout moved to that commit, which changes ``flow/eco.tcl`` alone, and ``make signoff`` went on from
there: every stage up to the fill found its inputs unchanged and kept its database, and the rest ran
in 134 minutes. The run is therefore one build of commit 11ed849 whose first stages ran at 3dfc92d.

The command read::

    SIGNOFF OPEN lohja_demod (not signed off): 27 passed; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

and the project's checks ``signoff: failed: clock-report``, on the insertion delay of ``core_clk`` at
ss alone. Scan shift passed on all twelve chains and failed on the broken copy's chain 3, and the
Gray report, the floorplan check and the four-state simulation passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
     - run 30
   * - setup WNS ``func`` ss / tt / ff
     - +0.685 / +3.352 / +4.303 ns
     - +0.292 / +4.373 / +4.952 ns
   * - hold WNS ``func`` ss / ff
     - +0.180 / +0.048 ns
     - +0.283 / +0.051 ns
   * - setup WNS ``shift`` ss
     - +18.415 ns
     - +20.386 ns
   * - hold WNS ``shift`` ss / ff
     - +0.180 / +0.048 ns
     - +0.215 / +0.004 ns
   * - ``core_clk`` insertion / skew at ss, routed
     - 4.053 / 0.694 ns
     - 3.518 / 0.525 ns
   * - ``core_clk`` insertion / skew at tt and ff
     - 2.328 / 0.412, 1.555 / 0.256 ns
     - 2.042 / 0.327, 1.398 / 0.228 ns
   * - each ``rx_clkN`` at ss, worst
     - 1.933 / 0.039 ns
     - 1.924 / 0.030 ns
   * - Gray pointer buses, worst delay / spread
     - 2.543 / 0.479 ns
     - 2.522 / 0.371 ns
   * - antenna nets
     - 24
     - 36
   * - slew pins over 0.75 ns at ss / tt / ff
     - 95 / 16 / 1
     - 208 / 71 / 29
   * - capacitance pins
     - 1
     - 0
   * - global route overflow, first route / after the repair
     - 135 tiles / not measured
     - 13 / 0
   * - IR drop VDD / VSS
     - 0.541 / 0.528%
     - 0.529 / 0.517%
   * - power on the workload, tt
     - 196.6 mW
     - 189.5 mW (clock 29.9 mW)
   * - cell area, synthesized cells
     - 911,823 um2, 89,577
     - 910,889 um2, 90,111
   * - utilization at the floorplan / routed
     - 45.02 / 50.00%
     - 45.04 / 49.98%
   * - coverage lines / branches, mutants all / control
     - 99.28 / 99.27%, 90 / 95%
     - 99.43 / 99.40%, 90 / 90%
   * - bench, cycles a symbol / last byte
     - 1,079.96 / 2,684
     - 1,079.55 / 2,339

The outline is the frozen one (3,320.74 x 2,075.36 um core, die 6,950,893 um2, within the goal of
6,951,000). Synthesis gave 534 more cells than the frozen netlist: about 66 in the three units that
the RTL change touched and about 500 in the equalizer, whose gates ABC mapped differently.

Worst paths
-----------

From the sign-off run's reports (``timing/MODE/CORNER``), the worst path of each check:

- ``func`` setup at ss, +0.292 ns: ``u_viterbi/u_acs/branch[15]`` to ``u_viterbi/u_acs/metric[209]``,
  the add-compare-select recursion of the design review's row 9. Run 25's worst path (+0.685 ns) was in
  the equalizer.
- ``func`` hold at ss, +0.283 ns: ``u_equalizer/u_store_high/read_address_q[2]`` into the equalizer's
  high store. At ff, +0.051 ns: ``u_core_registers/u_config_request_sync/stage1`` to its second stage.
- ``shift`` setup at ss, +20.386 ns: the FFT's second delay line, macro read to ``read_data[11]``.
- ``shift`` hold at ss, +0.215 ns, and at ff, +0.004 ns: ``scan_in[0]`` to the first flop of its chain,
  ``u_fft/g_pair[1].g_flops.u_first/line_i[191]``. The shift ECO round adds delay cells after a port
  until its own timing reads 0.02 ns, and the sign-off run reads 0.004 ns at ff.

Causes
------

The gate copies took ``core_clk`` at ss from 4.053 to 3.518 ns of insertion and from 0.694 to 0.525 ns
of skew, so skew is met and insertion misses by 18 ps. The latest sink is
``u_deskew/g_lane[2].u_buffer/write_enable_q`` at the lanes' end of the block, farthest from the
centre of the H-tree. The budget of record 27 had no margin, as the third review pass found (design
review, row 21).

The antennas (36 nets) and slew pins (208 at ss) grew against run 25. The worst slew is 3.23 ns at
``gain4216/A``. The closing stage classifies both and mends them on this run's ECO database
(record 31): three antenna gates of the add-compare-select's decisions carried 18 diodes each on met4
and were still over, and the rest were gates without diodes, just over the ratio on met1 to met3.

Repeatability
-------------

Each stage after the clock tree was run a second time in another checkout at the same commit and the
same thread counts, from this run's own input database, and the outputs were compared byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - second run
   * - ``route_global``
     - differs in 9,817 bytes in three places of the database. A dump of every instance (master,
       place, orientation, status), every net with its pins, guides and wire length, and every
       instance pin's access points is identical between the two, so the difference lies in data
       that neither the dump nor the next stage reads; its cause was not found
   * - ``route_detail``
     - identical, byte for byte
   * - ``fill``
     - identical, byte for byte
   * - ``eco_func``
     - identical, byte for byte
   * - ``eco_shift``, ``final``
     - not run a second time in this session

Not checked
-----------

The closing stage, merged after this run started, was not part of it. The ECO rounds' clock rule
change has run once, in this build. Repeatability of the stages after the detailed route is not
known. The RTL fixes of the third review pass (design review, rows 16 to 20) came after this run, so
its netlist does not carry them.
