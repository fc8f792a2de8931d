Lohja-DEMOD clock tree and scan
===============================

``lohja_demod`` has five clock domains, each entering through a test clock mux and reaching its
flops through clock gates. ``core_clk`` has 55 gates, about 8,000 flops and ten SRAMs spread over the
whole core, the three ``rx_clkN`` lanes have one gate and 204 flops each inside their fences on the
west edge, and ``ring_clk`` has one gate and 101 flops. In shift every mux selects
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
     - 998 or 999
   * - 8, 9, 10
     - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - 204
   * - 11
     - ``ring_clk``
     - 101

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

Clock gates
~~~~~~~~~~~

Every sink lies below exactly one clock gate, and every gate of a domain sits at the same depth below
its root, so the kinds of gate differ only in their enables and their sinks. The enables are given in
the specification (Lohja-DEMOD specification, section Clocks and modes).

.. list-table::
   :header-rows: 1

   * - gates on the core root
     - sinks
     - copies
   * - unit, 8 on ``CONTROL.run`` and 3 tied high
     - the unit's registers, the SRAM wrappers' select and read data registers among them
     - one in every cluster of the unit's sinks
   * - SRAM port, 20
     - the clock pin of one macro port
     - none, the gate and its leaf buffer sit at the nearest free place to the pin
   * - SRAM inputs, 16
     - the address, mask and data registers of one port, placed beside the macro's pins
     - one in every cluster, beside the macro
   * - register bank, 8
     - one bank of the specification's table
     - one in every cluster of the bank

A gate latches its enable while its clock is low and passes the next rising edge only if the latched
enable is high. The enable
(``GATE``) and the test enable (``SCE``) have setup and hold checks against the gate's clock pin in
the cell's Liberty, and the sign-off slack check times them in both modes at ss and ff, as it times
every register input. A port gate's enable comes from its wrapper's select register, and an input or
bank gate's from its unit's logic, so each is a full-cycle path on the unit's clock.

In ``shift``, ``scan_en`` drives every gate's test enable, so every gate passes ``test_clk`` whatever
its enable, and it holds the chip selects of every macro inactive, so the shift writes and reads no
memory.

Core clock
~~~~~~~~~~

``core_clk`` enters on the south edge beside the keep-out. Its mux (``mux2_8``) sits at the pin and
is the port's only load, so the port has no buffer. The trunk runs from the mux along the south edge
and then north to the centre of the sinks' box, with an even number of ``clkinv_16`` at most 1.25 mm
apart (two for the 2.2 mm here).

From the centre a four-level H-tree of ``clkinv_16`` reaches the clock gates. The sinks' box is cut
into 16 columns and 16 rows of cells, about 204 by 123 um each, numbered from the south-west corner.
At every level the centre of a cell holds one inverter for each of its four quarters that contains a
gate, and that inverter drives the wire to the quarter's centre, where the next level starts. The
inverters of the last level drive the clock pins of the gates in their cell. Every path from the pin
to a gate therefore passes six inverters. The script stops if a change of cells makes that count
odd, because the gates' latches would then open on the wrong phase. A centre that would fall on a
macro or its halo moves to the nearest free place. The cells ignore the macros between a centre
and the centres of its quarters, so a wire can run round a macro. Before the detailed route
(``flow/tree.tcl``), a driver of the second or third level whose guides are over twice the distance
to its loads' centre, and over 500 um longer, moves to the corner of the macro in its way that is
nearest to both its loads and its own driver, 30 um outside the macro. Both of its wires then run
in channels. In run 47 the driver for the cell west of the lane 2 buffer sat below that macro with
its loads above it, its wire ran 1,684 um round the macro's west end for 839 um, and its sinks
arrived 0.25 ns after the rest of the tree. The trunk and every H-tree net have a non-default
rule of double width and spacing on met3 and met4. No stage has paralleled cells, because OpenSTA
credits their drive at the driver pins but not in the slew that it passes to the next stage (run 13).

Gate copies
~~~~~~~~~~~

Every core clock gate of the RTL is cloned down to the leaf. The sinks of a gate, flops and SRAM
clock pins alike, are grouped by fence, and each group is halved across the longer side of its box
until the estimated load of every part fits one ``clkbuf_16``:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - load limit of a cluster
     - 0.09 pF
   * - flop clock pin
     - 2.0 fF
   * - SRAM clock pin
     - 6.9 fF
   * - wire
     - 0.215 fF/um (met3) over 0.7 sqrt(n w h), or over w + h where that is longer

Each cluster gets its own copy of the gate (``sdlclkp_4``) and a ``clkbuf_16`` at its centroid,
with the gate beside the buffer. Every sink therefore lies one gate and one buffer below the H-tree.
The original gate serves its largest cluster outside the fences and keeps its name. A copy takes its
cell's column and row and a count as a suffix (``u_fft_gate/u_cell_c0705_2``), and so does its gated
net. A cluster inside a lane's fence puts its gate and buffer into the fence's group.

Each copy keeps its gate's enable and test enable. Where the enable is a tie, every copy gets a
``conb_1`` of its own beside it. A copy's test enable comes from the scan enable net of the first
flop of its cluster, once the script has followed that net back through buffers to ``scan_en``, so
that the net needs no wire across the core. The functional enables now reach hundreds of gates. They
are ordinary data nets, which the design repair after the tree buffers, and they are timed at each
gate's setup and hold checks.

``clock_tree_synthesis`` builds no part of the core tree. It makes only the trees of the lanes, the
ring and the test clock, while the scripted cells and the gates are held in place.

A leaf net whose far sinks see more than 0.17 ns of slew at ss on the placement estimate gives those
sinks a second ``clkbuf_16`` beside the first, driven by the same gate. Sign-off's 0.15 ns at tt is
about 0.22 ns at ss, and the limit is lower because routed wires added up to 0.1 ns beside the SRAMs
in run 18.

The script then balances the tree at ss. A copy whose latest sink is more than 0.35 ns earlier than
the core's latest sink gets a ``clkbuf_8`` on its clock pin, for up to four rounds. The buffer sits
above the gate, so the sinks keep one gate and one leaf buffer below them.

Run 27 made 626 gate copies with 33 tie cells, 235 H-tree inverters and 20 balancing buffers. The
gates of release 1.3 leave the tree's structure as it was. From the tree step's report
(``cts.rpt``) of release 1.1's netlist, rebuilt from commit 03f693e, and of the main line's netlist:

.. list-table::
   :header-rows: 1

   * - tree step
     - release 1.1
     - main line, release 1.3's RTL
   * - clock gates on the core root
     - 11
     - 55
   * - gate copies, each with a leaf buffer
     - 623
     - 721
   * - enable ties
     - 32
     - 15
   * - H-tree drivers on 4 levels
     - 234
     - 238
   * - balancing buffers
     - 7
     - 7
   * - latest sink after balancing, ss, placement estimate
     - 3.676 ns
     - 3.653 ns

Lane, ring and test clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``rx_clkN`` has its port buffer and mux at its pin and its gate in the middle of its sinks, all
inside the lane's fence. The builder makes the tree below the gate, and its buffers are added to the
fence's group, since clock buffers join no group by themselves. ``ring_clk`` is built the same way,
with ``clkbuf_16`` every 1 mm from the mux to the gate where the two lie more than 400 um apart.

``test_clk`` gets a ``buf_16`` at its port and an ordinary tree to the five muxes. In shift every
domain runs on ``test_clk``, and the lanes' and the ring's trees are about 2.5 ns shorter than the
core's at ss. The script delays ``test_clk`` at each small domain's mux (``clkdlybuf4s25_2`` on the
mux's test input) until that domain's latest sink is within 0.6 ns of the core's. The delay is on the
test path only, so func mode keeps its insertion. Without it, every path between domains would need
hold buffers in shift.

After the tree the script reads the func SDC again with ``::clock_tree_built`` set, repairs slew,
capacitance and fanout (which buffers the gates' enables), repairs setup and hold, and then repairs
hold in shift. OpenSTA can't read ``shift.sdc`` over ``func.sdc`` in one
session, because the port delays carry reference pins, so the script sets up shift by hand
(``test_mode`` and ``scan_en`` at 1, ``test_clk`` propagated). That step times only the paths inside
the block.

Budget and stage delays
~~~~~~~~~~~~~~~~~~~~~~~

The specification limits ``core_clk`` to 3.5 ns of insertion and 0.6 ns of skew at ss. The budget
below is derived from the kit's ss Liberty (``ss_100C_1v60``) and the platform's wire figures for
clock nets (met3, 0.157 ohm/um and 0.215 fF/um), with the loads of the tree's geometry. It leaves
out the 5% late derate of the SDC, which you add on top.

At ss a ``clkinv_16`` driving 0.1 to 0.45 pF costs about 0.15 ns plus 0.8 ns per pF, and its output
slew grows by about 1 ns per pF. A ``clkbuf_16`` costs about 0.3 ns plus 1 ns per pF. The wire
itself is almost pure load: 1.25 mm of met3 has an Elmore delay of 26 ps, against 0.22 ns for the
driver to charge its 0.27 pF. The classic repeater spacing, which balances the driver's resistance
against the wire's, comes to about 2.5 mm, but by then the slew at the next stage is over 0.6 ns.
The delay per mm falls with the stage's length (0.51 ns at 0.6 mm, 0.34 ns at 1.25 mm, 0.25 ns at
2.5 mm, each into one more ``clkinv_16``), so the spacing is set by slew instead. A stage that also
drives four ``clkinv_16`` of the next level (0.15 pF) reaches 0.45 ns of slew at about 1.25 mm of
wire, which is the trunk's spacing, and the H-tree's first level (1.3 mm) lies just over it. The
estimate does not see the non-default rule.

.. list-table::
   :header-rows: 1

   * - segment
     - cells
     - load per stage
     - budget at ss
     - run 27, latest sink
   * - test clock mux
     - ``mux2_8``
     - 0.05 pF
     - 0.40 ns
     - 0.42 ns
   * - trunk, 2.2 mm
     - two ``clkinv_16``, 1.1 mm apart
     - 0.28 and 0.39 pF
     - 0.76 ns
     - 0.78 ns
   * - H-tree, levels 1 to 4 (1,309, 654, 327 and 164 um, and about 300 um to the gates of a cell)
     - four ``clkinv_16``
     - 0.44, 0.29, 0.22 and 0.10 pF
     - 1.54 ns
     - 1.79 ns
   * - clock gate
     - ``sdlclkp_4``
     - 0.01 pF
     - 0.33 ns
     - 0.38 ns
   * - leaf
     - ``clkbuf_16``
     - up to 0.09 pF
     - 0.32 ns
     - 0.33 ns
   * - total
     -
     -
     - 3.35 ns, 3.51 ns with the derate
     - 3.70 ns

The run 27 column is the latest sink's path on the stage's placement estimate, with the derate. Its
H-tree is 0.18 ns over the budget with the derate, mostly because its last-level inverter drives
eleven gates (0.17 pF) and the first level's 0.46 ns of slew slows the second.

The budget therefore just reaches the limit on the placement estimate, and the margin has to come
from the routed wire, whose vertical runs lie on met4 (0.148 fF/um against met3's 0.215). The part up to
the gate's output takes 3.03 ns against run 22's 2.56 ns, because the H-tree has two levels more,
but the leaf costs one stage in place of four. On run 27's global route, after the routing stage's
repair, the clock report read 3.82 ns of insertion and 0.51 ns of skew at ss. Skew is not budgeted
by stage. It comes from the
spread of the last two levels' loads and of the clusters, which the balancing holds to about
0.35 ns on the estimate.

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

The figures come from the routed layout of run 33 (``runs/33_release_run.rst``), the release run,
measured by ``scripts/clock_report.py`` on the hand-off's extracted parasitics. The SRAM delays rest
on their typical view, so figures that include them are estimates.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion (min to max)
     - skew
     - limits
   * - ``core_clk``
     - ss
     - 2.613 to 3.438 ns
     - 0.547 ns
     - 3.5 and 0.6 ns, met
   * - ``core_clk``
     - tt
     - 1.506 to 1.984 ns
     - 0.319 ns
     - met
   * - ``core_clk``
     - ff
     - 1.029 to 1.361 ns
     - 0.223 ns
     - met
   * - ``rx_clk0`` to ``rx_clk2``
     - ss
     - 1.697 to 1.937 ns
     - 0.036 ns
     - 3.0 and 0.5 ns, met
   * - ``rx_clk0`` to ``rx_clk2``
     - ff
     - 0.597 to 0.679 ns
     - 0.013 ns
     - met
   * - ``ring_clk``
     - ss
     - 1.575 to 1.755 ns
     - 0.012 ns
     - none
   * - ``test_clk``, core sinks
     - ss
     - 4.430 to 5.446 ns
     - 0.547 ns
     - skew 0.6 ns, met

The same structure read 3.518 ns of insertion in run 30 and 3.438 ns in run 33, whose placement
differs with the RTL fixes of the third review. The margin is small. The latest sinks are the lane 2
front end's flops at the west end of the H-tree. On that path at ss, with the late derate, the
port, mux and trunk take 0.97 ns, the four H-tree levels 1.81 ns, and the gate copy with its leaf
buffer 0.66 ns. The first two H-tree levels cost 0.49 and 0.58 ns with their wire, because each
``clkinv_16`` there drives 0.35 to 0.38 pF and its output slew reaches 0.42 ns. A second driver at those two levels, or a fifth level
that halves their load, is where the next margin lies.

These figures are release 1.1's. Release 1.3's gates put more gate copies into the decoder's cells
of the H-tree: one last-level driver there feeds seven copies (0.150 pF as routed), and its leaves
carry up to 18 registers. On release 1.3's filled database, timed on the func ECO round's
extraction, the latest sinks arrived at 3.515 ns at ss, over the limit (runs, record 44). More
``clkinv_16`` drivers at the last level made it worse on a trial tree, because their inputs load the
level above. The func ECO round therefore splits each ``core_clk`` leaf whose register clock pins
arrive after 3.45 ns, which adds only a ``clkbuf_16`` input to the gate copy's output (Lohja-DEMOD
physical design, section Routing). On run 47's final layout the latest sinks still arrived at
3.634 ns at ss, with 0.735 ns of skew, all below the one second-level driver whose wire ran round the
lane 2 buffer. With that driver moved to the macro's corner (see the H-tree above), run 48's final
layout reads 2.903 to 3.381 ns and 0.478 ns of skew at ss, and the func ECO round splits no leaf.

