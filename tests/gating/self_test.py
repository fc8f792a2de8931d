#!/usr/bin/env python3
"""Clock gating check self-test"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "gating"
WRAPPER = "sram_512x32"
GATE = re.compile(r"\bclock_gate\s+(\w+)\s*\(")


def say(text):
    print(f"self-test: {text}", flush=True)


def stop(problems):
    for problem in problems:
        say(f"FAIL: {problem}")
    print("0 passed, 1 failed")
    sys.exit(1)


def remove_folder(path):
    build = (ROOT / "build").resolve()
    resolved = path.resolve()
    if build not in resolved.parents:
        stop([f"refusing to remove {path}, which is not inside {build}"])
    shutil.rmtree(resolved, ignore_errors=True)


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def connection(body, pin):
    found = re.search(rf"\.{pin}\s*\(", body)
    if not found:
        return None
    end = closing(body, found.end() - 1)
    return (found.start(), end, body[found.end():end - 1].strip()) if end else None


def gates(text):
    """Every clock_gate instance as (name, start, end, gated clock)."""
    for found in GATE.finditer(text):
        end = closing(text, found.end() - 1)
        if end is None:
            continue
        clock = connection(text[found.start():end], "gated_clk")
        yield found.group(1), found.start(), end, clock[2] if clock else None


def hold_open(text, start, end):
    body = text[start:end]
    enable = connection(body, "enable")
    if enable is None:
        return None
    opened = body[:enable[0]] + ".enable     (1'b1)" + body[enable[1]:]
    return text[:start] + opened + text[end:]


def module_file(rtl, module):
    for path in sorted(rtl.glob("*.sv")):
        if re.search(rf"^\s*module\s+{module}\b", path.read_text(), re.M):
            return path
    return None


def read_table(path):
    entries = []
    for line in path.read_text().splitlines():
        fields = line.split(None, 3)
        if fields and not fields[0].startswith("#") and len(fields) == 4:
            entries.append(dict(zip(("name", "module", "clock", "enable"), fields)))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--table", type=Path, default=HERE / "banks.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "gating" / "self_test")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    work = args.work if args.work.is_absolute() else ROOT / args.work
    problems = []

    # find a port gate in the wrapper that drives a macro clock pin
    port = None
    wrapper = module_file(args.rtl, WRAPPER)
    if wrapper is None:
        stop([f"no module {WRAPPER} in {args.rtl}"])
    wrapper_text = wrapper.read_text()
    macro = re.search(r"\bsky130_sram_\w+\s+u_macro\s*\(", wrapper_text)
    macro_body = wrapper_text[macro.start():closing(wrapper_text, macro.end() - 1)] if macro else ""
    for name, start, end, clock in gates(wrapper_text):
        for pin in ("clk0", "clk1"):
            pinned = connection(macro_body, pin)
            if clock and pinned and pinned[2] == clock:
                port = {"gate": name, "pin": pin, "start": start, "end": end}
                break
        if port:
            break
    if port is None:
        problems.append(f"{WRAPPER} has no clock gate that drives a clock pin of u_macro, so no "
                        "port gate can be held open")

    # find the gate of the first bank in the table
    bank = None
    entries = read_table(args.table) if args.table.is_file() else []
    if not entries:
        problems.append(f"{args.table.name} lists no bank, so no bank gate can be held open")
    else:
        entry = entries[0]
        path = module_file(args.rtl, entry["module"])
        text = path.read_text() if path else ""
        for name, start, end, clock in gates(text):
            if clock == entry["clock"]:
                bank = {**entry, "gate": name, "path": path, "start": start, "end": end}
                break
        if bank is None:
            problems.append(f"module {entry['module']} has no clock gate that drives "
                            f"{entry['clock']}, the clock of bank {entry['name']}")
    if problems:
        stop(problems)

    # copy the RTL and hold both gates open
    remove_folder(work)
    rtl = work / "rtl"
    shutil.copytree(args.rtl, rtl)
    changes = [(rtl / wrapper.name, port), (rtl / bank["path"].name, bank)]
    if changes[0][0] == changes[1][0]:
        stop([f"the port gate and the bank gate are both in {wrapper.name}"])
    for path, gate in changes:
        opened = hold_open(path.read_text(), gate["start"], gate["end"])
        if opened is None:
            stop([f"{gate['gate']} in {path.name} has no enable connection"])
        path.write_text(opened)
    say(f"holding open {port['gate']} of {WRAPPER} (macro pin {port['pin']}) and "
        f"{bank['gate']} of {bank['module']} (bank {bank['name']}) in {rtl}")

    # run the check on the copy
    command = [sys.executable, str(HERE / "run.py"), "--rtl", str(rtl), "--table", str(args.table),
               "--work", str(work / "check"), "--jobs", str(args.jobs)]
    check = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True)
    for line in check.stdout:
        print(f"    {line}", end="", flush=True)
    check.wait()
    result_path = work / "check" / "result.json"
    if not result_path.is_file():
        stop([f"the check wrote no result (exit code {check.returncode})"])
    result = json.loads(result_path.read_text())

    # require failures on exactly the ports and banks behind the two gates
    expected_ports = {(item["path"], item["port"]) for item in result["ports"]
                      if item["wrapper"] == WRAPPER and item["port"] == port["pin"]}
    failed_ports = {(item["path"], item["port"]) for item in result["failed_ports"]}
    expected_banks = {item["path"] for item in result["banks"] if item["bank"] == bank["name"]}
    other_banks = {(item["path"], item["bank"]) for item in result["failed_banks"]
                   if item["bank"] != bank["name"]}
    if check.returncode == 0:
        problems.append("the check passed")
    if not expected_ports:
        problems.append(f"the check reported no {port['pin']} port of {WRAPPER}")
    if not expected_banks:
        problems.append(f"the check reported no instance of bank {bank['name']}")
    idle_ports = {(item["path"], item["port"]) for item in result["failed_ports"] if item["idle"]}
    idle_banks = {item["path"] for item in result["failed_banks"]
                  if item["bank"] == bank["name"] and item["idle"]}
    for path, pin in sorted(expected_ports - idle_ports):
        problems.append(f"port {path} {pin} took no idle edge")
    for path, pin in sorted(failed_ports - expected_ports):
        problems.append(f"port {path} {pin} failed as well")
    for path in sorted(expected_banks - idle_banks):
        problems.append(f"bank {path} {bank['name']} took no idle edge")
    for path, name in sorted(other_banks):
        problems.append(f"bank {path} {name} failed as well")
    for problem in result["problems"]:
        problems.append(f"the check also failed on: {problem}")
    if problems:
        stop(problems)
    say(f"PASS, the check failed on exactly the {len(expected_ports)} {port['pin']} ports of "
        f"{WRAPPER} and the {len(expected_banks)} instance(s) of bank {bank['name']}")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
