#!/usr/bin/env python3
"""Release notes test"""
import pathlib
import re
import subprocess
import sys

import build_folder

CASES = pathlib.Path("tests/cases/release_notes")
WORK = pathlib.Path("build/flow/tests/release_notes")

# Each case replaces one input of the clean case and names the failure it must give.
CLEAN = {"--template": "scripts/release_notes_template.rst", "--signoff-log": str(CASES / "signoff_log.txt"),
         "--report": str(CASES / "report.json"), "--config": "signoff/lohja_demod.toml",
         "--pending": str(CASES / "pending"), "--manifest": str(CASES / "manifest.txt")}
EXPECTED = {
    "clean": ({}, None),
    "no verdict": ({"--signoff-log": str(CASES / "signoff_no_verdict.txt")}, "holds no SIGNOFF verdict"),
    "no log": ({"--signoff-log": str(CASES / "no_such.txt")}, "no_such.txt is missing or empty"),
    "log of another run": ({"--signoff-log": str(CASES / "signoff_pass.txt")},
                           "says SIGNOFF PASS, but tests/cases/release_notes/report.json says OPEN"),
    "no report": ({"--report": str(CASES / "no_such.json")}, "no_such.json is missing or empty"),
    "no power figure": ({"--report": str(CASES / "report_no_power.json")},
                        "gives no power_mw figure of the power check (power check fail)"),
    "no goal item": ({"--report": str(CASES / "report_no_goal_item.json")}, "holds no item power_mw of the goals check"),
    "no power goal": ({"--config": str(CASES / "config_no_power_goal.toml")},
                      "sets no single [[goal]] with figure power_mw and a max"),
    "no pending list": ({"--pending": str(CASES / "no_such_pending")}, "no_such_pending is missing"),
    "other SDC": ({"--report": str(CASES / "report_other_sdc.json")},
                  "the sign-off run read another version of constraints/func.sdc"),
    "failed hand-off": ({"--manifest": str(CASES / "manifest_failed.txt")}, "reports a failure"),
    "filled template": ({"--template": str(CASES / "filled.rst")}, "holds no template fields"),
    "ECO fields": ({"--template": str(CASES / "eco_fields.rst")},
                   "names fields that the script does not fill: eco_verdict_line"),
}

# what the clean notes must quote
QUOTED = ["SIGNOFF OPEN lohja_demod (not signed off): 28 passed", "signoff: the command and every own check passed",
          "``lohja_demod:antenna:nets``", "24 nets over the antenna ratio", "158.37 mW", "at most 170 mW",
          "    pass power_mw: 158.37 (at most 170)\n", "``antenna``", "Every check of the sign-off command ran."]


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
            missing = [quote for quote in QUOTED if quote not in text]
            good = run.returncode == 0 and not missing and "{" not in text and not re.search(r"\beco", text, re.I)
            if missing:
                print(f"test_release_notes: {case}: the notes do not quote {', '.join(missing)}")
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
