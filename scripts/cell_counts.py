#!/usr/bin/env python3
"""Cell counts of both levels by stage and by what added them."""
import argparse
import re
import sys

LEVELS = ("hn_slice", "mastic_hn")
SLICE_COPIES = 8

# instance name prefixes of the cells that the layout flow adds
ADDED = (
    ("clock tree", ("clkbuf", "clkload")),
    ("hold buffers", ("hold",)),
    ("timing repair", ("rebuffer", "split")),
    ("slew, load and wire repeaters", ("load_slew", "max_length", "max_cap", "wire", "fanout")),
    ("port buffers", ("input", "output", "port")),
    ("ECO", ("eco_",)),
)
KINDS = ("synthesized logic",) + tuple(kind for kind, _ in ADDED) + ("taps", "memories")


def fail(message):
    print(f"FAIL cell_counts: {message}")
    sys.exit(1)


def synthesized(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = re.search(r"^cells (\d+)$", text, re.M)
    macros = re.search(r"^macros (\d+)$", text, re.M)
    if not cells or not macros:
        fail(f"no 'cells' or 'macros' line in {path}")
    return int(cells.group(1)) - int(macros.group(1)), int(macros.group(1))


def kind_of(name, master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return None
    if master.startswith("fake"):
        return "memories"
    if master == "hn_slice":
        return "slices"
    leaf = name.split("/")[-1].lstrip("\\")
    for kind, prefixes in ADDED:
        if leaf.startswith(prefixes):
            return kind
    return "synthesized logic"


def placed(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    counts = {kind: 0 for kind in KINDS + ("slices",)}
    seen = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        seen += 1
        kind = kind_of(*match.groups())
        if kind:
            counts[kind] += 1
    if seen != declared:
        fail(f"{path} declares {declared} components and lists {seen}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--placed-build", help="build that holds the placed stage, where an ECO build has none")
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = {}
    for level in LEVELS:
        synth, macros = synthesized(f"{args.build}/{level}/synth/summary.txt")
        rows[level] = {
            "synthesized": synth,
            "macros": macros,
            "placed": placed(f"{args.placed_build or args.build}/{level}/pnr/2_place.def"),
            "final": placed(f"{args.build}/{level}/final/final.def"),
        }

    slice_row, top_row = rows["hn_slice"], rows["mastic_hn"]
    if top_row["final"]["slices"] != SLICE_COPIES:
        fail(f"the top holds {top_row['final']['slices']} slices, not {SLICE_COPIES}")

    def cells(counts):
        return sum(counts[kind] for kind in KINDS if kind not in ("taps", "memories"))

    lines = ["stage                          hn_slice  mastic_hn  whole block"]
    whole_synth = SLICE_COPIES * slice_row["synthesized"] + top_row["synthesized"]
    lines.append(f"{'synthesized':30} {slice_row['synthesized']:8d}  {top_row['synthesized']:9d}  {whole_synth:11d}")
    for stage in ("placed", "final"):
        slice_cells, top_cells = cells(slice_row[stage]), cells(top_row[stage])
        whole = SLICE_COPIES * slice_cells + top_cells
        lines.append(f"{stage + ' (no taps or fill)':30} {slice_cells:8d}  {top_cells:9d}  {whole:11d}")
    lines.append("")
    lines.append("final, by kind                 hn_slice  mastic_hn  whole block")
    for kind in KINDS:
        slice_count, top_count = slice_row["final"][kind], top_row["final"][kind]
        whole = SLICE_COPIES * slice_count + top_count
        lines.append(f"{kind:30} {slice_count:8d}  {top_count:9d}  {whole:11d}")
    memories = SLICE_COPIES * slice_row["final"]["memories"] + top_row["final"]["memories"]
    lines.append("")
    lines.append(f"memories in the block: {memories}")
    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report + "\n")


if __name__ == "__main__":
    main()
