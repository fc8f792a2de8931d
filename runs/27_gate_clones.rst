Run 27: clock gates cloned to the leaf
======================================

Run 25 read ``core_clk`` insertion of 4.053 ns at ss and skew of 0.694 ns on the routed tree,
against 3.5 and 0.6 ns. Record 22 had traced most of it to the leaf trees that the tree builder made
below each region's gate: four levels of ``clkbuf_16`` (1.71 ns) below the largest gates, and 181
balancing buffers on the smaller ones.

Change
------

Every core gate is now cloned down to the leaf. Its sinks, SRAM clock pins included, are grouped by
fence and halved until each cluster's estimated load fits one ``clkbuf_16`` (0.09 pF). Each cluster
gets its own copy of the gate and a ``clkbuf_16`` at its centroid, so every sink lies one gate and
one buffer below the H-tree, and the tree builder no longer touches ``core_clk``. The H-tree has four
levels of ``clkinv_16`` over a grid of 16 by 16 cells, so that a path from the pin to a gate passes
six inverters. The copies keep their gate's enable, with a tie cell of their own where the enable is
a constant, and take their test enable from the scan enable net of a flop in their cluster. The
stage now runs the design repair before setup and hold, since the enables became data nets with
hundreds of loads. The budget per segment is derived in Lohja-DEMOD clock tree and scan (section
Budget and stage delays) and comes to 3.35 ns at ss before the 5% derate.

Trial
-----

Each variant ran the clock tree stage alone, at four threads, on one placed database of the current
scripts (the floorplan of record 26), and the committed tree ran first on the same database. The
latest sink is the latest arrival that the stage's balancing step reads at ss on the platform's wire
estimate, with the SDC's 5% late derate. Insertion and skew come from ``scripts/clock_report.py`` on
the stage's output, which scales the estimate for each corner. Setup and hold are the stage's own
figures after its repair.

.. list-table::
   :header-rows: 1

   * - variant
     - gates
     - balancing buffers
     - latest sink, ss
     - insertion / skew, ss
     - insertion / skew, tt
     - insertion / skew, ff
     - setup / hold WNS
   * - committed tree (regions, run 22)
     - 44
     - 247
     - 4.348 ns
     - 4.546 / 0.463 ns
     - 2.546 / 0.263 ns
     - 1.702 / 0.182 ns
     - +0.74 / +0.05 ns
   * - gate copies, three levels with a ``clkbuf_16`` last, clusters of 0.07 pF inside each of 8 by 8 cells
     - 893
     - 840
     - 4.081 ns
     - not measured
     - not measured
     - not measured
     - not reached
   * - gate copies, four ``clkinv_16`` levels, clusters of 0.09 pF over each gate's sinks
     - 626
     - 87
     - 3.780 ns
     - 3.993 / 0.398 ns
     - 2.232 / 0.208 ns
     - 1.500 / 0.132 ns
     - +0.93 / +0.05 ns
   * - as above, far sinks' buffer beside the leaf's buffer (committed)
     - 626
     - 20
     - 3.700 ns
     - 3.886 / 0.414 ns
     - 2.198 / 0.248 ns
     - 1.492 / 0.176 ns
     - +0.93 / +0.05 ns
   * - as above, clusters cut in proportion to the buffers that their load needs
     - 607
     - 20
     - 3.713 ns
     - not measured
     - not measured
     - not measured
     - not measured
   * - as above, at most six gates on a last-level inverter
     - 626
     - 30
     - 3.722 ns
     - not measured
     - not measured
     - not measured
     - not measured
   * - committed variant with a balancing window of 0.2 ns
     - 626
     - 412
     - 3.746 ns
     - 3.940 / 0.259 ns
     - 2.220 / 0.154 ns
     - 1.504 / 0.111 ns
     - +0.91 / +0.05 ns

The first variant stopped in the design repair, whose gain buffering (``-buffer_gain``) failed an
assertion in OpenSTA. Without that option the repair ran. Its last-level buffers drove up to 46
gates, which left 840 balancing buffers. In the third variant the far sinks of a split leaf got their
buffer at their own centre, which put 0.065 pF of wire on the gate and made it the latest sink
(0.54 ns in the gate). Cutting the clusters in proportion and splitting the crowded last-level
inverters gained nothing. The narrower balancing window took 0.16 ns off the skew but added 392
buffers and 0.05 ns of insertion, which is the figure over its limit, so the window stays at 0.35 ns.

The committed variant's stage log::

    cts: core_clk: 626 gate copies with a leaf buffer each, 33 enable ties
    cts: core_clk trunk from 444 17 to the centre, 2 stages
    cts: core_clk H-tree: 235 drivers on 4 levels
    cts: 3 leaf nets split for slew at their far sinks
    cts: balance round 0: latest 3.700 ns, 20 gate copies delayed
    [INFO RSZ-0034] Found 35 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0038] Inserted 42 buffers in 13 nets.
    [INFO RSZ-0032] Inserted 16 hold buffers.
    worst slack max 0.93
    worst slack min 0.05
    cts: shift: rx_clk0 sinks at 5.170 ns against the core's 5.324 ns after 4 delay cells

Its latest sink at ss, from ``report_checks -format full_clock_expanded`` on the stage's placement
estimate (delay and time columns)::

    core_clk (in)                                  0.047   0.047
    u_core_clock_mux/u_cell/X (mux2_8)             0.371   0.418
    core_trunk0_buffer/Y (clkinv_16)               0.311   0.729
    core_trunk1_buffer/Y (clkinv_16)               0.469   1.198
    core_branch_1_0101_buffer/Y (clkinv_16)        0.581   1.779
    core_branch_2_0203_buffer/Y (clkinv_16)        0.539   2.318
    core_branch_3_0507_buffer/Y (clkinv_16)        0.387   2.705
    core_branch_4_1014_buffer/Y (clkinv_16)        0.287   2.991
    u_equalizer_gate/u_cell_c1014_5/GCLK (sdlclkp_4)   0.379   3.370
    equalizer_clk_c1014_5_leaf_buffer/X (clkbuf_16)    0.328   3.698
    u_equalizer/u_corrections/staging[13]$_DFFE_PP_/CLK    0.002   3.700

The gate and its leaf now take 0.71 ns against 2.09 ns in record 22, and the part up to the gate's
input 2.99 ns against 2.18 ns. The last-level inverter here drives eleven gates (0.169 pF), which
costs about 0.08 ns over the budget's 0.10 pF, and the trunk's second stage and the H-tree's first
level run at 0.41 and 0.46 ns of slew. The insertion therefore stays 0.39 ns over the limit on the clock report's estimate, which
carries 11% more wire load at ss than the stage's.

Other figures of the stage's output, against the committed tree on the same database:

.. list-table::
   :header-rows: 1

   * - figure
     - committed tree
     - gate copies
   * - register clock pins over 0.15 ns at tt (clock report)
     - 32 (worst 0.190 ns)
     - 0 (worst 0.118 ns)
   * - enable setup / hold slack at the gates, ss
     - +5.93 / +4.49 ns
     - +5.42 / +2.76 ns
   * - enable hold slack at the gates, ff
     - +1.69 ns
     - +1.04 ns
   * - enable nets after repair (most pins on one)
     - 9 (23)
     - 75 (30)
   * - pins over the design's 0.75 ns slew limit, ss
     - 314
     - 197
   * - clock power, tt (total)
     - 7.79 mW (115 mW)
     - 9.74 mW (117 mW)
   * - design area with the SRAMs
     - 3,329,352 um2
     - 3,323,934 um2
   * - hold buffers in shift
     - 411
     - 253
   * - stage run time
     - 310 s
     - 296 s

The power is ``report_power`` at tt on the placement estimate with inputs toggling in one cycle of
ten, as in the flow's power report. The clock's switching power rises by half, from the H-tree's
235 inverters and their wire. The fall in slew pins comes from the design repair that the stage now
runs, not from the tree. Two runs of the stage on the same database wrote identical databases.

Global route
------------

The committed variant went on through ``make route_global`` in its own build, at four threads. The
build held the stages up to detailed placement of the placed database above, kept by their stamps,
and ran the clock tree stage again, which wrote a database identical to the trial's, as did a
third run with the committed script. The two stages
took 30.5 minutes. The committed tree's figures come from the same target on the same placed
database::

    route: global route: 0 tiles over capacity
    route: global route ss: setup WNS -0.665 ns, hold WNS 0.187 ns
    route: global route ff: setup WNS 4.664 ns, hold WNS -0.019 ns
    route: repaired ss: setup WNS 0.185 ns, hold WNS 0.354 ns
    route: repaired ff: setup WNS 4.917 ns, hold WNS 0.052 ns
    route: 20 slew and 0 capacitance violations

For the clock figures, each repaired database was routed globally once more with the stage's
settings, and the global route's parasitics were written for each corner, scaled as the clock
report scales the placement estimate (1.11 at ss, 0.89 at ff), and read by
``scripts/clock_report.py --spef-dir``.

.. list-table::
   :header-rows: 1

   * - figure
     - committed tree
     - gate copies
   * - tiles over capacity
     - 0
     - 0
   * - wire length
     - 6,658,707 um
     - 6,704,136 um
   * - setup / hold WNS at ss before repair
     - -0.368 / +0.309 ns
     - -0.665 / +0.187 ns
   * - setup / hold WNS at ss after repair
     - +0.312 / +0.314 ns
     - +0.185 / +0.354 ns
   * - hold WNS at ff after repair
     - +0.047 ns
     - +0.052 ns
   * - slew violations after repair
     - 99
     - 20
   * - ``core_clk`` insertion / skew, ss
     - 4.642 / 0.711 ns
     - 3.815 / 0.512 ns
   * - ``core_clk`` insertion / skew, tt
     - 2.591 / 0.403 ns
     - 2.133 / 0.293 ns
   * - ``core_clk`` insertion / skew, ff
     - 1.717 / 0.263 ns
     - 1.440 / 0.206 ns
   * - register clock pins over 0.15 ns at tt
     - 87 (worst 0.314 ns)
     - 0 (worst 0.121 ns)

On the global route the skew meets its limit and the insertion is 0.32 ns over it. The worst setup
path after the repair is the equalizer path of run 24 (``control[103]`` to ``change_ii_10[15]``),
which now has its launch 0.33 ns later than its capture, since the two flops hang on gate copies
from different quarters of the H-tree. The repair left it at +0.182 ns against its 0.3 ns margin,
where the committed tree's worst path reached +0.304 ns.

What was not checked
--------------------

No detailed route, extraction or sign-off ran on the new tree, so the insertion against the
specification's 3.5 ns is open. Run 25's extracted insertion of the committed tree at ss
(4.053 ns, on the floorplan before record 26) lay 0.59 ns under this global-route estimate of the
same tree, and whether the new tree keeps that difference was not measured. The estimates do not see the non-default rule, and the global router
dropped it on one H-tree net (``GRT-0273`` on ``core_branch_3_0202``). Equivalence with 626 gate
cells in place of eleven, the ECO rounds' leaf split on the new leaves and the enables' timing on
routed wires were not checked. Scan shift passed through all twelve chains on the stage's netlist
(``13 passed, 0 failed``, the broken copy failing on chain 3 alone). The SRAMs' clock pins rest on
their typical timing view, as before.
