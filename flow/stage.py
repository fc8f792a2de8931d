#!/usr/bin/env python3
"""Flow stage runner"""
import argparse
import hashlib
import os
import pathlib
import subprocess
import sys


def digest(inputs, settings, command):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    for name in sorted(set(settings)):
        total.update(f"{name}={os.environ.get(name, '')}".encode())
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        total.update(name.encode())
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("stage: give the command after --")
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--output", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    # Skip the stage when its output exists and no input file or setting has changed in content.
    stamp = pathlib.Path("build/flow/stamps") / f"{args.name}.sha256"
    log = pathlib.Path("build/flow/logs") / f"{args.name}.log"
    stamp.parent.mkdir(parents=True, exist_ok=True)
    log.parent.mkdir(parents=True, exist_ok=True)
    wanted = digest(args.inputs, args.settings, command)
    if pathlib.Path(args.output).exists() and stamp.exists() and stamp.read_text().strip() == wanted:
        print(f"stage {args.name}: inputs unchanged, {args.output} kept")
        return

    # Run the stage, with its output and log replaced only on success.
    stamp.unlink(missing_ok=True)
    print(f"stage {args.name}: running, log in {log}", flush=True)
    with log.open("w") as stream:
        # stdbuf keeps the tools' logs line by line, so that a long stage can be watched.
        process = subprocess.Popen(["stdbuf", "-oL"] + command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            stream.write(line)
            stream.flush()
            if line.startswith(("stage", "floorplan:", "pdn:", "place:", "check:", "report:", "close:", "downsize:",
                                "power:", "power_report:", "power_breakdown:", "[ERROR", "Error")):
                print(line, end="", flush=True)
        process.wait()
    if process.returncode != 0:
        sys.exit(f"stage {args.name}: failed with status {process.returncode}, see {log}")
    if not pathlib.Path(args.output).exists():
        sys.exit(f"stage {args.name}: finished without writing {args.output}")
    stamp.write_text(wanted + "\n")
    print(f"stage {args.name}: wrote {args.output}")


if __name__ == "__main__":
    main()
