Run 38: make signoff of release 1.1 from an empty build folder
==============================================================

Run 35 signed off release 1.1 on a build folder that held earlier runs' databases. This run is the
sign-off of record: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 4622856,
whose flow inputs are those of bfe2083, with an empty build folder and the pinned thread counts
(4, and 8 for routing). Every stage ran. The build to GDS took 216 minutes, the sign-off run 42
minutes and the project's checks 7, and ``make handoff`` then ran on the same build.

The command read::

    SIGNOFF PASS lohja_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's checks ``signoff: the command and every own check passed``: scan shift on all
twelve chains, the clock report, the Gray pointer report, the floorplan check and the four-state
simulation.

Each stage's output against the file that run 35 read:

.. list-table::
   :header-rows: 1

   * - stage
     - output
     - against run 35's file
   * - ``synth`` to ``cts``
     - ``synth.v`` to ``cts.odb``, nine files
     - identical
   * - ``route_global``
     - ``route_global.odb``
     - differs, see below
   * - ``route_detail``, ``fill``, ``eco_func``, ``eco_shift``
     - ``routed.odb``, ``filled.odb``, ``eco_func.odb``, ``eco.odb``
     - identical
   * - ``close``
     - ``closed.odb``
     - identical
   * - ``final``
     - ``final.odb``, ``final.v``, ``final.def``
     - identical
   * - ``gds``
     - ``final.gds``
     - identical but for the header dates

The global route's database has run 35's size, but 13,514 bytes in three regions differ, where pairs
of object indices are swapped. Every instance pin's preferred access points are the same in both,
read by ``getPrefAccessPoints`` on every instance terminal, and the detailed route wrote run 35's
``routed.odb`` byte for byte. The kind differs from record 36's, where five pin access lists held a
duplicate entry, and it has the same effect: none on any later database.

Figures
-------

Since ``final.odb`` is run 35's file, every figure of the sign-off run equals run 35's. The
command's report differs from run 35's only in the checks' run times, the RTL simulation time
and the GDS digest. The project's clock and Gray pointer reports are run 35's line for line, and
``runs/signoff.csv``, which the run renewed, did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 35 and 38
   * - setup WNS ``func`` ss / ff
     - +0.083 / +4.929 ns
   * - hold WNS ``func`` ss / ff
     - +0.173 / +0.021 ns
   * - setup WNS ``shift`` ss
     - +20.258 ns
   * - hold WNS ``shift`` ss / ff, removal ss / ff
     - +0.060 / +0.021 ns, +0.634 / +0.227 ns
   * - ``core_clk`` insertion / skew at ss, tt, ff
     - 3.438 / 0.547, 1.984 / 0.319, 1.361 / 0.223 ns
   * - each ``rx_clkN`` at ss, worst
     - 1.937 / 0.036 ns
   * - Gray pointer buses, worst delay / spread
     - 2.564 / 0.420 ns
   * - antenna nets, DRC markers, slew and capacitance pins
     - 0, 0, 0
   * - IR drop, worst rail; power on the workload, tt
     - 0.535%; 191.8 mW
   * - cell area, utilization as routed
     - 914,761 um2, 50.04%
   * - coverage lines / branches, mutants all / control
     - 99.44 / 99.40%, 93 / 90%
   * - bench, cycles a symbol / last byte
     - 1,079.55 / 2,339

The worst paths are those of record 35.

``make handoff`` wrote every file of run 35's hand-off byte for byte, but the GDS and the three SPEF
files, whose header dates differ, and the manifest of their digests. The release notes in the
documents are now written from this run.

Stray congestion reports
------------------------

The shift ECO round and the closing stage left four files in the checkout's top folder, named like
``_10e6aab944560000_p_odb__dbNet`` and ``_18cdb4ba44560000_p_odb__dbInst``. Each holds the same seven tiles of vertical congestion in the
global router's report format. The reports that the stages name with ``-congestion_report_file``
(``congestion.rpt`` in the ECO and closing work folders) are not there, and the name of each stray
file is the Tcl form of an odb object, so the report's name reaches OpenROAD's router wrong. The
cause was not traced inside the router. The same files stand in the checkouts of earlier runs that
ran those stages. No stage reads these reports, and the detailed routes after them were clean. The
files are now ignored by git, so that the release notes find a clean checkout.

Not checked
-----------

The cause of the global route's varying index order was not traced inside the router. The DRC check
did not judge density.
