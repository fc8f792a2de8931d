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
and the GDS. The whole sign-off run in both modes and at every corner has been made on that layout
(runs, record 18) and is open. The figures below come from commit COMMIT; each names the run that made
it, and every miss stands in `signoff/pending` with its figure.

TABLE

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
