#!/usr/bin/env python3
"""Outline of the slice and of the L-shaped top at the starting utilization, and its check on a layout."""

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter

import netlist

TARGET = 0.52
EPSILON = 1e-6

SLICE_SETTINGS = ("site_width", "row_height", "macro_halo", "channel_row_um", "pin_band_um",
                  "core_margin_x", "core_margin_y", "core_rows", "ram_master")
TOP_SETTINGS = ("site_width", "row_height", "channel_um", "spine_rows", "pin_band_um",
                "core_margin_x", "core_margin_y", "slice_master")


class Failure(Exception):
    pass


def ceil_to(value, step):
    return math.ceil(value / step - EPSILON) * step


def floor_to(value, step):
    return math.floor(value / step + EPSILON) * step


def read_lefs(paths):
    """Class and size of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        name = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Failure(f"{path}: unreadable SIZE of {name}")
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:] == [name]:
                if masters[name]["size"] is None or masters[name]["class"] is None:
                    raise Failure(f"{path}: {name} has no SIZE or CLASS")
                name = None
    return masters


def platform_lefs(platform):
    paths = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not paths:
        raise Failure(f"no LEF files in {platform}/lef")
    return paths


def tcl_settings(path, names):
    """Values of a settings file, as Tcl sees them after sourcing it."""
    if not os.path.isfile(path):
        raise Failure(f"no settings file {path}")
    body = f"source {{{path}}}\n" + "".join(f"puts [list {name} [set {name}]]\n" for name in names)
    script = f"if {{[catch {{\n{body}}} message]}} {{\n  puts stderr $message\n  exit 1\n}}\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"tclsh could not read {path}: {error}")
    if result.returncode != 0:
        raise Failure(f"tclsh could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, value = line.split(" ", 1)
        try:
            values[name] = float(value)
        except ValueError:
            values[name] = value
    missing = [name for name in names if name not in values]
    if missing:
        raise Failure(f"{path} does not set {' '.join(missing)}")
    return values


def cell_kind(masters, master, where):
    entry = masters.get(master)
    if entry is None:
        raise Failure(f"{where}: {master} is in no LEF that was read")
    kind = entry["class"].split()
    if kind[0] == "BLOCK":
        return "macro"
    if kind[0] == "CORE" and kind[1:] == ["SPACER"]:
        return "fill"
    if kind[0] == "CORE":
        return "cell"
    raise Failure(f"{where}: {master} is of class {entry['class']}, which this count does not take")


def area_of(masters, master):
    width, height = masters[master]["size"]
    return width * height


def netlist_content(path, top, masters):
    """Cells, cell area and macros of a flat synthesized netlist."""
    try:
        modules = netlist.read(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except netlist.ParseError as error:
        raise Failure(str(error))
    if top not in modules:
        raise Failure(f"{path}: no module {top}")
    content = {"cells": 0, "cell_area": 0.0, "macros": Counter()}
    for instance in modules[top].instances:
        kind = cell_kind(masters, instance.cell, path)
        if kind == "macro":
            content["macros"][instance.cell] += 1
        elif kind == "cell":
            content["cells"] += 1
            content["cell_area"] += area_of(masters, instance.cell)
    if content["cells"] == 0:
        raise Failure(f"{path}: no standard cells in {top}")
    return content


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")


def read_def(path, masters):
    """Outline in um, placed macros and cell area of a DEF."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    units = None
    diearea = None
    section = None
    statement = ""
    layout = {"cells": 0, "cell_area": 0.0, "macros": []}
    declared = None
    counted = 0
    with handle:
        for line in handle:
            text = line.strip()
            if section == "diearea":
                statement = f"{statement} {text}"
            elif section is None:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    section = "diearea"
                    statement = text
                elif words[:1] == ["COMPONENTS"] and len(words) > 1:
                    declared = int(words[1])
                    section = "components"
                    statement = ""
                    continue
            if section == "diearea":
                if statement.endswith(";"):
                    diearea = [int(n) for n in re.findall(r"-?\d+", statement)]
                    section = None
                    statement = ""
                continue
            if section is None:
                continue
            if text.startswith("END COMPONENTS"):
                section = "done"
                break
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise Failure(f"{path}: unreadable component: {statement[:80]}")
            name, master, x, y, orient = match.groups()
            statement = ""
            counted += 1
            kind = cell_kind(masters, master, path)
            if kind == "fill":
                continue
            if kind == "cell":
                layout["cells"] += 1
                layout["cell_area"] += area_of(masters, master)
                continue
            if x is None:
                raise Failure(f"{path}: macro {name} is not placed")
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            layout["macros"].append((name, master, (x0, y0, x0 + width, y0 + height)))
    if units is None or diearea is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    if section != "done":
        raise Failure(f"{path}: the COMPONENTS section is missing or has no end")
    if counted != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} components and {counted} were read")
    if len(diearea) % 2 or len(diearea) < 4:
        raise Failure(f"{path}: unreadable DIEAREA")
    points = [(diearea[i] / units, diearea[i + 1] / units) for i in range(0, len(diearea), 2)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    layout["outline"] = points
    return layout


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def shape_of(points, where):
    """Bounding box and notch of a rectangle or an L."""
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    area = polygon_area(points)
    shape = {"box_w": box[2] - box[0], "box_h": box[3] - box[1], "area": area,
             "notch_w": 0.0, "notch_h": 0.0, "notch_corner": None}
    if len(points) == 4 and abs(area - shape["box_w"] * shape["box_h"]) < EPSILON:
        return shape
    inner = [p for p in points if box[0] < p[0] < box[2] and box[1] < p[1] < box[3]]
    corners = {"south-west": (box[0], box[1]), "south-east": (box[2], box[1]),
               "north-west": (box[0], box[3]), "north-east": (box[2], box[3])}
    missing = [name for name, corner in corners.items() if corner not in points]
    if len(points) != 6 or len(inner) != 1 or len(missing) != 1:
        raise Failure(f"{where}: the outline is neither a rectangle nor an L: {points}")
    corner = corners[missing[0]]
    shape["notch_w"] = abs(corner[0] - inner[0][0])
    shape["notch_h"] = abs(corner[1] - inner[0][1])
    shape["notch_corner"] = missing[0]
    if abs(shape["box_w"] * shape["box_h"] - shape["notch_w"] * shape["notch_h"] - area) > 1e-3:
        raise Failure(f"{where}: the outline is not an L: {points}")
    return shape


def slice_width(settings, masters, content):
    ram = settings["ram_master"]
    rams = content["macros"][ram]
    if rams == 0 or rams % 2:
        raise Failure(f"the slice netlist holds {rams} {ram}, not facing pairs")
    pair_pitch = 2 * masters[ram]["size"][0] + settings["channel_row_um"] + 2 * settings["macro_halo"]
    return round(ceil_to(rams // 2 * pair_pitch, settings["site_width"]) + 2 * settings["core_margin_x"], 4)


def slice_height(settings, rows):
    return round(settings["core_margin_y"] + rows * settings["row_height"] + settings["pin_band_um"], 4)


def top_outline(settings, slice_w, slice_h):
    """The top's floorplan arithmetic: three slice rows, two channels and the spine."""
    site = settings["site_width"]
    row = settings["row_height"]
    channel = settings["channel_um"]
    margin_x = settings["core_margin_x"]
    core_w = ceil_to(4 * slice_w + 3 * channel, site)
    row1_y = settings["core_margin_y"] + 2 * (slice_h + channel)
    spine_y = row1_y + slice_h
    core_top = ceil_to(spine_y + settings["spine_rows"] * row, row)
    box_w = round(core_w + 2 * margin_x, 4)
    box_h = round(core_top + settings["pin_band_um"], 4)
    notch_x = ceil_to(margin_x + 2 * (slice_w + channel), site)
    notch_w = round(box_w - notch_x, 4)
    notch_h = round(floor_to(row1_y - channel, row), 4)
    return {"box_w": box_w, "box_h": box_h, "notch_w": notch_w, "notch_h": notch_h,
            "area": box_w * box_h - notch_w * notch_h}


def layout_in_use(slice_def, top_def, masters, figures):
    """Rows, outline and placed content of the slice and top layouts."""
    row = figures["row_height"]
    slice_layout = read_def(slice_def, masters)
    slice_shape = shape_of(slice_layout["outline"], slice_def)
    if slice_shape["notch_corner"] is not None:
        raise Failure(f"{slice_def}: the slice outline is not a rectangle")
    slice_rows = (slice_shape["box_h"] - figures["slice"]["core_margin_y"] - figures["slice"]["pin_band_um"]) / row

    master = figures["slice_master"]
    top_layout = read_def(top_def, masters)
    top_shape = shape_of(top_layout["outline"], top_def)
    if top_shape["notch_corner"] != "south-east":
        raise Failure(f"{top_def}: the top outline has no notch at the south-east corner")
    slices = [(name, box) for name, placed, box in top_layout["macros"] if placed == master]
    if len(slices) != 8 or len(top_layout["macros"]) != 8:
        raise Failure(f"{top_def}: {len(slices)} {master} among {len(top_layout['macros'])} macros, not 8")
    notch_x = top_shape["box_w"] - top_shape["notch_w"]
    for name, (x0, y0, x1, y1) in slices:
        beyond = x0 < -EPSILON or y0 < -EPSILON or x1 > top_shape["box_w"] + EPSILON or y1 > top_shape["box_h"] + EPSILON
        if beyond or (x1 > notch_x + EPSILON and y0 < top_shape["notch_h"] - EPSILON):
            raise Failure(f"{top_def}: {name} lies outside the outline")
    abstract = masters[master]["size"]
    if abs(abstract[0] - slice_shape["box_w"]) > 1e-3 or abs(abstract[1] - slice_shape["box_h"]) > 1e-3:
        raise Failure(f"the {master} abstract is {abstract[0]:.3f} x {abstract[1]:.3f} um and the slice layout "
                      f"{slice_shape['box_w']:.3f} x {slice_shape['box_h']:.3f} um")
    spine_y = max(box[3] for _, box in slices)
    core_top = top_shape["box_h"] - figures["top"]["pin_band_um"]

    macro_area = figures["slice"]["macro_area"]
    placed = 8 * (slice_layout["cell_area"] + macro_area) + top_layout["cell_area"]
    return {
        "slice_w": slice_shape["box_w"], "slice_h": slice_shape["box_h"], "slice_rows": slice_rows,
        "slice_cell_area": slice_layout["cell_area"], "top_cell_area": top_layout["cell_area"],
        "spine_rows": math.floor((core_top - spine_y) / row + EPSILON),
        "box_w": top_shape["box_w"], "box_h": top_shape["box_h"],
        "notch_w": top_shape["notch_w"], "notch_h": top_shape["notch_h"], "area": top_shape["area"],
        "placed": placed,
    }


def percent(value):
    return f"{100 * value:.1f}%"


def number(value):
    return f"{value:,.0f}"


def size(width, height):
    return f"{width:.2f} x {height:.2f}"


def rows_text(value):
    return f"{value:.0f}" if abs(value - round(value)) < 1e-3 else f"{value:.2f}"


def notch(figures):
    share = figures["notch_w"] * figures["notch_h"] / (figures["box_w"] * figures["box_h"])
    return f"{size(figures['notch_w'], figures['notch_h'])} ({percent(share)} of the box)"


def tables(named_rows):
    text = []
    rst = []
    for title, rows in named_rows:
        widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
        text.append(title)
        for index, row in enumerate(rows):
            text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
            if index == 0:
                text.append("  ".join("-" * width for width in widths))
        text.append("")
        rst += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in rows:
            rst.append(f"   * - {row[0]}")
            rst.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
        rst.append("")
    return "\n".join(text), "\n".join(rst)


def derive(args):
    masters = read_lefs(platform_lefs(args.platform) + [args.slice_abstract])
    slice_settings = tcl_settings(args.slice_settings, SLICE_SETTINGS)
    top_settings = tcl_settings(args.top_settings, TOP_SETTINGS)
    master = top_settings["slice_master"]
    slice_content = netlist_content(args.slice_netlist, "hn_slice", masters)
    top_content = netlist_content(args.top_netlist, "mastic_hn", masters)
    if top_content["macros"] != Counter({master: 8}):
        raise Failure(f"{args.top_netlist}: the top holds {dict(top_content['macros'])}, not 8 {master}")
    if slice_settings["row_height"] != top_settings["row_height"]:
        raise Failure("the slice and the top have different row heights")
    macro_area = sum(count * area_of(masters, name) for name, count in slice_content["macros"].items())
    content = 8 * (slice_content["cell_area"] + macro_area) + top_content["cell_area"]

    # The outline is set at RTL freeze, so a later release derives it from the
    # content of that time and reports its own content over it.
    basis = content
    if args.frozen_content is not None:
        if not args.frozen_content > 0:
            raise Failure(f"the content at RTL freeze must be a positive area, not {args.frozen_content}")
        basis = args.frozen_content

    # slice rows: the most for which the L holds its content at the target or more
    slice_w = slice_width(slice_settings, masters, slice_content)
    rows = 0
    while top_outline(top_settings, slice_w, slice_height(slice_settings, rows + 1))["area"] * TARGET <= basis:
        rows += 1
        if rows > 10000:
            raise Failure("no slice height brings the L under its content at the target")
    if rows == 0:
        raise Failure(f"even a slice of one row leaves the L under {percent(TARGET)}")
    slice_h = slice_height(slice_settings, rows)
    top = top_outline(top_settings, slice_w, slice_h)

    figures = {
        "target": TARGET, "row_height": top_settings["row_height"], "slice_master": master, "content": content,
        "basis": basis,
        "slice": {"die_w": slice_w, "die_h": slice_h, "rows": rows, "cells": slice_content["cells"],
                  "cell_area": slice_content["cell_area"], "macro_area": macro_area,
                  "core_margin_y": slice_settings["core_margin_y"], "pin_band_um": slice_settings["pin_band_um"]},
        "top": dict(top, spine_rows=int(top_settings["spine_rows"]), cells=top_content["cells"],
                    cell_area=top_content["cell_area"],
                    **{name: top_settings[name] for name in ("pin_band_um", "core_margin_x", "core_margin_y", "channel_um")}),
    }
    used = layout_in_use(args.slice_def, args.top_def, masters, figures)

    macros = ", ".join(f"{count} {name}" for name, count in sorted(slice_content["macros"].items()))
    content_rows = [
        ["part", "cells", "cell area (um²)", "macros", "macro area (um²)"],
        ["hn_slice", number(slice_content["cells"]), number(slice_content["cell_area"]), macros, number(macro_area)],
        ["mastic_hn, own cells", number(top_content["cells"]), number(top_content["cell_area"]), f"8 {master}", ""],
        ["L, 8 slices and the top", number(8 * slice_content["cells"] + top_content["cells"]),
         number(8 * slice_content["cell_area"] + top_content["cell_area"]), "", number(8 * macro_area)],
    ]
    spine_um = top_settings["spine_rows"] * top_settings["row_height"]
    outline_rows = [
        ["item", "at 52%", "in use"],
        ["slice (um)", size(slice_w, slice_h), size(used["slice_w"], used["slice_h"])],
        ["slice rows", str(rows), rows_text(used["slice_rows"])],
        ["spine rows", f"{int(top_settings['spine_rows'])} ({spine_um:.2f} um)", str(used["spine_rows"])],
        ["bounding box (um)", size(top["box_w"], top["box_h"]), size(used["box_w"], used["box_h"])],
        ["notch, south-east (um)", notch(top), notch(used)],
        ["die area of the L (um²)", number(top["area"]), number(used["area"])],
        ["content / die area", percent(content / top["area"]), percent(content / used["area"])],
    ]
    text, rst = tables([("Synthesized content", content_rows), ("Outline at 52% and in use", outline_rows)])
    taller = top_outline(top_settings, slice_w, slice_height(slice_settings, rows + 1))
    summary = (f"content {number(basis)} um², die area at {percent(TARGET)} {number(basis / TARGET)} um²; "
               f"{rows} slice rows give {percent(basis / top['area'])}, "
               f"{rows + 1} would give {percent(basis / taller['area'])}")
    if basis != content:
        summary = (f"outline from the content at RTL freeze: {summary}\n"
                   f"synthesized content now {number(content)} um², {percent(content / top['area'])} of that outline")
    sources = (f"from {args.slice_netlist} and {args.top_netlist}, spine rows from {args.top_settings}, "
               f"in use from {args.slice_def} and {args.top_def}")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "outline.txt"), "w") as handle:
        handle.write(f"{sources}\n\n{text}{summary}\n")
    with open(os.path.join(args.out, "outline.rst"), "w") as handle:
        handle.write(rst)
    with open(os.path.join(args.out, "outline.json"), "w") as handle:
        json.dump(figures, handle, indent=1)
    print(f"{sources}\n\n{text}{summary}")
    return 0


def check(args):
    try:
        figures = json.load(open(args.derived))
        slice_figures = figures["slice"]
        top_figures = figures["top"]
        row = figures["row_height"]
        content = figures["content"]
        master = figures["slice_master"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the derived outline {args.derived}: {error}")
    masters = read_lefs(platform_lefs(args.platform) + [args.slice_abstract])
    if master not in masters:
        raise Failure(f"{args.slice_abstract} does not describe {master}")
    used = layout_in_use(args.slice_def, args.top_def, masters, figures)
    faults = []

    def rows(level, item, found, wanted):
        verdict = "ok" if abs(found - wanted) < 1e-3 else "OFF"
        print(f"  {item:12} {rows_text(found):>10} against {wanted:10d} derived {verdict}")
        if verdict != "ok":
            faults.append(f"{level} {item} {rows_text(found)}, derived {wanted}")

    def edge(level, item, found, wanted):
        verdict = "ok" if abs(found - wanted) <= row + EPSILON else "OFF"
        print(f"  {item:12} {found:10.2f} against {wanted:10.2f} derived ({found - wanted:+.2f} um) {verdict}")
        if verdict != "ok":
            faults.append(f"{level} {item} {found:.2f} um is {found - wanted:+.2f} um from the derived {wanted:.2f} um")

    print(f"hn_slice: {args.slice_def}")
    rows("hn_slice", "rows", used["slice_rows"], slice_figures["rows"])
    edge("hn_slice", "die width", used["slice_w"], slice_figures["die_w"])
    edge("hn_slice", "die height", used["slice_h"], slice_figures["die_h"])
    print(f"mastic_hn: {args.top_def}")
    rows("mastic_hn", "spine rows", used["spine_rows"], top_figures["spine_rows"])
    for item in ("box", "notch"):
        for axis, name in (("w", "width"), ("h", "height")):
            edge("mastic_hn", f"{item} {name}", used[f"{item}_{axis}"], top_figures[f"{item}_{axis}"])
    print(f"  die area of the L {number(used['area'])} um², derived {number(top_figures['area'])} um²")
    basis = figures.get("basis", content)
    if basis != content:
        print(f"  content at RTL freeze {number(basis)} um² over the die: {percent(basis / used['area'])} "
              f"against the starting {percent(figures['target'])}")
    print(f"  synthesized content {number(content)} um² over the die: {percent(content / used['area'])} "
          f"against the starting {percent(figures['target'])}")
    print(f"  placed content, for information: 8 x ({number(used['slice_cell_area'])} um² of slice cells + "
          f"{number(slice_figures['macro_area'])} um² of macros) + {number(used['top_cell_area'])} um² of top cells "
          f"= {number(used['placed'])} um², {percent(used['placed'] / used['area'])} of the die")

    if faults:
        for fault in faults:
            print(f"FAIL outline: {fault}")
        return 1
    print(f"PASS outline: {slice_figures['rows']} slice rows and {top_figures['spine_rows']} spine rows, "
          f"every edge within one row height ({row:g} um) of the derived outline")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--platform", required=True, help="ASAP7 platform folder with lef/")
    common.add_argument("--slice-abstract", required=True, help="LEF of the hardened slice")
    common.add_argument("--slice-def", required=True)
    common.add_argument("--top-def", required=True)

    one = commands.add_parser("derive", parents=[common], help="outline at the starting utilization")
    one.add_argument("--slice-netlist", required=True)
    one.add_argument("--top-netlist", required=True)
    one.add_argument("--slice-settings", required=True)
    one.add_argument("--top-settings", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--frozen-content", type=float, help="content of the L at RTL freeze in um², which sets the outline")

    two = commands.add_parser("check", parents=[common], help="layout outline against the derived one")
    two.add_argument("--derived", required=True, help="outline.json that derive wrote")
    args = parser.parse_args()

    try:
        return derive(args) if args.command == "derive" else check(args)
    except Failure as error:
        print(f"FAIL outline: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
