#!/usr/bin/env python3
"""Tabulate the worst slack of paths to and from the memories, from the memories.tsv of each timing session.

Each file comes from flow/memory_slacks.tcl and holds the worst setup and hold
slack of the paths that end at a memory's non-clock input (to) and of those
that start at a memory (from), in one mode and corner. The table gives, for
each level and corner, the worst over the modes. The memories have a typical
Liberty view only, so every figure is an estimate. Fails on a missing file, an
unparsed line, a file without all four figures, and a level or corner without
figures.
"""

import argparse
import sys
from pathlib import Path

HEADER = ["level", "mode", "corner", "direction", "check", "slack_ps", "memory_pin", "other_end"]
KINDS = [("to", "setup"), ("to", "hold"), ("from", "setup"), ("from", "hold")]
CORNER_ORDER = {"SS": 0, "TT": 1, "FF": 2}


def read_table(path, faults):
    """Rows of one file as dicts, or None where it cannot be used."""
    if not path.is_file():
        faults.append(f"{path} is missing")
        return None
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        faults.append(f"{path}: first line is not the header '{' '.join(HEADER)}'")
        return None
    rows = []
    bad = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        row = dict(zip(HEADER, fields))
        try:
            if len(fields) != len(HEADER) or (row["direction"], row["check"]) not in KINDS or not all(fields):
                raise ValueError
            row["slack_ps"] = float(row["slack_ps"])
        except ValueError:
            faults.append(f"{path}:{number}: unparsed line '{line}'")
            bad += 1
            continue
        rows.append(row)
    if bad:
        return None
    sessions = {(row["level"], row["mode"], row["corner"]) for row in rows}
    kinds = [(row["direction"], row["check"]) for row in rows]
    missing = [f"{direction} {check}" for direction, check in KINDS if (direction, check) not in kinds]
    if len(sessions) != 1 or missing or len(kinds) != len(KINDS):
        faults.append(f"{path}: not one row of each of to/from setup/hold for one level, mode and corner "
                      f"({len(rows)} rows{', lacks ' + ', '.join(missing) if missing else ''})")
        return None
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="memories.tsv of each session")
    parser.add_argument("--levels", nargs="+", required=True, help="levels (or views, as flat) that must have figures")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that each level must have, as SS FF")
    parser.add_argument("--out", type=Path, required=True, help="file to write the table to")
    parser.add_argument("--append", action="store_true", help="append the table to --out, a summary, after a blank line")
    args = parser.parse_args()

    faults = []
    worst = {}
    for path in args.files:
        rows = read_table(path, faults)
        for row in rows or []:
            key = (row["level"], row["corner"], row["direction"], row["check"])
            if key not in worst or row["slack_ps"] < worst[key]["slack_ps"]:
                worst[key] = row

    levels = list(args.levels) + sorted({key[0] for key in worst} - set(args.levels))
    corners = sorted(set(args.corners) | {key[1] for key in worst}, key=lambda corner: (CORNER_ORDER.get(corner, 3), corner))
    for level in args.levels:
        for corner in args.corners:
            if not any((level, corner, *kind) in worst for kind in KINDS):
                faults.append(f"no figures of {level} at {corner}")
            elif not all((level, corner, *kind) in worst for kind in KINDS):
                faults.append(f"figures of {level} at {corner} incomplete")

    heads = ["level", "corner", "to setup", "to hold", "from setup", "from hold"]
    rows = []
    for level in levels:
        for corner in corners:
            if not any((level, corner, *kind) in worst for kind in KINDS):
                if level in args.levels and corner in args.corners:
                    rows.append([level, corner] + ["-"] * len(KINDS))
                continue
            cells = [level, corner]
            for kind in KINDS:
                row = worst.get((level, corner, *kind))
                cells.append("-" if row is None else f"{row['slack_ps']:+.1f} {row['mode']}")
            rows.append(cells)
    widths = [max(len(head), *(len(row[index]) for row in rows)) if rows else len(head)
              for index, head in enumerate(heads)]
    lines = ["memory paths: worst slack in ps of the paths that end at a memory's non-clock input (to) and that",
             "start at a memory (from), over the modes, with the mode of the worst. Estimates: the memories have",
             "the kit's typical Liberty view only, read at every corner; the constraints' 10% derate widens its",
             "clock-to-output delays, not its setup and hold requirements.",
             "",
             "  ".join(head.rjust(width) for head, width in zip(heads, widths))]
    lines += ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    for level in levels:
        for kind in KINDS:
            found = [worst[(level, corner, *kind)] for corner in corners if (level, corner, *kind) in worst]
            if found:
                row = min(found, key=lambda item: item["slack_ps"])
                lines.append(f"  worst {kind[1]} {kind[0]} a memory in {level}: {row['slack_ps']:+.1f} ps at "
                             f"{row['corner']} {row['mode']}, {row['memory_pin']} ({row['other_end']})")
    lines.append("")
    if faults:
        lines += [f"FAIL memory_paths: {fault}" for fault in faults]
    else:
        lines.append(f"PASS memory_paths: {len(args.files)} files, levels {' '.join(args.levels)}, "
                     f"corners {' '.join(args.corners)}")
    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    if args.append:
        with args.out.open("a") as channel:
            channel.write("\n" + text)
    else:
        args.out.write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
