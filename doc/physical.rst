Lohja-DEMOD physical design
===========================

``lohja_demod`` is placed and routed as one flat block in sky130hd, with ten SRAM macros, a keep-out
for the PLL at the south-west corner and a power grid on met1, met4 and met5. Synthesis runs in
OpenROAD-flow-scripts, and every later stage is a Tcl script of this project under ``flow/``, run by
the ``Makefile``.

Running the flow
----------------

Every target runs from the root of the checkout and writes only under ``build/``, the flow's files
under ``build/flow``. Each tool runs on four threads and the detailed router on eight
(``THREADS``, ``ROUTE_THREADS``). Both counts are fixed, because a run repeats exactly only at the
same count.

The stages below run in this order, each from the database of the one before, and each target runs
every stage ahead of it. ``make power`` and ``make power_cts`` measure a database and feed no later
stage.

.. list-table::
   :header-rows: 1

   * - target
     - does
     - writes
   * - ``make synth``
     - Yosys through OpenROAD-flow-scripts, then the cells per unit
     - ``synth.v``, ``reports/synth_units.rpt``
   * - ``make floorplan``
     - outline, keep-out, macros, pins, fences and taps
     - ``floorplan.odb``, ``reports/floorplan.rpt``
   * - ``make pdn``
     - power grid and supply pins
     - ``pdn.odb``, ``reports/power_pins.rpt``
   * - ``make scan_replace``
     - scan flops in place of the registers (``flow/scan_replace.tcl``)
     - ``scan_replaced.odb``
   * - ``make place_global``
     - global placement
     - ``global_place.odb``
   * - ``make scan_stitch``
     - the twelve scan chains (``flow/scan_stitch.tcl``)
     - ``stitched.odb``, ``chains.txt``
   * - ``make place_repair``
     - port buffers and design repair
     - ``repair.odb``
   * - ``make place_detail``
     - detailed placement
     - ``placed.odb``
   * - ``make place``
     - detailed placement and the placement reports of both modes
     - ``reports/placed_func.rpt``, ``reports/placed_shift.rpt``, ``reports/placed.png``
   * - ``make power``
     - workload power at tt on the placed database (see `Workload power`_)
     - ``reports/power/breakdown.txt``
   * - ``make cts``
     - clock tree, with timing repair in both modes (``flow/cts.tcl``)
     - ``cts.odb``
   * - ``make power_cts``
     - workload power on the clock tree's database
     - ``reports/power_cts/breakdown.txt``
   * - ``make route_global``
     - global routing and its repair (see `Routing`_)
     - ``route_global.odb``
   * - ``make downsize``
     - cells on paths with slack stepped down in size, on the global route
     - ``downsized.odb``
   * - ``make route_detail``, ``make fill``
     - detailed routing, then fill
     - ``routed.odb``, ``filled.odb``
   * - ``make eco_func``, ``make eco``
     - ECO round in ``func``, then in ``shift``
     - ``eco_func.odb``, ``eco.odb``
   * - ``make close``
     - the antenna, slew and capacitance violations that are left, and the last setup misses at ss
     - ``closed.odb``
   * - ``make final``, ``make gds``
     - final database, DEF, netlists and abstract, then the GDS
     - ``final.odb``, ``final.def``, ``final.v``, ``final.lef``, ``final.gds``
   * - ``make signoff``
     - one level of sign-off on the final layout, with the project's own checks
     - ``build/signoff/lohja_demod``, ``build/signoff/signoff.log``, ``reports/final``
   * - ``make handoff``
     - views and reports for the top, after ``make signoff`` (see `Hand-off`_)
     - ``build/handoff``
   * - ``make release-notes``
     - release notes from the release run's sign-off and hand-off
     - ``build/handoff/release_notes.rst``

A few targets stand beside the flow.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make ci-flow``
     - the flow through scan stitching and its checks (see `Checks`_)
   * - ``make check-floorplan``
     - the floorplan check on ``placed.odb``
   * - ``make test-flow``
     - the tests of the floorplan check, the Gray pointer report, the hand-off reports, the release
       notes and the power breakdown
   * - ``make downsize-power``
     - power at flat activity before and after downsizing
   * - ``make layout-image-final``
     - the layout picture of ``final.odb``, in ``reports/final.png``
   * - ``make scan-shift``, ``make clock-report``
     - scan shift and the clock report on the tree of ``make cts`` (Lohja-DEMOD clock tree and scan)
   * - ``make clean-flow``
     - removes ``build/flow``

``make ci`` and the test targets that it runs are described in the verification guide
(Lohja-DEMOD verification).

A stage runs again only when the content of one of its inputs has changed: its scripts, the SDC, the
SRAM views, the database of the stage before, and the settings of ``flow/config.mk`` that it reads.
``flow/stage.py`` keeps a SHA-256 of them in ``build/flow/stamps``. Dates are never compared, so
touching a file does not start a run. Logs go to ``build/flow/logs``. A stage passes its databases in
``INPUT_DB`` and ``OUTPUT_DB``. When the script of a scan stage is missing, its stage copies the
database on unchanged, so the flow runs before scan exists.

The layout pictures (``reports/placed.png`` and ``reports/final.png``) mark the clock gates of
release 1.3 with squares 30 um wide, green for the SRAM port gates and yellow for the register bank
gates. The clock tree copies a gate under the gate's own name with a cluster suffix
(``u_cell_c0012_1``), and ``flow/write_boxes.tcl`` finds the copies by that name. It prints the count
of each kind and fails when no port gate matches, because the gates' names have then changed.

The SRAM views that the flow reads are run-time copies in ``build/flow/views``, made by
``flow/macro_views.py`` from the PDK at every ``make synth``. Each LEF copy gives every input pin an
antenna gate area of 0.06 um2, which the kit's LEF lacks, so that the antenna repair protects the
nets into the macros. Each Liberty copy drops the 0.04 ns transition limit of ``addr0``, ``addr1``
and ``wmask0``, which no cell meets at the slow corner and which stops ``repair_design``. The SDC sets
the limit that those pins are held to instead (see `Constraints`_).

``make signoff`` builds the GDS and runs one level of sign-off. The sign-off command checks the final
layout against ``signoff/lohja_demod.toml``, whose goals include a workload power of at most 170 mW
at tt (Lohja-DEMOD specification, section Power). The project's own checks then run on the final
layout at the command's extracted parasitics: the scan shift simulation, the clock report, the Gray
pointer report, the floorplan check and the four-state reset simulation. Every check runs, and the
target fails where any of them failed. ``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv`` from
the run's figures.

Release 1.2 was built as a functional ECO on release 1.1's routed database. Both releases are
rebuilt by ``make signoff`` at commit 03f693e, whose physical design guide describes the ECO (runs,
records 39 and 40), and ``make handoff`` at that commit writes release 1.2's hand-off, the last one
made. The main line builds release 1.3 through the stages above, and its layout is not yet signed
off.

Synthesis
---------

Synthesis maps the design against the slow-corner Liberty (ss, 1.60 V, 100 C), where it is signed
off, with ABC's delay target at the 13.333 ns period. Its settings are in ``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``SYNTH_HDL_FRONTEND``
     - ``slang``
     - the RTL is SystemVerilog
   * - ``LIB_FILES``
     - ss_100C_1v60
     - ABC maps for delay at the corner where timing is signed off
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
     - every module keeps its instance name, which the fences and the SDC find, and flat
       optimization can't merge equal registers across the lanes
   * - ``ABC_AREA``
     - 1
     - this platform's area script is the one that maps for delay
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc``
     - the stock full-adder map and synth's own ABC pass give slower carry chains
   * - ``SYNTH_MEMORY_MAX_BITS``
     - 8192
     - the equalizer's tone table (256 x 22) is a constant table that maps to gates

``reports/synth_units.rpt`` gives the cells and area of each unit. Mapping for delay makes many
small gates: run 07 had 89,531 cells (578,328 um2) against the 36,200 of the specification's
estimate, three quarters of them in the FFT and the equalizer. The floorplan is sized from the
measured area, so the outline follows the netlist.

Floorplan
---------

The floorplan follows the data flow from west to east: the lanes enter on the west edge, the lane
buffers, the FFT, the equalizer and the decoder stand in columns, and the bytes leave on the east
edge. The register ring runs along the north edge, and the core clock enters on the south edge beside
the PLL's keep-out.

Outline
~~~~~~~

The core is a rectangle of 1.6:1, long side east-west, at 45% utilization. Utilization counts standard
cells, taps and macros over the core less the keep-out. With ``H`` the core height, the core less the
keep-out is ``1.6 H^2 - (H / 5)^2 = 1.56 H^2``.

Taps take a fixed share ``t`` of the free rows: one ``tapvpwrvgnd_1`` (0.46 um wide) for every two tap
distances of 14 um, ``t = 0.46 / 28 = 0.0164``. With ``C`` the cell area and ``M`` the macro area,

``H = sqrt((C + M (1 - t)) / (1.56 (0.45 - t)))``

``flow/floorplan.tcl`` measures ``C`` and ``M`` in the netlist, computes ``H``, rounds it to whole
rows and the width to whole sites, and writes the figures to ``reports/floorplan.rpt``. The die
adds 12 sites on the east and west and two rows on the north and south, where the pins stand. The
figures below are from run 07 (run 07 of the run records), with 89,531 cells after synthesis.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell area ``C``
     - 578,328 um2
   * - macro area ``M`` (five 683.1 x 416.54 um, five 479.78 x 397.5 um)
     - 2,376,255 um2
   * - core
     - 3,320.74 x 2,075.36 um
   * - keep-out
     - 414.92 x 416.16 um
   * - utilization after taps
     - 45.03%

Keep-out
~~~~~~~~

The keep-out is a square at the south-west corner of the core, a fifth of the core height on a side.
Its top edge is rounded to a row and its east edge to a site, so that the rows restarted beside it
stay on the site grid, and its sides differ by up to half a row. It holds a placement blockage, the
rows under it are removed, and routing blockages on met1 to met4 cover it from the die corner. Only
met5 straps cross it. The met1 blockage stops 0.48 um below the top edge, so that the lower rail of
the first row above the keep-out is drawn whole.

Macros
~~~~~~

The macros are found by their master and the unit that holds them, and stand in four columns in
data-flow order. Each column is stacked evenly, with equal channels above, between and below the
macros. The lane buffers stand above the keep-out. The macros are never rotated, because their pins
are on met4 and met3. From the bottom of a column up they alternate R0 and MX, so that each stacked
pair turns its read edges (``dout1``, on the top edge in R0) to their shared channel.

.. list-table::
   :header-rows: 1

   * - column
     - macros, top to bottom
     - logic in the channels
   * - 1, lane buffers
     - lane 0, lane 1, lane 2 (512x32)
     - deskew, lane front ends
   * - 2, FFT delay lines
     - 128-word, 64-word (256x32)
     - FFT butterflies and twiddles
   * - 3, equalizer stores
     - lanes 0 and 1 (512x32), lane 2 (256x32)
     - equalizer
   * - 4, decoder stores
     - deinterleaver (512x32), two survivor stores (256x32)
     - add-compare-select between the survivor stores

The width that the columns leave is shared out as 30% for the lanes' strip on the west edge, 15% for
each of the three channels between columns and 25% for the traceback and byte output on the east
edge. The script stops if a channel between columns comes out under 60 um.

Each macro's top edge lies on a multiple of 6.9 um from the die origin, the global router's tile
grid. With the edge 0.8 um above the grid, the row of tiles that held the macro's top 0.8 um and its
pins got no vertical capacity and kept about 130 tiles of overflow (runs, record 26). A macro that
meets a core edge must be flush with it, because rows of less than 14 um get no tap. Taps keep 5 um
from every macro, and rows shorter than 30 um are removed.

Pins
~~~~

Signal pins are on met3 on the west and east edges and on met2 on the north and south edges, on the
routing tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - west
     - ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN``
     - each lane centred on its lane buffer, lane 0 highest, 2.72 um apart
   * - south
     - ``core_clk``, ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - from 20 um east of the keep-out, core clock and reset first, 3.68 um apart
   * - east
     - ``byte_data``, ``byte_valid``, ``byte_ready``
     - at mid height
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - above the middle of the block

Fences
~~~~~~

Each lane's ``rx_clkN`` logic, found by hierarchy (``lane_capture``, the lane's ``reset_sync``,
``clock_mux`` and ``clock_gate``), is fenced in a region 150 um wide on the west edge, centred on the
lane's pins. The first ``sync_2ff`` stage of the lane front end joins the fence, so that the write
pointer's source and its first synchronizer stage sit side by side. The region is inclusive, so front
end cells may share it. Its height gives the members a density of 50%, and is at least 100 um.

Power grid
----------

``VDD`` and ``VSS`` reach every cell through met1 rails under the rows, joined to vertical met4 straps,
which join horizontal met5 straps. The met5 straps run across the whole die, over the keep-out and
the macros, to the east and west edges. The met4 straps and met1 rails stop at the keep-out and at
5 um from each macro. Each SRAM's met4 ring (``vccd1``, ``vssd1``) joins every met5 strap that crosses
it.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
   * - met1
     - horizontal, on the rails
     - 0.48 um
     - 5.44 um
   * - met4
     - vertical
     - 1.6 um
     - 27.14 um
   * - met5
     - horizontal
     - 1.6 um
     - 27.2 um

The supply enters at both ends of each met5 strap, where the chip grid joins. ``flow/pdn.tcl`` makes
a block pin 2 um long at each end, on met5, and writes their centres to ``reports/power_pins.rpt``
(layer, x and y in um) for the sign-off power sources.

Static drop
~~~~~~~~~~~

The drop is dominated by the met5 straps, which carry the current from the edges to the middle of
the block. A strap of length ``L`` fed at both ends and loaded evenly with ``I`` drops
``I R / 8`` at its middle, with ``R = 0.0285 ohm x L / w`` (met5 sheet resistance, strap width
``w``).

Run 07 draws 104 mW at tt (66.6 mW of cells with one input toggle in ten, before the clock tree,
and 5 mW for each of the ten SRAMs), so each rail carries ``I = 104 mW / 1.8 V = 58 mA``. That current
is shared by the 76 met5 straps of each net, 0.76 mA a strap. A strap runs the width of the die
(3,331 um), so ``R = 0.0285 x 3331 / 1.6 = 59 ohm``, and the drop at its middle is
``0.76 mA x 59 ohm / 8 = 5.6 mV``. The met4 straps and met1 rails carry each cell's current only a
strap pitch (27 um). The flow's own analysis reads 6.7 mV in all, and the same whether it is fed
over every met5 strap or at their ends, so it is taken here as the drop below met5 alone. The
estimate is therefore 5.6 + 6.7 = 12.3 mV, 0.7% of 1.8 V, against the limit of 3% (54 mV).

A strap that crosses a row of four SRAMs carries their share as well. Each SRAM's 2.8 mA spreads over
the 15 straps of each net that cross it, which adds 0.7 mA to such a strap and at most 6 mV. The
grid therefore keeps a margin of about four times the limit, and the straps are left at the
platform's width and pitch rather than narrowed, because met5 carries nothing else and met4 is 85%
free after placement.

The sign-off command's ``ir`` check measures the drop of the final layout at the workload's power,
fed at the same strap ends.

Placement
---------

Placement runs in three steps, each from the database of the step before.

#. Global placement at a target density of 0.35, driven by wirelength alone, after the tie cells
   are split, one for each constant load, so that no ``conb_1`` drives constants across a unit and
   the placer puts each beside its load. The core less the keep-out and the macros leaves about
   4.3 mm2 for 0.9 mm2 of cells, so the density sets how tightly each unit packs. At 0.5 the
   add-compare-select between the survivor macros asked for one track more than its tiles hold, and
   the global router's detours around that overflow cost the equalizer 6.4 ns (runs, record 15).
   At 0.35 the global route has no overflow. The timing-driven mode ran a full ``repair_design``
   inside the placer for over 20 minutes on this netlist, where the placement itself takes under
   two. Routability inflation is left off, because it packs the channels between the SRAMs and
   still overflowed.
#. Port buffers and ``repair_design`` at both corners, with 10% margin on slew and capacitance and
   gain-based buffering of the large nets first. The case analysis on ``test_mode``, ``scan_en``
   and ``scan_in`` is lifted for this step, because those nets switch in shift. Under it the
   resizer leaves them whole, ``scan_en`` with its 8,925 pins among them. Without the gain-based
   buffering, or with ``scan_en`` left whole, the repair re-estimated the largest nets after every
   buffer and ran for 16 to over 50 minutes, against one minute now.
#. Detailed placement and mirroring. The legalizer crashes in its padding check on this netlist
   (signal 11 in ``checkPadding``), so ``conb_1`` is placed without the one site of padding that
   keeps it from breaking npc.2 beside some cells. The closing stage moves each tie that such a
   cell abuts (see below).

The placer counts the keep-out's blockage against every fence region and then diverges (GPL-0302,
GPL-0305). The global step therefore lifts the blockage while it places and puts it back unchanged.
The keep-out has no rows, so the placer's own filler holds it free.

Workload power
--------------

``make power`` measures the placed database at tt on the testbench's workload and breaks the figure
down, so that you can judge a design change at placement. ``make power_cts`` does the same on the
clock tree's database, with the tree's own slews. Both run ``scripts/power_workload.py`` in these
steps:

#. ``flow/power_netlist.tcl`` writes the database's netlist without taps, fill and decap cells.
#. The testbench runs ``+test=workload`` on that netlist in Verilator, built as the sign-off
   command's gate-level bench is built (``--binary --timing``, ``-DFUNCTIONAL -DUNIT_DELAY=``) with
   the kit's cell, primitive and SRAM models. The scan inputs stay at 0, and the run must end with
   ``BENCH PASS``.
#. From the first byte out to the end of the run, Verilator writes a SAIF file of the top's nets
   (``--trace-saif --trace-underscore``). A monitor in the same run counts the clock edges, the
   edges with a change and the toggled bits of each register bank, and the edges with the chip
   select inactive of each SRAM port.
#. ``flow/power_report.tcl`` reads the file with ``read_saif -scope lohja_demod_tb/dut`` at tt, with
   ``constraints/func.sdc``, the macros' TT views and placement parasitics, and writes each
   instance's power.
#. ``scripts/power_breakdown.py`` prints the tables below and checks that they add up.

The bench is built again only when the netlist, the models or the testbench change, and the workload
runs again only on another bench or window. A change to the power session or the breakdown alone
therefore does not repeat the simulation.

.. list-table::
   :header-rows: 1

   * - table
     - rows
     - columns
   * - by group
     - SRAM macros from their views, their fixed figure, clock network, registers, combinational
     - internal, switching, leakage, total, share
   * - by unit
     - each top-level unit, each lane apart, the clock tree and other cells
     - internal, switching, leakage, fixed figure, total, share
   * - SRAM ports
     - each macro's write port (``clk0``) and read port (``clk1``)
     - clock rate, energy per edge, power, chip select duty in time and in edges, power at that
       duty, saving
   * - SRAM reconciliation
     - each macro
     - the views' figure split into clock edges, leakage, output switching and rest, fixed figure
   * - register banks
     - the 30 banks of 16 bits or more that draw the most (a bank is the registers of one name)
     - bits, power, clock edges per core cycle, toggles per bit and edge, edges with a change

The clock network is every cell whose output carries a clock in ``func`` (gates, muxes, buffers and
inverters), with the switching of the nets that they drive. A clock gate counts there and not under
its unit. The fixed figure is the sign-off limits' ``[power] macro_mw`` for each macro, which the
sign-off command adds to every macro instance.

.. list-table::
   :header-rows: 1

   * - file
     - holds
   * - ``reports/power/breakdown.txt``
     - the tables
   * - ``reports/power/power.rpt``
     - ``report_power`` of the session
   * - ``power/instances.tsv``
     - each instance's master, group and internal, switching and leakage power in W
   * - ``power/workload.saif``, ``power/coverage.tsv``
     - the activity that was read, and how many pins took their power from it
   * - ``power/simulation/run.log``
     - the testbench's log, with the window and the monitor's counts

The run fails when the workload fails or its activity can't be read, when fewer than 95% of the
connected cell pins take their power from the workload, when the instances differ from the
session's total by more than 1%, or when one instance draws 0.1 W or more.
``tests/flow/test_power_breakdown.py`` checks that the breakdown fails on each of those inputs.

To measure another stage, run the script on its database. Give ``--clock-tree`` where the clock tree
is built, ``--spef-dir`` to read ``tt_025C_1v80.spef`` from a folder in place of the placement
estimates, and ``--netlist`` to simulate the stage's own netlist. For the final layout after
``make signoff``:

.. code-block:: sh

   python3 scripts/power_workload.py --db build/flow/final.odb --netlist build/flow/final.v \
       --spef-dir build/signoff/lohja_demod/parasitics \
       --work build/flow/power_final --out build/flow/reports/power_final

Note these points of the power session:

* Instance names hold ``.`` in place of ``/`` in the simulated netlist and in the session, because
  ``read_saif`` can't read a name that holds ``/``. The tables use the database's names.
* ``constraints/func.sdc`` is read with ideal clocks at every stage, and the clocks are deleted once
  they have marked the clock network. With a clock defined, the timer gives the clock's full rate to
  every pin of its network that the activity search does not reach, so a gated or stopped clock
  would count as running. The clocks stay ideal on a built tree too, because there the SDC times
  the byte and ring ports against a register's clock pin, and ``report_power`` stopped with
  ORD-2018 once that clock was deleted.
* The macro views' clock-to-output arcs are made combinational in a copy for the session. The
  activity search does not pass them and would leave the read data and all that it feeds without
  activity.
* Before the clock tree each gate drives all of its sinks over one net, with a slew of many
  nanoseconds, which would cap the activity of its pins and swell the registers' internal power.
  Every pin of the clock network therefore gets a slew of 0.121 ns (``--clock-slew``), the worst register clock pin
  at tt of the tree that record 27 of the runs built.
* The session runs on one thread. On two, ``report_power`` gave some registers between 20 kW and
  1e34 W in four runs of seven on the same inputs.

The figure is an estimate for comparing changes. It differs from the sign-off ``power`` check in
these ways:

* The window starts at the first byte out, about 78 us into the run, and leaves out the reset, the
  configuration and the filling of the pipeline, which the sign-off check counts.
* At placement the clock network holds only the gates and muxes, and every wire is a placement
  estimate. The tree adds most of the clock network's power. On release 1.1's clock tree database
  (built at commit 03f693e) the run with ``--clock-tree`` gives 22.4 mW in the clock network, and
  run 40's routed tree drew 29.8 mW at sign-off.
* The sign-off check simulates the final netlist with models made from Liberty, and this run uses the
  kit's Verilog models. Both are zero-delay, so neither counts glitch power.

Routing
-------

Routing starts from the clock tree's database (see the clock tree guide) and runs in these stages.

.. list-table::
   :header-rows: 1

   * - stage
     - does
     - writes
   * - ``route_global``
     - pin access and global route with the layer adjustments of ``GRT_ADJUSTMENTS``, stopped after
       ``GRT_CONGESTION_ITERATIONS``, then slew, capacitance, setup and hold repair on its
       parasitics, a new route that must end with no overflow, and diodes on the long nets
     - ``route_global.odb``, ``reports/congestion_route.rpt``, ``reports/congestion_repair.rpt``
   * - ``downsize``
     - cells on paths with slack stepped down to smaller sizes on the global route's parasitics,
       checked in both modes, with the resized cells' nets routed again globally
     - ``downsized.odb``, ``downsize/resized.tsv``, ``downsize/figures.tsv``
   * - ``route_detail``
     - detailed route on met1 to met4, and the count of antenna violations
     - ``routed.odb``, ``reports/route_drc.rpt``, ``reports/antennas_detail.rpt``
   * - ``fill``
     - filler cells and the supply connections of every cell
     - ``filled.odb``
   * - ``eco_func``, ``eco_shift``
     - the ECO rounds on the routed database, one for each mode
     - ``eco_func.odb``, ``eco.odb``, ``eco_func/``, ``eco_shift/``
   * - ``close``
     - antenna, slew and capacitance violations mended at their cause and setup at ss mended by
       sizing, with only the changed nets routed again, in up to three rounds
     - ``closed.odb``, ``close/round_N/classes.rpt``, ``close/round_N/antennas.rpt``
   * - ``final``
     - the final database, DEF, netlists and abstract
     - ``final.odb``, ``final.def``, ``final.v``, ``final_power.v``, ``final.lef``
   * - ``gds``
     - KLayout streams the DEF with the cells' and the SRAMs' GDS from the PDK
     - ``final.gds``, ``klayout.lyt``

Global routing uses met1 to met4 for signals and met3 to met4 for clocks. The first route stops after
15 congestion iterations (``GRT_CONGESTION_ITERATIONS``). While the SRAMs' top edges lay off the
router's tile grid, their pin rows kept overflow that no iteration could remove, and with the stock 50
iterations the router kept rerouting around them, which cost 4 to 5 ns of setup on detours (runs,
record 16). With the edges on the grid the first route leaves no tile over capacity (record 26).

After the repair every net is routed again from scratch with 50 iterations
(``GRT_REPAIR_ITERATIONS``), and the stage stops unless the router's final congestion table shows no
overflow. The repair's own incremental route only warns of overflow (GRT-0115), and after its buffers
it left some in the channel west of the equalizer's low store, even at 50 iterations. A new route at
15 iterations left an overflow of 26 there, and one at 50 ended clean (runs, record 29). The
congestion report files are kept for diagnosis but are no measure, because the router writes none
where a route ends clean and listed a tile that its layer assignment had already cleared.

Repair follows on the global route's parasitics: ``repair_design`` with 20% margins on slew and
capacitance, then setup repair with a margin of 0.3 ns (``ROUTE_SETUP_MARGIN``), since setup at ss
lost up to 0.32 ns from global route to extraction in record 18, and hold repair with 0.05 ns
(``ROUTE_HOLD_MARGIN``).
``repair_antennas`` then puts diodes on the nets that break the antenna ratio by the guides' lengths
with a 30% margin, so that the detailed route places them once. The global router's check misses a
diode that legalizing moved into the next tile, so each of its five rounds put more diodes beside the
same gates, up to 52 on one SRAM input, and those diodes made most of the slew misses of record 20.
After the rounds each gate keeps the diodes nearest to it, two beside a cell and eight beside an SRAM
pin, whose gate area is small (``prune_diodes`` in ``flow/repair.tcl``). The repair names each new
diode from the first free ``ANTENNA_`` number upwards and crashes on a name in use, so an ECO round
numbers the remaining diodes again from 1 before its own repair.
The adjustments (met1 0.45, met2 0.35, met3 and met4 0.1) keep room for pin access on the lower
layers, where the cells' pins and the rails lie.

The detailed router runs on eight threads (``ROUTE_THREADS``), every other tool on four
(``THREADS``). Both counts are part of each stage's stamp, because a run repeats exactly only at the
same count.

An ECO round works on the filled database. It extracts the routed wires with the kit's OpenRCX
rules (maximum RC for ss, minimum for ff) at the via resistances that the sign-off command uses, in
a session of its own, since extraction drops the router's patches from the database. The next
session reads both parasitic files and times the mode. Where nothing fails, only the antenna step
below runs. Otherwise fillers are removed, ``repair_design`` mends slew and capacitance,
``repair_timing`` mends hold and then setup, and the new and resized cells are legalized with every
other cell locked. Where that leaves a new cell without a site, every cell is freed and legalized
again. The changed nets are routed again globally, with any overflow accepted and the same
iteration count, and diodes go on the guides that break the antenna rule, in one iteration of the
repair, as the router asks where the routing source is the detailed route. A second iteration had
stopped a round with GRT-0183 (runs, record 23). The clock tree's non-default rule is off its nets
while a round routes globally, and on again for every detailed route: where the antenna repair's
route dropped the rule from a congested H-tree net (GRT-0273), it stopped with GRT-0183 as well
(record 30). Every signal wire is then
removed and the whole design is routed again in detail from its guides, which takes about a quarter
of an hour. Routed incrementally instead, the new cells' pins shorted with the unchanged wires above
them and 532 violations stayed after 64 iterations. Where the router finds a pin without an access
point (DRT-1231), the wires of that pin's net are removed too and the route runs again.

The shift round is the last to route, and it then mends the antenna violations that the detailed
route leaves. Each gate that the check names gets diodes beside it, enough for the side-area rule
on its layer with a fifth to spare and at most eight, every other cell stays locked while they are
legalized, and the whole design is routed again from its guides. This runs in up to two rounds.
Routed incrementally around the kept wires instead, the diodes' nets shorted with their neighbours
and 215 violations stayed. Fill goes back in last.

Each round also mends what the resizer leaves. Every tie input gets a ``conb_1`` of
its own beside it, because the clock tree step copies a clock gate into each region and the
copies kept the first gate's tie cell up to a millimetre away. The first input keeps the old cell,
which moves beside it. An SRAM output over its view's 27.56 fF
gets a ``buf_4`` beside the pin. In the func round, a leaf clock net with a register clock pin over
0.22 ns at ss (about the sign-off limit of 150 ps at tt) gives its sinks over 150 um from the leaf
buffer a ``clkbuf_16`` of their own, one for each group of such sinks within 100 um, at the
group's centre and fed from the leaf buffer's input net, so that they keep the tree's depth. Such leaves carry sinks on both sides of an SRAM, where the placement
estimate crosses the macro and the routed wire goes round it. Also in the func round, a
``core_clk`` leaf with a register clock pin that arrives after 3.45 ns at ss, 50 ps inside the
insertion limit, is split in two across its longer side, and the half on the far side of the leaf
buffer gets a ``clkbuf_16`` of its own at its centre, fed in the same way. Release 1.3's first
routed tree had its latest sinks at 3.515 ns on the decoder's leaves, where the path metric and
decision gates put seven gate copies on one driver of the H-tree's last level and up to 18
registers on one leaf. On release 1.1's tree the same measure on the filled database read
3.437 ns, against 3.438 ns at sign-off. In the shift round, delay cells
(``dlygate4sd3_1``) go in after each tester input whose removal or hold slack stays under 0.02 ns
after hold repair, since ``repair_timing`` mends no removal check. In run 20 the hold repair alone met
them, and no delay cell went in.

The downsizing stage (``make downsize``) follows the repair at global route and lowers power.
Synthesis maps for delay and the repairs upsize, so once every path meets its constraints many cells
are larger than their paths need. The stage steps such cells down to a smaller size of their own
family, with the same pins, and adds or removes no cell. It times ``route_global.odb`` on the
parasitics of the guides saved in it, which gave the same slacks as the global route stage's own
session (+0.561 against +0.567 ns at ss). Three sessions pass the resized cells on in
``downsize/resized.tsv`` with each cell's master before and after:

#. The sizes are chosen in ``func``.
#. They are checked in ``shift`` against that mode's floors and clock network.
#. They are checked once more in ``func``, because the shift check undid some, and the resized cells
   are legalized and their nets routed again globally.

The stage runs ahead of the detailed route, so that the ECO rounds time the downsized cells on their
own routed wires and mend what those show. Run after the shift ECO round instead, on the extracted
wires with a setup floor of 50 ps, it had to route every signal net again in detail, which took
110 minutes, and the new wires left the worst setup path at ss 0.154 ns slower, at -0.098 ns
(runs, record 43).

The clock network and the six Gray pointer buses are held out and set dont_touch, because the clock
report and the Gray pointer report measure their skew and spread, and the resizer does not. The
clock network is found from each clock's source port as the clock report walks it: through
buffers, inverters, muxes and the clock pins of the clock gates. Every net on the way is held, and so
is every cell with a pin on one, the registers included, so that no clock net sees a new load or
needs a new wire. A register's own power barely depends on its size: in a trial on the clock tree
database that stepped the registers down too, their own power fell by 0.2 mW of 111 mW at flat
activity. A Gray
pointer bus is every net from a pointer register (``g_lane?N?.u_capture/write_pointer*``,
``g_lane?N?.u_frontend/read_pointer*``) to its first synchronizer stage (``*stage1*``), and every
cell with a pin on such a net is held.

Each pass steps a free cell one size down where its worst path has at least ``DOWNSIZE_HEADROOM``
(0.3 ns) over the setup floor at ss, where the smaller size fits the same footprint, and where the
output slew, scaled by the ratio of the drive strengths, stays within 80% of the SDC's 0.75 ns. The
slacks are read before any change, because every read after a change times the design again. The
pass then times the design on the guides again, since a net whose pins changed master is otherwise
timed on a placement estimate, and undoes, round by round, every step that leaves a path below its
floor or a pin over a slew, capacitance or fanout limit that it met before (or more than 1% worse,
for a pin already over). A setup path names the downsized cells on it, and a hold path the
downsized loads beside it, whose smaller pins unload the path's drivers. Where neither applies, the
cells of the endpoint's fan-in cone and their loads are named. An undone cell is never tried again.
The passes end when no cell qualifies, after at most seven, because the longest ladder of sizes in
the kit (16, 12, 8, 6, 4, 2, 1) has six steps.

.. list-table::
   :header-rows: 1

   * - floor, at ss and ff in both modes
     - value
     - reason
   * - setup (``DOWNSIZE_SETUP_MARGIN``)
     - 0.3 ns, or the endpoint's own slack where that is lower
     - the setup margin of the repair at global route, which covers the difference to the routed
       wires
   * - hold (``DOWNSIZE_HOLD_MARGIN``)
     - 0.05 ns, or the endpoint's own slack where that is lower
     - the hold margin of the repair at global route. An endpoint below it already (seven on
       release 1.3's global route, the worst a scan data pin at -0.108 ns) keeps its own slack, for
       the ECO rounds to mend on the extracted wires

OpenROAD's ``repair_timing -recover_power`` was tried first, on the clock tree database with
placement estimates. It downsizes one driver on each endpoint's worst path and keeps any move that
leaves the worst setup slack above half its starting value, so the worst slack at ss fell from
1.41 to 0.71 ns whatever margin was given, and it checks neither hold nor slew nor capacitance. It
resized 5,616 cells and lowered the power at flat activity from 111 to 108 mW. The passes above,
with the registers still free in that trial, resized 32,221 cells of the same database and lowered
it to 94 mW.

The third session legalizes the resized cells with every other cell locked, which moves none of
them, since each smaller size fits its footprint. The resized cells' nets are routed again
globally, with the clock nets' rule off as in the antenna repair, and any overflow in that
incremental route (GRT-0115) stops the stage. The database is written with the new guides, from
which the detailed route starts.

The downsized database is then timed in both modes on its new guides, and a worst slack below its
floor (the margin, or the worst slack as routed where that is lower) stops the stage. The log
(``logs/downsize.log``) ends with the count of resized cells for each change of master, the cell
area before and after, and the worst slacks of both modes at both corners as routed, as sized and
as downsized. ``make downsize-power`` gives the power at tt of ``route_global.odb`` and
``downsized.odb`` on their guides, with every input toggling once in ten cycles. It is a rough guide
only, because sign-off reads the activity of the workload.

The closing stage (``make close``) takes what the ECO rounds leave. Each
round extracts the routed wires in a session of its own, as an ECO round does, and the next session
writes ``close/round_N/classes.rpt``. It lists every gate over an antenna ratio with its layer, gate
area, diodes and the wire that its side area stands for, and every net with a pin over the slew or
capacitance limit at ss with its driver, routed length, loads and diodes. SRAM address and mask
pins are counted against the SDC's 0.75 ns, as sign-off counts them.

On the side-area rule a wire of length L on a layer of thickness t has 2Lt of side area, so a gate
of area A carries at most 400 A / 2t of wire alone, and one ``diode_2`` raises the ratio along the
kit's table from 400 to 2,774:

.. list-table::
   :header-rows: 1

   * - gate
     - area
     - met1 or met2 (0.35 um)
     - met3 or met4 (0.8 um)
   * - SRAM input
     - 0.060 um2
     - 34 um
     - 15 um
   * - ``sdfxtp_1`` D
     - 0.159 um2
     - 91 um
     - 40 um
   * - ``buf_8`` A
     - 0.7425 um2
     - 424 um
     - 186 um
   * - ``buf_8`` A with one diode
     - 0.7425 um2
     - 2,942 um
     - 1,287 um

A gate with no diffusion on its wire gets the diodes that its ratio needs with 30% to spare, up to
two. A gate whose wire carries diodes already, or that needs more, gets a ``buf_8`` beside it, so
that the long wire ends on the buffer's larger gate with the old diodes beside it. So does a gate
that is still over the ratio with a diode beside it, because that diode then joins the net on
another layer than the gate's own wire. On run 30's database two reset pins kept ratios of 650 and
730 on met1 through two rounds of added diodes (runs, record 32). A net over the slew or capacitance limit gets a
``buf_8`` halfway along its routed wire to the farthest load over the limit, and the repeater
drives the loads beyond that point with their diodes. Its input gets a diode, because it ends a
wire of up to 1.5 mm. A driver below its largest size on a net without diodes is upsized instead,
unless it is a register.

Before those edits, a round whose extracted wires leave less than 0.05 ns of func setup at ss sizes
up the cells of the paths concerned with ``repair_timing``, sizing only: no buffer is added or
removed and no pin swapped, so every net keeps its extracted wire and each move is timed on the
wires as routed. Every cell with a pin on a clock net is held, registers and clock gates among
them, because a new master moves the clock pin and the rounds keep the clock wires. A slew repeater
lies on the paths through its net, so a later round can take back the setup that it costs: on run
50's layout one ``buf_8`` repeater on the decoder's metric update enable turned +0.025 ns into
-0.005 ns at sign-off. The rounds time only ``func``; ``shift`` is judged by the sign-off.

A new diode starts on the site grid of the row under its gate's pin and joins its net only after
the edits are legalized. Joined during the incremental global route at the gate's pin, off the
site grid, a diode got no access point (DRT-0073), which ends the session.

A gate on a clock net gets diodes by the same rule, but never a buffer, which would add a level to
one branch of the tree. One ``diode_2`` adds about 1 fF to a net that a ``clkinv_16`` drives. Such a
net is routed again without its non-default rule in the global route, as in the ECO rounds,
because the incremental router can drop a tree net's rule and then stop (GRT-0273, GRT-0183).

A ``conb_1`` breaks npc.2 where one of five cells abuts it by one particular edge: the left edge of
``o21ai_0``, ``and3_1``, ``a2111oi_0`` and ``a21boi_2`` in R0, and the right edge of ``a21boi_0``.
``scripts/tie_neighbours.py`` finds them by a spacing check of the merged npc shapes of the tie
beside every cell of the library, and writes the table in ``flow/close.tcl``. On run 33's final
layout the table finds exactly one such pair, the one marker of that run's DRC. Each round counts
these pairs, and after the edits are legalized every such tie moves to the nearest place in its own
row or the two rows on either side with a free site on both sides.

Other functional clock nets are left alone. The test clock's feeds to the small domains' clock
muxes carry no clock in ``func``, so the earlier stages buffered them as data on placement
estimates. Routed round the macros, the feed to the ring clock mux grew to 2,230 um between two
``buf_16`` (830 um apart) and reached 1.22 ns of slew at ss. Such a feed gets a ``buf_16`` repeater
by the same rule as a data net, and in ``shift`` the repeater times as part of the ring clock's
tree.

The changed cells are legalized with every other cell locked. Only the changed nets and the nets
whose li1 or met1 wires cross a changed cell are routed again, and the antennas are checked and
mended once more in the same session. Clock nets without a new diode keep their wires: the global router removes the
wires of every net that it routes again and the detailed router rips up any wire that is not fixed,
so each clock wire is detached during the global route and replaced by a copy that opens with a
FIXED path during the detailed route. The router can't move a fixed wire, so a new or moved cell
under a clock net's li1, mcon or met1 shape would keep a pin shorted to it, and the router reports
no violation for it. Run 47's layout had such a short between a repair buffer's input and a deskew
clock leaf. Each such cell therefore moves, before the global route, to the nearest free place
within 20 um in its own row or the two rows on either side, clear of every clock shape and inside
its own fence. Where there is none, the clock net loses its wire and is routed again with the
changed nets. The router also reads a routed segment at its layer's default width whatever the
net's non-default rule, so the held copy carries each wide trunk or H-tree segment once more as a
rectangle, which the router reads at its real size. Without it, run 48's closing rounds routed a net
0.23 um from a 0.6 um met3 H-tree wire (m3.2 wants 0.3 um). A round that finds nothing over a limit with setup met at ss ends the
stage, and the fourth round only measures. On run 25's database the stage took 25 minutes and left no
violation (runs, record 28).

The resizer leaves alone every net that a mode holds constant by case analysis, and this left the
scan enable and test mode trees without buffers in both modes. ``flow/repair.tcl`` therefore lifts
the mode's case analysis on ``test_mode``, ``scan_en`` and ``scan_in`` while ``repair_design`` runs
on the global route and in the ECO rounds, and sets it again afterwards. The resizer also never
visits a net without a timed path, such as the FFT's unused twiddle and butterfly terms, which
still count against the slew limit. The drivers of the nets that stay over the limit are swapped for
the strongest size of their own cell, in up to three rounds. On the global-route database of
record 19, with placement estimates, the two steps took the slew misses from 362 pins to 203 and
then to 0.

Constraints
-----------

Each mode has its own SDC: ``constraints/func.sdc`` and ``constraints/shift.sdc``. Both source
``constraints/common.sdc`` for the port drivers and loads, the derates and the transition limit, and
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. The SDC is read from the root of the checkout. Set
``::clock_tree_built`` to 1 before you read it after the clock tree, so that clocks are propagated and
port budgets count from the mean clock arrival at the registers.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup / hold uncertainty
   * - ``core_clk``
     - func
     - 13.333 ns
     - 0.400 / 0.050 ns
   * - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - func
     - 50 ns
     - 1.500 / 0.050 ns
   * - ``ring_clk``
     - func
     - 100 ns
     - 3.000 / 0.050 ns
   * - ``test_clk``
     - shift
     - 50 ns
     - 1.500 / 0.050 ns

Each clock is defined on its port. In func, ``test_mode`` and ``scan_en`` are held at 0 by case
analysis, so every ``clock_mux`` passes its functional clock and the reset synchronizers drive the
resets. ``scan_in`` is held at 0 too, because the tester holds the chain inputs low outside shift.
In shift ``test_mode`` and ``scan_en`` are held at 1, so every domain runs on ``test_clk``, the reset
synchronizers are bypassed and every clock gate is open. There is then no crossing.

Ports
~~~~~

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output sees 10 fF. All minimum delays
are 0 ns, except the lane data.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - delay
     - against
   * - ``rx_dataN``
     - func
     - input 3.0 to 22.0 ns
     - ``rx_clkN`` at the pin
   * - ``byte_ready``
     - func
     - input 6.7 ns
     - mean arrival of ``core_clk``
   * - ``byte_data``, ``byte_valid``
     - func
     - output 6.0 ns
     - mean arrival of ``core_clk``
   * - ``ring_in_data``, ``ring_in_frame``
     - func
     - input 45 ns
     - mean arrival of ``ring_clk``
   * - ``ring_out_data``, ``ring_out_frame``
     - func
     - output 40 ns
     - mean arrival of ``ring_clk``
   * - ``scan_out``
     - func
     - bounded to 13.333 ns, no hold check
     - the port
   * - every input but the clocks, ``test_mode`` and ``scan_en``
     - shift
     - input 10 ns
     - mean arrival of ``test_clk``
   * - every output
     - shift
     - output 10 ns
     - mean arrival of ``test_clk``

In shift the tester drives and samples every pin on ``test_clk``, with a fifth of the test period on
each side. In func the chain outputs follow the last flop of each chain but nothing samples them,
so they are only bounded, and no output leaves the block untimed.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every crossing between asynchronous clocks in func passes ``sync_2ff`` or is held data selected by a
synchronized signal. Each is bounded by ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold``. No path is cut entirely and no clock group is set.

.. list-table::
   :header-rows: 1

   * - paths
     - bound
   * - ``rx_clkN`` to the first ``sync_2ff`` stage in the lane front end (Gray write pointer)
     - 6.0 ns
   * - ``core_clk`` to the first ``sync_2ff`` stage in the lane capture (Gray read pointer)
     - 6.0 ns
   * - ``rx_clkN`` to ``core_clk`` (lane buffer words)
     - 13.333 ns
   * - ``ring_clk`` to ``core_clk`` and ``core_clk`` to ``ring_clk`` (handshakes, staging and
       snapshot banks)
     - 13.333 ns
   * - ``rx_rst_nN``, ``core_rst_n`` and ``ring_rst_n`` to every register that they reach
     - 13.333 ns

The 6.0 ns bound keeps the skew between the bits of a Gray pointer well inside one ``core_clk``
cycle, so that the synchronized pointer changes one bit at a time. The first stages are found as the
``stage1`` registers under each lane's ``u_frontend`` and ``u_capture``. Generate-block names hold
escaped brackets, so the SDC matches them as ``g_lane?N?``.

The bound does not hold the bits of a bus together, and in shift the same paths are hold checks
between the lane and core trees, which the clock tree stage mends with delay cells on some bits
only. That stage therefore evens out each bus after its shift hold repair. A bit that arrives more
than 0.6 ns before the latest bit of its bus, by the placement estimate at ss, gets a
``dlygate4sd3_1`` in front of its first stage, in the fence of that stage, so that the spread stays
well under the specification's 1.0 ns.

Derates and limits
~~~~~~~~~~~~~~~~~~

Cells and nets carry 5% of derate, early and late. The SRAMs have a typical view only, so their
delays carry 10%, and their setup and hold times grow by 10%, at every corner.

``set_max_transition 0.75`` on the design holds every pin to 0.75 ns at every corner, half the
cells' own 1.5 ns. It replaces the SRAM views' 0.04 ns on ``addr0``, ``addr1`` and ``wmask0``, which
no cell meets at ss; the other SRAM inputs keep their views' 0.5 ns. For the sign-off these pins
must be listed as macro pins with a limit that no cell meets: ``addr0``, ``addr1`` and ``wmask0`` of
every instance ``*/u_macro`` (the ten SRAMs). A limit of 0.5 ns left 42,064 pins to mend after
global placement, against 27,572 at 0.75 ns (run 05 of the run records).

Checks
------

``make ci-flow`` runs the flow through global placement and scan stitching, and then
``flow/check_flow.tcl`` in each mode and ``scripts/check_floorplan.py``. It fails when any of these
fails.

.. list-table::
   :header-rows: 1

   * - check
     - fails on
   * - SDC queries
     - a ``get_*`` query in the SDC that matches nothing
   * - endpoints
     - an endpoint without a constrained path; endpoints that only a ``set_max_delay`` from a reset
       port reaches are bounded and pass
   * - check_setup
     - a register without a clock or with several, a combinational loop, a generated clock off its
       source
   * - macros
     - a macro that is unplaced, outside the core, rotated, off the manufacturing grid or overlapping
       another, or fewer than ten
   * - supplies
     - ``check_power_grid`` failing on ``VDD`` or ``VSS``

``scripts/check_floorplan.py`` holds the databases and ``flow/config.mk`` to the floorplan and scan
targets.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - settings
     - ``MIN_ROUTING_LAYER`` met1, ``MAX_ROUTING_LAYER`` met4, ``CORE_UTILIZATION`` 45,
       ``KEEPOUT_FRACTION`` 0.2, ``MACRO_SPACING`` at least 60
   * - outline and utilization
     - 1.6:1, long side east-west; 45% +- 1 point at the floorplan
   * - keep-out
     - a square at the south-west corner, its sides and a fifth of the core height within a row of
       each other, routing blockages on met1 to met4 (met1 up to 0.48 um short of the top edge), no
       cell or macro inside
   * - macros
     - R0 or MX, at least 60 um apart, 60 um of channel above and below, flush with a core edge or
       at least 14 um from it
   * - pins
     - the edges of the pin table, lane 0 highest and lane 2 above the keep-out, core clock and
       reset beside the keep-out, signal pins on met2 and met3
   * - routing layers
     - signals on met1 to met4 and clocks from met3 in the flow's settings; the routed wires are
       held to met4 by the sign-off command's ``routing`` check
   * - scan chains
     - once scan flops exist, twelve chains from ``scan_in`` to ``scan_out``: eight in
       ``core_clk``, one in each ``rx_clkN`` and one in ``ring_clk``

The keep-out rule depends on the database. CI judges the unlegalized placement (``stitched.odb``,
given with ``--global-placement``), where a cell beside the keep-out can reach up to a row (2.72 um)
over its north or east edge until the legalizer moves it out. There a cell fails only inside the
keep-out less one row, and the cells within that row are noted. The legal placement
(``make check-floorplan`` on ``placed.odb``) and the final layout (``make signoff``) are held to the
keep-out's edge itself. ``make signoff`` also gives ``--require-scan``, so that a layout without its
twelve chains fails.

Gray pointer report
~~~~~~~~~~~~~~~~~~~

``scripts/gray_report.py`` measures the six Gray pointer buses (the write and read pointers of each
lane's elastic buffer) on the final database, at ss and at ff, each corner in an OpenROAD session of
its own with the sign-off run's extracted parasitics (``--spef-dir``). For every bit it finds the
source flop on the worst path into the first ``sync_2ff`` stage and reads two figures: the delay from
the source flop's rising clock edge to the first stage's D pin, and the arrival at that pin counted
from the capturing clock's edge at the first stage.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - option
   * - delay of the slowest bit of each bus
     - 6.0 ns
     - ``--delay``
   * - spread of the arrivals across the four bits of a bus
     - 1.0 ns
     - ``--spread``

Each first stage must be fed straight from the pointer flop of its own bit: ``stage1[b]`` of a write
bus from ``write_pointer[b]`` of the lane capture, and of a read bus from ``read_pointer[b]`` of the
lane front end. A Gray pointer that passed logic on its way, or a bit crossed with another, would no
longer change one bit at a time at the synchronizer. The measurement of each corner must also name
the Liberty corner that its session loaded.

The report prints a table of the buses and then each bus with its source flops, first stages, delays
and arrivals, writes them to ``gray_report.txt`` and exits with 1 where a bus is over, where a bus has
other than four bits, where a first stage is fed from another flop, where a measurement names
another corner, where a line of the measurement is not understood, or where a corner was not
measured. ``tests/flow/test_gray_report.py`` feeds it the cases of ``tests/cases/gray`` (written by
their ``make_cases.py``) through ``--measured`` and checks that a slow bit, a wide spread, a missing
bit, a garbled line, a crossed bit, a measurement of the wrong corner and a missing corner each
fail, and that the clean case passes.

Hand-off
--------

``make handoff`` writes the views and reports that the top receives to ``build/handoff``, from
``final.odb`` and from the IR check of the whole sign-off run, so it runs after ``make signoff``. Its
work files and logs go to ``build/flow/handoff``. Every step runs, and the target fails where any of
them failed. The integration notes (Lohja-DEMOD integration notes) describe the files for the top.

.. list-table::
   :header-rows: 1

   * - step
     - does
     - writes
   * - copies
     - GDS, netlist, DEF and scan chains of the final stage
     - ``lohja_demod.gds``, ``.v``, ``.def``, ``lohja_demod_chains.txt``
   * - ``extract``
     - OpenRCX at ss, tt and ff (maximum, nominal and minimum RC), each in a session of its own,
       at the sign-off command's via resistances
     - ``lohja_demod_CORNER.spef``
   * - ``sdc``
     - each mode's SDC read with all three corners and their parasitics, and written out by
       ``write_sdc``
     - ``lohja_demod_func.sdc``, ``lohja_demod_shift.sdc``
   * - ``model``
     - ``write_timing_model`` of ``func`` at each corner, with that corner alone loaded and the
       SDC's port drivers left out
     - ``lohja_demod_CORNER.lib``
   * - ``timing``
     - each mode at ss and ff on the hand-off's own SPEF and SDC
     - ``timing_MODE_CORNER.rpt``
   * - ``alone``
     - each mode at ss again, from the hand-off's netlist, SPEF and SDC with the kit's own LEF and
       Liberty and no database, held to the ``timing`` step's worst slacks
     - ``build/flow/handoff/alone_MODE.log``
   * - ``pins``
     - every port's edge, place, layer and centre, the supply pins and the keep-out's blockages
     - ``lohja_demod_pins.txt``
   * - ``scripts/handoff_lef.py``
     - the abstract of the final stage with its obstructions cut back around the keep-out on every
       layer below met5
     - ``lohja_demod.lef``
   * - ``scripts/gray_report.py``, ``scripts/clock_report.py``
     - the Gray pointer buses and the clock trees on the hand-off's SPEF
     - ``gray_report.txt``, ``clock_report.txt``
   * - ``scripts/ir_report.py``
     - each rail's drop from the sign-off run's ``ir`` check, with the feed points of the final layout
     - ``ir_report.txt``
   * - ``scripts/handoff_run.py``
     - the testbench run ``+test=handoff`` and its report
     - ``handoff_run.txt``
   * - ``scripts/handoff_manifest.py``
     - checks that every file is present and consistent, and lists each with its size and SHA-256
     - ``manifest.txt``

The steps in OpenROAD are those of ``flow/handoff.tcl``, chosen by ``HANDOFF_STEP``. The timing
models are written from the resolved ``func`` SDC without its ``set_driving_cell`` lines, because
``write_timing_model`` adds the clock port's driver to every arc. In run 25's layout the
``buf_4`` drivers moved the ff model's values by up to 0.023 ns. The SDC is resolved with all
corners loaded, so each ``-reference_pin`` names the register nearest the mean clock arrival at every
corner. Timed with the resolved SDC, run 25's layout gave the sign-off run's worst setup and hold
slack in both modes at ss and ff to the picosecond, and the ``alone`` step found the same slacks
without the database. That step fails where the SDC needs a file outside the hand-off or where the
two sessions differ by more than 0.5 ps.

The clock report's limits belong to the sign-off target, and what is over them stands on the
project's pending list. The hand-off takes the report as written and fails only where a corner or
mode was not measured. The manifest fails where a file is missing or empty, where an SDC sources
another file or creates no clock, where a timing model is not the block at its own corner, where a
port lies on no edge, where a timing report has no summary or a violated endpoint, or where the
clock report lacks a corner or mode.

40-symbol run report
~~~~~~~~~~~~~~~~~~~~

``scripts/handoff_run.py`` runs ``tests/bench/run.sh +test=handoff`` and reads its log (or the log
given by ``--log``). It takes its figures from the lines below, which the testbench prints at the end
of the run (Lohja-DEMOD verification, section Figures). Each line must appear exactly once and in
this form, and the report fails where one is missing, repeated or not understood, or where the
testbench prints a ``HANDOFF`` line that the report does not read.

.. list-table::
   :header-rows: 1

   * - line of the testbench
     - gives
     - must be
   * - ``HANDOFF skew_samples A B C``
     - lane skews in samples
     - at most 128, with one lane at 128
   * - ``HANDOFF remote_ppm P``
     - the remote clock's offset against ``core_clk`` as run
     - +150.0 ppm
   * - ``HANDOFF symbols T D``
     - training and data symbols
     - 2 and 40
   * - ``HANDOFF bytes_sent N``
     - payload bytes sent
     - 2,880
   * - ``HANDOFF bytes_received N``
     - bytes received
     - every byte sent
   * - ``HANDOFF bit_errors N``
     - bits received wrong
     - 0
   * - ``FIGURE last_byte_cycles N``
     - core cycles from the frame's last sample to its last byte
     - at most 2,160, or open under the pending row ``last_byte_cycles``, and never above the
       specification's bound of 2,500
   * - ``BENCH PASS``
     - the testbench's verdict
     - ``BENCH PASS`` and no ``FAILED`` line

The report holds the last byte to both limits in separate rows, so the pending row can leave the
target open but never excuse a figure above 2,500 cycles. Its last line names any item left open.

``tests/flow/test_handoff_reports.py`` feeds it the logs of ``tests/cases/handoff_reports`` (written
by their ``make_cases.py``). It checks that each of these fails: a missing ``HANDOFF bit_errors`` or
``FIGURE last_byte_cycles`` line, a repeated figure or ``HANDOFF`` line, a skew line with two lanes, a
``HANDOFF`` line that the report does not read, bit errors, a skew short of 128 samples, the remote
clock at 125 ppm, 39 data symbols, lost bytes, a failed testbench, a late last byte without a pending
row, a last byte above 2,500 cycles with the pending row, and a missing log or pending list. The
clean logs must pass. The same test holds the IR report, the abstract and the manifest to cases that
must fail.

Release notes
~~~~~~~~~~~~~

``make signoff`` keeps the output of its whole run in ``build/signoff/signoff.log``, beside the
sign-off command's own folder, which the command empties at every run. ``make release-notes`` runs
``scripts/release_notes.py`` after the release run's ``make signoff`` and ``make handoff``. It fills
the fields of the template ``scripts/release_notes_template.rst`` with the commit, the sign-off
verdict and the own checks' last line quoted from that log, the pending list, the outcome of every
check from the sign-off report and the files of the hand-off manifest, and writes the notes to
``build/handoff/release_notes.rst``. They then replace ``doc/release_notes.rst``.

The script writes nothing, and fails, where the checkout has changes, where the log holds no verdict,
where the sign-off run read another version of a committed file, where the manifest reports a
failure or where the template has no fields left. ``tests/flow/test_release_notes.py`` checks each
of these but the first on the cases of ``tests/cases/release_notes``, and that the clean case fills
every field.
