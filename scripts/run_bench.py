#!/usr/bin/env python3
"""Run a bench of the project's own on the RTL of design.json and look for its pass line."""

import argparse
import json
import os
import shlex
import subprocess
import sys


class Failure(Exception):
    pass


def rtl_files(design, replace):
    files = json.load(open(design))["files"]
    for old, new in replace.items():
        if old not in files:
            raise Failure(f"{old} is not an RTL file of {design}")
    return [replace.get(path, path) for path in files]


def run(sim, top, files, work, plusargs=(), timeout=600, log_name="sim.log"):
    """Write the file list, run the simulator and return the path of its log."""
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as out:
        for path in files:
            if not os.path.isfile(path):
                raise Failure(f"missing source {path}")
            out.write(os.path.abspath(path) + "\n")
    command = shlex.split(sim) + [top, "-f", listing] + list(plusargs)
    log = os.path.join(work, log_name)
    print("run:", " ".join(command))
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s, see {log}")
    except OSError as error:
        raise Failure(f"the simulator did not start: {error}")
    if result.returncode != 0:
        raise Failure(f"the simulator exited with {result.returncode}, see {log}")
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, ending in its option that names the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--file", action="append", default=[], help="models and bench, after the RTL")
    parser.add_argument("--replace", action="append", default=[], help="OLD=NEW: compile NEW in place of an RTL file")
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    name = args.top
    log = os.path.join(args.work, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    try:
        replace = dict(item.split("=", 1) for item in args.replace)
        run(args.sim, args.top, rtl_files(args.design, replace) + args.file, args.work, timeout=args.timeout)
        if not any(line.strip() == args.pass_line for line in open(log)):
            raise Failure(f"no line {args.pass_line!r} in {log}")
    except (OSError, ValueError, Failure) as error:
        show(log)
        print(f"FAIL {name}: {error}")
        return 1
    show(log)
    print(f"PASS {name}")
    return 0


def show(log):
    """Print the bench's own messages and the simulator's errors."""
    if not os.path.exists(log):
        return
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    messages = [line for line in lines if not line.startswith(" ") and "warning" not in line]
    for line in messages[-12:]:
        print(line)


if __name__ == "__main__":
    sys.exit(main())
