#!/usr/bin/env python3
"""Clock gating edge check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "gating"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
MACRO_MODELS = PDK / "sky130A" / "libs.ref" / "sky130_sram_macros" / "verilog"
CELL_MODELS = PDK / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
RUNS = ["+test=workload", "+test=ring +seed=1", "+test=reset_core +seed=2", "+test=backpressure +seed=1"]
PERIOD_NS = "13.333"
BUILD_SECONDS = 900
RUN_SECONDS = 300
DUT = "lohja_demod_tb.dut."

PORT_LINE = re.compile(r"GATING port (\S+)\.gating_clk[01] (\S+) (clk[01]) (\d+) (\d+) (\d+)$")
BANK_LINE = re.compile(r"GATING bank (\S+)\.gating_bank_\w+ (\w+) (\d+) (\d+)$")
MACRO_LINE = re.compile(r"GATING macro (\S+)\.gating_macro$")
CLOCK_LINE = re.compile(r"GATING clock \S+\.gating_core_clock (\d+)$")
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def say(text):
    print(f"gating: {text}", flush=True)


def stop(text):
    say(f"FAIL: {text}")
    print("0 passed, 1 failed")
    sys.exit(1)


def remove_folder(path):
    build = (ROOT / "build").resolve()
    resolved = path.resolve()
    if build not in resolved.parents:
        stop(f"refusing to remove {path}, which is not inside {build}")
    shutil.rmtree(resolved, ignore_errors=True)


def read_table(path):
    entries = []
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4:
            problems.append(f"{path.name} line {number}: expected a name, module, clock and load enable")
            continue
        name, module, clock, enable = fields
        if not NAME.match(name) or not NAME.match(module) or not NAME.match(clock):
            problems.append(f"{path.name} line {number}: name, module and clock must be identifiers")
            continue
        if any(entry["name"] == name for entry in entries):
            problems.append(f"{path.name} line {number}: bank {name} is listed twice")
            continue
        entries.append({"name": name, "module": module, "clock": clock, "enable": enable})
    return entries, problems


def module_text(rtl_files, module):
    pattern = re.compile(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule\b", re.S | re.M)
    for path in rtl_files:
        found = pattern.search(path.read_text())
        if found:
            return found.group(1)
    return None


def check_table(entries, rtl_files):
    matched = []
    problems = []
    for entry in entries:
        text = module_text(rtl_files, entry["module"])
        if text is None:
            problems.append(f"bank {entry['name']}: no module {entry['module']} in the RTL")
            continue
        words = set(WORD.findall(text))
        missing = [name for name in [entry["clock"]] + WORD.findall(entry["enable"]) if name not in words]
        for name in missing:
            problems.append(f"bank {entry['name']}: {name} does not occur in module {entry['module']}")
        if not missing:
            matched.append(entry)
    return matched, problems


def write_binds(entries, path):
    lines = ["// Gated register bank monitors", ""]
    for entry in entries:
        lines.append(f"bind {entry['module']} bank_edge_monitor #(.BANK(\"{entry['name']}\")) "
                     f"gating_bank_{entry['name']} (.clock({entry['clock']}), .load({entry['enable']}));")
    path.write_text("\n".join(lines) + "\n")


def write_macro_models(folder):
    folder.mkdir(parents=True)
    paths = []
    for macro in MACROS:
        text = (MACRO_MODELS / f"{macro}.v").read_text()
        # Turn the per-access messages off, as the sign-off command does, to keep the logs short.
        quiet, count = re.subn(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;", text)
        if count != 1:
            stop(f"{macro}.v has no VERBOSE parameter to turn off")
        paths.append(folder / f"{macro}.v")
        paths[-1].write_text(quiet)
    return paths


def build(command, log):
    log.with_suffix(".cmd").write_text(" ".join(command) + "\n")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} timed out after {BUILD_SECONDS} s, see {log}")
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "rror" in line]
        for line in errors[:10]:
            print(f"    {line}")
        stop(f"{command[0]} failed, see {log}")


def bench_verdict(returncode, lines):
    bench_lines = [line for line in lines if line.strip() and not line.startswith(("GATING ", "- "))]
    if returncode != 0:
        return f"exit code {returncode}"
    if any("BENCH FAIL" in line or "%Error" in line for line in lines):
        return "BENCH FAIL or an error in the log"
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "the last line is not BENCH PASS"
    return None


def run_bench(binary, entry, log):
    command = [str(binary), "+verilator+seed+1", *entry.split(), f"+period_ns={PERIOD_NS}"]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = None
    seconds = time.monotonic() - start
    lines = Path(log).read_text(errors="replace").splitlines()
    if returncode is None:
        problem = f"timed out after {RUN_SECONDS} s"
    else:
        problem = bench_verdict(returncode, lines)
    return {"name": entry.lstrip("+").replace(" +", ","), "seconds": seconds, "problem": problem,
            "lines": lines, "log": str(log)}


def duty(active, cycles):
    return f"{100.0 * active / cycles:5.1f}%" if cycles else "    -"


def short(path):
    return path[len(DUT):] if path.startswith(DUT) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--table", type=Path, default=HERE / "banks.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "gating" / "check")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    work = args.work if args.work.is_absolute() else ROOT / args.work
    started = time.monotonic()

    # check the tool and the inputs
    if shutil.which("verilator") is None:
        stop("verilator is not on the PATH")
    bench = ROOT / "tb" / "lohja_demod_tb.sv"
    monitors = HERE / "edge_monitors.sv"
    kit = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v"]
    kit += [MACRO_MODELS / f"{macro}.v" for macro in MACROS]
    for path in [bench, monitors, args.table, *kit]:
        if not path.is_file():
            stop(f"{path} is missing")
    rtl_files = sorted(args.rtl.glob("*.sv"))
    if not rtl_files:
        stop(f"no RTL in {args.rtl}")

    # Read the bank table. An entry that matches nothing in the RTL fails the check, and the
    # ports and the other banks are still counted.
    listed, problems = read_table(args.table)
    entries, mismatches = check_table(listed, rtl_files)
    problems += mismatches
    say(f"{len(entries)} of {len(listed)} register banks in {args.table.name} found in {args.rtl}")

    # prepare the work folder
    remove_folder(work)
    macro_models = write_macro_models(work / "models")
    binds = work / "bank_binds.sv"
    write_binds(entries, binds)

    # build the bench with the monitors bound in
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    say(f"building {args.rtl} with {version}, cells and macros from {PDK}")
    obj = work / "obj"
    verilate = [
        "verilator", "--cc", "--exe", "--main", "--timing", "--threads", "1", "-j", str(args.jobs),
        "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
        "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "2",
        "--output-split-cfuncs", "1000", "--top-module", "lohja_demod_tb", "--Mdir", str(obj),
        "-o", "bench", str(kit[0]), str(kit[1]), *map(str, macro_models), *map(str, rtl_files),
        str(bench), str(monitors), str(binds),
    ]
    start = time.monotonic()
    build(verilate, work / "verilate.log")

    # The bench's initial blocks come out as one C++ file of several megabytes, which takes
    # minutes at -O1. Compile it with the slow files at -O0, as the sign-off command does, and
    # name it as the first goal so that it starts first.
    classes = (obj / "Vlohja_demod_tb_classes.mk").read_text()
    fast = re.search(r"VM_CLASSES_FAST \+= \\\n((?:  \S+ \\\n)*)", classes)
    slow = re.search(r"VM_CLASSES_SLOW \+= \\\n((?:  \S+ \\\n)*)", classes)
    if not fast or not slow:
        stop(f"no class lists in {obj / 'Vlohja_demod_tb_classes.mk'}")
    fast = fast.group(1).split()[::2]
    slow = slow.group(1).split()[::2]
    large = [name for name in fast if (obj / f"{name}.cpp").stat().st_size > 2_000_000]
    fast = [name for name in fast if name not in large]
    make = ["make", "-s", "-C", str(obj), "-f", "Vlohja_demod_tb.mk", "-j", str(args.jobs),
            "OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1", "OBJCACHE=",
            "VM_CLASSES_FAST=" + " ".join(fast), "VM_CLASSES_SLOW=" + " ".join(slow + large),
            *[f"{name}.o" for name in large], "bench"]
    build(make, work / "compile.log")
    say(f"built in {time.monotonic() - start:.0f} s")

    # run the bench
    binary = work / "obj" / "bench"
    say(f"running {len(RUNS)} bench runs, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_bench, binary, entry, work / f"run{index}.log")
                for index, entry in enumerate(RUNS)]
        for job in as_completed(jobs):
            run = job.result()
            verdict = "pass" if run["problem"] is None else f"FAIL ({run['problem']})"
            say(f"run {run['name']:<26} {run['seconds']:6.1f} s  {verdict}")
        runs = [job.result() for job in jobs]
    for run in runs:
        if run["problem"]:
            problems.append(f"run {run['name']}: {run['problem']}, see {run['log']}")

    # add up the edges of every run
    ports = {}
    banks = {}
    macros = set()
    cycles = 0
    missing = {entry["name"]: [] for entry in entries}
    for run in runs:
        seen = set()
        for line in run["lines"]:
            if not line.startswith("GATING "):
                continue
            if match := PORT_LINE.match(line):
                path, wrapper, port, active, idle, mismatched = match.groups()
                item = ports.setdefault((path, port), {"path": short(path), "wrapper": wrapper,
                                                       "port": port, "active": 0, "idle": 0,
                                                       "mismatched": 0})
                item["active"] += int(active)
                item["idle"] += int(idle)
                item["mismatched"] += int(mismatched)
            elif match := BANK_LINE.match(line):
                path, name, active, idle = match.groups()
                item = banks.setdefault((path, name), {"path": short(path), "bank": name,
                                                       "active": 0, "idle": 0})
                item["active"] += int(active)
                item["idle"] += int(idle)
                seen.add(name)
            elif match := MACRO_LINE.match(line):
                macros.add(match.group(1))
            elif match := CLOCK_LINE.match(line):
                cycles += int(match.group(1))
            else:
                problems.append(f"run {run['name']}: unparsed line '{line}'")
        for entry in entries:
            if entry["name"] not in seen and run["problem"] is None:
                missing[entry["name"]].append(run["name"])
    for entry in entries:
        if missing[entry["name"]]:
            problems.append(f"bank {entry['name']}: no instance of {entry['module']} in runs "
                            f"{', '.join(missing[entry['name']])}")

    # require every macro to sit inside a monitored wrapper
    wrappers = {path for path, _ in ports}
    for macro in sorted(macros):
        wrapper = macro.rsplit(".", 1)[0]
        if wrapper not in wrappers or macro.rsplit(".", 1)[1] != "u_macro":
            problems.append(f"macro {short(macro)} is not the u_macro of an SRAM wrapper, so its "
                            "ports are not checked")
    if not macros and not any(run["problem"] for run in runs):
        problems.append("no macro reported")

    # print the counts, with each duty as a share of the core clock cycles
    say(f"SRAM ports, edges in {len(runs)} runs of {cycles} core_clk cycles")
    width = max([len(item["path"]) for item in ports.values()] + [24]) + 6
    print(f"  {'port':<{width}} {'active':>9} {'idle':>9}   duty")
    for item in sorted(ports.values(), key=lambda item: (item["path"], item["port"])):
        name = f"{item['path']} {item['port']}"
        print(f"  {name:<{width}} {item['active']:9d} {item['idle']:9d}  {duty(item['active'], cycles)}")
    say(f"register banks, edges in {len(runs)} runs of {cycles} core_clk cycles")
    if banks:
        width = max(len(f"{item['path']} {item['bank']}") for item in banks.values()) + 2
        print(f"  {'bank':<{width}} {'loaded':>9} {'idle':>9}   duty")
        for item in sorted(banks.values(), key=lambda item: (item["bank"], item["path"])):
            name = f"{item['path']} {item['bank']}"
            print(f"  {name:<{width}} {item['active']:9d} {item['idle']:9d}  {duty(item['active'], cycles)}")
    elif listed:
        print("  none counted")
    else:
        print(f"  none listed in {args.table.name}")

    # judge every port and bank
    failed_ports = []
    failed_banks = []
    for item in sorted(ports.values(), key=lambda item: (item["path"], item["port"])):
        name = f"{item['path']} {item['port']}"
        if item["idle"] or item["mismatched"] or not item["active"]:
            failed_ports.append(item)
        if item["idle"]:
            say(f"FAIL: port {name} took {item['idle']} edges with csb high")
        if item["mismatched"]:
            say(f"FAIL: port {name}: the macro latched a select other than the pin's value before "
                f"the edge at {item['mismatched']} edges")
        if not item["active"]:
            say(f"FAIL: port {name} took no edge with csb low, so no access reached its macro")
    for item in sorted(banks.values(), key=lambda item: (item["bank"], item["path"])):
        name = f"{item['path']} {item['bank']}"
        if item["idle"] or not item["active"]:
            failed_banks.append(item)
        if item["idle"]:
            say(f"FAIL: bank {name} took {item['idle']} edges with its load enable low")
        if not item["active"]:
            say(f"FAIL: bank {name} took no edge with its load enable high, so its clock or "
                "enable name may be wrong")
    total = sum(item["active"] + item["idle"] for item in [*ports.values(), *banks.values()])
    if total == 0:
        problems.append("no clock edge was counted at all")
    if cycles == 0 and not any(run["problem"] for run in runs):
        problems.append("no core_clk cycle was counted")
    for problem in problems:
        say(f"FAIL: {problem}")

    # write the result and the verdict
    passed = not (failed_ports or failed_banks or problems)
    result = {"rtl": str(args.rtl), "passed": passed, "cycles": cycles, "ports": list(ports.values()),
              "banks": list(banks.values()), "failed_ports": failed_ports, "failed_banks": failed_banks,
              "runs": [{"name": run["name"], "problem": run["problem"]} for run in runs],
              "problems": problems}
    (work / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    seconds = time.monotonic() - started
    if passed:
        say(f"PASS, no idle edge on {len(ports)} SRAM ports and {len(banks)} register banks "
            f"in {len(runs)} runs ({seconds:.0f} s)")
    else:
        say(f"FAIL, idle or missing edges on {len(failed_ports)} of {len(ports)} SRAM ports and "
            f"{len(failed_banks)} of {len(banks)} register banks, {len(problems)} other problems "
            f"({seconds:.0f} s)")
    good = len(ports) + len(banks) + len(runs) - len(failed_ports) - len(failed_banks)
    good -= sum(1 for run in runs if run["problem"])
    bad = len(failed_ports) + len(failed_banks) + len(problems)
    print(f"{good} passed, {bad} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
