#!/usr/bin/env python3
# Lohja-DEMOD release notes from the release run

import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys


def table(header, rows, indent="   "):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"{indent}* - {row[0]}")
        lines += [f"{indent}  - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def level_fields(prefix, log_path, report_path, fields, failures):
    """Verdict, own checks, outcome of every check and what did not run, of one level's run."""
    log = log_path.read_text().splitlines() if log_path.is_file() else []
    if not log:
        failures.append(f"{log_path} is missing or empty")
    verdicts = [line for line in log if line.startswith("SIGNOFF ")]
    own = [line for line in log if line.startswith("signoff: ")]
    if not verdicts or not own:
        failures.append(f"{log_path} holds no SIGNOFF verdict or no line of the own checks")
    fields[prefix + "verdict_line"] = verdicts[-1] if verdicts else ""
    fields[prefix + "own_checks_line"] = own[-1] if own else ""
    fields[prefix + "verdict"] = (re.sub(r" lohja_demod.*$", "", fields[prefix + "verdict_line"]).removeprefix("SIGNOFF ")
                                  or "none")

    # Check that the sign-off run read this checkout's files, and list its checks.
    report = json.loads(report_path.read_text()) if report_path.is_file() else {}
    if not report:
        failures.append(f"{report_path} is missing or empty")
    for name, sha in report.get("inputs", {}).items():
        path = pathlib.Path(name)
        if not name.startswith("build/") and (not path.is_file() or digest(path) != sha):
            failures.append(f"the sign-off run read another version of {name}")
    rows = []
    for name, check in report.get("checks", {}).items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        rows.append((f"``{name}``", check.get("status", "none"), f"{passed} of {len(items)}"))
    fields[prefix + "checks_table"] = table(("check", "outcome", "items passed"), rows)
    not_run = report.get("not_run", [])
    fields[prefix + "run_text"] = ("Every check of the sign-off command ran." if not not_run else
                                   f"{len(not_run)} checks of the sign-off command did not run: " +
                                   ", ".join(f"``{name}``" for name in not_run) + ".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", type=pathlib.Path, default=pathlib.Path("scripts/release_notes_template.rst"))
    parser.add_argument("--signoff-log", type=pathlib.Path, default=pathlib.Path("build/signoff/signoff.log"))
    parser.add_argument("--report", type=pathlib.Path, default=pathlib.Path("build/signoff/lohja_demod/report.json"))
    parser.add_argument("--eco-signoff-log", type=pathlib.Path,
                        default=pathlib.Path("build/signoff/signoff_eco1.log"))
    parser.add_argument("--eco-report", type=pathlib.Path,
                        default=pathlib.Path("build/signoff/lohja_demod_eco1/report.json"))
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--manifest", type=pathlib.Path, default=pathlib.Path("build/handoff/manifest.txt"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/handoff/release_notes.rst"))
    parser.add_argument("--release-run", default="``make signoff`` and then ``make handoff`` in a clean checkout of that commit",
                        help="how the release run was made, for the notes")
    parser.add_argument("--allow-changes", action="store_true",
                        help="accept a checkout with changes, for the script's own test only")
    options = parser.parse_args()
    failures = []
    fields = {}

    # The template still holds its fields.
    template = options.template.read_text() if options.template.is_file() else ""
    if "{commit}" not in template:
        failures.append(f"{options.template} holds no template fields")

    # Take the commit of a clean checkout.
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0:
        failures.append("git rev-parse HEAD failed")
    elif changed.stdout.strip() and not options.allow_changes:
        failures.append("the checkout has changes: " + ", ".join(changed.stdout.split()[1::2][:5]))
    fields["commit"] = f"``{head.stdout.strip()}``"
    fields["release_run"] = options.release_run

    # Quote each level's verdict and own checks' last line, and list its checks. The ECO's fields
    # are filled only where the template asks for them.
    levels = [("", options.signoff_log, options.report)]
    if "{eco_" in template:
        levels.append(("eco_", options.eco_signoff_log, options.eco_report))
    for prefix, log_path, report_path in levels:
        level_fields(prefix, log_path, report_path, fields, failures)

    # Copy the pending rows as they stand.
    pending = []
    for line in options.pending.read_text().splitlines() if options.pending.is_file() else []:
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            pending.append((f"``{key}``", reason.strip()))
    fields["pending_table"] = table(("item", "figure and cause"), pending) if pending else "No item was pending."

    # List the hand-off files from the manifest, which must be complete.
    manifest = options.manifest.read_text().splitlines() if options.manifest.is_file() else []
    if not manifest or manifest[-1] != "every view and report is present":
        failures.append(f"{options.manifest} is missing or reports a failure")
    files = [line.split() for line in manifest if re.match(r"^\S+\s+\d+\s+[0-9a-f]{64}$", line)]
    fields["files_table"] = table(("file", "bytes", "SHA-256"), [(f"``{name}``", f"{int(size):,}", f"``{sha}``")
                                                                 for name, size, sha in files])

    if failures:
        for failure in failures:
            print(f"release_notes: FAIL: {failure}")
        print(f"release_notes: {len(failures)} failed, no notes written")
        return 1

    # Fill the template and mark the result as written.
    body = template.split("\n\n", 1)[1] if template.startswith("..") else template
    notes = (f".. Written by scripts/release_notes.py from the release run of commit {head.stdout.strip()[:7]},\n"
             f"   from {options.template}.\n\n" + body.format(**fields))
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(notes)
    print(f"release_notes: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
