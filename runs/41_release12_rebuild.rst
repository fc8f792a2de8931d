Run 41: releases 1.1 and 1.2 rebuilt on a new machine
======================================================

The machine that builds the project was replaced by one with a clean tool install. Before any
comparison of release 1.3 with release 1.2, both releases are rebuilt here from their release
commit: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 03f693e, with an empty
build folder of its own, outside the main line's checkout, so that the sign-off command's ``lock``
check reads not applicable (the locked bench is release 1.2's merged bench, which 03f693e's ``tb/``
predates). The threads are pinned at 4, and 8 for the detailed router, as in runs 38 and 40.

The run started at 19:52 on December 27. The session stopped it at about 03:35 in release 1.2's
edit stage (``eco1_edit``), and it was resumed at 03:55 in the same build folder, where every stage
that had ended was kept by its content stamp and ``eco1_edit`` ran again from its start.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures from the stage's log
   * - ``synth`` to ``cts``
     - 20:07, 15 minutes from the start
     - 623 gate copies with a leaf buffer each, H-tree of 234 drivers on 4 levels
   * - ``route_global``
     - 21:03
     - overflow 8 after the first route, 0 after the repair's route; ss setup WNS -0.756 ns and hold
       +0.230 ns after repair, ff setup +4.950 ns and hold +0.032 ns; 215 slew and 4 capacitance pins
   * - ``route_detail``, ``fill``
     - 21:42
     -
   * - ``eco_func``
     - 22:34
     - routed ss setup WNS -1.554 ns, -0.547 ns after the edit; ff hold +0.022 ns
   * - ``eco_shift``
     - 01:11
     - routed ss hold WNS -1.113 ns and ff -0.251 ns before its repair
   * - ``close``, ``final``, ``gds``
     - 02:55
     -
   * - release 1.2: ``eco1_edit`` to ``eco1_gds``
     - 05:43 (``eco1_edit`` from 03:55 to 04:45)
     -
   * - sign-off of release 1.1, then its own checks
     - 07:04
     - SIGNOFF PASS, every own check passed
   * - sign-off of release 1.2, then its own checks
     - 08:32
     - SIGNOFF PASS, every own check passed

The stage times are not those of an idle machine, because the main line's own runs shared the
15 cores throughout.

Release 1.1
-----------

Release 1.1's sign-off read::

    SIGNOFF PASS lohja_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: the command and every own check passed

Run 38 read 29 passed, with ``lock`` among them. Here ``lock`` is not applicable, because the clone
has no locked copy beside it, as intended. Every figure of the README's target table equals run
38's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 38
     - run 41
   * - throughput, cycles per symbol
     - 1,079.55
     - 1,079.55
   * - last byte after the last sample
     - 2,339 cycles
     - 2,339 cycles
   * - mutants, all modules / control
     - 93% / 90%
     - 93.3% / 90%
   * - line / branch coverage
     - 99.44% / 99.40%
     - 99.44% / 99.40%
   * - die area
     - 6,950,893 um2
     - 6,950,893 um2
   * - utilization at the floorplan / as placed
     - 45.01% / 50.04%
     - 45.01% / 50.04%
   * - func setup WNS at ss
     - +0.083 ns
     - +0.083 ns
   * - func hold WNS at ss / ff
     - +0.173 / +0.021 ns
     - +0.173 / +0.021 ns
   * - shift setup WNS at ss
     - +20.258 ns
     - +20.258 ns
   * - shift hold / removal WNS at ss
     - +0.060 / +0.634 ns
     - +0.060 / +0.634 ns
   * - shift hold / removal WNS at ff
     - +0.021 / +0.227 ns
     - +0.021 / +0.227 ns
   * - ``core_clk`` insertion / skew at ss
     - 3.438 / 0.547 ns
     - 3.438 / 0.547 ns
   * - ``rx_clkN`` insertion / skew at ss, worst lane
     - 1.937 / 0.036 ns
     - 1.937 / 0.036 ns
   * - Gray pointer buses, delay / spread
     - 2.564 / 0.420 ns
     - 2.564 / 0.420 ns
   * - static IR drop
     - 0.535%
     - 0.535%
   * - power on the workload at tt
     - 191.8 mW
     - 191.77 mW
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

So the new machine builds release 1.1 as run 38 did, and no difference needs a diagnosis. The
databases of run 38 are not on this machine, so the comparison is by these figures and not byte by
byte.

Release 1.2
-----------

Release 1.2's sign-off read::

    SIGNOFF PASS lohja_demod_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: the command and every own check passed

Run 40 read 30 passed, with ``lock``. Every figure equals run 40's: 1,079.55 cycles per symbol,
the last byte at 2,339 cycles, mutants 93.3% and 90%, coverage 99.44% and 99.41%, func setup
+0.083 ns and hold +0.173 / +0.021 ns, shift setup +20.258 ns, shift hold and removal +0.065 /
+0.636 ns at ss and +0.021 / +0.228 ns at ff, ``core_clk`` 3.438 / 0.547 ns, ``rx_clkN``
1.937 / 0.036 ns, Gray pointers 2.564 / 0.420 ns, IR drop 0.535%, clock-pin slew 121 ps, 0 router
violations and 0 DRC markers. The ``frozen`` figures are run 40's too: 406 cells added, 80
removed, none resized or moved, 1,240 nets routed again. Power on the workload read 191.79 mW
(run 40: 191.8 mW), of which 85.38 mW in the macros, 29.78 mW in the clock network, 32.76 mW
sequential and 43.87 mW combinational.

Where release 1.2's power goes
------------------------------

``scripts/power_workload.py`` ran the locked bench's workload on the netlist of release 1.2's final
database (``build/eco1/final.odb`` of this run), with the sign-off run's tt parasitics, and read the
activity from the first byte out to the end (95,240 core cycles)::

    python3 scripts/power_workload.py --db <run 41>/build/eco1/final.odb \
        --spef-dir <copy of build/signoff/lohja_demod_eco1/parasitics> --views <run 41>/build/flow/views

Its window leaves out the reset, the configuration and the filling of the pipeline, so its total,
194.27 mW, differs from the sign-off check's 191.79 mW, which covers the whole run.

.. list-table::
   :header-rows: 1

   * - group
     - internal
     - switching
     - leakage
     - total
   * - SRAM macros, views
     - 35.10
     - 0.14
     - 0.14
     - 35.38
   * - SRAM macros, the limits' fixed 5 mW each
     -
     -
     -
     - 50.00
   * - clock network
     - 14.58
     - 16.60
     - 0
     - 31.18
   * - registers
     - 30.70
     - 2.80
     - 0
     - 33.50
   * - combinational
     - 13.80
     - 30.41
     - 0
     - 44.21
   * - total
     - 94.17
     - 49.96
     - 0.14
     - 194.27

By unit, the equalizer draws 44.2 mW, the FFT 39.3, the deskew 29.4, the decoder 27.5 and the
deinterleaver 10.1 (each with its macros' fixed figure), and the clock tree 31.2 mW.

The 85.4 mW of the macros reconciles instance by instance. Each instance's timer power splits into
its ports' clock edges at the views' energy (13.8084 pJ a rise and a fall on a 512-word port,
9.5895 pJ on a 256-word port, at 75 MHz on every port: 4.143 and 2.877 mW an instance), the views'
leakage (18 and 10 uW) and the switching of its output nets (4 to 39 uW), with nothing left over.
The ten instances give 35.38 mW, and the other 50.00 mW is the limits' fixed 5 mW for each of the
ten macros, which the sign-off check adds and no design change moves: 85.378 mW, against the
sign-off check's 85.378 mW.

Every port's clock runs at the full 75 MHz, while its chip select is low in the following share
of the cycles: the lane buffers 22.3% to 22.8% on either port, the deinterleaver 47.7% (write) and
16.0% (read), the equalizer's 512-word store 37.1% and 34.4% and its 256-word store 18.6% and
17.3%, the survivors 48.1% and 80.2%, and the FFT's delay lines 100%. The widest register banks
with an enable of their own take every clock edge and change in few of them: the equalizer's
correction bank (768 bits, 2.91 mW, a change on 0.5% of the edges), the path metrics (576 bits,
2.50 mW, 48.1%), the correction staging (240 bits, 0.97 mW, 3.7%), the snapshot bank (212 bits,
0.77 mW, none in the window), the traceback's reversal and held buffers (96 bits each, 0.47 and
0.38 mW) and the decision register (64 bits, 0.26 mW, 48.2%).

.. list-table:: Release 1.3's changes and their estimated savings from this breakdown
   :header-rows: 1

   * - change
     - estimated saving
     - basis
   * - 1. a clock gate on each SRAM port, enabled by the registered chip select
     - 19.5 mW
     - each gated port's clock power at its measured select duty, 16 ports; the FFT's 4 ports stay
       on
   * - 2. gates on the eight wide banks above
     - about 4 to 6 mW
     - the banks' 8.3 mW of register power, most of it clock, at their change rates
   * - 3. valid-only loads elsewhere
     - none taken
     - the decoder's branch registers change on 3,332 of 382,042 toggles in idle cycles (record 42),
       and the equalizer's tone fields saved about 0.5 mW, the placement's scatter
   * - 5. SRAM input registers held while idle
     - under 1 mW
     - the views put no energy on the macro inputs
   * - 6. downsizing after closure
     - a few mW of the 44.2 mW combinational
     - at flat activity it took 16.4 mW from 115 mW on release 1.1's layout (record 43)

Release 1.3's first clock tree database drew 152.91 mW on the same window (record 42), 29.2 mW
below release 1.1's clock tree database on this machine, of which 19.6 mW in the macro views, 7.3
mW in the registers and 2.6 mW in the clock network.
