#!/usr/bin/env python3
"""Hand-off report cases"""
# Writes the inputs of this folder, which tests/flow/test_handoff_reports.py judges.
import json
import pathlib

OUT = pathlib.Path(__file__).parent
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def bench_log(name, skews="0 128 61", received=2880, bit_errors="FIGURE bit_errors 0", last_byte=2684,
              verdict="BENCH PASS", extra=""):
    lines = ["     0.000 us  test handoff, seed 1",
             f"     0.000 us  case handoff: 1 frames of 2 + 40 symbols, skews {skews}, 2880 bytes",
             "     0.000 us  core_clk 13.333 ns, remote clock 49.9925 ns (150 ppm), ring_clk 100.0 ns",
             "     1.048 us  resets released",
             "   617.142 us  last sample of the frame sent",
             f"   670.667 us  {received} bytes received in 1 runs"]
    lines += [bit_errors] if bit_errors else []
    lines += [f"FIGURE last_byte_cycles {last_byte}"]
    lines += [extra] if extra else []
    lines += ["   670.667 us  24 passed, 0 failed", verdict]
    (OUT / name).write_text("\n".join(lines) + "\n")


# 40-symbol runs
bench_log("run_good.log")
bench_log("run_fast_last_byte.log", last_byte=2100)
bench_log("run_no_bit_errors.log", bit_errors="")
bench_log("run_bit_errors.log", bit_errors="FIGURE bit_errors 3")
bench_log("run_short_skew.log", skews="0 127 61")
bench_log("run_lost_bytes.log", received=2808)
bench_log("run_bench_fail.log", verdict="BENCH FAIL",
          extra="   670.667 us  FAILED: every byte belongs to an intact symbol, in order (1 faults)")
bench_log("run_doubled.log", extra="FIGURE last_byte_cycles 2684")
(OUT / "pending_last_byte").write_text("last_byte_cycles  2,684 core cycles against 2,160\n")
(OUT / "pending_none").write_text("")


# IR drop of the sign-off run and the supply pins
def ir_report(name, items):
    checks = {"ir": {"status": "pass", "items": [{"name": f"drop/{rail}", "status": "pass", "text": text}
                                                 for rail, text in items]}}
    (OUT / name).mkdir(exist_ok=True)
    (OUT / name / "report.json").write_text(json.dumps({"verdict": "FAIL", "checks": checks}, indent=1) + "\n")


good_drop = "0.54144 % (at most 3), 9.75 mV at core_branch_ne_buffer (1673.02, 1014.56)"
ir_report("ir_good", [("VDD", good_drop), ("VSS", good_drop)])
ir_report("ir_no_vss", [("VDD", good_drop)])
ir_report("ir_garbled", [("VDD", good_drop), ("VSS", "0.5 percent somewhere")])
pins = []
for rail, start in (("VDD", 32.64), ("VSS", 19.04)):
    for strap in range(76):
        for edge, x in (("west", 1.0), ("east", 3330.78)):
            pins.append(f"{rail}\t{edge}\tmet5\t{x:.3f}\t{start + 27.2 * strap:.3f}")
(OUT / "supply_pins.tsv").write_text("\n".join(pins) + "\n")
(OUT / "supply_pins_north.tsv").write_text("\n".join(pins + ["VDD\tnorth\tmet5\t100.000\t2085.240"]) + "\n")


# a complete hand-off folder of stand-ins
def handoff(name, drop=None, change=None):
    folder = OUT / name
    folder.mkdir(exist_ok=True)
    files = {f"lohja_demod.{kind}": f"{kind} stand-in\n" for kind in ("gds", "lef", "v", "def")}
    for corner in CORNERS:
        files[f"lohja_demod_{corner}.spef"] = "*SPEF \"IEEE 1481-1998\"\n"
        files[f"lohja_demod_{corner}.lib"] = f"library (lohja_demod_{corner}) {{\n  cell (\"lohja_demod\") {{\n  }}\n}}\n"
    for mode in ("func", "shift"):
        files[f"lohja_demod_{mode}.sdc"] = "create_clock -name core_clk -period 13.3330 [get_ports {core_clk}]\n"
        for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
            files[f"timing_{mode}_{corner}.rpt"] = ("summary setup      0.685      0.000            0\n"
                                                    "summary hold       0.180      0.000            0\n")
    files["lohja_demod_pins.txt"] = ("# pin order\n"
                                     "edge   order port                 direction layer          x          y\n"
                                     "south      1 core_clk             input     met2     434.000      0.500\n")
    files["lohja_demod_chains.txt"] = "chain 0 core_clk 1\nu_stand_in\n"
    files["clock_report.txt"] = "".join(f"{corner}     {mode}  core_clk  core_clk    7992    20   3.036   4.053   0.694  pass\n"
                                        for corner in ("ss", "tt", "ff") for mode in ("func", "shift"))
    files["clock_report.txt"] += "every clock within its limits\n"
    files["gray_report.txt"] = "every bus within its limits\n"
    files["ir_report.txt"] = "every rail within its limit\n"
    files["handoff_run.txt"] = "the hand-off run meets every item\n"
    if change:
        files[change[0]] = change[1]
    for file, text in files.items():
        if file != drop:
            (folder / file).write_text(text)


handoff("handoff_good")
handoff("handoff_no_tt_model", drop="lohja_demod_tt_025C_1v80.lib")
handoff("handoff_sourcing_sdc", change=("lohja_demod_shift.sdc", "source constraints/common.sdc\n"
                                        "create_clock -name test_clk -period 50 [get_ports test_clk]\n"))
handoff("handoff_hold_miss", change=("timing_func_ff_n40C_1v95.rpt", "summary setup      4.300      0.000            0\n"
                                     "summary hold      -0.012     -0.020            2\n"))
handoff("handoff_wrong_model", change=("lohja_demod_ff_n40C_1v95.lib", "library (lohja_demod_ss_100C_1v60) {\n}\n"))


# abstracts and keep-outs
def abstract(name, met2="0 0 3331.78 2086.24"):
    rectangles = {"nwell": "0 0 3331.78 2086.24", "li1": "0 0 3331.78 2086.24", "met1": "0 0 3331.78 2086.24",
                  "met2": met2, "met3": "0 0 3331.78 2086.24", "met4": "0 0 3331.78 2086.24",
                  "met5": "0 0 3331.78 2086.24"}
    obstructions = "".join(f"    LAYER {layer} ;\n     RECT  {box} ;\n" for layer, box in rectangles.items())
    (OUT / name).write_text("VERSION 5.8 ;\nMACRO lohja_demod\n  CLASS BLOCK ;\n  SIZE 3331.78 BY 2086.24 ;\n"
                            f"  OBS\n{obstructions}  END\nEND lohja_demod\nEND LIBRARY\n")


abstract("abstract.lef")
abstract("abstract_partial.lef", met2="0 0 1000 2086.24")
keepout = [("met1", 420.44, 421.12), ("met2", 420.44, 421.6), ("met3", 420.44, 421.6), ("met4", 420.44, 421.6)]
(OUT / "keepout.tsv").write_text("".join(f"{layer}\t{right}\t{top}\n" for layer, right, top in keepout))
(OUT / "keepout_no_met4.tsv").write_text("".join(f"{layer}\t{right}\t{top}\n" for layer, right, top in keepout[:3]))
