#!/usr/bin/env python3
"""Count the standard cells of a netlist by threshold flavour and hold SLVT to its limit."""

import argparse
import re
import sys
from collections import Counter

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def count(modules, top, counts, macros, instances, path, expand=True):
    module = modules[top]
    for instance in module.instances:
        if instance.cell in modules:
            instances[instance.cell] += 1
            if expand:
                count(modules, instance.cell, counts, macros, instances, path)
            continue
        match = FLAVOUR.search(instance.cell)
        if match:
            kind = "physical" if PHYSICAL.match(instance.cell) else match.group(1)
            counts[kind] += 1
        elif instance.cell in macros:
            counts["macro"] += 1
        else:
            raise netlist.ParseError(f"{path}: {instance.name} is a {instance.cell}, which is neither an ASAP7 cell, a macro nor a block")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--macro", action="append", default=[], help="name of a macro cell, not counted")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
        for path in args.block:
            netlist.read(path, modules)
        if args.top not in modules:
            raise netlist.ParseError(f"{args.netlist}: no module {args.top}")
        counts = Counter()
        instances = Counter()
        count(modules, args.top, counts, set(args.macro), instances, args.netlist)
        own = Counter()
        count(modules, args.top, own, set(args.macro), Counter(), args.netlist, expand=False)
    except (OSError, netlist.ParseError) as error:
        sys.exit(f"FAIL vt_share: {error}")

    cells = sum(counts[flavour] for flavour in NAMES)
    if cells == 0:
        sys.exit(f"FAIL vt_share: no standard cells in {args.netlist}")
    for block, number in sorted(instances.items()):
        print(f"block {block} x{number}")
    for flavour, name in NAMES.items():
        print(f"{name:5} {counts[flavour]:8d} {100.0 * counts[flavour] / cells:5.1f}%")
    print(f"cells {cells:8d}, with {counts['macro']} macros and {counts['physical']} physical cells left out")

    share = 100.0 * counts["SL"] / cells
    print(f"FIGURE slvt_pct {share:.2f}")
    if instances:
        own_cells = sum(own[flavour] for flavour in NAMES)
        own_share = 100.0 * own["SL"] / own_cells if own_cells else 0.0
        print(f"{args.top} alone: {own_cells} cells, SLVT {own_share:.1f}%")
        if own_share > args.limit:
            print(f"FAIL vt_share: SLVT is {own_share:.2f}% of the cells of {args.top} alone, above {args.limit:g}%")
            return 1
    if share > args.limit:
        print(f"FAIL vt_share: SLVT is {share:.2f}% of cells, above {args.limit:g}%")
        return 1
    print(f"PASS vt_share: SLVT is {share:.2f}% of cells, within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
