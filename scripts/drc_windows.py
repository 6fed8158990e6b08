#!/usr/bin/env python3
"""Windows that the sign-off deck checked in each draw, and in all draws together.

Each draw is a sign-off output folder whose drc/ holds one GDS a window. The
windows' GDS files keep some layers unclipped, so a window is known by the
extent of every layer in it. Windows that hold only unclipped layers share
their extents and count once, so the count is a lower bound where any do.
"""
import argparse
import glob
import json
import os
import sys
from multiprocessing import Pool

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    key = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox()
            key.append((str(layout.get_info(index)), box.left, box.bottom, box.right, box.top))
    if not key:
        raise ValueError(f"{path}: no shapes")
    return tuple(sorted(key))


def judged(folder):
    """Verdict and figures of the run's drc check, from its report."""
    path = os.path.join(folder, "report.json")
    try:
        check = json.load(open(path))["checks"]["drc"]
        figures = check["figures"]
        return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]
    except (OSError, KeyError, TypeError, json.JSONDecodeError) as error:
        raise ValueError(f"{path}: no drc check with its figures ({error})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER of one sign-off run with the deck")
    parser.add_argument("--total", type=int, required=True, help="windows of the die, as the run notes")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    union = set()
    try:
        for draw in args.draws:
            name, _, folder = draw.partition("=")
            paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
            if not paths:
                raise ValueError(f"{folder}: no window GDS in drc/")
            with Pool(args.jobs) as pool:
                boxes = set(pool.map(window_key, paths))
            shared = len(paths) - len(boxes)
            new = len(boxes - union)
            union |= boxes
            status, violations, stock = judged(folder)
            print(f"{name}: drc {status}, {violations} violations, {stock} markers of stock rules; "
                  f"{len(paths)} windows with {len(boxes)} different extents ({shared} share theirs), "
                  f"{new} not in an earlier draw")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL drc_windows: {error}")
        return 1
    print(f"together: {len(union)} different extents of {args.total} windows ({100 * len(union) / args.total:.1f}%); "
          "windows that share an extent count once, so this is a lower bound where any do")
    return 0


if __name__ == "__main__":
    sys.exit(main())
