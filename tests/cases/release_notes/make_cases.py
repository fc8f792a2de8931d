#!/usr/bin/env python3
"""Release notes cases"""
# Writes the inputs of this folder, which tests/flow/test_release_notes.py judges.
import json
import pathlib

OUT = pathlib.Path(__file__).parent

log = ["signoff: stand-in of the release run's log",
       "SIGNOFF OPEN lohja_demod (not signed off): 28 passed; open: antenna, electrical",
       "signoff: the command and every own check passed"]
(OUT / "signoff_log.txt").write_text("\n".join(log) + "\n")
(OUT / "signoff_no_verdict.txt").write_text("\n".join(log[:1] + log[2:]) + "\n")

checks = {"slack": {"status": "pass", "items": [{"status": "pass"}] * 48},
          "antenna": {"status": "open", "items": [{"status": "fail"}]}}
(OUT / "report.json").write_text(json.dumps({"verdict": "OPEN", "not_run": [], "checks": checks, "inputs": {}}) + "\n")
(OUT / "report_other_sdc.json").write_text(json.dumps({"verdict": "OPEN", "not_run": [], "checks": checks,
                                                       "inputs": {"constraints/func.sdc": "0" * 64}}) + "\n")
(OUT / "pending").write_text("lohja_demod:antenna:nets  24 nets over the antenna ratio in runs, record 25\n")

files = "lohja_demod.gds                      183420162  " + "ab" * 32 + "\n"
(OUT / "manifest.txt").write_text(f"Lohja-DEMOD hand-off\n\n{files}\nevery view and report is present\n")
(OUT / "manifest_failed.txt").write_text(f"Lohja-DEMOD hand-off\n\n{files}\nFAIL: handoff_run.txt is missing or empty\n1 failed\n")
(OUT / "filled.rst").write_text("Lohja-DEMOD release 1.0\n=======================\n\nNo fields remain.\n")
