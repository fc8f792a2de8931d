Lohja-DEMOD clock tree and scan
===============================

``lohja_demod`` has five clock domains, each entering through a test clock mux and reaching its
flops through clock gates: ``core_clk`` with eleven gates and about 8,200 flops and ten SRAMs spread
over the whole core, the three ``rx_clkN`` lanes with one gate and 204 flops each inside their
fences on the west edge, and ``ring_clk`` with one gate and 100 flops. In shift every mux selects
``test_clk``. Every flop is a scan flop, and the flops form twelve chains stitched by placement.

Running the stages
------------------

The stages run inside the flow of the ``Makefile`` (Lohja-DEMOD physical design, section Running the
flow), each from the database of the stage before, with its databases in ``INPUT_DB`` and
``OUTPUT_DB``. Reports go beside ``OUTPUT_DB``.

.. list-table::
   :header-rows: 1

   * - script
     - runs after
     - writes beside the database
   * - ``flow/scan_replace.tcl``
     - the power grid
     - ``scan_replace.rpt``
   * - ``flow/scan_stitch.tcl``
     - global placement
     - ``scan_stitch.rpt``, ``chains.txt``
   * - ``flow/cts.tcl``
     - detailed placement
     - ``cts.rpt``
   * - ``tests/scan/run.sh DATABASE CHAINS``
     - stitching or the tree
     - ``build/scan_cts/scan_shift/``
   * - ``scripts/clock_report.py --db DATABASE``
     - the tree
     - ``build/scan_cts/clock_report/clock_report.txt``

``make scan-shift`` and ``make clock-report`` run the last two on the flow's ``cts.odb``. You can
also run a stage on its own, for example::

    INPUT_DB=build/scan_cts/3_place.odb OUTPUT_DB=build/scan_cts/4_cts.odb \
        openroad -threads 4 -exit flow/cts.tcl

Scan
----

Replacement
~~~~~~~~~~~

``flow/scan_replace.tcl`` replaces every flop of the netlist by its scan twin of the same drive
(``dfxtp`` by ``sdfxtp``, ``dfrtp`` by ``sdfrtp``, ``dfstp`` by ``sdfstp``, ``edfxtp`` by
``sedfxtp`` and so on). It stops if a sequential cell has no twin. ``SCE`` goes to ``scan_en``.
``SCD`` is tied back to the flop's own ``Q`` until stitching, because a single tie cell would form
one net of 8,900 pins that global placement pulls together and repair buffers. Each flop keeps its
name, placement, fence and ``dont_touch``. The script then counts the flops of each domain by
following each clock pin back through its gate and mux to the port, and fails if a flop reaches no
clock port.

On the first unit netlist it replaced 8,900 flops:

.. list-table::
   :header-rows: 1

   * - flop
     - scan twin
     - count
   * - ``dfxtp_1``
     - ``sdfxtp_1``
     - 4,889
   * - ``edfxtp_1``
     - ``sedfxtp_1``
     - 2,253
   * - ``dfrtp_1``
     - ``sdfrtp_1``
     - 1,649
   * - ``dfstp_1``
     - ``sdfstp_1``
     - 109

Stitching
~~~~~~~~~

``flow/scan_stitch.tcl`` splits each domain into its chains and orders each chain by location.
The flops of a domain are sorted from west to east and cut into strips of equal flop count, one
strip per chain. Each chain runs up the west half of its strip and down the east half, as a
serpentine over bands whose height balances the hops along a band against the hops between bands.
Both ends of every chain therefore lie on the south side, where the scan ports are.

Every synchronizer's first stage (``stage1`` of ``sync_2ff`` and ``reset_sync``) stays directly
ahead of the stage that it feeds, so that its ``Q`` reaches the next flop alone and no chain can end
on it. The script checks the end of every chain again before it writes the database.

The first ``Q`` of a chain comes from ``scan_in[i]``. The last ``Q`` replaces the tie behind
``scan_out[i]``, and any buffer that the flow put between the port and the tie is kept. Tie cells
that drive nothing afterwards are removed.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops per chain
   * - 0 to 7
     - ``core_clk``
     - 1,024 or 1,023
   * - 8, 9, 10
     - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - 204
   * - 11
     - ``ring_clk``
     - 100

Chains stay inside one domain, so no lockup latch is needed. ``chains.txt`` lists the chains in the
form that the shift simulation reads: a line ``chain INDEX DOMAIN LENGTH``, then one instance name a
line, from ``scan_in`` to ``scan_out``.

Shift simulation
~~~~~~~~~~~~~~~~

``tests/scan/run.sh`` shifts a pattern through every chain of a database's netlist. It writes the
netlist without physical cells, makes cell models from the typical Liberty with Yosys, adds its own
model of ``sky130_fd_sc_hd__sdlclkp_4`` (which ``read_liberty`` leaves out) and stand-ins for the
SRAMs, and builds the testbench ``tests/scan/scan_shift_tb.sv`` with Verilator. The testbench holds
``test_mode`` and ``scan_en`` at 1 and the resets released, and runs ``test_clk`` at 50 ns. It drives
random bits into all twelve ``scan_in`` bits for the longest chain plus 256 cycles and checks that
each ``scan_out[i]`` repeats its input exactly the chain's length later.

The script then copies the netlist with one ``SCD`` of chain 3 reconnected past a flop
(``tests/scan/break_chain.py``) and expects exactly chain 3 to fail, one cycle short. It prints a
line for each chain, ends with ``N passed, M failed`` and exits non-zero on any failure, a missing
input included. A run takes under three minutes, most of it in the two Verilator builds.

Clock tree
----------

Core clock
~~~~~~~~~~

``core_clk`` enters on the south edge beside the keep-out. Its mux (``mux2_8``) sits at the pin and
is the port's only load, so the port has no buffer. The trunk runs from the mux along the south edge
and then north to the centre of the sinks' box, with an even number of ``clkinv_16`` at most 1.25 mm
apart (two for the 2.3 mm here). The sinks' box is cut into four columns and four rows of regions.
Four ``clkinv_16`` at the centre drive one branch each to the tap in the middle of a quadrant, and
at each tap one ``clkinv_16`` for each region of that quadrant drives the wire to the region's
centre. Every path from the pin to a gate therefore passes four inverters. A tap or region centre
that would fall on a macro or its halo moves to the nearest free place. The trunk and the H-tree have
a non-default rule of double width and spacing on met3 and met4. No stage has paralleled cells,
because OpenSTA credits their drive at the driver pins but not in the slew that it passes to the next
stage (run 13).

Every gate of the RTL is split into one gate per region that holds its sinks, each with the original
enable and test enable. The original gate serves its largest region and keeps its name, and the
copies take the region as a suffix (``u_fft_gate/u_cell_r12`` for column 1, row 2, counted from the
south-west). An SRAM clock pin goes with its gate's nearest flop, so that no copy drives macro pins
alone. There are 44 gates. All gates sit at their region's centre, so every sink lies below exactly
one gate at equal depth.

The tree builder (``clock_tree_synthesis -clk_nets``) makes only the leaf tree below each gate. While
it runs, the scripted cells and the gates are held in place, because the builder would otherwise
move each gate to the middle of its sinks and stretch the H-tree after it. Afterwards the root
buffer of each leaf tree is pulled beside its gate, so that the ``clkbuf_16`` rather than the gate
drives the wire from the tap to the sinks.

The SRAMs' clock pins come off the gates before the builder runs, and each pin then gets a
``clkbuf_16`` of its own beside it, fed by the same net as the leaf buffer nearest to it in its gate's
tree. The macros therefore sit at the depth of the flops around them.

A leaf net whose far sinks see more than 0.22 ns of slew at ss (about sign-off's 0.15 ns at tt)
gives those sinks a ``clkbuf_16`` of their own at their centre, fed by the same net as the leaf's
buffer, so that they keep the tree's depth. Where every sink of a leaf is that slow, the leaf's
buffer moves to their centre instead.

The builder balances each tree on its own, and its trees differ by up to three levels. The script
therefore balances all core trees at ss: it delays a whole tree below its gate (``clkbuf_8``) while
its latest sink is more than 0.35 ns early, and then the sinks of single leaf nets (``clkbuf_16``,
placed among those sinks) while they are more than 0.45 ns early. Run 22 added 181 such buffers.

Lane, ring and test clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``rx_clkN`` has its port buffer and mux at its pin and its gate in the middle of its sinks, all
inside the lane's fence. The builder makes the tree below the gate, and its buffers are added to the
fence's group, since clock buffers join no group by themselves. ``ring_clk`` is built the same way,
with ``clkbuf_16`` every 1 mm from the mux to the gate where the two lie more than 400 um apart.

``test_clk`` gets a ``buf_16`` at its port and an ordinary tree to the five muxes. In shift every
domain runs on ``test_clk``, and the lanes' and the ring's trees are about 3 ns shorter than the
core's at ss. The script delays ``test_clk`` at each small domain's mux (``clkdlybuf4s25_2`` on the
mux's test input) until that domain's latest sink is within 0.6 ns of the core's. The delay is on the
test path only, so func mode keeps its insertion. Without it, every path between domains would need
hold buffers in shift.

After the tree the script reads the func SDC again with ``::clock_tree_built`` set, repairs setup and
hold, and then repairs hold in shift. OpenSTA can't read ``shift.sdc`` over ``func.sdc`` in one
session, because the port delays carry reference pins, so the script sets up shift by hand
(``test_mode`` and ``scan_en`` at 1, ``test_clk`` propagated). That step times only the paths inside
the block.

Budget and stage delays
~~~~~~~~~~~~~~~~~~~~~~~

At ss (1.60 V, 100 C) every stage of a clock cell costs at least 0.3 ns, and more with load. From the
kit's Liberty, with a 0.22 ns input slew:

.. list-table::
   :header-rows: 1

   * - cell
     - delay at 0.04 pF
     - delay at 0.18 pF
     - delay at 0.79 pF
   * - ``clkbuf_16``
     - 0.32 ns
     - 0.48 ns
     - 1.10 ns
   * - ``clkinv_16``
     - 0.17 ns (0.05 pF)
     - 0.29 ns (0.23 pF)
     - 0.84 ns (1.06 pF)

The path from ``core_clk`` to the latest flop passes the mux, two trunk inverters, two H-tree
inverters, the gate and the leaf tree, with the 5% late derate of the SDC on top. The split of the
latest arrival at ss, in run 21 (quadrant gates, on its sign-off parasitics) and run 22 (region
gates, on placement estimates):

.. list-table::
   :header-rows: 1

   * - element
     - budget at ss
     - run 21
     - run 22
   * - port buffer and test clock mux
     - 0.5 ns
     - 0.67 ns
     - 0.42 ns
   * - trunk to the centre, 2.3 mm
     - 0.7 ns
     - 0.53 ns
     - 0.78 ns
   * - H-tree to the gate's pin
     - 0.5 ns
     - 0.53 ns
     - 0.98 ns
   * - clock gate
     - 0.5 ns
     - 0.46 ns
     - 0.38 ns
   * - leaf tree
     - 0.7 ns (two levels)
     - 2.44 ns (four levels and a balancing buffer)
     - 1.71 ns (four levels)
   * - total
     - 2.9 ns
     - 4.63 ns
     - 4.27 ns

The part up to the gate's output meets its 2.2 ns budget in run 21 (2.19 ns) and is 0.36 ns over it
in run 22, which has one H-tree level more. The leaf trees are not: the builder needs four levels even for a region's
gate, and at ss no ``clkbuf_16`` level costs less than about 0.35 ns. Larger sink clusters did not
remove a level (run 22).

Clock report
------------

``scripts/clock_report.py`` measures the tree in one OpenROAD session for each corner and mode
(``scripts/clock_report.tcl``), so that no corner's latency leaks into another:

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty
     - wire estimate
   * - ss
     - ``ss_100C_1v60``
     - platform RC times 1.11
   * - tt
     - ``tt_025C_1v80``
     - platform RC
   * - ff
     - ``ff_n40C_1v95``
     - platform RC times 0.89

The scale stands in for the slow and fast extraction rules, which lie about 11% from nominal. The
SRAMs use their typical view at every corner, under the SDC's 10% derate. With
``--spef-dir DIR`` the report reads ``ss.spef``, ``tt.spef`` and ``ff.spef`` from ``DIR`` instead of
estimating wires, which you should do once the block is routed.

For each clock and each functional domain below it, the report reads the arrival of the rising edge
at every sink, the SRAMs' clock pins included. ``min`` is the earliest early arrival, ``max`` the
latest late arrival, and ``skew`` the spread of the late arrivals. It judges:

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - option
   * - ``core_clk`` insertion (max), func
     - 3.5 ns
     - ``--core-insertion``
   * - ``core_clk`` skew, func and shift
     - 0.6 ns
     - ``--core-skew``
   * - each ``rx_clkN`` insertion (max), func
     - 3.0 ns
     - ``--rx-insertion``
   * - each ``rx_clkN`` skew, func and shift
     - 0.5 ns
     - ``--rx-skew``
   * - slew at every clock-tree pin, each corner and mode
     - the SDC's ``set_max_transition -clock_path``
     - ``--clock-slew``
   * - slew at every register clock pin at tt
     - 0.15 ns (sign-off's clock check)
     - ``--sink-slew-tt``

In shift the insertion is measured from ``test_clk`` and reported, but the insertion limits belong to
the functional clocks and are not applied. ``ring_clk`` has no limits. The clock-tree pins are every
pin of the buffers, inverters, gates and muxes from each clock port to the sinks. The present SDC sets
no ``-clock_path`` limit, so that column says so and counts the pins over the design's
``set_max_transition`` instead. The report prints a table, writes it to ``clock_report.txt``, and
exits with 1 where anything is over.

Measured tree
-------------

The figures come from the routed layout of run 20 (``runs/20_unheld_repair.rst``), measured by
``scripts/clock_report.py`` with the sign-off run's extracted parasitics. The SRAM delays rest on
their typical view, so figures that include them are estimates.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (min to max)
     - skew
     - limits
   * - ``core_clk``
     - ss
     - 3.78 to 5.07 ns
     - 0.89 ns
     - 3.5 and 0.6 ns, both over
   * - ``core_clk``
     - tt
     - 2.10 to 2.80 ns
     - 0.48 ns
     - met
   * - ``core_clk``
     - ff
     - 1.39 to 1.85 ns
     - 0.31 ns
     - met
   * - ``rx_clk0`` to ``rx_clk2``
     - ss
     - 1.70 to 1.93 ns
     - 0.033 ns
     - 3.0 and 0.5 ns, met
   * - ``rx_clk0`` to ``rx_clk2``
     - ff
     - 0.60 to 0.68 ns
     - 0.012 ns
     - met
   * - ``ring_clk``
     - ss
     - 1.55 to 1.74 ns
     - 0.023 ns
     - none
   * - ``test_clk``, core sinks
     - ss
     - 5.51 to 6.98 ns
     - 0.89 ns
     - skew 0.6 ns, over

In run 18 the same tree had 1.29 ns of skew at ss and 0.71 ns at tt after routing, against 0.50 ns
at ss on placement estimates. The balancing runs on those estimates, and the routed wires of the
add-compare-select's leaves came out later than the rest. The repair on the global route and the
ECO rounds (runs 19 and 20) took the skew at ss to 0.89 ns. The latest sink is now
``u_viterbi/u_survivor_low/write_data_q[8]`` and the earliest
``u_deinterleaver/u_memory/read_data[5]``.

The leaf split of the clock tree stage brought the register clock pins over 0.15 ns at tt from 43 to
18 on placement estimates, but after routing 47 were over, because the leaf nets beside the
deinterleaver's and lane 2's SRAMs carry sinks on both sides of the macro and the routed wire goes
round it. The ECO func round splits such leaves on the extracted wires (see the physical design
guide), and one pin stays over (0.185 ns at ``u_deinterleaver/u_memory/read_data[3]``). At ss, 10 pins
of the core tree are over the design's 0.75 ns slew limit (worst 0.78 ns at
``clkbuf_leaf_29_fft_clk_nw/A``), and none is at tt or ff.

Four items stay open: the core insertion at ss, the core skew at ss, the clock-pin slew at tt, and
the slew of 10 core tree pins at ss.

