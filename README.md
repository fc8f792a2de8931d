# Lohja-DEMOD

Lohja-DEMOD is the three-lane OFDM demodulator of a subsea coupler modem. Three coil lanes carry one
striped 40 Mb/s link as 256-point OFDM symbols with a 32-sample cyclic prefix, each lane on its own
20 MHz recovered clock. The block aligns and deskews the lanes, transforms each symbol with one
shared pipelined FFT, equalizes it with per-tone weights tracked against 16 pilots, deinterleaves the
soft bits across the lanes and decodes them with a 64-state Viterbi decoder. Bytes leave on a
valid/ready link at the 75 MHz core clock. The block is one flat level, `lohja_demod`, in sky130hd
with ten SRAM macros.

![Routed layout, with the clock trunk and H-tree in red](runs/30_final.png)

## Status

The design is **not signed off**. `make signoff` runs the flow from the RTL to GDS with its own
scripts (synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill, two ECO
rounds, the closing stage and the GDS), then the whole sign-off run and the project's own checks.

The figures below come from run 30 (`runs/30_clean_signoff.rst`): `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 3dfc92d, which stopped in the first ECO round
and went on at commit 11ed849 (a change to `flow/eco.tcl` alone) with the earlier stages kept by
their stamps. It also renewed `runs/signoff.csv`. Its whole sign-off run read

    SIGNOFF OPEN lohja_demod (not signed off): 27 passed; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup, hold, recovery and removal are met in both modes at every corner, and DRC, LVS, routing, IR
drop, clock-pin slew, scan shift, the Gray pointer report, the floorplan check and the four-state
simulation pass. `core_clk` skew is met. Open, each in `signoff/pending`:

- antennas (36 nets) and slew (208 pins at ss) in run 30. The closing stage, which run 30 did not
  include, took run 30's ECO database to no antenna and one slew pin, on the ring clock mux's input
  (record 31);
- `core_clk` insertion at ss, 3.518 ns against 3.5 ns;
- the last byte of a frame, 2,339 cycles against the plan's two symbol periods (2,160), above the
  architecture's floor of about 2,220 cycles.

The main branch carries changes that no clean build has run yet: the closing stage in `make
signoff` (records 28 and 31), and the RTL fixes of the design review's third pass (rows 16 to 20), by
which the flush follows a stream's last group whatever comes next and a symbol lost on all three
lanes abandons its frame. The bench, coverage and mutant figures of that RTL are in the verification
guide.

| target | limit | measured | run |
|---|---|---|---|
| throughput, core cycles per decoded symbol, remote clock 150 ppm fast of `core_clk` | at most 1,080 | 1,079.55 | sign-off `bench`, run `workload` (record 30) |
| 40-symbol hand-off run, skews up to 128 samples, remote 150 ppm fast | no bit error | 2,880 of 2,880 bytes, 0 bit errors | sign-off `bench`, run `handoff` (record 30) |
| last byte after the last sample of a frame | 2,160 cycles | 2,339 cycles, open | sign-off `bench`, run `handoff` (record 30) |
| mutants caught, all modules / control | 85% / 70% | 90% / 90% | sign-off `mutants` (record 30) |
| line and branch coverage | 90% | 99.43% / 99.40% | sign-off `coverage` (record 30) |
| gate-level bench, equivalence, RTL comparison, LVS | pass | pass | sign-off `gatesim`, `equiv`, `rtl`, `lvs` (record 30) |
| die area, fixed at RTL freeze | 6,951,000 um2 | 6,950,893 um2 | sign-off `goals` (record 30) |
| utilization, cells, taps and macros over the core less the keep-out, at the floorplan / as routed | 45% | 45.04% / 49.98% | `scripts/check_floorplan.py` (record 30) |
| setup WNS / TNS, `func`, ss | 0 ns | +0.292 / 0 ns | sign-off `slack` (record 30) |
| hold WNS, `func`, ss / ff | 0 ns | +0.283 / +0.051 ns | sign-off `slack` (record 30) |
| setup WNS / TNS, `shift`, ss | 0 ns | +20.386 / 0 ns | sign-off `slack` (record 30) |
| hold / removal WNS, `shift`, ss | 0 ns | +0.215 / +0.242 ns | sign-off `slack` (record 30) |
| hold / removal WNS, `shift`, ff | 0 ns | +0.004 / +0.221 ns | sign-off `slack` (record 30) |
| `core_clk` insertion / skew at ss, routed | 3.5 / 0.6 ns | 3.518 ns, open / 0.525 ns | `scripts/clock_report.py` (record 30) |
| each `rx_clkN` insertion / skew at ss, routed | 3.0 / 0.5 ns | 1.924 / 0.030 ns | `scripts/clock_report.py` (record 30) |
| Gray pointer buses at ss and ff, source to first synchronizer / spread | 6.0 / 1.0 ns | 2.522 / 0.371 ns | `scripts/gray_report.py` (record 30) |
| static IR drop per rail, fed at the met5 strap ends | 3% | 0.53% | sign-off `ir` (record 30) |
| power on the workload, tt | | 189.5 mW | sign-off `power` (record 30) |
| routing, DRC | clean | 0 router violations, 0 DRC markers | sign-off `routing`, `drc` (record 30) |
| global route after the routing stage's repair | no overflow | 0 | routing stage (record 30) |
| antennas | clean | 36 nets, open; none after the closing stage on the same database | sign-off `antenna` (records 30 and 31) |
| slew and capacitance | clean | 208 slew pins at ss (worst 3.23 ns), 0 capacitance pins, open; 1 slew pin after the closing stage | sign-off `electrical` (records 30 and 31) |
| register clock-pin slew at tt | 150 ps | 116 ps | sign-off `clocks` (record 30) |

Flat timing across a hierarchy does not apply, because `lohja_demod` is one flat level without
partitions.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only its
verdict SIGNOFF PASS means signed off. It also needs OpenROAD-flow-scripts (synthesis, in
`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`. `scripts/install.sh` checks them and
installs what is missing from the package registries.

## Running

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the model tests, the unit tests, the four-state reset simulation, the bench on the RTL with
coverage and mutants (`make bench`), the flow through global placement and scan stitching with its
checks (`make ci-flow`), the early sign-off run on that database (`make early`) and the
tests of the floorplan check and of the Gray pointer report (`make test-flow`). Other targets:

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each redone only when the content of its inputs changes |
| `make cts` | the clock tree, with timing repair in both modes |
| `make gds` | routing, fill, the ECO rounds, the final database, DEF, netlist and GDS |
| `make signoff` | everything above from a clean checkout, the whole sign-off run and the project's own checks on the final layout; fails where any of them fails |
| `make handoff` | after `make signoff`, the views and reports for the top in `build/handoff`: GDS, LEF, netlist, DEF, SPEF and Liberty at ss, tt and ff, stand-alone SDC of both modes, pin order, scan chains, timing, clock, Gray pointer, IR and 40-symbol run reports, and a manifest |
| `make release-notes` | the release notes from the release run's sign-off and hand-off, in `build/handoff` |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `python3 -m model.make_cases` | regenerates the test cases in `tests/cases` |

Every result is rebuilt from the committed files into `build/`.

## Documents

- `doc/specification.rst`: the specification, with the signal format, the units, clocks, resets,
  floorplan and clock tree
- `doc/interface.rst`: ports, register ring and registers
- `doc/design_review.rst`: the review of the plan and the test of each finding
- `doc/verification.rst`, `doc/model.rst`: the testbench and the reference model
- `doc/physical.rst`, `doc/clocking.rst`: the flow, floorplan, grid, constraints, clock tree, scan and hand-off
- `doc/integration.rst`: integration notes for the chip top
- `doc/release_notes.rst`: the template of the release notes, which the release run fills
- `runs/`: the runs table and the records of the runs that decided something
