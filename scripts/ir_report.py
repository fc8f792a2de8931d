#!/usr/bin/env python3
# Lohja-DEMOD static IR drop report for the top

import argparse
import json
import pathlib
import re
import sys

RAILS = ["VDD", "VSS"]
VOLTS = 1.8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff/lohja_demod"),
                        help="the folder of the whole sign-off run")
    parser.add_argument("--supply-pins", type=pathlib.Path, default=pathlib.Path("build/flow/handoff/supply_pins.tsv"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/handoff/ir_report.txt"))
    options = parser.parse_args()
    failures = []

    # Read each rail's drop from the sign-off run's ir check.
    drops = {}
    report = options.signoff / "report.json"
    check = {}
    if not report.is_file():
        failures.append(f"{report} is missing")
    else:
        check = json.loads(report.read_text()).get("checks", {}).get("ir")
        if not check:
            failures.append(f"{report} holds no ir check")
            check = {}
    for item in check.get("items", []):
        rail = item["name"].removeprefix("drop/")
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item["text"])
        if not found:
            failures.append(f"ir item {item['name']} not understood: {item['text']}")
            continue
        drops[rail] = (float(found.group(1)), float(found.group(2)), float(found.group(3)), found.group(4),
                       item["status"])
    for rail in RAILS:
        if check and rail not in drops:
            failures.append(f"the sign-off run's ir check has no drop for {rail}")
        elif rail in drops and drops[rail][4] != "pass":
            failures.append(f"{rail}: the sign-off run's ir check reads {drops[rail][4]}")

    # Group the supply pins into strap ends.
    ends = {}
    if not options.supply_pins.is_file():
        failures.append(f"{options.supply_pins} is missing")
    else:
        for line in options.supply_pins.read_text().splitlines():
            rail, edge, layer, x, y = line.split("\t")
            ends.setdefault((rail, edge, layer), set()).add(round(float(y), 3))
    for rail in RAILS:
        if not any(key[0] == rail for key in ends):
            failures.append(f"{rail} has no supply pin in the final layout")
    for (rail, edge, layer) in ends:
        if edge not in ("west", "east"):
            failures.append(f"{rail} has a pin on the {edge} edge, where no met5 strap ends")

    # tables
    lines = ["Lohja-DEMOD static IR drop per rail",
             f"Drop from the sign-off run in {options.signoff} (check ir), supply pins from the final layout.",
             "The supply is fed at both ends of every met5 strap, where the chip grid joins.", "",
             f"{'rail':5} {'drop %':>7} {'drop mV':>8} {'limit %':>8}  worst point (um)"]
    for rail in RAILS:
        if rail in drops:
            percent, limit, millivolts, where, status = drops[rail]
            lines.append(f"{rail:5} {percent:7.3f} {millivolts:8.2f} {limit:8.1f}  {where}")
    lines += ["", "Feed points, one at each end of a met5 strap",
              f"{'rail':5} {'edge':5} {'layer':5} {'straps':>6} {'first y':>9} {'last y':>9} {'pitch':>7}"]
    for (rail, edge, layer), heights in sorted(ends.items()):
        heights = sorted(heights)
        steps = {round(upper - lower, 3) for lower, upper in zip(heights, heights[1:])}
        pitch = f"{steps.pop():7.2f}" if len(steps) == 1 else "uneven"
        lines.append(f"{rail:5} {edge:5} {layer:5} {len(heights):6d} {heights[0]:9.2f} {heights[-1]:9.2f} {pitch:>7}")
    lines.append("")
    lines.append("Strap ends, y in um (x is the die edge)")
    for (rail, edge, layer), heights in sorted(ends.items()):
        lines.append(f"{rail} {edge} {layer}: " + " ".join(f"{height:.2f}" for height in sorted(heights)))
    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"{len(failures)} failed" if failures else "every rail within its limit")
    text = "\n".join(lines) + "\n"
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
