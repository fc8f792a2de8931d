#!/usr/bin/env python3
# Lohja-DEMOD Gray pointer report

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

CORNERS = [("ss", "ss_100C_1v60"), ("ff", "ff_n40C_1v95")]
BUSES = [f"{kind}{lane}" for lane in range(3) for kind in ("write", "read")]
BITS = 4


def measure(options, corner):
    name, liberty = corner
    output = options.work / f"{name}.tsv"
    log = options.work / f"{name}.log"
    output.unlink(missing_ok=True)
    spef = options.spef_dir / f"{liberty}.spef"
    if not spef.is_file():
        return name, None, f"{spef} is missing"
    environment = dict(os.environ, GRAY_DB=str(options.db), GRAY_CORNER=liberty, GRAY_OUT=str(output),
                       GRAY_SPEF=str(spef))
    with log.open("w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-exit", "scripts/gray_report.tcl"],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not output.is_file():
        return name, None, f"openroad stopped with status {status}, see {log}"
    return name, output, ""


def judge(corner, text, delay_limit, spread_limit):
    """Check one corner's measurement and return table rows and failures."""
    bits = {bus: [] for bus in BUSES}
    failures = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "corner" and len(fields) == 2:
            continue
        if fields[0] == "bit" and len(fields) == 6 and fields[1] in bits:
            try:
                bits[fields[1]].append((fields[2], fields[3], float(fields[4]), float(fields[5])))
                continue
            except ValueError:
                pass
        failures.append(f"{corner}: line {number} not understood: {line}")
    rows = []
    for bus, items in bits.items():
        if len(items) != BITS:
            failures.append(f"{corner} {bus}: {len(items)} bits measured, {BITS} expected")
            if not items:
                continue
        worst = max(items, key=lambda item: item[2])
        spread = max(item[3] for item in items) - min(item[3] for item in items)
        over = []
        if worst[2] > delay_limit:
            over.append(f"delay {worst[2]:.3f} > {delay_limit}")
        if spread > spread_limit:
            over.append(f"spread {spread:.3f} > {spread_limit}")
        if over:
            failures.append(f"{corner} {bus}: {', '.join(over)} (worst bit {worst[1]})")
        rows.append((corner, bus, len(items), worst[2], spread, "FAIL " + ", ".join(over) if over else "pass"))
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=pathlib.Path, default=pathlib.Path("build/flow/final.odb"))
    parser.add_argument("--spef-dir", type=pathlib.Path, required=True,
                        help="extracted parasitics, one CORNER.spef for each Liberty corner")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/flow/reports/gray"))
    parser.add_argument("--delay", type=float, default=6.0)
    parser.add_argument("--spread", type=float, default=1.0)
    parser.add_argument("--measured", type=pathlib.Path, nargs="*",
                        help="judge these measurements (CORNER.tsv) without running the timer")
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)

    # Measure each corner in its own session, or take the given measurements.
    results = {}
    if options.measured:
        for path in options.measured:
            results[path.stem] = (path, "" if path.is_file() else f"{path} is missing")
    else:
        if not options.db.is_file():
            print(f"gray_report: {options.db} is missing")
            return 1
        print(f"gray_report: measuring {options.db} at {len(CORNERS)} corners")
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            for name, output, problem in pool.map(lambda corner: measure(options, corner), CORNERS):
                print(f"gray_report: {name} {'measured' if output else 'FAILED: ' + problem}", flush=True)
                results[name] = (output, problem)

    # judge each corner
    rows = []
    failures = []
    for corner in [name for name, _ in CORNERS]:
        output, problem = results.get(corner, (None, "not measured"))
        if output is None or problem:
            failures.append(f"{corner}: {problem or 'not measured'}")
            continue
        corner_rows, corner_failures = judge(corner, output.read_text(), options.delay, options.spread)
        rows += corner_rows
        failures += corner_failures

    lines = [f"Gray pointer report, {options.delay} ns from source flop to first stage, "
             f"{options.spread} ns spread across the bits", "",
             f"{'corner':6} {'bus':7} {'bits':>4} {'delay ns':>8} {'spread ns':>9}  verdict"]
    for corner, bus, count, delay, spread, verdict in rows:
        lines.append(f"{corner:6} {bus:7} {count:4d} {delay:8.3f} {spread:9.3f}  {verdict}")
    lines.append("")
    lines += [f"over: {failure}" for failure in failures]
    lines.append(f"{len(failures)} over the limits" if failures else "every bus within its limits")
    text = "\n".join(lines) + "\n"
    (options.work / "gray_report.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
