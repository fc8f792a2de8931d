# Lohja-DEMOD

Lohja-DEMOD is the three-lane OFDM demodulator of a subsea coupler modem. Three coil lanes carry one
striped 40 Mb/s link as 256-point OFDM symbols with a 32-sample cyclic prefix, each lane on its own
20 MHz recovered clock. The block aligns and deskews the lanes, transforms each symbol with one
shared pipelined FFT, equalizes it with per-tone weights tracked against 16 pilots, deinterleaves the
soft bits across the lanes and decodes them with a 64-state Viterbi decoder. Bytes leave on a
valid/ready link at the 75 MHz core clock. The block is one flat level, `lohja_demod`, in sky130hd
with ten SRAM macros.

![Routed layout of release 1.3 from run 50, the signed-off layout: clock tree in red, SRAM port gates green, register bank gates yellow](runs/50_final.png)

## Status

The main line is release 1.3: release 1.2's function, with the clearing snapshot
(`SNAPSHOT_CLEAR` at 0x0A, `ID` 0x4C4A0002) in `rtl/` and its bench in `tb/`, implemented anew to
draw at most 170 mW on the workload at tt, against release 1.2's 191.8 mW, with the same ports,
pins, pin order, outline and LEF. Each SRAM port's clock is gated by its registered chip select,
eight wide register banks and the SRAM input registers have gates of their own, and a downsizing
stage runs after timing closure at global route (Lohja-DEMOD specification, section Power).

The main line's RTL also corrects how symbols are lost and how resets meet held data (commits
c3748e0, 80b7b16, 99e4dbe and 4d82823):

- A loss is ordered behind the groups formed before it and reported to the decoder as soon as they
  have started, so a stray marker or a lane reset on every lane abandons the frame before the idle
  timer can end it as good. A lane reset after a symbol's marker loses that symbol, before its
  index 0 too.
- A pairing window that times out with refused members counts one drop and abandons the frame.
- A restart after `CONTROL.run` = 0 clears every lane's alignment and skips only the words that the
  elastic buffer holds at the restart, so the first marker that rises after it is found.
- A lane reset keeps the symbol that the lane completed before it, and it also clears the lane's
  read side while `CONTROL.run` is 0.
- The staging bank holds while the ring node is in reset, and a status read during `core_rst_n`
  returns 0x80000000.

Each correction has a run in the loss testbench (`tb/lohja_demod_loss_tb.sv`), the lane restart
testbench (`tb/lohja_demod_restart_tb.sv`) or the reset crossing unit test that fails on the RTL
before it, and the specification, interface and unit sections state the new behaviour
(Lohja-DEMOD verification, sections Lost symbol testbench and Lane restart testbench).

Release 1.3 is signed off at the main line's RTL. Run 50 laid out the main line with every
correction above from an empty build folder, and `make signoff SIGNOFF_FLAGS=--record` at commit
28c3c1e, the flow inputs of release 1.3, read (`runs/50_release13_restart_skip.rst`):

    SIGNOFF PASS lohja_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: the command and every own check passed

The project's own checks are the scan shift through the 12 chains, the clock report (`core_clk`
3.413 ns of insertion and 0.458 ns of skew at ss), the Gray pointer report (worst spread 0.356 ns,
`read2` at ss), the floorplan check and the four-state simulation. Func setup is +0.106 ns at ss,
and power is 160.53 mW on the workload (at most 170 mW). Later commits change documents, records
and the kept scripts of release 1.2's ECO only, none of them a flow input.

The clock tree stage evens out each Gray pointer bus after its hold repair, and the closing stage
sizes up the cells of paths with less than 0.05 ns of setup at ss and joins new diodes to their nets
only after legalizing. Without the sizing, a slew repeater that closing round 1 put on the decoder's
metric update enable left that path at -0.005 ns, and that layout failed sign-off on setup alone.
The downsizing stage resized no cell in runs 47 and 50, because its shift check found endpoints
below their floors with nothing to blame. The cause and a trial change are in record 47, and the
change is not applied.

Run 49 (flow inputs ca94a10) signed off the main line as it was before the restart skip correction
(RTL of commit 80b7b16), and is not a release.

What is closed on the main line, from CI's run on this machine at commit 28c3c1e: the locked
bench's 12 runs (1,079.5 core cycles a symbol), the loss bench's 14 runs, the clock stop bench's 2 and
the lane restart bench's 6, line and branch coverage of 99.46% and 98.73%, mutants 27 of 30 and 18
of 20, the unit tests, the gating check (no clock edge on 20 SRAM ports and 28 gated banks while their
select or load enable is off), the flow to global placement with its checks and the early sign-off
run; and from run 50, the layout, sign-off and hand-off of release 1.3 (`make handoff` at commit
98a2b66 in run 50's clone: every view and report written, the 40-symbol run with 2,880 of 2,880
bytes and 0 bit errors, `runs/50_handoff_run.txt`). What is open: release 1.3's release notes and
the integration notes, which still describe release 1.2, since run 50's sign-off and hand-off ran
at two commits on kept stages rather than as one release run from a clean checkout.

Release 1.2's functional ECO (patches, stages and sign-off configuration) is kept in
`eco/release_1.2`, as it was at commit 03f693e, where it runs; the main line does not run it.

| release | commit | what it is | verdict |
|---|---|---|---|
| 1.1 | 4622856 (flow inputs), 03f693e (documents) | the signed-off design | SIGNOFF PASS, run 38; again in run 41 |
| 1.2 | cc0452a (flow inputs), 03f693e (documents) | the clearing snapshot as a functional ECO on release 1.1's routed layout | SIGNOFF PASS, run 40; again in run 41 |
| 1.3 | 28c3c1e (flow inputs) | release 1.2's function at lower power, with the lost-symbol and reset corrections | SIGNOFF PASS, run 50, every project check passed, power 160.53 mW; hand-off written in run 50 |

Release 1.3 is rebuilt by `make signoff` in a checkout of commit 28c3c1e. Run 50 built it from an
empty build folder, with its stages up to the ECO rounds run at flow inputs 79ba77e and kept, since
of the flow stages' inputs the later commits up to 28c3c1e changed only the closing stage's
script, and each stage redoes
itself only when the content of its inputs changes; a rebuild at 28c3c1e from an empty folder has not
been run.

Releases 1.1 and 1.2 are rebuilt by `make signoff` in a checkout of commit 03f693e, which builds
release 1.1 to GDS, release 1.2 as its ECO, and runs the sign-off command and the project's own
checks on both layouts (`runs/38_release_from_empty.rst`, `runs/40_eco1_release.rst`), and
`make handoff` there writes release 1.2's hand-off. On the machine before this one, the same
`make signoff` of 03f693e from an empty build folder (run 41, `runs/41_release12_rebuild.rst`)
read for release 1.1

    SIGNOFF PASS lohja_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and for release 1.2

    SIGNOFF PASS lohja_demod_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

with `signoff: the command and every own check passed` after each, and every figure of the table
below equal to run 38's and run 40's. The `lock` check reads not applicable there, because that
clone has no locked copy beside it. One target of the plan, which the sign-off command does not
judge, stays open in `signoff/pending`: the last byte of a frame leaves 2,339 cycles after the
frame's last sample, against the plan's two symbol periods (2,160), above the architecture's floor
of about 2,220 cycles.

### Power

The table gives the power on the workload at tt by group, from `scripts/power_workload.py`, with the
activity of the locked bench's workload from the first byte out (95,240 core cycles). Release 1.2 is
measured on its final layout with the sign-off run's parasitics (run 41,
`runs/41_release12_rebuild.rst`, where its macro figure is reconciled instance by instance).
Release 1.3's columns are the estimates of `make power_cts` on its clock tree database, with
placement parasitics, before the downsizing: record 42's, run again with the ports' selects read at
the rising edge, and run 47's with the corrected RTL. `scripts/power_workload.py` was not run on
run 50's final layout; the sign-off run's own figures for it follow the table, and they decide the
goal.

| group, mW | release 1.2, final layout (run 41) | release 1.3, clock tree database, estimate (record 42) | release 1.3 with the corrections, clock tree database, estimate (run 47) |
|---|---|---|---|
| SRAM macros, views | 35.38 | 15.74 | 15.74 |
| SRAM macros, the limits' fixed 5 mW each | 50.00 | 50.00 | 50.00 |
| clock network | 31.18 | 19.81 | 19.83 |
| registers | 33.50 | 26.29 | 26.29 |
| combinational | 44.21 | 41.07 | 40.76 |
| total | 194.27 (sign-off's whole run: 191.79) | 152.91 | 152.61 |

On run 50's final layout, release 1.3's signed-off layout, the sign-off command reads 160.53 mW for
the whole workload run (clock 26.13, registers 25.55, combinational 43.37 and macros 65.48 mW, the
fixed 50 mW included), within the goal of 170 mW. On run 47's final layout it read 160.59 mW.

On release 1.1's clock tree database the same estimate reads 182.14 mW, and its sign-off figure
191.8 mW lies 9.7 mW above that, from the routed wires.

### Targets

| target | limit | release 1.1, run 38, commit 4622856 | release 1.2, run 40, commit cc0452a | release 1.2, run 41, commit 03f693e | release 1.3, run 50 (flow inputs 28c3c1e) and CI (28c3c1e) | source |
|---|---|---|---|---|---|---|
| throughput, core cycles per decoded symbol, remote clock 150 ppm fast of `core_clk` | at most 1,080 | 1,079.55 | 1,079.55 | 1,079.55 | 1,079.5 (RTL, CI; sign-off `bench` in run 50 too) | sign-off `bench`, run `workload` |
| 40-symbol hand-off run, skews up to 128 samples, remote 150 ppm fast | no bit error | 2,880 of 2,880 bytes, 0 bit errors | 2,880 of 2,880 bytes, 0 bit errors, on the patched copy | not run (no hand-off in run 41) | 2,880 of 2,880 bytes, 0 bit errors (run 50) | `make handoff`, `runs/35_handoff_run.txt`, the same in run 38; `runs/40_handoff_run.txt`; `runs/50_handoff_run.txt` |
| last byte after the last sample of a frame | 2,160 cycles | 2,339 cycles, open | 2,339 cycles, open | 2,339 cycles, open | 2,339 cycles (RTL, CI), open | sign-off `bench`, run `handoff` |
| mutants caught, all modules / control | 85% / 70% | 93% / 90% | 93% / 90% | 93% / 90% | 90% / 90% (27 of 30, 18 of 20; the locked bench alone 90% / 75%) (CI and run 50) | sign-off `mutants` |
| line and branch coverage | 90% | 99.44% / 99.40% | 99.44% / 99.41% | 99.44% / 99.41% | 99.46% / 98.73% (CI and run 50) | sign-off `coverage` |
| gate-level bench, equivalence, LVS | pass | pass | pass (24 of 24 gate-level items; 8,838 of 8,838 registers equal to the resynthesized netlist) | pass | pass (24 of 24 gate-level items), pass, pass | sign-off `gatesim`, `equiv`, `lvs` |
| RTL comparison of every register's next state | pass | 8,790 of 8,798 proved; 8 fed by the retimed delay line equal in 64 random runs of 20,000 cycles | 8,808 of 8,808 proved equal to the patched RTL | pass | pass, 7 of 7 items | sign-off `rtl` |
| die area, fixed at RTL freeze | 6,951,000 um2 | 6,950,893 um2 | 6,950,893 um2, outline kept (`frozen`) | 6,950,893 um2 | 6,950,893 um2, same floorplan | sign-off `goals` |
| utilization, cells, taps and macros over the core less the keep-out, at the floorplan / as routed | 45% | 45.01% / 50.04% | 45.01% / 50.07% | 45.01% / 50.07% | 45.09% / 50.07% | `scripts/check_floorplan.py` |
| setup WNS / TNS, `func`, ss | 0 ns | +0.083 / 0 ns | +0.083 / 0 ns | +0.083 / 0 ns | +0.106 / 0 ns | sign-off `slack` |
| hold WNS, `func`, ss / ff | 0 ns | +0.173 / +0.021 ns | +0.173 / +0.021 ns | +0.173 / +0.021 ns | +0.173 / +0.035 ns | sign-off `slack` |
| setup WNS / TNS, `shift`, ss | 0 ns | +20.258 / 0 ns | +20.258 / 0 ns | +20.258 / 0 ns | +20.130 / 0 ns | sign-off `slack` |
| hold / removal WNS, `shift`, ss | 0 ns | +0.060 / +0.634 ns | +0.065 / +0.636 ns | +0.065 / +0.636 ns | +0.157 / +0.068 ns | sign-off `slack` |
| hold / removal WNS, `shift`, ff | 0 ns | +0.021 / +0.227 ns | +0.021 / +0.228 ns | +0.021 / +0.228 ns | +0.020 / +0.109 ns | sign-off `slack` |
| `core_clk` insertion / skew at ss, routed | 3.5 / 0.6 ns | 3.438 / 0.547 ns | 3.438 / 0.547 ns | 3.438 / 0.547 ns | 3.413 / 0.458 ns | `scripts/clock_report.py` |
| each `rx_clkN` insertion / skew at ss, routed | 3.0 / 0.5 ns | 1.937 / 0.036 ns | 1.937 / 0.036 ns | 1.937 / 0.036 ns | 1.946 / 0.026 ns (worst of the three) | `scripts/clock_report.py` |
| Gray pointer buses at ss and ff, source to first synchronizer / spread | 6.0 / 1.0 ns | 2.564 / 0.420 ns | 2.564 / 0.420 ns | 2.564 / 0.420 ns | 2.468 / 0.356 ns | `scripts/gray_report.py` |
| static IR drop per rail, fed at the met5 strap ends | 3% | 0.535% | 0.535% | 0.535% | 0.484% | sign-off `ir` |
| power on the workload, tt |  | 191.8 mW | 191.8 mW | 191.79 mW | 160.53 mW, pass (goal 170 mW) | sign-off `power` |
| routing | clean | 0 router violations | 0 router violations | 0 router violations | 0 router violations | sign-off `routing` |
| DRC | clean | 0 markers | 0 markers | 0 markers | 0 markers | sign-off `drc` |
| global route after the routing stage's repair | no overflow | 0 | 0 | 0 | 0 | routing stage; for release 1.2 the incremental routes of its ECO stages, which stop on any overflow |
| antennas | clean | 0 nets | 0 nets | 0 nets | 0 nets | sign-off `antenna` |
| slew and capacitance | clean | 0 pins | 0 pins | 0 pins | 0 pins | sign-off `electrical` |
| register clock-pin slew at tt | 150 ps | 121 ps | 121 ps | 121 ps | 116 ps (project's clock report; sign-off `clocks` passed, 22 of 22 items) | sign-off `clocks` |

The ECO's `[frozen]` figures against release 1.1's final layout, from sign-off `frozen` of run 40,
against the goals that its sign-off configuration at commit 03f693e derives from the edit's measured size:

| figure | goal | release 1.2, run 40 |
|---|---|---|
| cells added | at most 480 | 406 |
| cells removed | at most 100 | 80 |
| cells resized, cells moved | | 0, 0 |
| nets routed again | at most 1,250 | 1,240 |
| ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | pass, 7 of 7 items |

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
checks (`make ci-flow`), the early sign-off run on that database (`make early`), the clock gating
check (`make gating-check`) and the tests of
the floorplan check, the Gray pointer report, the hand-off reports, the release notes and
the power breakdown (`make test-flow`). Other targets:

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each redone only when the content of its inputs changes |
| `make power` | power on the workload's activity at tt, from the placed database, broken down by group, unit, SRAM port and register bank in `build/flow/reports/power` |
| `make cts`, `make power_cts` | the clock tree, with timing repair in both modes, and the same power run on its database |
| `make gds` | global routing, the downsizing stage, detailed routing, fill, the ECO rounds, the closing rounds, the final database, DEF, netlist and GDS |
| `make signoff` | everything above from a clean checkout, the whole sign-off run (with the goal of at most 170 mW on `power_mw`) and the project's own checks on the final layout; fails where any of them fails |
| `make handoff` | after `make signoff`, the views and reports for the top in `build/handoff`: GDS, LEF, netlist, DEF, SPEF and Liberty at ss, tt and ff, stand-alone SDC of both modes, pin order, scan chains, timing, clock, Gray pointer, IR and 40-symbol run reports, and a manifest |
| `make release-notes` | the release notes from the release run's sign-off and hand-off, in `build/handoff` |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make gating-check` | the clock gating check on four bench runs and its self-test, as Lohja-DEMOD verification describes under Clock gating check. `GATING_RTL=folder` checks another copy of the RTL |
| `python3 -m model.make_cases` | regenerates the test cases in `tests/cases` |

Every result is rebuilt from the committed files into `build/`. A recipe that removes a folder
refuses any path that is empty or outside `build/`.

## Documents

- `doc/specification.rst`: the specification, with the signal format, the units, clocks, resets,
  floorplan and clock tree
- `doc/interface.rst`: ports, register ring and registers
- `doc/design_review.rst`: the review of the plan and the test of each finding
- `doc/verification.rst`, `doc/model.rst`: the testbench and the reference model
- `doc/physical.rst`, `doc/clocking.rst`: the flow, floorplan, grid, constraints, clock tree, scan and hand-off
- `doc/integration.rst`: integration notes for the chip top
- `doc/release_notes.rst`: the release notes of release 1.2, written from run 40 by `scripts/release_notes.py`
  at commit 03f693e (release 1.1's, from run 38, are in the history of that file)
- `runs/`: the runs table and the records of the runs that decided something
