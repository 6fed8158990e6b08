#!/usr/bin/env python3
"""Static IR drop of the slice and the top: sources, feed currents, figures and maps."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

NETS = ("VDD", "VSS")


class Failure(Exception):
    pass


def read_feeds(path):
    """Feed points of the slice by net, as (layer, x, y) in microns."""
    try:
        sources = tomllib.load(open(path, "rb"))["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path}: no [power] sources ({error})")
    feeds = {}
    for net in NETS:
        points = sources.get(net)
        if not points:
            raise Failure(f"{path}: no feed points for {net}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise Failure(f"{path}: unreadable feed point {point!r} of {net}")
        if len({point[0] for point in points}) != 1:
            raise Failure(f"{path}: the feed points of {net} lie on more than one layer")
        feeds[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    return feeds


def write_sources(args):
    feeds = read_feeds(args.feeds)
    os.makedirs(args.out, exist_ok=True)
    for net in NETS:
        volts = args.supply if net == "VDD" else 0.0
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as out:
            for _, x, y in feeds[net]:
                out.write(f"{x:.4f},{y:.4f},{args.size:.4f},{volts}\n")
        print(f"{net}: {len(feeds[net])} feed points on {feeds[net][0][0]}")


def read_log(path):
    """Sections of the layout tool's log, one for each solution, with the powers it printed."""
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    runs = []
    powers = {}
    annotations = []
    loads = {}
    sources = {}
    current = None
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("[ERROR") or line.startswith("Error:"):
            raise Failure(f"{path}: {line}")
        if re.search(r"PSM-00(38|39|42)", line):
            raise Failure(f"{path}: the grid is not connected: {line}")
        match = re.match(r"ir: run copy=(\S+) net=(\S+) voltage_file=(\S+)$", line)
        if match:
            current = {"copy": match.group(1), "net": match.group(2), "voltage_file": match.group(3)}
            runs.append(current)
            continue
        match = re.match(r"ir: power copy=(\S+) cells_mw=(\S+) macros_mw=(\S+) scale=(\S+)$", line)
        if match:
            powers[match.group(1)] = (float(match.group(2)), float(match.group(3)), float(match.group(4)))
            continue
        match = re.match(r"ir: loads copy=(\S+) net=(\S+) count=(\d+) total_mw=(\S+)$", line)
        if match:
            loads[(match.group(1), match.group(2))] = (int(match.group(3)), float(match.group(4)))
            continue
        match = re.match(r"ir: sources net=(\S+) pads=(\d+) points=(\d+)$", line)
        if match:
            sources[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.match(r"^(vcd|saif)\s+(\d+)$", line.strip())
        if match:
            annotations.append([int(match.group(2)), None])
            continue
        match = re.match(r"^unannotated\s+(\d+)$", line.strip())
        if match and annotations and annotations[-1][1] is None:
            annotations[-1][1] = int(match.group(1))
            continue
        if current is None:
            continue
        if re.match(r"\[INFO PSM-0040\] All shapes on net (\S+) are connected", line):
            current["connected"] = True
        for key, pattern in (("total_w", r"Total power\s*:\s*(\S+) W"), ("worst_v", r"Worstcase IR drop:\s*(\S+) V"),
                             ("supply_v", r"Supply voltage\s*:\s*(\S+) V")):
            match = re.match(pattern, line)
            if match:
                current[key] = float(match.group(1))
    for run in runs:
        missing = [key for key in ("connected", "total_w", "worst_v", "supply_v") if key not in run]
        if missing:
            raise Failure(f"{path}: the solution of {run['copy']} {run['net']} has no {', '.join(missing)}")
    for annotated, unannotated in annotations:
        if unannotated is None or unannotated > 0.005 * (annotated + unannotated):
            raise Failure(f"{path}: {unannotated} pins without activity against {annotated} annotated")
    return runs, powers, annotations, loads, sources


def read_voltages(path, net, supply):
    """Drop in volts at every instance pin of a voltage file, with place and name."""
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                raise Failure(f"{path}: unreadable row {row}")
            volts = float(row[5])
            drop = supply - volts if net == "VDD" else volts
            rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), drop))
    if not rows:
        raise Failure(f"{path} holds no pins")
    return rows


def worst_of(rows, run, path):
    name, x, y, drop = max(rows, key=lambda row: row[3])
    if abs(drop - run["worst_v"]) > 0.006 * run["worst_v"] + 1e-6:
        raise Failure(f"{path}: worst drop {drop:.6f} V against {run['worst_v']:.6f} V in the log")
    return name, x, y, drop


def feed_currents(args):
    """Current through each feed point of every copy, from the slice's own solution."""
    feeds = read_feeds(args.feeds)
    runs, powers, _, _, _ = read_log(args.log)
    os.makedirs(args.out, exist_ok=True)
    half = args.size / 2
    for run in runs:
        copy, net = run["copy"], run["net"]
        layer = feeds[net][0][0]
        em_path = run["voltage_file"].replace(".voltage.csv", ".em.csv")
        if not os.path.exists(em_path):
            raise Failure(f"{em_path} is missing")
        pieces = {}
        with open(em_path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) != 7:
                raise Failure(f"{em_path}: unexpected header {header}")
            for row in reader:
                if len(row) != 7:
                    raise Failure(f"{em_path}: unreadable row {row}")
                ends = ((row[0], round(float(row[1]), 4), round(float(row[2]), 4)),
                        (row[3], round(float(row[4]), 4), round(float(row[5]), 4)))
                current = abs(float(row[6]))
                for end, other in ((ends[0], ends[1]), (ends[1], ends[0])):
                    if end[0] == layer:
                        pieces.setdefault(end[1:], []).append((other, current))
        nodes = list(pieces)
        if not nodes:
            raise Failure(f"{em_path}: no wire on {layer}")

        # The solver feeds every node of the layer inside a source's square,
        # or the nearest one where the square holds none. All current leaves
        # a source node, because no node of a grid with sinks alone and
        # sources of one voltage is higher.
        grid = {}
        for node in nodes:
            grid.setdefault((int(node[0] // 2), int(node[1] // 2)), []).append(node)
        rows = []
        for _, fx, fy in feeds[net]:
            near = [node for cx in range(int(fx // 2) - 1, int(fx // 2) + 2)
                    for cy in range(int(fy // 2) - 1, int(fy // 2) + 2) for node in grid.get((cx, cy), [])]
            reach = half + 5e-4
            inside = [node for node in near if abs(node[0] - fx) <= reach and abs(node[1] - fy) <= reach]
            if not inside:
                inside = [min(near or nodes, key=lambda node: math.hypot(node[0] - fx, node[1] - fy))]
            own = {(layer,) + node for node in inside}
            current = sum(amps for node in inside for other, amps in pieces[node] if other not in own)
            rows.append((fx, fy, current))
        cells_mw, macros_mw, _ = powers[copy]
        expected = (cells_mw + macros_mw) * 1e-3 / args.supply
        total = sum(row[2] for row in rows)
        if abs(total - expected) > 0.01 * expected:
            raise Failure(f"{copy} {net}: the feed points carry {total * 1e3:.3f} mA, "
                          f"the powers ask for {expected * 1e3:.3f} mA")
        with open(os.path.join(args.out, f"{copy}_{net}.feeds.csv"), "w") as out:
            out.write("x_um,y_um,current_a\n")
            for fx, fy, current in rows:
                out.write(f"{fx:.4f},{fy:.4f},{current:.6e}\n")
        busiest = max(rows, key=lambda row: row[2])
        print(f"{copy} {net}: {len(rows)} feed points, {total * 1e3:.2f} mA, the most "
              f"{busiest[2] * 1e3:.3f} mA at ({busiest[0]:.3f}, {busiest[1]:.3f})")


# map pictures

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11000 11001 00010 00100 01000 10011 00011",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110", " ": "00000 00000 00000 00000 00000 00000 00000",
}
RAMP = numpy.array([[48, 18, 110], [30, 90, 200], [40, 190, 200], [240, 220, 60], [215, 40, 30]], float)


def colours(values):
    steps = numpy.clip(numpy.floor(values * 31.999), 0, 31) / 31 * (len(RAMP) - 1)
    low = numpy.floor(steps).astype(int)
    high = numpy.minimum(low + 1, len(RAMP) - 1)
    share = (steps - low)[..., None]
    return (RAMP[low] * (1 - share) + RAMP[high] * share).astype(numpy.uint8)


def text(image, x, y, string, scale=2, colour=(0, 0, 0)):
    for index, char in enumerate(string):
        for row, bits in enumerate(FONT[char].split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + (index * 6 + column) * scale
                    image[top:top + scale, left:left + scale] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_map(path, rows, net, supply, marks, worst, fill_um):
    """Drop at every pin, the worst as the top of the scale, sources in black and the worst point circled."""
    xs = numpy.array([row[1] for row in rows])
    ys = numpy.array([row[2] for row in rows])
    drops = numpy.array([row[3] for row in rows])
    x0, x1, y0, y1 = xs.min(), xs.max(), ys.min(), ys.max()
    scale = 880 / max(x1 - x0, 1e-6)
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    grid = numpy.full((height, width), numpy.nan)
    columns = ((xs - x0) * scale).astype(int)
    lines = ((y1 - ys) * scale).astype(int)
    order = numpy.argsort(drops)
    grid[lines[order], columns[order]] = drops[order]

    # empty pixels take the largest neighbour, a few microns out
    for _ in range(int(math.ceil(fill_um * scale))):
        empty = numpy.isnan(grid)
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        fill = numpy.where(numpy.isnan(around), -numpy.inf, around).max(axis=0)
        grid = numpy.where(empty & numpy.isfinite(fill), fill, grid)

    top = max(drops.max(), 1e-9)
    margin, bar = 30, 24
    image = numpy.full((height + 2 * margin, width + 3 * margin + bar + 60, 3), 255, numpy.uint8)
    plot = image[margin:margin + height, margin:margin + width]
    known = ~numpy.isnan(grid)
    plot[~known] = (225, 225, 225)
    plot[known] = colours(grid[known] / top)
    for mx, my in marks:
        column, line = int((mx - x0) * scale), int((y1 - my) * scale)
        if 0 <= column < width and 0 <= line < height:
            plot[max(line - 1, 0):line + 2, max(column - 1, 0):column + 2] = (0, 0, 0)
    column, line = int((worst[1] - x0) * scale), int((y1 - worst[2]) * scale)
    for angle in numpy.linspace(0, 2 * math.pi, 200):
        for radius in (9, 10, 11):
            px, py = column + int(radius * math.cos(angle)), line + int(radius * math.sin(angle))
            if 0 <= px < width and 0 <= py < height:
                plot[py, px] = (255, 255, 255) if radius == 10 else (0, 0, 0)

    # scale bar, from no drop at the foot to the worst at the head
    left = 2 * margin + width
    shades = numpy.linspace(1, 0, height)[:, None].repeat(bar, axis=1)
    image[margin:margin + height, left:left + bar] = colours(shades)
    text(image, left, margin - 20, f"{top / supply * 100:.2f}%")
    text(image, left, margin + height + 6, "0")
    text(image, margin, 6, net)
    write_png(path, image)
    return os.path.getsize(path)


def report(args):
    limits = {}
    for level, path in (("hn_slice", args.slice_limits), ("mastic_hn", args.top_limits)):
        try:
            limits[level] = float(tomllib.load(open(path, "rb"))["limits"]["ir_drop_pct"]) * args.scale
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            raise Failure(f"{path}: no [limits] ir_drop_pct ({error})")
    limits["flat"] = limits["hn_slice"] + limits["mastic_hn"]
    os.makedirs(args.maps, exist_ok=True)
    feeds = read_feeds(args.feeds)
    percent = 100 / args.supply
    figures = []
    failures = []

    def judge(name, value, limit, where):
        verdict = "PASS" if value <= limit else "FAIL"
        figures.append(f"{verdict} {name}: {value:.3f}% (at most {limit:.2f}%), {where}")
        if verdict == "FAIL":
            failures.append(name)

    # slice, every copy
    runs, powers, _, _, _ = read_log(args.slice_log)
    copies = sorted({run["copy"] for run in runs})
    if not copies or len(runs) != 2 * len(copies):
        raise Failure(f"{args.slice_log}: {len(runs)} solutions for {len(copies)} copies")
    own = {}
    for run in runs:
        cells_mw, macros_mw, scale = powers[run["copy"]]
        if scale != args.scale:
            raise Failure(f"{args.slice_log}: {run['copy']} ran at {scale} times, not {args.scale}")
        if abs(run["total_w"] * 1e3 - cells_mw - macros_mw) > 0.01 * (cells_mw + macros_mw):
            raise Failure(f"{args.slice_log}: {run['copy']} solved {run['total_w'] * 1e3:.2f} mW, "
                          f"set {cells_mw + macros_mw:.2f} mW")
        rows = read_voltages(run["voltage_file"], run["net"], args.supply)
        own[(run["copy"], run["net"])] = (worst_of(rows, run, run["voltage_file"]), run["voltage_file"])
        print(f"slice {run['copy']} {run['net']}: {cells_mw:.2f} mW in cells and {macros_mw:.2f} mW in macros, "
              f"worst {own[(run['copy'], run['net'])][0][3] * percent:.3f}% at "
              f"{own[(run['copy'], run['net'])][0][0]}")
    for net in NETS:
        copy = max(copies, key=lambda name: own[(name, net)][0][3])
        (name, x, y, drop), path = own[(copy, net)]
        judge(f"slice {net}", drop * percent, limits["hn_slice"], f"{copy} at {name} ({x:.3f}, {y:.3f})")
        rows = read_voltages(path, net, args.supply)
        marks = [(fx, fy) for _, fx, fy in feeds[net]]
        size = draw_map(os.path.join(args.maps, f"hn_slice_{net}.png"), rows, net, args.supply, marks,
                        (name, x, y), 1.5)
        print(f"map hn_slice_{net}.png of {copy}, {size // 1024} kB")

    if args.top_log is None:
        return verdict(figures, failures, args.scale)

    # top, from the bumps to the feed points
    runs, powers, _, loads, sources = read_log(args.top_log)
    if sorted(run["net"] for run in runs) != sorted(NETS):
        raise Failure(f"{args.top_log}: {len(runs)} solutions, not one for each of {', '.join(NETS)}")
    if "top" not in powers or powers["top"][2] != args.scale:
        raise Failure(f"{args.top_log}: the top's cells were not set at {args.scale} times their power")
    for net in NETS:
        for copy in copies:
            count, _ = loads.get((copy, net), (0, 0.0))
            if count != len(feeds[net]):
                raise Failure(f"{args.top_log}: {count} loads for {copy} {net}, {len(feeds[net])} feed points")
        expected = powers["top"][0] + sum(total for (_, rail), (_, total) in loads.items() if rail == net)
        run = next(run for run in runs if run["net"] == net)
        if abs(run["total_w"] * 1e3 - expected) > 0.01 * expected:
            raise Failure(f"{args.top_log}: {net} solved {run['total_w'] * 1e3:.2f} mW, set {expected:.2f} mW")
    pattern = re.compile(r"^ir_feed_(\w+?)_(VDD|VSS)_(\d+)$")
    top_feed = {}
    top_files = {}
    for run in runs:
        net = run["net"]
        top_files[net] = run["voltage_file"]
        rows = read_voltages(run["voltage_file"], net, args.supply)
        name, x, y, drop = worst_of(rows, run, run["voltage_file"])
        cells = [row for row in rows if not pattern.match(row[0])]
        cell = max(cells, key=lambda row: row[3])
        for row in rows:
            match = pattern.match(row[0])
            if match:
                key = (match.group(1), net)
                if key not in top_feed or row[3] > top_feed[key][3]:
                    top_feed[key] = row
        pads, points = sources[net]
        print(f"top {net}: {run['total_w'] * 1e3:.1f} mW from {pads} pads at {points} points, worst "
              f"{drop * percent:.3f}% at {name} ({x:.3f}, {y:.3f}), of the top's own cells "
              f"{cell[3] * percent:.3f}% at {cell[0]} ({cell[1]:.3f}, {cell[2]:.3f})")
        judge(f"top {net}", drop * percent, limits["mastic_hn"], f"at {name} ({x:.3f}, {y:.3f})")
        marks = []
        for line in open(os.path.join(os.path.dirname(run["voltage_file"]), f"{net}.vsrc")):
            values = line.strip().split(",")
            marks.append((float(values[0]), float(values[1])))
        size = draw_map(os.path.join(args.maps, f"mastic_hn_{net}.png"), rows, net, args.supply, marks,
                        (name, x, y), 6.0)
        print(f"map mastic_hn_{net}.png, {size // 1024} kB")

    # flat: the top's worst feed point of a slice and that copy's own worst
    for net in NETS:
        flats = []
        for copy in copies:
            if (copy, net) not in top_feed:
                raise Failure(f"{args.top_log}: no feed point of {copy} {net} in the voltage file")
            feed = top_feed[(copy, net)]
            inside = own[(copy, net)][0]
            flats.append((feed[3] + inside[3], copy, feed, inside))
            print(f"flat {copy} {net}: {feed[3] * percent:.3f}% at the feed point ({feed[1]:.3f}, {feed[2]:.3f}) "
                  f"and {inside[3] * percent:.3f}% inside, {(feed[3] + inside[3]) * percent:.3f}%")
        total, copy, feed, inside = max(flats)
        judge(f"flat {net}", total * percent, limits["flat"],
              f"{copy}: {feed[3] * percent:.3f}% to its feed point ({feed[1]:.3f}, {feed[2]:.3f}) and "
              f"{inside[3] * percent:.3f}% inside at {inside[0]}")
        if args.top_def:
            flat_map(args, net, copies, top_files[net], top_feed, own, percent, (copy, feed, inside))

    return verdict(figures, failures, args.scale)


def slice_origins(path, copies):
    """Lower-left corner of every slice copy in the top's DEF, in um."""
    pattern = re.compile(r"^\s*-\s+(\S+)\s+hn_slice\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units, origins = None, {}
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match:
                name, x, y, orientation = match.groups()
                if orientation != "N":
                    raise Failure(f"{path}: {name} is placed {orientation}; only N is mapped flat")
                origins[name] = (int(x) / units, int(y) / units)
    missing = [copy for copy in copies if copy not in origins]
    if units is None or missing:
        raise Failure(f"{path}: no units or no placement of {', '.join(missing) or 'any copy'}")
    return origins


def flat_map(args, net, copies, top_file, top_feed, own, percent, worst):
    """Flat drop at every pin: the top's own pins, and each slice pin's drop inside its copy on top of
    the top's worst feed point of that copy, with the table behind the picture."""
    origins = slice_origins(args.top_def, copies)
    pattern = re.compile(r"^ir_feed_")
    rows = [row for row in read_voltages(top_file, net, args.supply) if not pattern.match(row[0])]
    for copy in copies:
        x0, y0 = origins[copy]
        feed_drop = top_feed[(copy, net)][3]
        rows += [(f"{copy}/{name}", x0 + x, y0 + y, feed_drop + drop)
                 for name, x, y, drop in read_voltages(own[(copy, net)][1], net, args.supply)]
    copy, feed, inside = worst
    name, x, y, drop = max(rows, key=lambda row: row[3])
    if abs(drop - feed[3] - inside[3]) > 1e-9:
        raise Failure(f"flat {net}: the map's worst {drop:.6f} V differs from the figure's "
                      f"{feed[3] + inside[3]:.6f} V")
    table = os.path.join(args.maps, f"flat_{net}.drop.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["Instance", "X location", "Y location", "Drop (V)"])
        for row in rows:
            writer.writerow([row[0], f"{row[1]:.4f}", f"{row[2]:.4f}", f"{row[3]:.6f}"])
    size = draw_map(os.path.join(args.maps, f"flat_{net}.png"), rows, net, args.supply, [], (name, x, y), 6.0)
    print(f"map flat_{net}.png and flat_{net}.drop.csv, {len(rows)} pins, worst {drop * percent:.3f}% "
          f"at {name}, {size // 1024} kB")


def verdict(figures, failures, scale):
    for line in figures:
        print(line)
    if failures:
        print(f"FAIL ir_drop: {', '.join(failures)} over the limit at {scale} times peak-load power")
        return 1
    print(f"PASS ir_drop: every figure within its limit at {scale} times peak-load power")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources", help="source files of the slice from its feed points")
    sources.add_argument("feeds")
    sources.add_argument("--out", required=True)
    sources.add_argument("--size", type=float, required=True, help="side of each source's square, um")
    sources.add_argument("--supply", type=float, required=True)
    currents = commands.add_parser("feeds", help="current of each feed point from the slice's solutions")
    currents.add_argument("feeds")
    currents.add_argument("--log", required=True)
    currents.add_argument("--out", required=True)
    currents.add_argument("--size", type=float, required=True)
    currents.add_argument("--supply", type=float, required=True)
    figures = commands.add_parser("report", help="figures, limits and maps")
    figures.add_argument("--feeds", required=True)
    figures.add_argument("--slice-log", required=True)
    figures.add_argument("--top-log", help="left out, the slice alone is judged")
    figures.add_argument("--slice-limits", required=True)
    figures.add_argument("--top-limits", required=True)
    figures.add_argument("--scale", type=float, required=True)
    figures.add_argument("--supply", type=float, required=True)
    figures.add_argument("--maps", required=True)
    figures.add_argument("--top-def", help="the top's DEF, for the flat maps")
    args = parser.parse_args()
    try:
        if args.command == "sources":
            write_sources(args)
        elif args.command == "feeds":
            feed_currents(args)
        else:
            return report(args)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL ir_drop: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
