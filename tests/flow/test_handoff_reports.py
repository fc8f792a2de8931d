#!/usr/bin/env python3
"""Hand-off report tests"""
import pathlib
import shutil
import subprocess
import sys

import build_folder

CASES = pathlib.Path("tests/cases/handoff_reports")
WORK = pathlib.Path("build/flow/tests/handoff_reports")

# Each case gives the arguments of one script and the text that its failure must show, or None
# where it must pass.
RUN = [sys.executable, "scripts/handoff_run.py"]
IR = [sys.executable, "scripts/ir_report.py"]
MANIFEST = [sys.executable, "scripts/handoff_manifest.py"]
LEF = [sys.executable, "scripts/handoff_lef.py"]
PENDING = ["--pending", str(CASES / "pending_last_byte")]
EXPECTED = {
    "run good, last byte pending": (RUN + ["--log", str(CASES / "run_good.txt")] + PENDING, None),
    "run good, last byte in time": (RUN + ["--log", str(CASES / "run_fast_last_byte.txt"), "--pending",
                                           str(CASES / "pending_none")], None),
    "run without bit errors line": (RUN + ["--log", str(CASES / "run_no_bit_errors.txt")] + PENDING,
                                    'the bench printed no line "HANDOFF bit_errors N"'),
    "run without last byte line": (RUN + ["--log", str(CASES / "run_no_last_byte.txt")] + PENDING,
                                   'the bench printed no line "FIGURE last_byte_cycles N"'),
    "run with bit errors": (RUN + ["--log", str(CASES / "run_bit_errors.txt")] + PENDING, "bit errors: 3 against 0"),
    "run without a lane at 128": (RUN + ["--log", str(CASES / "run_short_skew.txt")] + PENDING,
                                  "lane skews, samples: 0 / 127 / 61"),
    "run with two skews": (RUN + ["--log", str(CASES / "run_two_skews.txt")] + PENDING,
                           '"HANDOFF skew_samples 0 128" is not of the form "HANDOFF skew_samples A B C"'),
    "run at 125 ppm": (RUN + ["--log", str(CASES / "run_old_ppm.txt")] + PENDING,
                       "remote clock against core_clk, ppm: +125.0 against +150.0"),
    "run of 39 data symbols": (RUN + ["--log", str(CASES / "run_short_frame.txt")] + PENDING,
                               "training and data symbols: 2 + 39 against 2 + 40"),
    "run with lost bytes": (RUN + ["--log", str(CASES / "run_lost_bytes.txt")] + PENDING, "bytes received: 2808"),
    "run that the bench failed": (RUN + ["--log", str(CASES / "run_bench_fail.txt")] + PENDING,
                                  "bench verdict: BENCH FAIL"),
    "run with a doubled figure": (RUN + ["--log", str(CASES / "run_doubled.txt")] + PENDING,
                                  'printed 2 lines "FIGURE last_byte_cycles N"'),
    "run with a doubled hand-off line": (RUN + ["--log", str(CASES / "run_doubled_handoff.txt")] + PENDING,
                                         'printed 2 lines "HANDOFF bytes_received N"'),
    "run with an unread hand-off line": (RUN + ["--log", str(CASES / "run_unread_line.txt")] + PENDING,
                                         '"HANDOFF frames 1", which this report does not read'),
    "run late, nothing pending": (RUN + ["--log", str(CASES / "run_good.txt"), "--pending",
                                         str(CASES / "pending_none")], "last byte after the last sample, target: 2339"),
    "run over the bound, pending": (RUN + ["--log", str(CASES / "run_over_bound.txt")] + PENDING,
                                    ("last byte after the last sample, specification's bound: "
                                     "2684 against at most 2500 cycles")),
    "run log missing": (RUN + ["--log", str(CASES / "no_such.txt")] + PENDING, "no_such.txt is missing"),
    "run pending list missing": (RUN + ["--log", str(CASES / "run_good.txt"), "--pending",
                                        str(CASES / "no_such_pending")], "no_such_pending is missing"),
    "IR good": (IR + ["--signoff", str(CASES / "ir_good"), "--supply-pins", str(CASES / "supply_pins.tsv")], None),
    "IR without VSS": (IR + ["--signoff", str(CASES / "ir_no_vss"), "--supply-pins", str(CASES / "supply_pins.tsv")],
                       "has no drop for VSS"),
    "IR garbled item": (IR + ["--signoff", str(CASES / "ir_garbled"), "--supply-pins",
                              str(CASES / "supply_pins.tsv")], "ir item drop/VSS not understood"),
    "IR pin on the north edge": (IR + ["--signoff", str(CASES / "ir_good"), "--supply-pins",
                                       str(CASES / "supply_pins_north.tsv")], "VDD has a pin on the north edge"),
    "IR without sign-off run": (IR + ["--signoff", str(CASES / "no_such_run"), "--supply-pins",
                                      str(CASES / "supply_pins.tsv")], "report.json is missing"),
    "abstract good": (LEF + ["--lef", str(CASES / "abstract.lef"), "--keepout", str(CASES / "keepout.tsv")], None),
    "abstract without met4 keep-out": (LEF + ["--lef", str(CASES / "abstract.lef"), "--keepout",
                                              str(CASES / "keepout_no_met4.tsv")], "no keep-out blockage on met4"),
    "abstract obstructed in part": (LEF + ["--lef", str(CASES / "abstract_partial.lef"), "--keepout",
                                           str(CASES / "keepout.tsv")], "met2 is obstructed by 0 0 1000 2086.24"),
    "manifest good": (MANIFEST + ["--handoff", "handoff_good"], None),
    "manifest without tt model": (MANIFEST + ["--handoff", "handoff_no_tt_model"],
                                  "lohja_demod_tt_025C_1v80.lib is missing or empty"),
    "manifest with a sourcing SDC": (MANIFEST + ["--handoff", "handoff_sourcing_sdc"],
                                     "lohja_demod_shift.sdc sources another file"),
    "manifest with a hold miss": (MANIFEST + ["--handoff", "handoff_hold_miss"],
                                  "timing_func_ff_n40C_1v95.rpt: 2 hold endpoints violated"),
    "manifest with a wrong model": (MANIFEST + ["--handoff", "handoff_wrong_model"],
                                    "lohja_demod_ff_n40C_1v95.lib is not the library lohja_demod_ff_n40C_1v95"),
}

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
HANDOFFS = {
    "handoff_good": {},
    "handoff_no_tt_model": {"drop": "lohja_demod_tt_025C_1v80.lib"},
    "handoff_sourcing_sdc": {"change": ("lohja_demod_shift.sdc", "source constraints/common.sdc\n"
                                        "create_clock -name test_clk -period 50 [get_ports test_clk]\n")},
    "handoff_hold_miss": {"change": ("timing_func_ff_n40C_1v95.rpt", "summary setup      4.300      0.000          0\n"
                                     "summary hold      -0.012     -0.020          2\n")},
    "handoff_wrong_model": {"change": ("lohja_demod_ff_n40C_1v95.lib", "library (lohja_demod_ss_100C_1v60) {\n}\n")},
}


def stand_in(folder, drop=None, change=None):
    """Write a complete hand-off folder of small stand-ins, less one file or with one changed."""
    folder.mkdir(parents=True)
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


def main():
    failures = 0
    build_folder.remove(WORK)
    WORK.mkdir(parents=True)
    for number, (case, (command, expected)) in enumerate(EXPECTED.items()):
        # Give every case its own output, and the manifest its own folder of stand-ins.
        command = list(command)
        if command[1] == "scripts/handoff_manifest.py":
            folder = WORK / command[-1]
            stand_in(folder, **HANDOFFS[command[-1]])
            command[-1] = str(folder)
        else:
            command += ["--out", str(WORK / f"case_{number}.txt")]
        run = subprocess.run(command, capture_output=True, text=True)
        if expected is None:
            good = run.returncode == 0
        else:
            good = run.returncode == 1 and expected in run.stdout
        print(f"test_handoff_reports: {case}: {'pass' if good else 'FAIL'}")
        if not good:
            print(run.stdout + run.stderr)
            failures += 1
    print(f"test_handoff_reports: {failures} failed" if failures else "test_handoff_reports: every case behaved")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
