#!/usr/bin/env python3
"""Tabulate the flat timing sessions and fail on any negative slack, failed check or unreadable output."""

import argparse
import re
import sys
from pathlib import Path

CLOCK_KEYS = ("sinks", "latency_min_ps", "latency_max_ps", "flop_mean_ps", "skew_ps", "spread_ps")
TEXT_KEYS = ("mode", "corner")
COUNT_KEYS = ("copies", "instances", "unannotated_loaded", "unclocked_pins")
SLACK_KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
              "top_setup_wns_ps", "top_hold_wns_ps", "copies_setup_wns_ps", "copies_hold_wns_ps",
              "boundary_setup_wns_ps", "boundary_hold_wns_ps")
REPORT_HEADS = {"timing.rpt": "Flat timing of ", "clocks.rpt": "Clock latency of "}
COLUMNS = (
    ("mode", "mode", "{}"),
    ("corner", "corner", "{}"),
    ("setup WNS", "setup_wns_ps", "{:+.1f}"),
    ("setup TNS", "setup_tns_ps", "{:.1f}"),
    ("hold WNS", "hold_wns_ps", "{:+.1f}"),
    ("hold TNS", "hold_tns_ps", "{:.1f}"),
    ("boundary setup", "boundary_setup_wns_ps", "{:+.1f}"),
    ("boundary hold", "boundary_hold_wns_ps", "{:+.1f}"),
    ("clk insertion", "clk_latency_max_ps", "{:.1f}"),
    ("clk skew", "clk_skew_ps", "{:.1f}"),
    ("reg_clk insertion", "reg_clk_latency_max_ps", "{:.1f}"),
    ("reg_clk skew", "reg_clk_skew_ps", "{:.1f}"),
    ("seconds", "seconds", "{:.0f}"),
)


def read_text(path, faults):
    if not path.is_file():
        faults.append(f"{path.name} is missing")
        return None
    text = path.read_text(errors="replace")
    if not text.strip():
        faults.append(f"{path.name} is empty")
        return None
    return text


def read_status(folder, faults):
    text = read_text(folder / "session.status", faults)
    if text is None:
        faults.append("the session did not end")
        return None
    status = {}
    for line in text.splitlines():
        match = re.fullmatch(r"(exit|seconds) (\d+)", line.strip())
        if not match:
            faults.append(f"session.status: unparsed line '{line}'")
            continue
        status[match.group(1)] = int(match.group(2))
    if "exit" not in status or "seconds" not in status:
        faults.append("session.status lacks the exit code or the time")
        return None
    if status["exit"] == 124:
        faults.append(f"the session timed out after {status['seconds']} s")
    elif status["exit"] != 0:
        faults.append(f"the session exited {status['exit']}")
    return status


def read_log(folder, faults):
    text = read_text(folder / "session.log", faults)
    if text is None:
        return
    for line in text.splitlines():
        if line.startswith("[ERROR") or line.startswith("Error:"):
            faults.append(f"session.log: {line.strip()}")
        elif re.match(r"check \S+: FAIL", line):
            faults.append(line.strip())
    if not re.search(r"^checks passed$", text, re.M):
        faults.append("session.log does not end its checks with 'checks passed'")


def read_figures(folder, faults):
    text = read_text(folder / "figures", faults)
    if text is None:
        return None
    figures = {}
    for line in text.splitlines():
        match = re.fullmatch(r"(\w+) (\S+)", line.strip())
        key = match.group(1) if match else None
        clock_key = key and any(key.endswith("_" + name) and len(key) > len(name) + 1 for name in CLOCK_KEYS)
        if key in TEXT_KEYS:
            figures[key] = match.group(2)
        elif key in COUNT_KEYS or key in SLACK_KEYS or clock_key:
            try:
                figures[key] = float(match.group(2))
            except ValueError:
                faults.append(f"figures: unparsed line '{line}'")
        else:
            faults.append(f"figures: unparsed line '{line}'")
    needed = TEXT_KEYS + COUNT_KEYS + SLACK_KEYS + tuple("clk_" + name for name in CLOCK_KEYS)
    missing = [key for key in needed if key not in figures]
    if missing:
        faults.append(f"figures lacks {', '.join(missing)}")
        return None
    return figures


def judge(session, figures, faults):
    mode, corner = session.split("_", 1)
    if (figures["mode"], figures["corner"]) != (mode, corner):
        faults.append(f"figures are of {figures['mode']}_{figures['corner']}")
    if figures["copies"] < 1:
        faults.append("no slice copy was timed")
    for key in SLACK_KEYS:
        if figures[key] < 0:
            faults.append(f"{key.replace('_ps', '')} {figures[key]:+.1f} ps")
    if figures["unannotated_loaded"] > 0:
        faults.append(f"{figures['unannotated_loaded']:.0f} loaded drivers have no parasitics")
    if figures["unclocked_pins"] > 0:
        faults.append(f"{figures['unclocked_pins']:.0f} register clock pins have no clock")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the session folders")
    parser.add_argument("sessions", nargs="+", help="session names, MODE_CORNER")
    parser.add_argument("--out", type=Path, required=True, help="summary table to write")
    args = parser.parse_args()

    rows = []
    failures = []
    for session in args.sessions:
        folder = args.folder / session
        faults = []
        status = read_status(folder, faults)
        read_log(folder, faults)
        for name, head in REPORT_HEADS.items():
            text = read_text(folder / name, faults)
            if text is not None and not text.startswith(head):
                faults.append(f"{name} does not begin with '{head.strip()}'")
        figures = read_figures(folder, faults)
        if figures is not None:
            judge(session, figures, faults)
            if status is not None:
                figures["seconds"] = status["seconds"]
        row = []
        for _, key, form in COLUMNS:
            value = figures.get(key) if figures else None
            row.append("-" if value is None else form.format(value))
        if figures is None:
            row[0:2] = session.split("_", 1)
        row.append("FAIL" if faults else "pass")
        rows.append(row)
        failures += [f"{session}: {fault}" for fault in faults]

    heads = [head for head, _, _ in COLUMNS] + ["verdict"]
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    lines = ["  ".join(head.rjust(width) for head, width in zip(heads, widths))]
    lines += ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append("")
    lines.append("slack, insertion and skew in ps; insertion is the latest clock arrival at a register,")
    lines.append("skew the spread of arrivals over the flops of the top and every slice copy")
    if failures:
        lines.append("")
        lines += [f"FAIL flat_timing: {failure}" for failure in failures]
    else:
        lines.append(f"PASS flat_timing: {len(rows)} sessions")
    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
