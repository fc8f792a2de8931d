#!/usr/bin/env python3
# Lohja-DEMOD clock tree report

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

# corner, Liberty name and scale on the platform's wire estimates
CORNERS = [
    ("ss", "ss_100C_1v60", 1.11),
    ("tt", "tt_025C_1v80", 1.00),
    ("ff", "ff_n40C_1v95", 0.89),
]
MODES = ["func", "shift"]


def measure(options, corner, mode):
    name, liberty, scale = corner
    output = options.work / f"{name}_{mode}.tsv"
    log = options.work / f"{name}_{mode}.log"
    environment = dict(os.environ, CLOCK_DB=str(options.db), CLOCK_CORNER=liberty, CLOCK_MODE=mode,
                       CLOCK_RC_SCALE=str(scale), CLOCK_OUT=str(output))
    if options.spef_dir:
        environment["CLOCK_SPEF"] = str(options.spef_dir / f"{liberty}.spef")
    with log.open("w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-exit", "scripts/clock_report.tcl"],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not output.is_file():
        return name, mode, None, f"openroad stopped with status {status}, see {log}"
    return name, mode, output, ""


def read_measurement(path):
    sinks = {}
    slews = []
    slew_limit = None
    design_limit = None
    with path.open() as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock_slew_limit" and len(fields) > 1 and fields[1]:
                slew_limit = float(fields[1])
            elif fields[0] == "design_slew_limit" and len(fields) > 1 and fields[1]:
                design_limit = float(fields[1])
            elif fields[0] == "sink":
                clock, domain, kind, pin, early, late, gate = fields[1:]
                sinks.setdefault((clock, domain), []).append((kind, pin, float(early), float(late)))
            elif fields[0] == "slew":
                clock, pin, slew = fields[1:]
                slews.append((clock, pin, float(slew)))
    return sinks, slews, slew_limit, design_limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=pathlib.Path, default=pathlib.Path("build/scan_cts/4_cts.odb"))
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/scan_cts/clock_report"))
    parser.add_argument("--spef-dir", type=pathlib.Path,
                        help="extracted parasitics, one CORNER.spef for each Liberty corner")
    parser.add_argument("--core-insertion", type=float, default=3.5)
    parser.add_argument("--core-skew", type=float, default=0.6)
    parser.add_argument("--rx-insertion", type=float, default=3.0)
    parser.add_argument("--rx-skew", type=float, default=0.5)
    parser.add_argument("--clock-slew", type=float,
                        help="clock-path slew limit in ns, in place of the SDC's")
    parser.add_argument("--sink-slew-tt", type=float, default=0.150,
                        help="slew limit in ns at register clock pins at tt, as sign-off's clocks check")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    if not options.db.is_file():
        print(f"clock_report: {options.db} is missing")
        return 1
    options.work.mkdir(parents=True, exist_ok=True)
    limits = {"core_clk": (options.core_insertion, options.core_skew)}
    for lane in range(3):
        limits[f"rx_clk{lane}"] = (options.rx_insertion, options.rx_skew)

    # one session for each corner and mode, so that no corner's latency leaks into another
    print(f"clock_report: measuring {options.db} at {len(CORNERS)} corners in {len(MODES)} modes")
    jobs = [(corner, mode) for corner in CORNERS for mode in MODES]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for name, mode, output, problem in pool.map(lambda job: measure(options, *job), jobs):
            print(f"clock_report: {name} {mode} {'measured' if output else 'FAILED: ' + problem}", flush=True)
            results[(name, mode)] = output

    failures = []
    rows = []
    slew_rows = []
    for corner in CORNERS:
        for mode in MODES:
            output = results[(corner[0], mode)]
            if output is None:
                failures.append(f"{corner[0]} {mode}: not measured")
                continue
            sinks, slews, sdc_limit, design_limit = read_measurement(output)
            if not sinks:
                failures.append(f"{corner[0]} {mode}: no clock sink found")
            for (clock, domain), items in sorted(sinks.items()):
                earliest = min(items, key=lambda item: item[2])
                latest = max(items, key=lambda item: item[3])
                first = min(items, key=lambda item: item[3])
                skew = latest[3] - first[3]
                macros = [item for item in items if item[0] == "macro"]
                insertion_limit, skew_limit = limits.get(domain, (None, None))
                verdict = "no limit"
                if insertion_limit is not None:
                    over = []
                    if mode == "func" and latest[3] > insertion_limit:
                        over.append(f"insertion {latest[3]:.3f} > {insertion_limit}")
                    if skew > skew_limit:
                        over.append(f"skew {skew:.3f} > {skew_limit}")
                    verdict = "FAIL " + ", ".join(over) if over else "pass"
                    if over:
                        failures.append(f"{corner[0]} {mode} {clock} {domain}: {', '.join(over)} "
                                        f"(latest {latest[1]}, earliest {first[1]})")
                rows.append((corner[0], mode, clock, domain, len(items), len(macros), earliest[2],
                             latest[3], skew, verdict))
            sink_pins = {item[1] for group in sinks.values() for item in group}
            limit = options.clock_slew if options.clock_slew is not None else sdc_limit
            if corner[0] == "tt":
                for clock in sorted({item[0] for item in slews}):
                    at_sinks = [item for item in slews if item[0] == clock and item[1] in sink_pins]
                    if not at_sinks:
                        continue
                    worst = max(at_sinks, key=lambda item: item[2])
                    over = [item for item in at_sinks if item[2] > options.sink_slew_tt]
                    verdict = "pass" if not over else f"FAIL {len(over)} pins > {options.sink_slew_tt}"
                    if over:
                        failures.append(f"tt {mode} {clock}: {len(over)} register clock pins over "
                                        f"{options.sink_slew_tt} ns, worst {worst[2]:.3f} ns at {worst[1]}")
                    slew_rows.append((corner[0], mode, clock + " sinks", len(at_sinks), worst[2], worst[1], verdict))
            for clock in sorted({item[0] for item in slews}):
                worst = max((item for item in slews if item[0] == clock), key=lambda item: item[2])
                verdict = "no clock-path limit in the SDC"
                if design_limit is not None:
                    over_design = sum(1 for item in slews if item[0] == clock and item[2] > design_limit)
                    verdict += f", {over_design} pins over the design's {design_limit}"
                if limit is not None:
                    verdict = "pass" if worst[2] <= limit else f"FAIL {worst[2]:.3f} > {limit}"
                    if worst[2] > limit:
                        failures.append(f"{corner[0]} {mode} {clock}: clock slew {worst[2]:.3f} ns "
                                        f"at {worst[1]} over {limit} ns")
                count = sum(1 for item in slews if item[0] == clock)
                slew_rows.append((corner[0], mode, clock, count, worst[2], worst[1], verdict))

    # tables
    lines = [f"clock tree report for {options.db}, placement estimates scaled per corner"
             if not options.spef_dir else f"clock tree report for {options.db}, parasitics from {options.spef_dir}",
             "",
             f"{'corner':6} {'mode':5} {'clock':9} {'domain':9} {'sinks':>6} {'macro':>5} "
             f"{'min ns':>7} {'max ns':>7} {'skew ns':>7}  verdict"]
    for corner, mode, clock, domain, count, macros, low, high, skew, verdict in rows:
        lines.append(f"{corner:6} {mode:5} {clock:9} {domain:9} {count:6d} {macros:5d} "
                     f"{low:7.3f} {high:7.3f} {skew:7.3f}  {verdict}")
    lines += ["", f"{'corner':6} {'mode':5} {'clock':9} {'pins':>6} {'slew ns':>7}  worst pin, verdict"]
    for corner, mode, clock, count, slew, pin, verdict in slew_rows:
        lines.append(f"{corner:6} {mode:5} {clock:9} {count:6d} {slew:7.3f}  {pin}, {verdict}")
    lines.append("")
    for failure in failures:
        lines.append(f"over: {failure}")
    lines.append(f"{len(failures)} over the limits" if failures else "every clock within its limits")
    text = "\n".join(lines) + "\n"
    (options.work / "clock_report.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
