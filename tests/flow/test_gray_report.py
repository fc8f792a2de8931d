#!/usr/bin/env python3
"""Gray pointer report test"""
import pathlib
import shutil
import subprocess
import sys

import build_folder

CASES = pathlib.Path("tests/cases/gray")
WORK = pathlib.Path("build/flow/tests/gray")

# Each case replaces the slow corner's measurement and names the failure it must give.
EXPECTED = {
    "ss.tsv": None,
    "slow_bit.tsv": "ss read1: delay 6.200 > 6.0",
    "wide_spread.tsv": "ss write2: spread 1.700 > 1.0",
    "missing_bit.tsv": "ss write0: 3 bits measured, 4 expected",
    "garbled.tsv": "not understood",
    "crossed_bit.tsv": "ss read1: stage1[2] fed from g_lane[1].u_frontend/read_pointer[1]/CLK, not from its own pointer bit",
    "wrong_corner.tsv": "ss: measured at ff_n40C_1v95, not ss_100C_1v60",
}


def main():
    failures = 0
    for case, expected in EXPECTED.items():
        work = WORK / case.removesuffix(".tsv")
        build_folder.remove(work)
        work.mkdir(parents=True)
        shutil.copy(CASES / case, work / "ss.tsv")
        shutil.copy(CASES / "ff.tsv", work / "ff.tsv")
        run = subprocess.run([sys.executable, "scripts/gray_report.py", "--spef-dir", str(work), "--work", str(work),
                              "--measured", str(work / "ss.tsv"), str(work / "ff.tsv")],
                             capture_output=True, text=True)
        if expected is None:
            good = run.returncode == 0 and "every bus within its limits" in run.stdout
        else:
            good = run.returncode == 1 and expected in run.stdout
        print(f"test_gray_report: {case}: {'pass' if good else 'FAIL'}")
        if not good:
            print(run.stdout + run.stderr)
            failures += 1
    # a corner that was never measured
    work = WORK / "no_fast"
    build_folder.remove(work)
    work.mkdir(parents=True)
    shutil.copy(CASES / "ss.tsv", work / "ss.tsv")
    run = subprocess.run([sys.executable, "scripts/gray_report.py", "--spef-dir", str(work), "--work", str(work),
                          "--measured", str(work / "ss.tsv"), str(work / "ff.tsv")], capture_output=True, text=True)
    good = run.returncode == 1 and "ff:" in run.stdout
    print(f"test_gray_report: missing fast corner: {'pass' if good else 'FAIL'}")
    failures += 0 if good else 1
    print(f"test_gray_report: {failures} failed" if failures else "test_gray_report: every case behaved")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
