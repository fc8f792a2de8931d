# Lohja-DEMOD

Lohja-DEMOD is the three-lane OFDM demodulator of a subsea coupler modem. Three coil lanes carry one
striped 40 Mb/s link as 256-point OFDM symbols with a 32-sample cyclic prefix, each lane on its own
20 MHz recovered clock. The block aligns and deskews the lanes, transforms each symbol with one
shared pipelined FFT, equalizes it with per-tone weights tracked against 16 pilots, deinterleaves the
soft bits across the lanes and decodes them with a 64-state Viterbi decoder. Bytes leave on a
valid/ready link at the 75 MHz core clock. The block is one flat level, `lohja_demod`, in sky130hd
with ten SRAM macros.

![Routed layout](runs/25_final.png)

## Status

The design is **not signed off**. The RTL is frozen, and `make signoff` runs the flow from the RTL to
GDS with its own scripts (synthesis, scan, floorplan, power grid, placement, clock tree, routing,
fill, two ECO rounds, the closing stage and the GDS), then the whole sign-off run and the project's
own checks. Setup, hold, recovery and removal are met in both modes at every corner, and DRC, LVS,
routing, clock-pin slew, IR drop, scan shift and the Gray pointer report pass. Open are the
insertion delay and skew of `core_clk` at ss and the latency of the last byte of a frame. Run 25
also left 24 antenna nets, 95 slew pins and 1 capacitance pin, which the closing stage mended on
run 25's database (record 28).

The figures below come from run 25 (`runs/25_clean_signoff.rst`): one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 64f2c62, which also renewed
`runs/signoff.csv`. Its whole sign-off run read

    SIGNOFF FAIL lohja_demod (not signed off): 26 passed; failed: slack; open: antenna, electrical

because the pending row of run 21's setup miss no longer failed. `signoff/pending` here has that row
removed and the other rows renewed from run 25. The scripts here carry two later changes that no run
has taken to sign-off yet: scan stitching and the clock tree visit nets by name, so that two runs of
either stage on one database write the same database (record 23), and the SRAMs' top edges lie on the global router's tile grid, which
left the global route of a rebuild with no overflow, against 135 tiles in run 25 (record 26). The
closing stage between the ECO rounds and the final database was tried on run 25's database only,
and the pending rows for antennas, slew and capacitance are removed after that trial (record 28).

| target | limit | measured | run |
|---|---|---|---|
| throughput, core cycles per decoded symbol, remote clock 150 ppm fast | at most 1,080 | 1,079.96 | sign-off `bench`, run `workload` (record 25) |
| 40-symbol hand-off run, skews up to 128 samples, remote 150 ppm fast | no bit error | 2,880 of 2,880 bytes | sign-off `bench`, run `handoff` (record 25) |
| last byte after the last sample of a frame | 2,160 cycles | 2,684 cycles, open | sign-off `bench`, run `handoff` (record 25) |
| mutants caught, all modules / control | 85% / 70% | 90% / 95% | sign-off `mutants` (record 25) |
| line and branch coverage | 90% | 99.28% / 99.27% | sign-off `coverage` (record 25) |
| gate-level bench, equivalence, RTL comparison, LVS | pass | pass | sign-off `gatesim`, `equiv`, `rtl`, `lvs` (record 25) |
| utilization, cells, taps and macros over the core less the keep-out, at the floorplan / as routed | 45% | 45.02% / 50.00% | `scripts/check_floorplan.py` (record 25) |
| setup WNS / TNS, `func`, ss | 0 ns | +0.685 / 0 ns | sign-off `slack` (record 25) |
| hold WNS, `func`, ss / ff | 0 ns | +0.180 / +0.048 ns | sign-off `slack` (record 25) |
| setup WNS / TNS, `shift`, ss | 0 ns | +18.415 / 0 ns | sign-off `slack` (record 25) |
| hold / removal WNS, `shift`, ss | 0 ns | +0.180 / +0.277 ns | sign-off `slack` (record 25) |
| hold / removal WNS, `shift`, ff | 0 ns | +0.048 / +0.231 ns | sign-off `slack` (record 25) |
| `core_clk` insertion / skew at ss, routed | 3.5 / 0.6 ns | 4.053 / 0.694 ns, open | `scripts/clock_report.py` (record 25) |
| each `rx_clkN` insertion / skew at ss, routed | 3.0 / 0.5 ns | 1.933 / 0.039 ns | `scripts/clock_report.py` (record 25) |
| Gray pointer buses at ss and ff, source to first synchronizer / spread | 6.0 / 1.0 ns | 2.543 / 0.479 ns | `scripts/gray_report.py` (record 25) |
| static IR drop per rail, fed at the met5 strap ends | 3% | 0.54% | sign-off `ir` (record 25) |
| power on the workload, tt | | 196.6 mW | sign-off `power` (record 25) |
| routing, DRC | clean | 0 router violations, 0 DRC markers | sign-off `routing`, `drc` (record 25) |
| global route before the detailed route | no overflow | 135 tiles over capacity, open | routing stage (record 25) |
| antennas | clean | 24 nets in run 25, none after the closing stage | sign-off `antenna` (records 25 and 28) |
| slew and capacitance | clean | 95 slew pins at ss (worst 1.807 ns) and 1 capacitance pin in run 25, none after the closing stage | sign-off `electrical` (records 25 and 28) |
| register clock-pin slew at tt | 150 ps | 129 ps | sign-off `clocks` (record 25) |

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
