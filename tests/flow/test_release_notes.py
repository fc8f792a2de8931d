#!/usr/bin/env python3
"""Release notes test"""
import pathlib
import shutil
import subprocess
import sys

import build_folder

CASES = pathlib.Path("tests/cases/release_notes")
WORK = pathlib.Path("build/flow/tests/release_notes")

# Each case replaces one input of the clean case and names the failure it must give.
CLEAN = {"--template": "scripts/release_notes_template.rst", "--signoff-log": str(CASES / "signoff_log.txt"),
         "--report": str(CASES / "report.json"), "--eco-signoff-log": str(CASES / "signoff_log.txt"),
         "--eco-report": str(CASES / "report.json"), "--pending": str(CASES / "pending"),
         "--manifest": str(CASES / "manifest.txt")}
EXPECTED = {
    "clean": ({}, None),
    "no verdict": ({"--signoff-log": str(CASES / "signoff_no_verdict.txt")}, "holds no SIGNOFF verdict"),
    "no log": ({"--signoff-log": str(CASES / "no_such.txt")}, "no_such.txt is missing or empty"),
    "no ECO log": ({"--eco-signoff-log": str(CASES / "no_such_eco.txt")}, "no_such_eco.txt is missing or empty"),
    "ECO read other SDC": ({"--eco-report": str(CASES / "report_other_sdc.json")},
                           "the sign-off run read another version of constraints/func.sdc"),
    "other SDC": ({"--report": str(CASES / "report_other_sdc.json")},
                  "the sign-off run read another version of constraints/func.sdc"),
    "failed hand-off": ({"--manifest": str(CASES / "manifest_failed.txt")}, "reports a failure"),
    "filled template": ({"--template": str(CASES / "filled.rst")}, "holds no template fields"),
}


def main():
    failures = 0
    build_folder.remove(WORK)
    WORK.mkdir(parents=True)
    for case, (change, expected) in EXPECTED.items():
        out = WORK / f"{case.replace(' ', '_')}.rst"
        arguments = [word for key, value in {**CLEAN, **change}.items() for word in (key, value)]
        run = subprocess.run([sys.executable, "scripts/release_notes.py", *arguments, "--out", str(out),
                              "--allow-changes"], capture_output=True, text=True)
        if expected is None:
            text = out.read_text() if out.is_file() else ""
            good = (run.returncode == 0 and "SIGNOFF OPEN lohja_demod (not signed off)" in text
                    and "24 nets over the antenna ratio" in text and "{" not in text)
        else:
            good = run.returncode == 1 and expected in run.stdout and not out.exists()
        print(f"test_release_notes: {case}: {'pass' if good else 'FAIL'}")
        if not good:
            print(run.stdout + run.stderr)
            failures += 1
    print(f"test_release_notes: {failures} failed" if failures else "test_release_notes: every case behaved")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
