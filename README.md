# Lohja-DEMOD

Lohja-DEMOD is the three-lane OFDM demodulator of a subsea coupler modem. Three coil lanes carry one
striped 40 Mb/s link as 256-point OFDM symbols with a 32-sample cyclic prefix, each lane on its own
20 MHz recovered clock. The block aligns and deskews the lanes, transforms each symbol with one
shared pipelined FFT, equalizes it with per-tone weights tracked against 16 pilots, deinterleaves the
soft bits across the lanes and decodes them with a 64-state Viterbi decoder. Bytes leave on a
valid/ready link at the 75 MHz core clock. The block is one flat level, `lohja_demod`, in sky130hd
with ten SRAM macros.

![Routed layout](runs/17_routed.png)

## Status

The design is **not signed off**. The RTL is frozen, and the flow runs from the RTL to GDS with its own
scripts: synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill, the ECO rounds
and the GDS. The whole sign-off run, in both modes and at every corner, has been made on the routed
and filled layout before the ECO rounds (runs, record 18), and is open. The ECO rounds have not yet
run to the end: the first stopped in its detailed route after antenna repair (DRT-0352), so `make gds`
and `make signoff` stop at the ECO stage until it does. The figures below come from
the layout that the scripts of commit 0533a44 build from the RTL of commit b70caca, judged by the
sign-off configuration of commit 734ac18. Each names the run that made it, and every miss stands in
`signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| throughput, core cycles per decoded symbol, remote clock 150 ppm fast | at most 1,080 | 1,079.96 | sign-off `bench`, run `workload` (record 18) |
| 40-symbol hand-off run, skews up to 128 samples, remote 150 ppm fast | no bit error | 2,880 of 2,880 bytes | bench run `handoff` |
| last byte after the last sample of a frame | 2,160 cycles | 2,684 cycles, open | bench run `handoff` |
| mutants caught, all modules / control | 85% / 70% | 90% / 95% | sign-off `mutants` (record 18) |
| line and branch coverage | 90% | 99.3% / 99.3% | sign-off `coverage` (record 18) |
| gate-level bench, equivalence, RTL comparison, LVS | pass | pass | sign-off `gatesim`, `equiv`, `rtl`, `lvs` (record 18) |
| utilization, cells, taps and macros over the core less the keep-out, at the floorplan / as routed | 45% | 45.03% / 49.58% (48.34% of the whole core) | records 07 and 18 |
| setup WNS, `func`, ss | 0 ns | -0.400 ns, open | sign-off `slack` (record 18) |
| hold WNS, `func`, ss / ff | 0 ns | -0.037 / -0.095 ns, open | sign-off `slack` (record 18) |
| setup WNS, `shift`, ss | 0 ns | +19.758 ns | sign-off `slack` (record 18) |
| hold / removal WNS, `shift`, ss | 0 ns | -0.284 / -1.360 ns, open | sign-off `slack` (record 18) |
| hold / removal WNS, `shift`, ff | 0 ns | -0.112 / -0.386 ns, open | sign-off `slack` (record 18) |
| `core_clk` insertion / skew at ss, routed | 3.5 / 0.6 ns | 5.52 / 1.29 ns, open | `scripts/clock_report.py` (record 18) |
| each `rx_clkN` insertion / skew at ss, routed | 3.0 / 0.5 ns | 1.93 / 0.035 ns | `scripts/clock_report.py` (record 18) |
| Gray pointer buses at ss and ff, source to first synchronizer / spread | 6.0 / 1.0 ns | 2.55 / 0.484 ns | `scripts/gray_report.py` (record 18) |
| static IR drop per rail, fed at the met5 strap ends | 3% | 0.54% | sign-off `ir` (record 18) |
| power on the workload, tt | | 199.6 mW | sign-off `power` (record 18) |
| routing, DRC | clean | 0 router violations; 1 npc.2 marker, open | sign-off `routing`, `drc` (record 18) |
| antennas, slew and capacitance, clock-pin slew | clean | 868 nets; 3,742 slew pins; 47 clock pins, open | sign-off `antenna`, `electrical`, `clocks` (record 18) |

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
| `make handoff` | the views for the top in `build/handoff`: GDS, LEF, netlist, DEF, SDC of both modes, and SPEF and Liberty at ss, tt and ff |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `python3 -m model.make_cases` | regenerates the test cases in `tests/cases` |

Every result is rebuilt from the committed files into `build/`.

## Documents

- `doc/specification.rst`: the specification, with the signal format, the units, clocks, resets,
  floorplan and clock tree
- `doc/interface.rst`: ports, register ring and registers
- `doc/design_review.rst`: the review of the plan and the test of each finding
- `doc/verification.rst`, `doc/model.rst`: the testbench and the reference model
- `doc/physical.rst`, `doc/clocking.rst`: the flow, floorplan, grid, constraints, clock tree and scan
- `runs/`: the runs table and the records of the runs that decided something
