#!/usr/bin/env python3
# Lohja-DEMOD release notes from the release run

import argparse
import hashlib
import json
import math
import pathlib
import re
import string
import subprocess
import sys
import tomllib

FIELDS = {"commit", "release_run", "verdict", "verdict_line", "own_checks_line", "checks_table", "run_text",
          "power_mw", "power_goal_mw", "power_goal_item", "pending_table", "files_table"}


def table(header, rows, indent="   "):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"{indent}* - {row[0]}")
        lines += [f"{indent}  - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def read_json(path, failures):
    try:
        data = json.loads(path.read_text()) if path.is_file() else {}
    except json.JSONDecodeError as error:
        failures.append(f"{path} is not JSON: {error}")
        return {}
    if not isinstance(data, dict):
        failures.append(f"{path} holds no JSON object")
        return {}
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", type=pathlib.Path, default=pathlib.Path("scripts/release_notes_template.rst"))
    parser.add_argument("--signoff-log", type=pathlib.Path, default=pathlib.Path("build/signoff/signoff.log"))
    parser.add_argument("--report", type=pathlib.Path, default=pathlib.Path("build/signoff/lohja_demod/report.json"))
    parser.add_argument("--config", type=pathlib.Path, default=pathlib.Path("signoff/lohja_demod.toml"),
                        help="sign-off configuration that sets the power goal")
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

    # Take the commit of a clean checkout.
    print("release_notes: reading the checkout")
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0:
        failures.append("git rev-parse HEAD failed")
    elif changed.stdout.strip() and not options.allow_changes:
        failures.append("the checkout has changes: " + ", ".join(changed.stdout.split()[1::2][:5]))
    fields["commit"] = f"``{head.stdout.strip()}``"
    fields["release_run"] = options.release_run

    # Quote the verdict and the own checks' last line.
    print(f"release_notes: reading {options.signoff_log}")
    log = options.signoff_log.read_text().splitlines() if options.signoff_log.is_file() else []
    if not log:
        failures.append(f"{options.signoff_log} is missing or empty")
    verdicts = [line for line in log if re.match(r"SIGNOFF [A-Z]+ ", line)]
    own = [line for line in log if line.startswith("signoff: ")]
    if log and (not verdicts or not own):
        failures.append(f"{options.signoff_log} holds no SIGNOFF verdict or no line of the own checks")
    if verdicts:
        fields["verdict_line"] = verdicts[-1]
        fields["verdict"] = verdicts[-1].split()[1]
    if own:
        fields["own_checks_line"] = own[-1]

    # Read the report, which must hold every part that the notes quote.
    print(f"release_notes: reading {options.report}")
    report = read_json(options.report, failures)
    if not report:
        failures.append(f"{options.report} is missing or empty")
    elif missing := [key for key in ("verdict", "not_run", "checks", "inputs") if key not in report]:
        failures.append(f"{options.report} holds no {', '.join(missing)}")
    checks = report.get("checks", {})

    # Check that the report belongs to the quoted log. A log and a report of two runs would otherwise
    # give notes that contradict themselves.
    if "verdict" in fields and "verdict" in report and report["verdict"] != fields["verdict"]:
        failures.append(f"{options.signoff_log} says SIGNOFF {fields['verdict']}, but {options.report} says "
                        f"{report['verdict']}")

    # Check that the sign-off run read this checkout's files.
    for name, sha in report.get("inputs", {}).items():
        path = pathlib.Path(name)
        if not name.startswith("build/") and (not path.is_file() or digest(path) != sha):
            failures.append(f"the sign-off run read another version of {name}")

    # List every check with its outcome, and what did not run.
    rows = []
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        rows.append((f"``{name}``", check.get("status", "none"), f"{passed} of {len(items)}"))
    if checks:
        fields["checks_table"] = table(("check", "outcome", "items passed"), rows)
    elif "checks" in report:
        failures.append(f"{options.report} lists no check")
    if "not_run" in report:
        not_run = report["not_run"]
        fields["run_text"] = ("Every check of the sign-off command ran." if not not_run else
                              f"{len(not_run)} checks of the sign-off command did not run: " +
                              ", ".join(f"``{name}``" for name in not_run) + ".")

    # Take the power figure from the power check, where the command measures it.
    if report:
        figure = checks.get("power", {}).get("figures", {}).get("power_mw", {})
        value = figure.get("value") if isinstance(figure, dict) else None
        if is_number(value) and value > 0:
            fields["power_mw"] = f"{value:.2f}"
        else:
            failures.append(f"{options.report} gives no power_mw figure of the power check "
                            f"(power check {checks.get('power', {}).get('status', 'absent')})")

    # Quote the goals check's item on the power figure.
    if report:
        items = [item for item in checks.get("goals", {}).get("items", [])
                 if item.get("name") in ("power_mw", "power_mw/max")]
        if len(items) == 1 and items[0].get("status") and items[0].get("text"):
            item = items[0]
            opened = f" [open: {item['pending']}]" if "pending" in item else ""
            fields["power_goal_item"] = f"{item['status']} {item['name']}: {item['text']}{opened}"
        else:
            failures.append(f"{options.report} holds no item power_mw of the goals check")

    # Read the power goal from the configuration.
    print(f"release_notes: reading {options.config}")
    try:
        config = tomllib.loads(options.config.read_text()) if options.config.is_file() else {}
    except tomllib.TOMLDecodeError as error:
        failures.append(f"{options.config} is not TOML: {error}")
        config = {}
    bounds = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(bounds) == 1 and is_number(bounds[0]):
        fields["power_goal_mw"] = f"{bounds[0]:g}"
    else:
        failures.append(f"{options.config} sets no single [[goal]] with figure power_mw and a max")

    # Copy the pending rows as they stand.
    print(f"release_notes: reading {options.pending}")
    if not options.pending.is_file():
        failures.append(f"{options.pending} is missing")
    pending = []
    for line in options.pending.read_text().splitlines() if options.pending.is_file() else []:
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            pending.append((f"``{key}``", reason.strip()))
    fields["pending_table"] = table(("item", "figure and cause"), pending) if pending else "No item was pending."

    # List the hand-off files from the manifest, which must be complete.
    print(f"release_notes: reading {options.manifest}")
    manifest = options.manifest.read_text().splitlines() if options.manifest.is_file() else []
    if not manifest or manifest[-1] != "every view and report is present":
        failures.append(f"{options.manifest} is missing or reports a failure")
    files = [line.split() for line in manifest if re.match(r"^\S+\s+\d+\s+[0-9a-f]{64}$", line)]
    fields["files_table"] = table(("file", "bytes", "SHA-256"), [(f"``{name}``", f"{int(size):,}", f"``{sha}``")
                                                                 for name, size, sha in files])

    # Match the template's fields with the ones filled above, both ways.
    template = options.template.read_text() if options.template.is_file() else ""
    try:
        names = {name for _, name, _, _ in string.Formatter().parse(template) if name}
    except ValueError as error:
        failures.append(f"{options.template} has a stray brace: {error}")
        names = set()
    if "commit" not in names:
        failures.append(f"{options.template} holds no template fields")
    else:
        if unknown := sorted(names - FIELDS):
            failures.append(f"{options.template} names fields that the script does not fill: {', '.join(unknown)}")
        if unused := sorted(FIELDS - names):
            failures.append(f"{options.template} leaves out the fields {', '.join(unused)}")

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
    print(f"release_notes: wrote {options.out}, SIGNOFF {fields['verdict']}, {fields['power_mw']} mW "
          f"against at most {fields['power_goal_mw']} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
