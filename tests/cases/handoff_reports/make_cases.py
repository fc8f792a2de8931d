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
bench_log("run_good.txt")
bench_log("run_fast_last_byte.txt", last_byte=2100)
bench_log("run_no_bit_errors.txt", bit_errors="")
bench_log("run_bit_errors.txt", bit_errors="FIGURE bit_errors 3")
bench_log("run_short_skew.txt", skews="0 127 61")
bench_log("run_lost_bytes.txt", received=2808)
bench_log("run_bench_fail.txt", verdict="BENCH FAIL",
          extra="   670.667 us  FAILED: every byte belongs to an intact symbol, in order (1 faults)")
bench_log("run_doubled.txt", extra="FIGURE last_byte_cycles 2684")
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
