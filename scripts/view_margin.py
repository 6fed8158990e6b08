#!/usr/bin/env python3
"""Widen a block's timing view by a margin in each direction.

Every clock-to-output or combinational arc is kept with its delays raised by
the margin and written again with them lowered by it, so that the late
timing of the top takes the raised arc and the early timing the lowered one.
Every setup and hold constraint is raised by the margin. Clock-tree, pulse
width and period arcs are left as they are, and any other kind of arc stops
the script.
"""

import argparse
import re
import sys

DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
CONSTRAINT_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
KEPT_ARCS = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


class ViewError(Exception):
    pass


def group_end(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ViewError("unbalanced braces after offset %d" % start)


def shift_values(body, tables, offset):
    """Add offset to every entry of the named tables in one timing group."""
    changed = 0
    pattern = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(tables))
    position = 0
    pieces = []
    while True:
        match = pattern.search(body, position)
        if not match:
            break
        end = group_end(body, match.end() - 1)
        table = body[match.start():end]
        values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if not values:
            raise ViewError("table %s without values" % match.group(1))
        rows = re.findall(r'"([^"]*)"', values.group(1))
        if not rows:
            raise ViewError("table %s with empty values" % match.group(1))
        new_rows = []
        for row in rows:
            try:
                numbers = [float(entry) + offset for entry in row.split(",")]
            except ValueError:
                raise ViewError("unreadable entry in %s: %s" % (match.group(1), row))
            new_rows.append(",".join(("%.4f" % number).rstrip("0").rstrip(".") for number in numbers))
        new_values = "values(" + ", \\\n".join('"%s"' % row for row in new_rows) + ");"
        table = table[:values.start()] + new_values + table[values.end():]
        pieces.append(body[position:match.start()])
        pieces.append(table)
        position = end
        changed += 1
    pieces.append(body[position:])
    return "".join(pieces), changed


def widen(text, margin):
    counts = {"delay": 0, "constraint": 0, "kept": 0}
    pieces = []
    position = 0
    pattern = re.compile(r"^([ \t]*)timing\s*\(\s*\)\s*\{", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        end = group_end(text, match.end() - 1)
        group = text[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not kind:
            raise ViewError("timing group without timing_type at offset %d" % match.start())
        kind = kind.group(1)
        pieces.append(text[position:match.start()])
        if kind in DELAY_ARCS:
            late, late_tables = shift_values(group, DELAY_TABLES, margin)
            early, early_tables = shift_values(group, DELAY_TABLES, -margin)
            if late_tables == 0:
                raise ViewError("%s arc without delay tables at offset %d" % (kind, match.start()))
            pieces.append(late + "\n" + early)
            counts["delay"] += 1
        elif kind in CONSTRAINT_ARCS:
            raised, tables = shift_values(group, CONSTRAINT_TABLES, margin)
            if tables == 0:
                raise ViewError("%s arc without constraint tables at offset %d" % (kind, match.start()))
            pieces.append(raised)
            counts["constraint"] += 1
        elif kind in KEPT_ARCS:
            pieces.append(group)
            counts["kept"] += 1
        else:
            raise ViewError("arc of kind %s has no rule" % kind)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--margin", type=float, required=True, help="ps")
    args = parser.parse_args()
    with open(args.source) as stream:
        text = stream.read()
    try:
        widened, counts = widen(text, args.margin)
    except ViewError as error:
        sys.exit("view margin: %s: %s" % (args.source, error))
    if counts["delay"] == 0 or counts["constraint"] == 0:
        sys.exit("view margin: %s: no delay or no constraint arc found" % args.source)
    with open(args.target, "w") as stream:
        stream.write(widened)
    print("view margin: %s: %.1f ps on %d delay arcs (kept and copied) and %d constraints, %d clock arcs unchanged"
          % (args.target, args.margin, counts["delay"], counts["constraint"], counts["kept"]))


if __name__ == "__main__":
    main()
