#!/usr/bin/env python3
"""Cell counts of both levels by stage and by what added them, held to a release's limits."""
import argparse
import csv
import re
import sys
import tomllib
from collections import Counter

LEVELS = ("hn_slice", "mastic_hn")
SCOPES = LEVELS + ("block",)
SLICE_COPIES = 8

# instance name prefixes of the cells that the layout flow adds
ADDED = (
    ("clock_tree", "clock tree", ("clkbuf", "clkload")),
    ("hold_buffers", "hold buffers", ("hold",)),
    ("timing_repair", "timing repair", ("rebuffer", "split")),
    ("repeaters", "slew, load and wire repeaters", ("load_slew", "max_length", "max_cap", "wire", "fanout")),
    ("port_buffers", "port buffers", ("input", "output", "port")),
    ("eco", "ECO", ("eco_",)),
)
LABELS = {"synthesized": "synthesized logic"}
LABELS.update((key, label) for key, label, _ in ADDED)
LABELS.update(taps="taps", memories="memories")
KINDS = tuple(LABELS)
# kinds and endpoint classes as the classes file may name them
KIND_NAMES = {name: key for key, label in LABELS.items() for name in (key, label)}
KIND_NAMES.update(hold="hold_buffers", repair="timing_repair", repeater="repeaters", port="port_buffers", clock="clock_tree")
CLASSES = ("memory_input", "slice_input", "port_input", "register", "scan", "clock_gate_enable", "port_output",
           "memory_output", "slice_output", "clock_tree", "untimed", "other")

# Hold padding is every delay cell (HB*) whatever its name, every instance named
# hold*, and every other buffer whose input a padding cell drives or whose output
# drives padding cells alone. The last rule is applied once, so it never walks
# back through a chain of ordinary buffers.
DELAY_CELL = re.compile(r"HB\d+x")
BUFFER = re.compile(r"BUFx")
HOLD_RULES = (
    ("named", "named hold*"),
    ("delay", "delay cells named otherwise"),
    ("chain", "buffers on hold padding chains"),
)

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+.*)?", re.S)


def fail(message):
    print(f"FAIL cell_counts: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def synthesized(path):
    text = read_text(path)
    cells = re.search(r"^cells (\d+)$", text, re.M)
    macros = re.search(r"^macros (\d+)$", text, re.M)
    if not cells or not macros:
        fail(f"no 'cells' or 'macros' line in {path}")
    return int(cells.group(1)) - int(macros.group(1)), int(macros.group(1))


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;$", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"no whole {name} section in {path}")
    entries = text[start.end():end].split(";")
    if entries[-1].strip():
        fail(f"{path}: the {name} section ends in an entry without a semicolon")
    return int(start.group(1)), [entry.strip() for entry in entries[:-1]]


class Layout:
    def __init__(self, path):
        text = read_text(path)

        declared, entries = section(text, "COMPONENTS", path)
        self.masters = {}
        for entry in entries:
            match = COMPONENT.fullmatch(entry)
            if not match:
                fail(f"{path}: unreadable component '{entry[:80]}'")
            self.masters[match.group(1)] = match.group(2)
        if len(entries) != declared or len(self.masters) != declared:
            fail(f"{path} declares {declared} components and lists {len(entries)} with {len(self.masters)} names")

        declared, entries = section(text, "NETS", path)
        self.nets = {}
        for entry in entries:
            head = entry.split("+", 1)[0]
            match = re.match(r"-\s+(\S+)", head)
            if not match or CONNECTION.sub("", head[match.end():]).strip():
                fail(f"{path}: unreadable net '{entry[:80]}'")
            self.nets[match.group(1)] = CONNECTION.findall(head[match.end():])
        if len(entries) != declared:
            fail(f"{path} declares {declared} nets and lists {len(entries)}")

        self.hold = self.hold_padding()
        self.kinds = {name: self.kind_of(name, master) for name, master in self.masters.items()}
        self.counts = Counter(kind for kind in self.kinds.values() if kind)

    def hold_padding(self):
        padding = {}
        for name, master in self.masters.items():
            if leaf(name).startswith("hold"):
                padding[name] = "named"
            elif DELAY_CELL.match(master):
                padding[name] = "delay"

        pin_nets = {}
        for net, connections in self.nets.items():
            for connection in connections:
                pin_nets[connection] = net
        chain = {}
        for name, master in self.masters.items():
            if name in padding or not BUFFER.match(master):
                continue
            driver = self.nets.get(pin_nets.get((name, "A")), [])
            loads = [pin for pin in self.nets.get(pin_nets.get((name, "Y")), []) if pin != (name, "Y")]
            if any(pin == "Y" and cell in padding for cell, pin in driver) or (
                    loads and all(pin == "A" and cell in padding for cell, pin in loads)):
                chain[name] = "chain"
        padding.update(chain)
        return padding

    def kind_of(self, name, master):
        if master.startswith("TAPCELL"):
            return "taps"
        if master.startswith(("FILLER", "DECAP")):
            return None
        if master.startswith("fake"):
            return "memories"
        if master == "hn_slice":
            return "slices"
        if name in self.hold:
            return "hold_buffers"
        for kind, _, prefixes in ADDED:
            if leaf(name).startswith(prefixes):
                return kind
        return "synthesized"

    def cells(self):
        return sum(self.counts[kind] for kind in KINDS if kind not in ("taps", "memories"))


def leaf(name):
    return name.split("/")[-1].lstrip("\\")


def plain(name):
    return name.replace("\\", "")


def title(name, width=30):
    return f"{name:{width}} {'hn_slice':>8}  {'mastic_hn':>9}  {'whole block':>11}"


def table_row(label, counts, width=30):
    return f"{label:{width}} {counts['hn_slice']:8d}  {counts['mastic_hn']:9d}  {whole(counts):11d}"


def whole(per_level):
    return SLICE_COPIES * per_level["hn_slice"] + per_level["mastic_hn"]


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read limits {path}: {error}")

    def number(value, where):
        if isinstance(value, bool) or not isinstance(value, int) or value < 0:
            fail(f"{path}: {where} is not a whole number of cells")
        return value

    limits, class_limits = [], []
    for scope, entries in table.items():
        if scope == "slvt":
            continue
        if not isinstance(entries, dict):
            fail(f"{path}: {scope} is not a table")
        if scope == "classes":
            for level, kinds in entries.items():
                if level not in SCOPES or not isinstance(kinds, dict):
                    fail(f"{path}: classes.{level} is not a table of {', '.join(SCOPES)}")
                for kind, classes in kinds.items():
                    if kind not in KINDS or not isinstance(classes, dict):
                        fail(f"{path}: classes.{level}.{kind} is not a table of a kind of cell")
                    for endpoint, value in classes.items():
                        where = f"classes.{level}.{kind}.{endpoint}"
                        if endpoint not in CLASSES:
                            fail(f"{path}: {where} is not one of {', '.join(CLASSES)}")
                        class_limits.append((level, kind, endpoint, number(value, where)))
            continue
        if scope not in SCOPES:
            fail(f"{path}: table {scope} is none of {', '.join(SCOPES + ('classes', 'slvt'))}")
        for key, value in entries.items():
            if key != "cells" and key not in KINDS:
                fail(f"{path}: {scope}.{key} is neither cells nor a kind of cell ({', '.join(KINDS)})")
            limits.append((scope, key, number(value, f"{scope}.{key}")))
    return limits, class_limits


def read_classes(paths, finals):
    names = {level: {plain(name): name for name in finals[level].masters} for level in LEVELS}
    classes = {level: {} for level in LEVELS}
    differ = Counter()
    columns = ("level", "instance", "master", "kind", "class")
    for path in paths:
        try:
            with open(path, newline="") as handle:
                reader = csv.DictReader(handle)
                if not reader.fieldnames or any(column not in reader.fieldnames for column in columns):
                    fail(f"{path}: the header is not {','.join(columns)}")
                for row in reader:
                    where = f"{path}:{reader.line_num}"
                    if None in row or any(row[column] is None for column in columns):
                        fail(f"{where}: the row does not have the header's columns")
                    level, instance, master, kind, endpoint = (row[column].strip() for column in columns)
                    if level not in LEVELS:
                        fail(f"{where}: level {level!r} is neither {' nor '.join(LEVELS)}")
                    if kind not in KIND_NAMES:
                        fail(f"{where}: kind {kind!r} is not one of {', '.join(KIND_NAMES)}")
                    if endpoint not in CLASSES:
                        fail(f"{where}: class {endpoint!r} is not one of {', '.join(CLASSES)}")
                    layout_name = names[level].get(plain(instance))
                    if layout_name is None or finals[level].masters[layout_name] != master:
                        fail(f"{where}: {level} has no {master} named {instance} after routing")
                    if layout_name in classes[level]:
                        fail(f"{where}: {instance} of {level} has a row already")
                    classes[level][layout_name] = endpoint
                    if KIND_NAMES[kind] != finals[level].kinds[layout_name]:
                        differ[level] += 1
        except (OSError, UnicodeDecodeError, csv.Error) as error:
            fail(f"cannot read {path}: {error}")
    return classes, differ


def write_list(path, finals):
    try:
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("level", "instance", "master", "kind"))
            for level in LEVELS:
                for name, kind in finals[level].kinds.items():
                    if kind in KINDS:
                        writer.writerow((level, plain(name), finals[level].masters[name], kind))
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--placed-build", help="build that holds the placed stage, where an ECO build has none")
    parser.add_argument("--limits", help="the release's cell limits; without it the counts are only printed")
    parser.add_argument("--classes", action="append", default=[],
                        help="CSV of level,instance,master,kind,class for the class limits, once for each file")
    parser.add_argument("--list", help="CSV of level,instance,master,kind of every cell after routing")
    parser.add_argument("--out")
    args = parser.parse_args()

    limits, class_limits = read_limits(args.limits) if args.limits else ([], [])

    synth, placed, finals = {}, {}, {}
    for level in LEVELS:
        synth[level], _ = synthesized(f"{args.build}/{level}/synth/summary.txt")
        placed[level] = Layout(f"{args.placed_build or args.build}/{level}/pnr/2_place.def")
        finals[level] = Layout(f"{args.build}/{level}/final/final.def")
    if finals["mastic_hn"].counts["slices"] != SLICE_COPIES:
        fail(f"the top holds {finals['mastic_hn'].counts['slices']} slices, not {SLICE_COPIES}")

    # counts by stage and kind
    lines = [title("stage"), table_row("synthesized", synth)]
    for stage, layouts in (("placed", placed), ("final", finals)):
        cells = {level: layouts[level].cells() for level in LEVELS}
        lines.append(table_row(f"{stage} (no taps or fill)", cells))
    lines += ["", title("final, by kind")]
    for kind in KINDS:
        lines.append(table_row(LABELS[kind], {level: finals[level].counts[kind] for level in LEVELS}))
    lines += ["", title("hold buffers, by rule")]
    for rule, label in HOLD_RULES:
        lines.append(table_row(label, {level: Counter(finals[level].hold.values())[rule] for level in LEVELS}))
    memories = whole({level: finals[level].counts["memories"] for level in LEVELS})
    lines += ["", f"memories in the block: {memories}"]

    # Each row takes its kind from the rules above, and only its class from the
    # file, so the class limits cover the same cells as the kind limits.
    class_counts = Counter()
    failures = []
    if args.classes:
        classes, differ = read_classes(args.classes, finals)
        for level in LEVELS:
            for name, endpoint in classes[level].items():
                class_counts[level, finals[level].kinds[name], endpoint] += 1
        lines += ["", title("kind and class", 40)]
        for kind in KINDS:
            for endpoint in CLASSES:
                counts = {level: class_counts[level, kind, endpoint] for level in LEVELS}
                if any(counts.values()):
                    lines.append(table_row(f"{kind} {endpoint}", counts, 40))
        lines.append(f"rows whose kind differs from the rules here: {differ['hn_slice']} in hn_slice, "
                     f"{differ['mastic_hn']} in mastic_hn")
        for scope, kind in sorted({(scope, kind) for scope, kind, _, _ in class_limits}):
            for level in LEVELS if scope == "block" else (scope,):
                missing = [plain(name) for name, found in finals[level].kinds.items()
                           if found == kind and name not in classes[level]]
                if missing:
                    failures.append(f"{LABELS[kind]} of {level} without a row in the classes file: {len(missing)}, "
                                    f"{missing[0]} first")
    elif class_limits:
        failures.append(f"{args.limits} sets class limits and no classes file was given (--classes)")

    # limits of the release
    if args.limits:
        lines += ["", f"{'limits from ' + args.limits:42} {'figure':>8}  {'limit':>8}"]
        for scope, key, limit in limits:
            if key == "cells":
                figures = {level: finals[level].cells() for level in LEVELS}
            else:
                figures = {level: finals[level].counts[key] for level in LEVELS}
            figure = whole(figures) if scope == "block" else figures[scope]
            label = f"{scope} {LABELS.get(key, key)}"
            lines.append(f"{label:42} {figure:8d}  {limit:8d}  {'FAIL' if figure > limit else 'pass'}")
            if figure > limit:
                failures.append(f"{label}: {figure} after routing, above the limit of {limit}")
        if args.classes:
            for scope, kind, endpoint, limit in class_limits:
                figures = {level: class_counts[level, kind, endpoint] for level in LEVELS}
                figure = whole(figures) if scope == "block" else figures[scope]
                label = f"{scope} {LABELS[kind]} for {endpoint}"
                lines.append(f"{label:42} {figure:8d}  {limit:8d}  {'FAIL' if figure > limit else 'pass'}")
                if figure > limit:
                    failures.append(f"{label}: {figure}, above the limit of {limit}")

    lines += [f"FAIL cell_counts: {failure}" for failure in failures]
    if args.limits and not failures:
        lines.append(f"PASS cell_counts: every limit of {args.limits} is met")
    report = "\n".join(lines)
    print(report)
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(report + "\n")
        except OSError as error:
            fail(f"cannot write {args.out}: {error}")
    if args.list:
        write_list(args.list, finals)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
