#!/usr/bin/env python3
# Lohja-DEMOD 40-symbol hand-off run report

import argparse
import os
import pathlib
import re
import subprocess
import sys

TRAINING = 2
DATA_SYMBOLS = 40
SYMBOL_BYTES = 72
MAX_SKEW = 128
REMOTE_PPM = 150.0
LAST_BYTE_BOUND = 2500

# Each figure comes from one line of the bench log, given by its first two words.
FIGURES = {
    "skew_samples": (r"HANDOFF skew_samples (\d+) (\d+) (\d+)", "HANDOFF skew_samples A B C"),
    "remote_ppm": (r"HANDOFF remote_ppm (-?\d+(?:\.\d+)?)", "HANDOFF remote_ppm P"),
    "symbols": (r"HANDOFF symbols (\d+) (\d+)", "HANDOFF symbols T D"),
    "bytes_sent": (r"HANDOFF bytes_sent (\d+)", "HANDOFF bytes_sent N"),
    "bytes_received": (r"HANDOFF bytes_received (\d+)", "HANDOFF bytes_received N"),
    "bit_errors": (r"HANDOFF bit_errors (\d+)", "HANDOFF bit_errors N"),
    "last_byte_cycles": (r"FIGURE last_byte_cycles (\d+)", "FIGURE last_byte_cycles N"),
}


def read_figures(lines, failures):
    printed = {name: [] for name in FIGURES}
    for line in lines:
        words = line.split()
        if len(words) < 2 or words[0] not in ("HANDOFF", "FIGURE"):
            continue
        if words[1] in printed and FIGURES[words[1]][0].startswith(words[0]):
            printed[words[1]].append(line.strip())
        elif words[0] == "HANDOFF":
            failures.append(f"the bench printed \"{line.strip()}\", which this report does not read")

    found = {}
    for name, (pattern, form) in FIGURES.items():
        if not printed[name]:
            failures.append(f"the bench printed no line \"{form}\"")
        elif len(printed[name]) > 1:
            failures.append(f"the bench printed {len(printed[name])} lines \"{form}\", one expected")
        elif not (match := re.fullmatch(pattern, printed[name][0])):
            failures.append(f"the bench line \"{printed[name][0]}\" is not of the form \"{form}\"")
        else:
            found[name] = [float(value) for value in match.groups()]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=pathlib.Path,
                        help="read this bench log instead of running tests/bench/run.sh +test=handoff")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/handoff/handoff_run.txt"))
    parser.add_argument("--last-byte", type=float, default=2160.0,
                        help="target in core cycles from the last sample of the frame to its last byte")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    options = parser.parse_args()

    # Run the bench, or take the given log. Remove the last run's log first, so that a bench
    # that fails to build leaves no log behind to be read.
    log = options.log
    failures = []
    if log is None:
        log = pathlib.Path("build/tb/run_test_handoff.log")
        log.unlink(missing_ok=True)
        print("handoff_run: running tests/bench/run.sh +test=handoff", flush=True)
        bench = subprocess.run(["bash", "tests/bench/run.sh", "+test=handoff"], capture_output=True, text=True)
        print(bench.stdout, end="")
        if bench.returncode != 0:
            failures.append(f"tests/bench/run.sh stopped with status {bench.returncode}")
    if not log.is_file():
        print(f"handoff_run: FAIL, {log} is missing")
        return 1
    if not options.pending.is_file():
        print(f"handoff_run: FAIL, {options.pending} is missing")
        return 1
    print(f"handoff_run: reading {log}", flush=True)
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    found = read_figures(lines, failures)
    pending = {line.split()[0] for line in options.pending.read_text().splitlines()
               if line.strip() and not line.startswith("#")}

    rows = []
    opens = []

    def row(item, name, figure, limit, good, open_key=None):
        if name not in found:
            rows.append((item, "not read", limit, "FAIL"))
            return
        if good:
            verdict = "pass"
        elif open_key in pending:
            verdict = f"open, pending row {open_key}"
            opens.append(open_key)
        else:
            verdict = "FAIL"
            failures.append(f"{item}: {figure} against {limit}")
        rows.append((item, figure, limit, verdict))

    # lanes and remote clock
    skews = [int(value) for value in found.get("skew_samples", [])]
    row("lane skews, samples", "skew_samples", " / ".join(str(skew) for skew in skews),
        f"0 to {MAX_SKEW}, one at {MAX_SKEW}", bool(skews) and min(skews) >= 0 and max(skews) == MAX_SKEW)
    ppm = found.get("remote_ppm", [0.0])[0]
    row("remote clock against core_clk, ppm", "remote_ppm", f"{ppm:+.1f}", f"{REMOTE_PPM:+.1f}",
        abs(ppm - REMOTE_PPM) < 0.05)

    # frame and bytes
    symbols = [int(value) for value in found.get("symbols", [])]
    row("training and data symbols", "symbols", " + ".join(str(count) for count in symbols),
        f"{TRAINING} + {DATA_SYMBOLS}", symbols == [TRAINING, DATA_SYMBOLS])
    sent = int(found.get("bytes_sent", [0])[0])
    row("bytes sent", "bytes_sent", str(sent), str(DATA_SYMBOLS * SYMBOL_BYTES), sent == DATA_SYMBOLS * SYMBOL_BYTES)
    received = int(found.get("bytes_received", [0])[0])
    row("bytes received", "bytes_received", str(received), "every byte sent",
        "bytes_sent" in found and received == sent)
    errors = int(found.get("bit_errors", [0])[0])
    row("bit errors", "bit_errors", str(errors), "0", errors == 0)

    # last byte, against the target and the bound
    cycles = int(found.get("last_byte_cycles", [0])[0])
    row("last byte after the last sample, target", "last_byte_cycles", str(cycles),
        f"at most {options.last_byte:.0f} cycles", cycles <= options.last_byte, open_key="last_byte_cycles")
    row("last byte after the last sample, specification's bound", "last_byte_cycles", str(cycles),
        f"at most {LAST_BYTE_BOUND} cycles", cycles <= LAST_BYTE_BOUND)

    # The bench's verdict is its last BENCH line, and no check of the run may have failed.
    verdict_lines = [line for line in lines if line.startswith("BENCH ")]
    bench_verdict = verdict_lines[-1] if verdict_lines else "none"
    found["verdict"] = [bench_verdict]
    row("bench verdict", "verdict", bench_verdict, "BENCH PASS", bench_verdict == "BENCH PASS" and "FAILED" not in text)

    # report
    source = "" if options.log else f", RTL {os.environ.get('RTL', 'rtl')} and bench {os.environ.get('TB', 'tb')}"
    out = [f"Lohja-DEMOD 40-symbol hand-off run (+test=handoff), from {log}{source}", "",
           f"{'item':54} {'figure':20} {'limit':28} verdict"]
    out += [f"{item:54} {figure:20} {limit:28} {verdict}" for item, figure, limit, verdict in rows]
    out.append("")
    out += [f"FAIL: {failure}" for failure in failures]
    if failures:
        out.append(f"{len(failures)} failed")
    elif opens:
        out.append(f"the hand-off run meets every item but {', '.join(opens)}, open on the pending list")
    else:
        out.append("the hand-off run meets every item")
    report = "\n".join(out) + "\n"
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
