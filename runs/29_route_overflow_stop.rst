Run 29: the routing stage stops on overflow after its repair
============================================================

Record 26 left the first global route of a rebuild with no tile over capacity, and the routing
stage went on to its repair. That repair's incremental route then warned::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and wrote no congestion report, because the router writes the report file only in a route from
scratch. Before this run the stage counted a missing report as no overflow, so the overflow went on
to the detailed router unseen.

Trials
------

Each trial ran the global step of the routing stage on the clock tree database of the record 26
rebuild (the RTL before the stream-end change), at four threads, about 20 minutes each. The first
route and the repair are the same in every trial, so they gave the same figures each time::

    route: global route: 0 tiles over capacity
    route: global route ss: setup WNS -0.368 ns, hold WNS 0.309 ns
    route: global route ff: setup WNS 4.564 ns, hold WNS 0.032 ns

.. list-table::
   :header-rows: 1

   * - route after the repair
     - router's final table, total overflow
     - congestion report
     - setup / hold ss, hold ff
   * - incremental, 15 iterations (before this run)
     - not printed, GRT-0115
     - none written
     - +0.312 / +0.314, +0.047 ns
   * - incremental, 15, then a new route of every net, 15
     - 26 (met2 1, met3 23, met4 2)
     - 1 tile
     - +0.271 / +0.163, -0.029 ns
   * - incremental, 50 iterations
     - not printed, GRT-0115
     - none written
     - +0.312 / +0.314, +0.047 ns
   * - incremental, 15, then a new route of every net, 50
     - 0
     - 1 tile
     - +0.270 / +0.180, -0.022 ns

Every flagged tile lay in the channel between the FFT's first delay line and the equalizer's low
store, beside the equalizer's tone table, whose gates fill that channel densely::

    violation type: Vertical congestion
        srcs: net:u_equalizer/u_tone_table/_0000_ ... net:u_equalizer/u_store_low/net6749
        comment: capacity:15 usage:16 overflow:1
        bbox = (1580.1000, 1580.1000) - (1587.0000, 1587.0000) on Layer -

The last trial shows the report file is no measure either. Its final table read no overflow on any
layer, while the report listed one tile that the layer assignment had already cleared.

Change
------

After the repair's incremental route the stage routes every net again from scratch with 50
iterations (``GRT_REPAIR_ITERATIONS``). It reads the total overflow from the router's final congestion
table, for the first route too, and stops unless the total is 0. A missing table is an error. Each
trial stopped the stage: the second row's and the last row's on the report's tile, and the third
row's on GRT-0115, before the count was moved to the table. The table's parse was tried on the
second row's log, where it read 26, on the last row's log (0), and on text without a table, where it
stopped.

The new route costs the repair some hold at ff (-0.022 ns on the global route's estimate). The ECO
rounds repair hold on the extracted wires, and the first of them starts from that figure.

Not checked
-----------

The trials ran on the netlist before the stream-end change and with the clock tree of record 22. The
stage's first run on the present netlist and tree is the clean build of record 30.
