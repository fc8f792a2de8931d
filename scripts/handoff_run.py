#!/usr/bin/env python3
# Lohja-DEMOD 40-symbol hand-off run report

import argparse
import pathlib
import re
import subprocess
import sys

TRAINING = 2
DATA_SYMBOLS = 40
SYMBOL_BYTES = 72
MAX_SKEW = 128
PPM = 150.0

# Lines of the bench log that the report reads, with the figures that each gives. The bench
# prints each line once, in this form.
LINES = {
    "case": (r"case handoff: (\d+) frames of (\d+) \+ (\d+) symbols, skews (\d+) (\d+) (\d+), (\d+) bytes",
             "NNN.NNN us  case handoff: F frames of T + D symbols, skews S0 S1 S2, B bytes"),
    "clock": (r"core_clk ([\d.]+) ns, remote clock ([\d.]+) ns \((-?[\d.]+) ppm\)",
              "NNN.NNN us  core_clk P ns, remote clock R ns (O ppm), ring_clk Q ns"),
    "received": (r"(\d+) bytes received in (\d+) runs", "NNN.NNN us  N bytes received in R runs"),
    "bit_errors": (r"^FIGURE bit_errors (\d+)$", "FIGURE bit_errors N"),
    "last_byte": (r"^FIGURE last_byte_cycles (\d+)$", "FIGURE last_byte_cycles N"),
}


def pending_keys(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=pathlib.Path,
                        help="read this bench log instead of running tests/bench/run.sh +test=handoff")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/handoff/handoff_run.txt"))
    parser.add_argument("--last-byte", type=float, default=2160.0,
                        help="cycles from the last sample of the frame to its last byte, two symbol periods")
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
    text = log.read_text(errors="replace")
    lines = text.splitlines()

    # Find each line once.
    found = {}
    for name, (pattern, form) in LINES.items():
        matches = [match for match in (re.search(pattern, line) for line in lines) if match]
        if len(matches) == 1:
            found[name] = [float(value) for value in matches[0].groups()]
        elif not matches:
            failures.append(f"the bench printed no line \"{form}\"")
        else:
            failures.append(f"the bench printed {len(matches)} lines \"{form}\", one expected")

    rows = []

    def row(item, figure, limit, good, open_key=None):
        if good:
            verdict = "pass"
        elif open_key and open_key in pending_keys(options.pending):
            verdict = f"open, pending row {open_key}"
        else:
            verdict = "FAIL"
            failures.append(f"{item}: {figure} against {limit}")
        rows.append((item, figure, limit, verdict))

    # frame and skews
    if "case" in found:
        frames, training, data, *skews, sent = [int(value) for value in found["case"]]
        row("frame", f"{frames} of {training} + {data} symbols", f"1 of {TRAINING} + {DATA_SYMBOLS}",
            (frames, training, data) == (1, TRAINING, DATA_SYMBOLS))
        row("lane skews, samples", " / ".join(str(skew) for skew in skews), f"at most {MAX_SKEW}, one at {MAX_SKEW}",
            max(skews) == MAX_SKEW and min(skews) >= 0)
        row("bytes sent", str(sent), str(DATA_SYMBOLS * SYMBOL_BYTES), sent == DATA_SYMBOLS * SYMBOL_BYTES)
    else:
        sent = None
    if "clock" in found:
        core, remote, ppm = found["clock"]
        row("remote clock against core_clk", f"{remote:.4f} ns, {ppm:+.0f} ppm (core_clk {core:.3f} ns)",
            f"{PPM:.0f} ppm", abs(abs(ppm) - PPM) < 0.5)
    if "received" in found:
        received = int(found["received"][0])
        row("bytes received", str(received), "every byte sent", sent is not None and received == sent)
    if "bit_errors" in found:
        errors = int(found["bit_errors"][0])
        row("bit errors", str(errors), "0", errors == 0)
    if "last_byte" in found:
        cycles = found["last_byte"][0]
        row("last byte after the last sample, core cycles", f"{cycles:.0f}", f"at most {options.last_byte:.0f}",
            cycles <= options.last_byte, open_key="last_byte_cycles")

    # Show every figure that the bench did not print.
    labels = {"case": "frame, skews and bytes sent", "clock": "remote clock against core_clk",
              "received": "bytes received", "bit_errors": "bit errors",
              "last_byte": "last byte after the last sample, core cycles"}
    rows += [(labels[name], "not printed", LINES[name][1].split("  ")[-1], "FAIL") for name in LINES if name not in found]

    # The bench's own verdict is its last line that is no simulator message.
    verdict_lines = [line for line in lines if line.startswith("BENCH ")]
    bench_verdict = verdict_lines[-1] if verdict_lines else "none"
    row("bench verdict", bench_verdict, "BENCH PASS", bench_verdict == "BENCH PASS" and "FAILED" not in text)

    # report
    out = [f"Lohja-DEMOD 40-symbol hand-off run (+test=handoff), from {log}", "",
           f"{'item':46} {'figure':44} {'limit':28} verdict"]
    out += [f"{item:46} {figure:44} {limit:28} {verdict}" for item, figure, limit, verdict in rows]
    out.append("")
    out += [f"FAIL: {failure}" for failure in failures]
    out.append(f"{len(failures)} failed" if failures else "the hand-off run meets every item")
    report = "\n".join(out) + "\n"
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
