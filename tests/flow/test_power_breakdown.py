#!/usr/bin/env python3
# Power breakdown test

import os
import pathlib
import subprocess
import sys

import build_folder

WORK = pathlib.Path("build/flow/tests/power")
VIEWS = WORK / "views"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
BANK = " ".join(f"u_viterbi/u_acs/metric[{bit}]$_DFF_P_" for bit in range(16))


def write_case(folder, coverage=(1000, 990), timer_total=None, drop=None, lose_activity=False, absurd=False):
    instances = [("u_viterbi/u_survivor_low/u_macro", MACRO, "macro", 2.9e-3, 0.1e-3, 0.01e-3),
                 ("u_viterbi/clock_gate", "sky130_fd_sc_hd__sdlclkp_4", "clock", 0.2e-3, 0.3e-3, 0.0),
                 ("u_viterbi/_120_", "sky130_fd_sc_hd__nand2_1", "combinational", 0.4e-3, 0.5e-3, 0.0)]
    instances += [(f"u_viterbi/u_acs/metric[{bit}]$_DFF_P_", "sky130_fd_sc_hd__dfxtp_1", "register", 0.05e-3,
                   0.02e-3, 0.0) for bit in range(16)]
    if absurd:
        instances[2] = (*instances[2][:3], 6.3e27, 0.5e-3, 0.0)
    total = sum(sum(row[3:]) for row in instances)
    if drop:
        instances = [row for row in instances if row[0] != drop]
    lines = ["instance\tmaster\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    lines += ["\t".join([*row[:3], *map(str, row[3:]), str(sum(row[3:]))]) for row in instances]
    (folder / "instances.tsv").write_text("\n".join(lines) + "\n")
    timer_total = total if timer_total is None else timer_total
    (folder / "power.rpt").write_text(f"Total 1.0e-03 1.0e-03 1.0e-05 {timer_total:.6e} 100.0%\n")
    if not lose_activity:
        (folder / "coverage.tsv").write_text(f"pins\tannotated\tsaif\n{coverage[0]}\t{coverage[1]}\t{coverage[1]}\n")
    (folder / "window.tsv").write_text("opened_ns\tclosed_ns\tcore_cycles\n100000.0\t1100000.0\t75000\n")
    (folder / "port_nets.tsv").write_text("port\tcapacitance_f\tdensity\tswitching_w\ncore_clk\t1e-12\t1.5e8\t2.4e-4\n")
    pins = ["pin\tdensity\tduty\torigin"]
    for port in (0, 1):
        pins += [f"u_viterbi/u_survivor_low/u_macro/clk{port}\t1.5e8\t0.5\tsaif",
                 f"u_viterbi/u_survivor_low/u_macro/csb{port}\t1e6\t0.75\tsaif"]
    (folder / "pins.tsv").write_text("\n".join(pins) + "\n")
    (folder / "ports.tsv").write_text(f"instance\tmaster\tport\tedges\tselected\n"
                                      f"u_viterbi/u_survivor_low/u_macro\t{MACRO}\t0\t75000\t18750\n"
                                      f"u_viterbi/u_survivor_low/u_macro\t{MACRO}\t1\t75000\t37500\n")
    (folder / "banks.tsv").write_text("bank\tbits\tclock\tedges\tchanges\tflips\tregisters\n"
                                      f"u_viterbi/u_acs/metric\t16\tviterbi_clk\t75000\t30000\t120000\t{BANK}\n")


# Each case spoils one input and names the failure that it must give.
CASES = {
    "good": ({}, None),
    "low_coverage": ({"coverage": (1000, 900)}, "under 95%"),
    "total_apart": ({"timer_total": 5.0e-3}, "the timer's total"),
    "no_activity": ({"lose_activity": True}, "coverage.tsv is missing"),
    "lost_register": ({"drop": "u_viterbi/u_acs/metric[3]$_DFF_P_"}, "registers have no power"),
    "absurd_instance": ({"absurd": True}, "which no instance of this block can"),
}


def main():
    build_folder.remove(WORK)
    WORK.mkdir(parents=True)
    subprocess.run([sys.executable, "flow/macro_views.py", os.environ.get("PDK_ROOT", "/opt/pdk"), str(VIEWS)],
                   check=True, capture_output=True)
    failures = 0
    for case, (spoil, expected) in CASES.items():
        folder = WORK / case
        folder.mkdir()
        write_case(folder, **spoil)
        run = subprocess.run([sys.executable, "scripts/power_breakdown.py", "--work", str(folder), "--views", str(VIEWS)],
                             capture_output=True, text=True)
        if expected is None:
            good = run.returncode == 0 and "adds up to the total" in run.stdout and "9.59" in run.stdout
        else:
            good = run.returncode == 1 and expected in run.stdout
        print(f"test_power_breakdown: {case}: {'pass' if good else 'FAIL'}")
        if not good:
            print(run.stdout + run.stderr)
            failures += 1
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
