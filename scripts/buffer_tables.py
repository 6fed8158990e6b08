#!/usr/bin/env python3
"""Tables of runs/recovery_1.rst from the outputs of buffer_causes.tcl and hold_before_repair.tcl."""
import argparse
import collections
import csv
import re
import sys

KINDS = ("hold", "repair", "repeater", "port", "eco")
MARGIN = 5.0


def fail(message):
    print(f"FAIL buffer_tables: {message}")
    sys.exit(1)


def read_csv(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} lacks rows or one of the columns {', '.join(columns)}")
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def worst(row):
    slacks = [value for value in (number(row["fast_slack"]), number(row["slow_slack"])) if value is not None]
    return min(slacks) if slacks else None


def holds_after_tree(path):
    """Names of the hold cells that stood in the clock-tree stage's DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    return set(re.findall(r"^\s*-\s+(hold\d+)\s", text[start:end], re.M))


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--detail", required=True, help="CAUSES_DETAIL of buffer_causes.tcl")
    parser.add_argument("--tree-def", required=True, help="the clock-tree stage's DEF")
    parser.add_argument("--tree-replay", required=True, help="REPLAY_CSV of the clock-tree stage")
    parser.add_argument("--route-replay", required=True, help="REPLAY_CSV of the route stage")
    parser.add_argument("--samples", type=int, default=6)
    args = parser.parse_args()

    detail = read_csv(args.detail, ("instance", "master", "kind", "class", "endpoint"))
    replay_columns = ("endpoint", "class", "startpoint", "fast_slack", "slow_slack",
                      "fast_launch", "fast_capture", "slow_launch", "slow_capture")
    replays = {stage: {row["endpoint"]: row for row in read_csv(path, replay_columns)}
               for stage, path in (("tree", args.tree_replay), ("route", args.route_replay))}
    after_tree = holds_after_tree(args.tree_def)

    # kind by class
    counts = collections.Counter((row["kind"], row["class"]) for row in detail)
    classes = sorted({row["class"] for row in detail if row["kind"] != "clock"})
    rows = [[kind] + [counts[(kind, name)] for name in classes] + [sum(counts[(kind, name)] for name in classes)]
            for kind in KINDS]
    print("Cells by kind and class\n")
    print(table(["kind"] + classes + ["total"], rows))

    # hold cells by the slack of their endpoint ahead of the repair that added them
    bands = ("missed", "5 to 10", "10 to 20", "20 to 30", "30 and more")
    split = collections.defaultdict(collections.Counter)
    endpoints = collections.defaultdict(set)
    for row in detail:
        if row["kind"] != "hold":
            continue
        stage = "tree" if row["instance"] in after_tree or not row["instance"].startswith("hold") else "route"
        before = replays[stage].get(row["endpoint"])
        slack = worst(before) if before else None
        if slack is not None and slack < MARGIN:
            band = bands[0]
        elif slack is not None and slack < 10:
            band = bands[1]
        elif slack is not None and slack < 20:
            band = bands[2]
        elif slack is not None and slack < 30:
            band = bands[3]
        else:
            band = bands[4]
        split[row["class"]][(stage, band)] += 1
        endpoints[row["class"]].add(row["endpoint"])
    rows = []
    for name in sorted(split, key=lambda name: -sum(split[name].values())):
        tree = sum(count for (stage, _), count in split[name].items() if stage == "tree")
        rows.append([name, sum(split[name].values()), len(endpoints[name]), tree,
                     sum(split[name].values()) - tree] + [sum(split[name][(stage, band)] for stage in ("tree", "route")) for band in bands])
    print(f"\nHold cells by the worst hold slack of their endpoint before the repair that added them (ps, margin {MARGIN:g})\n")
    print(table(["class", "cells", "endpoints", "tree stage", "route stage"] + list(bands), rows))

    # sample of missed endpoints in each class
    print("\nSample endpoints under the margin before repair (ps; arrivals are clock network delays, launch and capture)\n")
    rows = []
    for stage in ("tree", "route"):
        by_class = collections.defaultdict(list)
        for row in replays[stage].values():
            slack = worst(row)
            if slack is not None and slack < MARGIN:
                by_class[row["class"]].append((slack, row["endpoint"], row))
        for name in sorted(by_class):
            ranked = sorted(by_class[name])
            step = max(1, len(ranked) // args.samples)
            for _, endpoint, row in ranked[::step][:args.samples]:
                rows.append([stage, name, endpoint, row["startpoint"], row["fast_slack"], row["slow_slack"],
                             row["fast_launch"], row["fast_capture"], row["slow_launch"], row["slow_capture"]])
    print(table(["stage", "class", "endpoint", "startpoint", "fast", "slow", "fast launch", "fast capture",
                 "slow launch", "slow capture"], rows))

    # classes of the endpoints under the margin at each stage
    print("\nEndpoints under the margin before each hold repair\n")
    rows = []
    for stage in ("tree", "route"):
        by_class = collections.defaultdict(list)
        for row in replays[stage].values():
            slack = worst(row)
            if slack is not None and slack < MARGIN:
                by_class[row["class"]].append(slack)
        for name in sorted(by_class, key=lambda name: -len(by_class[name])):
            values = sorted(by_class[name])
            rows.append([stage, name, len(values), f"{values[0]:.1f}", f"{values[len(values) // 2]:.1f}"])
    print(table(["stage", "class", "endpoints", "worst", "median"], rows))


if __name__ == "__main__":
    main()
