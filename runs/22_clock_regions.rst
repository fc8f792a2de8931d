Run 22: clock gates by region and an inverter H-tree
====================================================

Run 21 read ``core_clk`` insertion of 5.09 ns at ss and skew of 0.90 ns on the routed tree, against
3.5 and 0.6 ns. Its latest sink's clock path at ss on run 21's sign-off parasitics, from ``report_checks -format
full_clock_expanded`` (delay and time columns)::

    core_clk_port_buffer/X (clkbuf_8)                  0.199   0.228
    u_core_clock_mux/u_cell/X (mux2_4)                 0.442   0.670
    core_trunk0_buffer/Y (clkinv_16)                   0.257   0.927
    core_trunk1_buffer/Y (clkinv_16)                   0.275   1.202
    core_branch_se_buffer/X (clkbuf_16)                0.528   1.730
    u_viterbi_gate/u_cell/GCLK (sdlclkp_4)             0.459   2.189
    u_viterbi_gate/clock_balance5518/X (clkbuf_8)      0.230   2.419
    clkbuf_0_viterbi_clk/X (clkbuf_16)                 0.561   2.980
    clkbuf_2_2_0_viterbi_clk/X (clkbuf_16)             0.718   3.698
    clkbuf_4_8__f_viterbi_clk/X (clkbuf_16)            0.549   4.247
    clkbuf_leaf_126_viterbi_clk/X (clkbuf_16)          0.381   4.628

Half of the path is the leaf tree below a gate that serves a whole quadrant, about 1,950 sinks over
1.6 by 1.0 mm, which the tree builder spans with four levels. The trees of smaller gates were then
delayed to match it, with up to six balancing buffers in a row (382 in all).

Change
------

Each core gate is now split over sixteen regions, four columns by four rows of the sinks' box,
rather than over the four quadrants, so that no leaf tree spans more than about 830 by 490 um. The
centre drives one inverter at each quadrant's tap, and that drives one inverter for each of its
regions, beside it. Every gate copy sits at its region's centre. A macro clock pin joins the region
of its gate's nearest flop, so that no gate copy drives macro pins alone. The H-tree's two levels are
``clkinv_16``, which at ss costs about 0.13 ns plus 0.66 ns per pF against 0.2 ns plus 1 ns per pF
for a ``clkbuf_16``. ``core_clk`` lost its port buffer, since its mux sits at the pin and is its only
load, and the mux became a ``mux2_8``.

Trial
-----

Each variant ran the clock tree stage alone on run 21's placed database and was measured with
``scripts/clock_report.py`` on placement estimates. The latest sink is the latest arrival that the
stage's own balancing step reads at ss on the platform's wire estimate, with the SDC's 5% late derate.
The clock report scales the placement estimate for each corner, which adds about 0.2 ns at ss.

.. list-table::
   :header-rows: 1

   * - variant
     - gates
     - balancing buffers
     - latest sink, ss
     - insertion / skew, ss
     - insertion / skew, tt
     - setup WNS after the stage's repair
   * - run 21, quadrants
     - 21
     - 382
     - 5.101 ns
     - 5.343 / 0.506 ns
     - 2.926 / 0.288 ns
     - +1.17 ns
   * - regions, ``clkbuf_16`` H-tree, no port buffer, ``mux2_8``
     - 44
     - 170
     - 4.494 ns
     - 4.724 / 0.496 ns
     - 2.604 / 0.272 ns
     - +0.93 ns
   * - regions, ``clkinv_16`` H-tree (committed)
     - 44
     - 181
     - 4.273 ns
     - 4.476 / 0.475 ns
     - 2.509 / 0.273 ns
     - +0.96 ns
   * - as above, sink clusters of 30 within 100 um
     - 44
     - 149
     - 4.314 ns
     - not measured
     - not measured
     - +1.29 ns

The committed variant's latest sink at ss, from the same report on placement estimates::

    core_clk (in)                                      0.047   0.047
    u_core_clock_mux/u_cell/X (mux2_8)                 0.371   0.418
    core_trunk0_buffer/Y (clkinv_16)                   0.310   0.729
    core_trunk1_buffer/Y (clkinv_16)                   0.468   1.197
    core_branch_ne_buffer/Y (clkinv_16)                0.578   1.775
    core_branch_r23_buffer/Y (clkinv_16)               0.403   2.179
    u_equalizer_gate/u_cell/GCLK (sdlclkp_4)           0.382   2.560
    clkbuf_0_equalizer_clk/X (clkbuf_16)               0.485   3.046
    clkbuf_3_7_0_equalizer_clk/X (clkbuf_16)           0.412   3.457
    clkbuf_4_15__f_equalizer_clk/X (clkbuf_16)         0.438   3.895
    clkbuf_leaf_63_equalizer_clk/X (clkbuf_16)         0.375   4.270

The upstream part, from the pin to the gate's output, now takes 2.56 ns against 2.19 ns, since the
H-tree has a level more, and the equalizer's main region still gets four leaf levels (1.71 ns), one of them a ``clkbuf_16`` with a fanout of two, so
insertion stays about 1 ns over the limit even on placement estimates. Larger sink clusters did not
remove that level. Sixteen register clock pins are over 0.15 ns at tt on placement estimates in both
region variants (worst 0.179 ns, against 15 pins and 0.194 ns for run 21's tree); run 21's routed
tree passed that check after its ECO round had given far sinks their own leaf buffers.

What was not checked
--------------------

These figures are placement estimates from the clock tree stage. The committed variant is taken to
routing and sign-off in run 24. The rule that every sink lies below exactly one gate at equal depth
holds by construction, as before, and was not measured separately.
