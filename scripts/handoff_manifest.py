#!/usr/bin/env python3
# Lohja-DEMOD hand-off manifest

import argparse
import hashlib
import pathlib
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
TIMED_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]


def expected_files():
    files = ["lohja_demod.gds", "lohja_demod.lef", "lohja_demod.v", "lohja_demod.def", "lohja_demod_pins.txt",
             "lohja_demod_chains.txt"]
    files += [f"lohja_demod_{corner}.{kind}" for corner in CORNERS for kind in ("spef", "lib")]
    files += [f"lohja_demod_{mode}.sdc" for mode in MODES]
    files += [f"timing_{mode}_{corner}.rpt" for mode in MODES for corner in TIMED_CORNERS]
    files += ["clock_report.txt", "gray_report.txt", "ir_report.txt", "handoff_run.txt"]
    return files


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def last_line(path):
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=pathlib.Path, default=pathlib.Path("build/handoff"))
    options = parser.parse_args()
    folder = options.handoff
    failures = []
    print(f"handoff_manifest: checking {folder}")

    # Every file is there and holds something.
    present = []
    for name in expected_files():
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} is missing or empty")
        else:
            present.append(path)

    # The SDC stands alone.
    for mode in MODES:
        path = folder / f"lohja_demod_{mode}.sdc"
        if path.is_file():
            text = path.read_text()
            if re.search(r"^\s*source\b", text, re.MULTILINE):
                failures.append(f"{path.name} sources another file")
            if "create_clock" not in text:
                failures.append(f"{path.name} creates no clock")

    # Each timing model is the block at its own corner.
    for corner in CORNERS:
        path = folder / f"lohja_demod_{corner}.lib"
        if path.is_file():
            text = path.read_text()
            if f"library (lohja_demod_{corner})" not in text or not re.search(r'cell \("?lohja_demod"?\)', text):
                failures.append(f"{path.name} is not the library lohja_demod_{corner} with the cell lohja_demod")

    # Every port lies on an edge.
    pins = folder / "lohja_demod_pins.txt"
    if pins.is_file():
        rows = [line.split() for line in pins.read_text().splitlines() if line and not line.startswith("#")]
        ports = [row for row in rows[1:] if len(row) == 7]
        if len(ports) != len(rows) - 1 or not ports:
            failures.append(f"{pins.name} holds lines that are no port")
        failures += [f"{row[2]} lies inside the die, on no edge" for row in ports if row[0] == "inside"]

    # Read the timing summaries.
    figures = []
    for mode in MODES:
        for corner in TIMED_CORNERS:
            path = folder / f"timing_{mode}_{corner}.rpt"
            if not path.is_file():
                continue
            summary = dict(re.findall(r"^summary (setup|hold)\s+(\S+\s+\S+\s+\d+)$", path.read_text(), re.MULTILINE))
            if set(summary) != {"setup", "hold"}:
                failures.append(f"{path.name} has no setup and hold summary")
                continue
            for check in ("setup", "hold"):
                wns, tns, count = summary[check].split()
                figures.append(f"{mode} {corner} {check}: WNS {float(wns):+.3f} ns, TNS {float(tns):.3f} ns, "
                               f"{count} violating endpoints")
                if int(count):
                    failures.append(f"{path.name}: {count} {check} endpoints violated")

    # The clock report measured every corner and mode. Its limits are the sign-off target's
    # check, and what is over them stands on the pending list.
    clock = folder / "clock_report.txt"
    if clock.is_file():
        text = clock.read_text()
        for corner in ("ss", "tt", "ff"):
            for mode in MODES:
                if not re.search(rf"^{corner}\s+{mode}\s+\S+\s+\S+\s+\d+", text, re.MULTILINE):
                    failures.append(f"clock_report.txt has no row for {corner} {mode}")
        if "not measured" in text or "no clock sink found" in text:
            failures.append("clock_report.txt: a corner or mode was not measured")
        figures += [f"clock: {line.removeprefix('over: ')}" for line in text.splitlines() if line.startswith("over:")]
        figures.append(f"clock: {last_line(clock)}")
    for name in ("gray_report.txt", "ir_report.txt", "handoff_run.txt"):
        if (folder / name).is_file():
            figures.append(f"{name.removesuffix('.txt')}: {last_line(folder / name)}")

    # manifest
    lines = ["Lohja-DEMOD hand-off", "", f"{'file':32} {'bytes':>12}  sha256"]
    for path in present:
        lines.append(f"{path.name:32} {path.stat().st_size:12d}  {digest(path)}")
    lines += ["", "Figures"] + [f"  {figure}" for figure in figures] + [""]
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"{len(failures)} failed" if failures else "every view and report is present")
    text = "\n".join(lines) + "\n"
    (folder / "manifest.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
