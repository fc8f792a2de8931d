Lohja-DEMOD integration notes
=============================

``lohja_demod`` is the three-lane OFDM demodulator of the coupler modem, one flat hard block in
sky130hd with ten OpenRAM SRAM macros. It takes three lanes of samples, each on its own recovered
clock, and hands decoded bytes to the link MAC on ``core_clk``. This guide tells you how to place,
power, clock, reset and constrain the block in the chip top. The function of the ports is given in
the interface document (Lohja-DEMOD interface, section Ports), and the block's limits in the
specification (Lohja-DEMOD specification).

These notes describe release 1.2, the last release handed off (run 40, commit 03f693e), whose files
``make handoff`` writes at that commit. Release 1.2 adds the clearing snapshot to release 1.1 as a
functional ECO on its routed layout (see `Release 1.2`_). The outline, pins, pin order, power grid,
clock tree and port budgets are therefore those of release 1.1, and two budgets name other reference
registers (see the table below). Unless a figure names another run, it comes from run 38 of the run
records, the release run of version 1.1 from an empty build folder (runs, record 38), and from the
hand-off files written from it. Run 38 wrote every database of run 35, the first release run of
1.1, byte for byte, so figures that name run 35 hold for both. Figures of release 1.2 name run 40,
its release run, and the hand-off files written from its ECO database.

Release 1.3, in progress on the main line, keeps the ports, pins, pin order, outline and LEF
abstract of release 1.2. It is not yet signed off, and it will be described here with its own
hand-off. No figure in these notes is release 1.3's.

Release 1.2
-----------

Release 1.2 changes the register ring node and the core registers only. Software written for release
1.1 runs unchanged on it.

.. list-table::
   :header-rows: 1

   * - change
     - release 1.1
     - release 1.2
   * - ``SNAPSHOT_CLEAR`` at 0x0A
     - reads 0, writes ignored
     - a write requests a clearing snapshot (Lohja-DEMOD interface, section Clearing snapshot)
   * - ``SNAPSHOT`` at 0x09, read
     - bit 0 snapshot in progress
     - bit 0 snapshot in progress, bit 1 clear flag; 0x0A reads the same
   * - ``ID`` at 0x1F
     - 0x4C4A0001
     - 0x4C4A0002
   * - scan chain 3 (``core_clk``)
     - 999 flops
     - 1,000 flops, with ``u_core_registers/clear_held`` after ``u_core_registers/snapshot_acknowledge``
   * - scan chain 11 (``ring_clk``)
     - 100 flops
     - 101 flops, with ``u_ring_node/snapshot_clear`` after ``u_ring_node/snapshot_request``
   * - ``lohja_demod_func.sdc``
     - the crossings' bounds
     - also the clear flag's path, ``ring_clk`` to ``core_clk``, bounded to 6.0 ns
   * - reference pins of the port budgets in ``lohja_demod_func.sdc`` (``lohja_demod_shift.sdc`` is
       unchanged)
     - ``core_clk``: ``u_equalizer/product_ii_13[11]``; ``ring_clk``:
       ``u_ring_node/blank_threshold[4]``
     - ``core_clk``: ``u_equalizer/equalized_q_15[3]``; ``ring_clk``:
       ``u_ring_node/weight_shift[0]``, the registers nearest each clock's mean arrival once the new
       flops count; every budget's value is unchanged

Read ``ID`` to tell the two releases apart. The ECO added 406 cells and a few antenna diodes and
removed 80, all in the north middle of the block around the ring node and the core registers, and
left every other cell in its place (runs, records 39 and 40). Release 1.2 is signed off (see
`Sign-off status`_), and its hand-off files replace release 1.1's. The outline, pins, pin order,
supply pins and LEF abstract are unchanged, so a top floorplanned with release 1.1 takes release 1.2
in place. Take its netlist, SPEF, Liberty models, DEF and GDS together.

Hand-off files
--------------

``make handoff`` at commit 03f693e writes every view of release 1.2 from its final routed database
to ``build/handoff``, and ``manifest.txt`` lists each file with its size and SHA-256.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``lohja_demod.gds``
     - layout, with the standard cells and the SRAMs merged
   * - ``lohja_demod.lef``
     - abstract: outline, pins, and obstructions over the whole block except the keep-out below met5
   * - ``lohja_demod.v``
     - gate netlist without fill, taps and decaps
   * - ``lohja_demod.def``
     - routed design
   * - ``lohja_demod_ss_100C_1v60.spef``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - parasitics, extracted with the kit's maximum, nominal and minimum RC rules
   * - ``lohja_demod_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - timing model of ``func`` at each corner
   * - ``lohja_demod_func.sdc``, ``lohja_demod_shift.sdc``
     - the block's constraints of each mode, resolved so that they read no other file
   * - ``lohja_demod_pins.txt``
     - every port with its edge, place along the edge, direction, layer and centre, the signal pins
       first and then ``VDD`` and ``VSS`` at each strap end
   * - ``lohja_demod_chains.txt``
     - the scan chains, flop by flop from ``scan_in`` to ``scan_out``
   * - ``timing_MODE_CORNER.rpt``
     - setup and hold summary and worst paths of each mode at ss and ff, on the SPEF above
   * - ``clock_report.txt``
     - insertion delay and skew of every clock at each corner and mode
   * - ``gray_report.txt``
     - delay and spread of the six Gray pointer buses at ss and ff
   * - ``ir_report.txt``
     - static drop of each rail and the supply feed points
   * - ``handoff_run.txt``
     - the 40-symbol hand-off run of the testbench

Each timing model was written in an OpenROAD session that loaded its own corner alone, because with
several corners loaded the fast model takes the slow delays and hides hold misses. The port drivers
of the SDC were left out of the models, because ``write_timing_model`` adds the driver of the clock
port to every arc. Your own drivers then count once. The models describe ``func`` only. Time
``shift`` with the netlist, the SPEF and ``lohja_demod_shift.sdc``.

The SDC files were written out by OpenSTA after reading the project's constraints on the final
layout with every corner loaded. Each port budget that the project gives against the mean clock
arrival is resolved to a ``-reference_pin`` on the register nearest that mean at every corner. These
reference pins are inside the block, so the SDC serves when you time the block's netlist flat, not
with the Liberty model. The SRAM derates name the SRAM libraries by the names in their typical
views (for example ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``), so you must load those
views. The flow times the block with copies of the kit's views that differ only in their LEF antenna
gate areas and in the transition limit of ``addr0``, ``addr1`` and ``wmask0``, which the SDC replaces
by 0.75 ns (Lohja-DEMOD physical design, section Running the flow). Read from the hand-off's netlist, SPEF and SDC with the kit's own views and no database, release
1.2's layout (run 40) gives the hand-off's own timing report's worst setup and hold slack in both
modes at ss: +0.083 and +0.173 ns in ``func``, +20.258 and +0.062 ns in ``shift``. Sign-off's own
extraction reads +0.065 ns for that ``shift`` hold.

Outline and keep-out
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - lower left (um)
     - upper right (um)
   * - die
     - 0, 0
     - 3,331.78, 2,086.24
   * - core
     - 5.52, 5.44
     - 3,326.26, 2,080.80
   * - keep-out, free on every layer up to met1
     - 0, 0
     - 420.44, 421.12
   * - keep-out, free on met2 to met4
     - 0, 0
     - 420.44, 421.60

Positions and edges in this guide are those of the block placed in R0. The keep-out at the
south-west corner holds the PLL. It contains no cell, macro or signal wire of the block. Only the
block's met5 power straps cross it, so the PLL and its wiring must stay on met4 and below there.
Everywhere else the block obstructs every layer from the wells to met5, and the top routes nothing
over it.

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the north and south edges, each on
the routing tracks. ``lohja_demod_pins.txt`` gives each pin's place along its edge, counted from the
south on the west and east edges and from the west on the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - span (um)
     - pitch
   * - west
     - ``rx_data2[20:0]``, ``rx_rst_n2``, ``rx_clk2``, then lane 1 and lane 0 alike
     - y 702.78 to 762.62, 1,220.26 to 1,280.10, 1,737.74 to 1,797.58
     - 2.72 um
   * - south
     - ``core_clk``, ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in[11:0]``,
       ``scan_out[11:0]``
     - x 440.45 to 543.49
     - 3.68 um
   * - east
     - ``byte_ready``, ``byte_valid``, ``byte_data[7:0]``
     - y 1,032.58 to 1,057.06
     - 2.72 um
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data[15:0]``, ``ring_out_frame``,
       ``ring_out_data[15:0]``
     - x 1,600.11 to 1,728.91
     - 3.68 um

Each lane's pins stand in front of its lane buffer, so the three groups on the west edge are about
517 um apart. Route each lane's ``rx_dataN`` and ``rx_clkN`` together, because the lane data is
timed against ``rx_clkN`` at the block's pin.

Power
-----

``VDD`` and ``VSS`` reach the block's cells through met1 rails, vertical met4 straps and horizontal
met5 straps. The met5 straps run the whole width of the die, over the keep-out and the SRAMs, and
end on the east and west edges in block pins 2 um long.

.. list-table::
   :header-rows: 1

   * - rail
     - met5 straps
     - first and last strap centre (y, um)
     - pitch
     - width
   * - ``VDD``
     - 76
     - 32.64 to 2,072.64
     - 27.2 um
     - 1.6 um
   * - ``VSS``
     - 76
     - 19.04 to 2,059.04
     - 27.2 um
     - 1.6 um

You must feed every strap at both ends, on the east and on the west edge, where the chip grid joins
it. ``ir_report.txt`` lists every feed point. The block uses met1 to met4 for signals and met4 for
its vertical straps, and met5 carries only its power straps.

The specification holds the static drop from the met5 strap ends to any cell or SRAM pin to 3% of
each rail (54 mV). That is the block's share of the chip's supply budget. The drop in the chip grid
up to the strap ends comes on top of it and must be budgeted by the top. In run 35 the sign-off
run's drop, fed at the strap ends with ideal supplies on the workload power of 191.8 mW at tt, was
0.535% on ``VDD`` (9.64 mV) and 0.519% on ``VSS`` (9.34 mV).

Clocks
------

Each functional clock enters on its own port and passes a test clock mux beside its pin, whose
other input is ``test_clk``. The functional clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - edge
     - period
     - source in the chip
   * - ``core_clk``
     - south, beside the keep-out
     - 13.333 ns (75 MHz)
     - PLL
   * - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - west
     - 50 ns (20 MHz)
     - lane CDRs
   * - ``ring_clk``
     - north
     - 100 ns (10 MHz)
     - configuration controller
   * - ``test_clk``
     - south
     - 50 ns (20 MHz)
     - test controller

The port budgets count from the mean clock arrival at the block's registers. Balance the registers
of the top that talk to the block against that arrival, so that the budgets below hold as given. The
insertion delay from the port to the registers in run 35, on the hand-off's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival
     - earliest to latest sink
     - skew
   * - ``core_clk``
     - ss
     - 3.215 ns
     - 2.613 to 3.438 ns
     - 0.547 ns
   * - ``core_clk``
     - tt
     - 1.852 ns
     - 1.506 to 1.984 ns
     - 0.319 ns
   * - ``core_clk``
     - ff
     - 1.271 ns
     - 1.029 to 1.361 ns
     - 0.223 ns
   * - ``rx_clkN``, latest lane
     - ss / tt / ff
     - 1.918 / 1.017 / 0.672 ns
     - up to 1.937 / 1.028 / 0.679 ns
     - at most 0.036 ns
   * - ``ring_clk``
     - ss / tt / ff
     - 1.750 / 0.928 / 0.611 ns
     - up to 1.755 / 0.931 / 0.613 ns
     - at most 0.012 ns
   * - ``test_clk``, ``shift``
     - ss / tt / ff
     - 5.224 / 3.006 / 2.026 ns
     - up to 5.446 / 3.138 / 2.115 ns
     - 0.547 ns at ss, within the ``core_clk`` sinks

The mean arrivals are taken over the sinks of ``clock_report.txt``, whose figures they come from. In
``shift`` the ring and lane domains are delayed on the test path to within 0.6 ns of the core's
latest sink. The Liberty models carry the insertion delay of
each clock as its ``min_clock_tree_path`` and ``max_clock_tree_path``.

Test clock and test mode
------------------------

``test_mode`` is static. Hold it low in normal operation. Driven high, it makes every clock mux pass
``test_clk``, so that every domain runs on the test clock, and it bypasses every reset synchronizer.
``scan_en`` high makes every scan flop take its scan input and opens every clock gate. The block is
constrained in two modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``scan_in``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``core_clk``, ``rx_clkN``, ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - tester
     - ``test_clk``

In ``shift`` the tester drives every input and samples every output on ``test_clk``, with 10 ns (a
fifth of the period) on each side. Hold ``scan_in`` low outside shift, because ``func`` assumes it.

Resets
------

Each domain has its own active-low reset. Each is asserted asynchronously and released through a
synchronizer in every domain that it reaches. Hold each reset asserted for at least its minimum
length with the clocks running (Lohja-DEMOD specification, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rx_rst_nN``
     - lane N's capture and its elastic buffer
     - 250 ns
   * - ``core_rst_n``
     - the core pipeline, the status counters and the core's copy of the configuration
     - 400 ns
   * - ``ring_rst_n``
     - the ring node and the configuration registers
     - 400 ns

The SDC bounds each reset port to one ``core_clk`` period (13.333 ns) with no hold check, so that no
reset path is left untimed. You can drive the resets from any clock or from none.

Port budgets and crossings
--------------------------

Each budget below is the top's share of the path. Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output sees 10 fF in the block's own timing.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
     - against
   * - ``rx_dataN``
     - ``func``
     - changes 3.0 to 22.0 ns after the rising edge
     - ``rx_clkN`` at the block's pin
   * - ``byte_ready``
     - ``func``
     - input delay 6.7 ns
     - mean arrival of ``core_clk``
   * - ``byte_data``, ``byte_valid``
     - ``func``
     - output delay 6.0 ns
     - mean arrival of ``core_clk``
   * - ``ring_in_data``, ``ring_in_frame``
     - ``func``
     - input delay 45 ns
     - mean arrival of ``ring_clk``
   * - ``ring_out_data``, ``ring_out_frame``
     - ``func``
     - output delay 40 ns
     - mean arrival of ``ring_clk``
   * - ``scan_out``
     - ``func``
     - bounded to 13.333 ns, no hold check
     - the port
   * - every input but the clocks, ``test_mode`` and ``scan_en``
     - ``shift``
     - input delay 10 ns
     - mean arrival of ``test_clk``
   * - every output
     - ``shift``
     - output delay 10 ns
     - mean arrival of ``test_clk``

Minimum delays are 0 ns except on the lane data. An output delay of 6.0 ns on ``byte_data`` means
that the block leaves 6.0 ns of the ``core_clk`` cycle, counted from the mean arrival, for your wire
and your register's setup. Time your side of each port on the same clock, with your registers
balanced as described in `Clocks`_.

Every crossing between the block's clocks lies inside the block and passes a two-flop synchronizer
or is held data selected by a synchronized signal. Each is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, to 6.0 ns on the Gray pointers of each lane's
elastic buffer and to 13.333 ns on the others. When you time the block flat, keep these exceptions
from ``lohja_demod_func.sdc``, and never declare the block's clocks asynchronous with
``set_clock_groups``, because that removes the bounds. ``gray_report.txt`` gives the delay of each
pointer bus against its bound.

The timing models hold no combinational arc, so no path runs from an input port straight to an
output port. Drive each input from the domain of its own clock in the top.

Scan chains
-----------

Scan is full, with twelve chains between ``scan_in[i]`` and ``scan_out[i]``. Each chain stays
inside one clock domain, so it needs no lockup latch, and both ends of every chain lie near the south
edge.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops per chain, run 35
   * - 0 to 7
     - ``core_clk``
     - 999 or 998
   * - 8, 9, 10
     - ``rx_clk0``, ``rx_clk1``, ``rx_clk2``
     - 204
   * - 11
     - ``ring_clk``
     - 100

In release 1.2 chain 3 holds 1,000 flops and chain 11 holds 101 (see `Release 1.2`_).
``lohja_demod_chains.txt`` lists each chain as a line ``chain INDEX DOMAIN LENGTH`` followed by
its flops, one a line, from ``scan_in`` to ``scan_out``. The lengths follow the flow's stitching and
must be taken from the file of the release.

SRAM views and estimates
------------------------

The ten SRAMs (five ``sky130_sram_2kbyte_1rw1r_32x512_8`` and five
``sky130_sram_1kbyte_1rw1r_32x256_8``) have a typical timing view only (1.8 V, 25 C). Every corner
uses it, with 10% of derate on the SRAMs' delays and on their setup and hold times. These figures
therefore rest on it and are estimates:

- every path to or from an SRAM, at ss and ff, and so the slack of the groups where such a path is
  the worst,
- the clock insertion and skew of ``core_clk``, which include the SRAMs' clock pins,
- the workload power and the drop, whose SRAM share (85.4 mW of the 191.8 mW of run 35) comes
  from the typical view,
- the Liberty models, wherever an arc passes an SRAM.

Sign-off status
---------------

In run 40, the release run of version 1.2, one ``make signoff`` in a clean checkout of commit
03f693e read SIGNOFF PASS on both releases, 29 checks passed on release 1.1 and 30 on release 1.2 (its ``frozen``
comparison with release 1.1 included), and the project's own checks passed on both layouts: scan
shift, the clock report, the Gray pointer report, the floorplan check and the four-state simulation.
Release 1.1's stages were those of run 38, the release run of version 1.1 from an empty build
folder. One target of the specification that the command does not judge stays open on the
project's pending list for both releases.

.. list-table::
   :header-rows: 1

   * - item
     - figure, runs 38 and 40
     - limit
   * - last byte of a frame after its last sample
     - 2,339 core cycles
     - 2,160 cycles

The release notes (Lohja-DEMOD release 1.2) give both verdicts and the pending items of the release
run.
