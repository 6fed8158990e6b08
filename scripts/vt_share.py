#!/usr/bin/env python3
"""Count the standard cells of a netlist by threshold flavour and hold SLVT to the sign-off limit and the release's own."""

import argparse
import re
import sys
import tomllib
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


def project_limit(path):
    try:
        with open(path, "rb") as handle:
            limit = tomllib.load(handle).get("slvt", {}).get("share_pct")
    except (OSError, tomllib.TOMLDecodeError, AttributeError) as error:
        sys.exit(f"FAIL vt_share: cannot read {path}: {error}")
    if isinstance(limit, bool) or not isinstance(limit, (int, float)) or not 0 < limit <= 100:
        sys.exit(f"FAIL vt_share: {path} gives no [slvt] share_pct between 0 and 100")
    return float(limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--macro", action="append", default=[], help="name of a macro cell, not counted")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--limits", help="release limits file whose [slvt] share_pct the slice alone, the top alone "
                        "and the whole block must each stay under")
    args = parser.parse_args()
    release_limit = project_limit(args.limits) if args.limits else None

    try:
        modules = netlist.read(args.netlist)
        for path in args.block:
            netlist.read(path, modules)
        if args.top not in modules:
            raise netlist.ParseError(f"{args.netlist}: no module {args.top}")
        counts = Counter()
        instances = Counter()
        count(modules, args.top, counts, set(args.macro), instances, args.netlist)
        own = {}
        for module in [args.top] + sorted(instances):
            own[module] = Counter()
            count(modules, module, own[module], set(args.macro), Counter(), args.netlist, expand=False)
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

    # each level's own cells, and the whole
    shares = {}
    if instances:
        for module, module_counts in own.items():
            own_cells = sum(module_counts[flavour] for flavour in NAMES)
            shares[f"{module} alone"] = 100.0 * module_counts["SL"] / own_cells if own_cells else 0.0
            print(f"{module} alone: {own_cells} cells, SLVT {shares[module + ' alone']:.2f}%")
        shares[f"the whole of {args.top}"] = share
    else:
        shares[args.top] = share

    # the sign-off limit, then the release's own
    failures = []
    if instances and shares[f"{args.top} alone"] > args.limit:
        failures.append(f"SLVT is {shares[args.top + ' alone']:.2f}% of the cells of {args.top} alone, above {args.limit:g}%")
    if share > args.limit:
        failures.append(f"SLVT is {share:.2f}% of cells, above {args.limit:g}%")
    if release_limit is not None:
        for scope, value in shares.items():
            if value >= release_limit:
                failures.append(f"SLVT is {value:.2f}% of the cells of {scope}, not under {release_limit:g}% ({args.limits})")

    for failure in failures:
        print(f"FAIL vt_share: {failure}")
    if failures:
        return 1
    release = f", and under {release_limit:g}% in {', '.join(shares)}" if release_limit is not None else ""
    print(f"PASS vt_share: SLVT is {share:.2f}% of cells, within {args.limit:g}%{release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
