#!/usr/bin/env python3
"""Release notes cases"""
# Writes the inputs of this folder, which tests/flow/test_release_notes.py judges.
import json
import pathlib

OUT = pathlib.Path(__file__).parent

# sign-off logs
log = ["signoff: stand-in of the release run's log",
       "SIGNOFF OPEN lohja_demod (not signed off): 28 passed; open: antenna, electrical",
       "signoff: the command and every own check passed"]
(OUT / "signoff_log.txt").write_text("\n".join(log) + "\n")
(OUT / "signoff_no_verdict.txt").write_text("\n".join(log[:1] + log[2:]) + "\n")
(OUT / "signoff_pass.txt").write_text("\n".join([log[0], "SIGNOFF PASS lohja_demod: 29 passed", log[2]]) + "\n")


# reports, in the sign-off command's layout
def report(checks, inputs=None):
    figures = {name: figure["value"] for check in checks.values() for name, figure in check["figures"].items()}
    return json.dumps({"version": "1.6d", "name": "lohja_demod", "top": "lohja_demod", "verdict": "OPEN",
                       "release": False, "not_run": [], "figures": figures, "checks": checks,
                       "inputs": inputs or {}}) + "\n"


def check(status, items, figures=None):
    return {"status": status, "seconds": 1.0, "items": items, "figures": figures or {}, "notes": []}


passed = {"status": "pass", "text": "holds"}
power = check("pass", [{"name": "period/core_clk", **passed}],
              {"power_mw": {"value": 158.37, "recorded": True, "scale": None},
               "clock_power_mw": {"value": 18.2, "recorded": False, "scale": None}})
goals = check("pass", [{"name": "power_mw", "status": "pass", "text": "158.37 (at most 170)"}])
checks = {"slack": check("pass", [{"name": f"item/{number}", **passed} for number in range(48)]),
          "antenna": check("open", [{"name": "nets", "status": "fail", "text": "24 nets",
                                     "pending": "24 nets over the antenna ratio in runs, record 25"}]),
          "power": power, "goals": goals}
(OUT / "report.json").write_text(report(checks))
(OUT / "report_other_sdc.json").write_text(report(checks, {"constraints/func.sdc": "0" * 64}))

# The power check fails on a workload that runs too slow, and then measures no figure.
slow = check("fail", [{"name": "period/core_clk", "status": "fail", "text": "the workload runs core_clk at 14 ns"}])
(OUT / "report_no_power.json").write_text(report({**checks, "power": slow}))
(OUT / "report_no_goal_item.json").write_text(report({**checks, "goals": check("pass", [])}))

# configuration without the power goal
(OUT / "config_no_power_goal.toml").write_text('[[goal]]\nfigure = "bench_symbol_cycles"\nmax = 1080.0\n')

(OUT / "pending").write_text("lohja_demod:antenna:nets  24 nets over the antenna ratio in runs, record 25\n")

# hand-off manifests
files = "lohja_demod.gds                      183420162  " + "ab" * 32 + "\n"
(OUT / "manifest.txt").write_text(f"Lohja-DEMOD hand-off\n\n{files}\nevery view and report is present\n")
(OUT / "manifest_failed.txt").write_text(f"Lohja-DEMOD hand-off\n\n{files}\nFAIL: handoff_run.txt is missing or empty\n1 failed\n")

(OUT / "filled.rst").write_text("Lohja-DEMOD release 1.0\n=======================\n\nNo fields remain.\n")
(OUT / "eco_fields.rst").write_text("Lohja-DEMOD release {commit}\n\n{eco_verdict_line}\n")
