#!/usr/bin/env python3
# Lohja-DEMOD Gray pointer report

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

CORNERS = [("ss", "ss_100C_1v60"), ("ff", "ff_n40C_1v95")]
BUSES = [f"{kind}{lane}" for lane in range(3) for kind in ("write", "read")]
BITS = 4

# Each write pointer leaves the lane capture for the front end, and each read pointer goes back.
# Yosys adds a cell suffix ($_DFF_PN0_ and the like) to every flop name.
ENDS = {
    "write": (r"g_lane\[{lane}\]\.u_capture/write_pointer\[(\d+)\]",
              r"g_lane\[{lane}\]\.u_frontend/u_write_pointer_sync/stage1\[(\d+)\]"),
    "read": (r"g_lane\[{lane}\]\.u_frontend/read_pointer\[(\d+)\]",
             r"g_lane\[{lane}\]\.u_capture/u_read_pointer_sync/stage1\[(\d+)\]"),
}


def instance(pin):
    return pin.rsplit("/", 1)[0]


def bit_of(pattern, bus, pin):
    """The bit index of a flop of the bus, or None where the pin is not one of its flops."""
    found = re.match(pattern.format(lane=bus[-1]) + r"(\$\S*)?/[A-Z_]+$", pin)
    return int(found.group(1)) if found else None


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
    """Check one corner's measurement and return table rows, bus details and failures."""
    bits = {bus: [] for bus in BUSES}
    failures = []
    measured_at = None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "corner" and len(fields) == 2 and measured_at is None:
            measured_at = fields[1]
            continue
        if fields[0] == "bit" and len(fields) == 6 and fields[1] in bits:
            try:
                bits[fields[1]].append((fields[2], fields[3], float(fields[4]), float(fields[5])))
                continue
            except ValueError:
                pass
        failures.append(f"{corner}: line {number} not understood: {line}")
    # The header names the Liberty corner that the session loaded.
    expected = dict(CORNERS).get(corner)
    if measured_at != expected:
        failures.append(f"{corner}: measured at {measured_at or 'no named corner'}, not {expected}")

    rows = []
    details = {}
    for bus, items in bits.items():
        over = []
        if len(items) != BITS:
            failures.append(f"{corner} {bus}: {len(items)} bits measured, {BITS} expected")
            if not items:
                continue

        # Check that each first stage is fed straight from the pointer flop of its own bit.
        source_pattern, stage_pattern = ENDS[bus.rstrip("012")]
        stages = []
        for source, stage, _, _ in items:
            source_bit = bit_of(source_pattern, bus, source)
            stage_bit = bit_of(stage_pattern, bus, stage)
            stages.append(stage_bit)
            if stage_bit is None:
                over.append(f"{stage} is no first stage of {bus}")
            elif source_bit != stage_bit:
                over.append(f"stage1[{stage_bit}] fed from {source}, not from its own pointer bit")
        if sorted(bit for bit in stages if bit is not None) != list(range(BITS)) and len(items) == BITS:
            over.append(f"first stages {sorted(stages, key=str)} are not bits 0 to {BITS - 1}")

        worst = max(items, key=lambda item: item[2])
        spread = max(item[3] for item in items) - min(item[3] for item in items)
        if worst[2] > delay_limit:
            over.append(f"delay {worst[2]:.3f} > {delay_limit}")
        if spread > spread_limit:
            over.append(f"spread {spread:.3f} > {spread_limit}")
        if over:
            failures.append(f"{corner} {bus}: {', '.join(over)} (worst bit {worst[1]})")
        verdict = "FAIL " + ", ".join(over) if over else "pass"
        rows.append((corner, bus, len(items), worst[2], spread, verdict))
        details[(corner, bus)] = (sorted(items, key=lambda item: item[1]), verdict)
    return rows, details, failures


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
    details = {}
    failures = []
    for corner in [name for name, _ in CORNERS]:
        output, problem = results.get(corner, (None, "not measured"))
        if output is None or problem:
            failures.append(f"{corner}: {problem or 'not measured'}")
            continue
        corner_rows, corner_details, corner_failures = judge(corner, output.read_text(), options.delay,
                                                             options.spread)
        rows += corner_rows
        details.update(corner_details)
        failures += corner_failures

    lines = [f"Gray pointer report, {options.delay} ns from source flop to first stage, "
             f"{options.spread} ns spread across the bits", "",
             f"{'corner':6} {'bus':7} {'bits':>4} {'delay ns':>8} {'spread ns':>9}  verdict"]
    for corner, bus, count, delay, spread, verdict in rows:
        lines.append(f"{corner:6} {bus:7} {count:4d} {delay:8.3f} {spread:9.3f}  {verdict}")
    lines.append("")

    # List each bus with its flops, bit by bit.
    for bus in BUSES:
        for corner in [name for name, _ in CORNERS]:
            if (corner, bus) not in details:
                continue
            items, verdict = details[(corner, bus)]
            lines.append(f"{bus} at {corner}: {verdict}")
            lines.append(f"  {'source flop':52} {'first synchronizer stage':60} {'delay ns':>8} {'arrival ns':>10}")
            for source, stage, delay, arrival in items:
                lines.append(f"  {instance(source):52} {instance(stage):60} {delay:8.3f} {arrival:10.3f}")
            lines.append("")
    lines += [f"over: {failure}" for failure in failures]
    lines.append(f"{len(failures)} over the limits" if failures else "every bus within its limits")
    text = "\n".join(lines) + "\n"
    (options.work / "gray_report.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
