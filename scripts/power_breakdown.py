#!/usr/bin/env python3
# Lohja-DEMOD power breakdown

import argparse
import csv
import pathlib
import re
import sys
import tomllib

UNITS = ["g_lane[0].u_capture", "g_lane[1].u_capture", "g_lane[2].u_capture",
         "g_lane[0].u_frontend", "g_lane[1].u_frontend", "g_lane[2].u_frontend",
         "u_deskew", "u_fft", "u_equalizer", "u_deinterleaver", "u_viterbi", "u_byte_output",
         "u_core_registers", "u_ring_node"]
GROUPS = [("macro", "SRAM macros, views"), ("fixed", "SRAM macros, fixed figure"), ("clock", "clock network"),
          ("register", "registers"), ("combinational", "combinational")]
PARTS = ["internal", "switching", "leakage"]
COVERAGE = 95.0
TOLERANCE = 0.01
INSTANCE_LIMIT = 0.1
TOP_BANKS = 30


class Failure(Exception):
    pass


def rows(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    with path.open() as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def table(title, header, body, note=""):
    widths = [max(len(str(row[column])) for row in [header, *body]) for column in range(len(header))]
    lines = [title, ""]
    for number, row in enumerate([header, *body]):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def unit_of(name, group):
    if group == "clock":
        return "clock tree"
    head = name.split("/")[0]
    return head if head in UNITS and "/" in name else "other"


# energy of each macro port's clock edge, as the views state it
def macro_view(path):
    text = path.read_text()
    leakage = float(re.search(r"(?<!\w)cell_leakage_power\s*:\s*([\d.eE+-]+)", text)[1]) * 1e-3
    ports = {}
    for port in ("clk0", "clk1"):
        block = text[text.index(f"pin({port})"):]
        block = block[:block.index("timing(")] if "timing(" in block else block
        rises = [float(value) for value in re.findall(r'rise_power\(scalar\)\{\s*values\("([\d.eE+-]+)"\)', block)]
        falls = [float(value) for value in re.findall(r'fall_power\(scalar\)\{\s*values\("([\d.eE+-]+)"\)', block)]
        whens = re.findall(r'when\s*:\s*"([^"]+)"', block)
        if not rises or not falls:
            raise Failure(f"{path}: no clock-edge energy on {port}")
        ports[port] = (rises, falls, whens)
    return leakage, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=pathlib.Path, required=True, help="folder of the power run")
    parser.add_argument("--views", type=pathlib.Path, default=pathlib.Path("build/flow/views"))
    parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path("signoff/lohja_demod.limits.toml"))
    parser.add_argument("--out", type=pathlib.Path, help="file for the tables")
    options = parser.parse_args()
    try:
        text = breakdown(options)
    except Failure as failure:
        print(f"power_breakdown: FAILED: {failure}")
        return 1
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text)
    print(text, end="")
    print("power_breakdown: the breakdown adds up to the total")
    return 0


def breakdown(options):
    work = options.work
    output = []

    # read the activity's coverage
    coverage = rows(work / "coverage.tsv")
    if not coverage or int(coverage[0]["pins"]) == 0:
        raise Failure(f"{work / 'coverage.tsv'} counts no pins")
    pins, annotated = int(coverage[0]["pins"]), int(coverage[0]["annotated"])
    share = 100.0 * annotated / pins
    if annotated == 0:
        raise Failure("no pin took its activity from the workload")
    window = rows(work / "window.tsv")[0]
    length_ns = float(window["closed_ns"]) - float(window["opened_ns"])
    cycles = int(window["core_cycles"])
    if length_ns <= 0 or cycles <= 0:
        raise Failure(f"{work / 'window.tsv'} holds an empty window")

    # read each instance's power
    instances = rows(work / "instances.tsv")
    if not instances:
        raise Failure(f"{work / 'instances.tsv'} lists no instance")
    for row in instances:
        for part in PARTS:
            row[part] = float(row[f"{part}_w"])
        row["total"] = sum(row[part] for part in PARTS)
        if not abs(row["total"]) < INSTANCE_LIMIT:
            raise Failure(f"{row['instance']} ({row['master']}) draws {row['total']:.3g} W, which no instance of "
                          "this block can")
    fixed_of = tomllib.loads(options.limits.read_text())["power"]["macro_mw"]
    macros = [row for row in instances if row["group"] == "macro"]
    for row in macros:
        if row["master"] not in fixed_of:
            raise Failure(f"{row['master']} has no fixed figure in {options.limits}")
    fixed = sum(fixed_of[row["master"]] * 1e-3 for row in macros)

    # compare with the timer's own total
    report = (work / "power.rpt").read_text() if (work / "power.rpt").is_file() else ""
    found = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
    if not found:
        raise Failure(f"{work / 'power.rpt'} has no total")
    timer_total = float(found[4]) + fixed
    total = sum(row["total"] for row in instances) + fixed
    if abs(total - timer_total) > TOLERANCE * timer_total:
        raise Failure(f"the instances add up to {total * 1e3:.3f} mW, the timer's total is {timer_total * 1e3:.3f} mW")

    output.append(f"Power on the workload at tt: {total * 1e3:.2f} mW over {length_ns / 1e3:.1f} us "
                  f"({cycles} core cycles, from {float(window['opened_ns']) / 1e3:.1f} us), "
                  f"{annotated} of {pins} pins annotated ({share:.2f}%).\n")
    if share < COVERAGE:
        raise Failure(f"{annotated} of {pins} pins annotated ({share:.2f}%), under {COVERAGE:g}%")

    # (a) by group
    sums = {group: {part: 0.0 for part in PARTS} for group, _ in GROUPS}
    for row in instances:
        for part in PARTS:
            sums[row["group"]][part] += row[part]
    body = []
    for group, label in GROUPS:
        subtotal = fixed if group == "fixed" else sum(sums[group].values())
        parts = ["", "", ""] if group == "fixed" else [milliwatts(sums[group][part]) for part in PARTS]
        body.append([label, *parts, milliwatts(subtotal), f"{100 * subtotal / total:.1f}"])
    body.append(["total", *(milliwatts(sum(sums[group][part] for group, _ in GROUPS)) for part in PARTS),
                 milliwatts(total), "100.0"])
    port_nets = rows(work / "port_nets.tsv")
    outside = sorted(((float(row["switching_w"]), row["port"]) for row in port_nets), reverse=True)
    output.append(table("Power by group, mW", ["group", *PARTS, "total", "%"], body,
                        f"The fixed figure is {len(macros)} macros at the limits' [power] macro_mw, which is in the total "
                        "alone, as in the sign-off check's figures. Nets driven "
                        f"straight from input ports switch {sum(watts for watts, _ in outside) * 1e3:.3f} mW more, "
                        "which no instance and so no total carries (most: "
                        + ", ".join(f"{port} {watts * 1e3:.3f}" for watts, port in outside[:3]) + ")."))

    # (b) by unit
    by_unit = {}
    for row in instances:
        unit = by_unit.setdefault(unit_of(row["instance"], row["group"]), {part: 0.0 for part in [*PARTS, "fixed"]})
        for part in PARTS:
            unit[part] += row[part]
        if row["group"] == "macro":
            unit["fixed"] += fixed_of[row["master"]] * 1e-3
    body = []
    for unit in [*UNITS, "clock tree", "other"]:
        if unit in by_unit:
            parts = by_unit[unit]
            subtotal = sum(parts.values())
            body.append([unit, *(milliwatts(parts[part]) for part in [*PARTS, "fixed"]), milliwatts(subtotal),
                         f"{100 * subtotal / total:.1f}"])
    unit_total = sum(sum(parts.values()) for parts in by_unit.values())
    if abs(unit_total - total) > TOLERANCE * total:
        raise Failure(f"the units add up to {unit_total * 1e3:.3f} mW of {total * 1e3:.3f}")
    body.append(["total", "", "", "", "", milliwatts(unit_total), "100.0"])
    output.append(table("Power by unit, mW", ["unit", *PARTS, "fixed", "total", "%"], body,
                        "Every cell of the clock network counts under the clock tree, whatever its unit."))

    # (c) by macro and port
    activity = {row["pin"]: row for row in rows(work / "pins.tsv")}
    counts = {(row["instance"], int(row["port"])): row for row in rows(work / "ports.tsv")}
    views = {}
    body = []
    reconciled = []
    for row in sorted(macros, key=lambda row: row["instance"]):
        master = row["master"]
        if master not in views:
            views[master] = macro_view(options.views / f"{master}_TT_1p8V_25C.lib")
        leakage, view_ports = views[master]
        words = int(re.search(r"x(\d+)_", master)[1])
        edges_power = 0.0
        for port, label in ((0, "clk0 write"), (1, "clk1 read")):
            clock = activity.get(f"{row['instance']}/clk{port}")
            select = activity.get(f"{row['instance']}/csb{port}")
            count = counts.get((row["instance"], port))
            if not clock or not select or not count:
                raise Failure(f"{row['instance']}: no activity for port {port}")
            rises, falls, _ = view_ports[f"clk{port}"]
            energy = (sum(rises) / len(rises) + sum(falls) / len(falls)) / 2 * 1e-12
            density = float(clock["density"])
            port_power = energy * density
            edges_power += port_power
            duty_time = 1.0 - float(select["duty"])
            edges = int(count["edges"])
            duty_edges = int(count["selected"]) / edges if edges else 0.0
            body.append([row["instance"], words, label, f"{density / 2 / 1e6:.2f}", f"{energy * 1e12:.2f}",
                         milliwatts(port_power), f"{100 * duty_time:.1f}", f"{100 * duty_edges:.1f}",
                         milliwatts(port_power * duty_edges), milliwatts(port_power * (1 - duty_edges))])
        views_total = row["total"]
        expected = edges_power + leakage + row["switching"]
        reconciled.append([row["instance"], milliwatts(views_total), milliwatts(edges_power), milliwatts(leakage),
                           milliwatts(row["switching"]), milliwatts(views_total - expected),
                           f"{fixed_of[master]:.3f}", milliwatts(views_total + fixed_of[master] * 1e-3)])
    output.append(table("SRAM ports, mW", ["instance", "words", "port", "MHz", "pJ/edge", "power", "select % time",
                                           "select % edges", "at duty", "saving"], body,
                        "The power of a port is its clock pin's rate times the views' energy per edge. The select "
                        "duty is the share of time that csb is low, and the share of the port's clock edges with csb "
                        "low. 'At duty' is the power that the port would draw if its clock ran only on those edges."))
    views_sum = sum(row["total"] for row in macros)
    reconciled.append(["total", milliwatts(views_sum), "", "", "", "", f"{fixed * 1e3:.3f}",
                       milliwatts(views_sum + fixed)])
    notes = []
    for master, (leakage, view_ports) in sorted(views.items()):
        for port, (rises, falls, whens) in sorted(view_ports.items()):
            notes.append(f"{master} {port}: {len(whens)} 'when' conditions ({', '.join(whens)}), rise "
                         f"{', '.join(f'{value:.4f}' for value in sorted(set(rises)))} pJ, fall "
                         f"{', '.join(f'{value:.4f}' for value in sorted(set(falls)))} pJ, leakage "
                         f"{leakage * 1e3:.4f} mW.")
    output.append(table("SRAM reconciliation, mW", ["instance", "views", "clock edges", "leakage", "switching",
                                                    "rest", "fixed", "with fixed"], reconciled,
                        "The views' figure is the timer's power of the instance. It is split into the clock edges "
                        "at the views' energy, the views' leakage and the switching of the outputs' nets, and 'rest' "
                        "is what that split leaves.\n" + "\n".join(notes)))

    # (d) wide register banks
    power_of = {row["instance"]: row["total"] for row in instances}
    body = []
    for bank in rows(work / "banks.tsv"):
        names = bank["registers"].split()
        lost = [name for name in names if name not in power_of]
        if lost:
            raise Failure(f"bank {bank['bank']}: {len(lost)} registers have no power, such as {lost[0]}")
        bits, edges = int(bank["bits"]), int(bank["edges"])
        body.append((sum(power_of[name] for name in names), bank["bank"], bits, edges / cycles,
                     int(bank["flips"]) / (bits * edges) if edges else 0.0,
                     int(bank["changes"]) / edges if edges else 0.0))
    body.sort(reverse=True)
    output.append(table(f"Register banks of 16 bits or more, top {TOP_BANKS} of {len(body)} by power",
                        ["bank", "bits", "power mW", "edges per core cycle", "toggles per bit and edge",
                         "edges with a change %"],
                        [[name, bits, milliwatts(watts), f"{rate:.3f}", f"{toggles:.4f}", f"{100 * changed:.1f}"]
                         for watts, name, bits, rate, toggles, changed in body[:TOP_BANKS]],
                        "Edges are the falling edges of the bank's clock net within the window, where each sample "
                        "is compared with the one before."))
    return "\n".join(output)


if __name__ == "__main__":
    sys.exit(main())
