#!/usr/bin/env python3
"""Compare the timing of each stand-alone constraint file with the sign-off run and with its source constraints."""

import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 1.0


def read_status(folder, faults):
    path = folder / "session.status"
    if not path.is_file():
        faults.append(f"{path} is missing, so the session did not end")
        return
    status = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(exit|seconds) (\d+)", line.strip())
        if not match:
            faults.append(f"{path}: unparsed line '{line}'")
            continue
        status[match.group(1)] = int(match.group(2))
    if status.get("exit") == 124:
        faults.append(f"{folder.name} timed out after {status.get('seconds')} s")
    elif status.get("exit") != 0:
        failed = [line for line in (folder / "session.log").read_text(errors="replace").splitlines()
                  if "FAIL" in line or line.startswith("Error")] if (folder / "session.log").is_file() else []
        faults.append(f"{folder.name} exited {status.get('exit')}: {'; '.join(failed[:3]) or 'see its session.log'}")


def read_figures(folder, faults):
    path = folder / "figures"
    if not path.is_file():
        faults.append(f"{path} is missing")
        return None
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            faults.append(f"{path}: unparsed line '{line}'")
            continue
        figures[parts[0]] = parts[1]
    for key in ("setup_wns_ps", "hold_wns_ps", "ports"):
        try:
            figures[key] = float(figures[key])
        except (KeyError, ValueError):
            faults.append(f"{path}: {key} missing or not a number")
            return None
    return figures


def read_ports(folder, faults):
    path = folder / "ports.tsv"
    if not path.is_file():
        faults.append(f"{path} is missing")
        return None
    ports = {}
    for line in path.read_text().splitlines():
        parts = line.split("\t")
        try:
            ports[parts[0]] = (float(parts[1]), float(parts[2]))
        except (IndexError, ValueError):
            faults.append(f"{path}: unparsed line '{line}'")
    if not ports:
        faults.append(f"{path} lists no port")
    return ports


def signoff_slack(report, mode, corner, check, faults):
    key = f"{check}_slack_{mode}_{corner}_ns"
    try:
        return float(report["figures"][key]) * 1000.0
    except (KeyError, TypeError, ValueError):
        faults.append(f"the sign-off report has no figure {key}")
        return None


def judge(session, standalone, checks, signoff, reports):
    level, name = session.split("/")
    mode, corner = name.split("_")
    faults = []
    row = {"level": level, "mode": mode, "corner": corner}

    if level not in reports:
        path = signoff / level / "report.json"
        try:
            reports[level] = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            reports[level] = None
            print(f"FAIL check_sdc: {level}: sign-off report {path} unreadable: {error}")
    report = reports[level]
    if report is None:
        return row, [f"no sign-off report of {level}"]

    written = standalone / level / f"write_{name}"
    checked = checks / level / f"check_{name}"
    for folder in (written, checked):
        read_status(folder, faults)
    source = read_figures(written, faults)
    alone = read_figures(checked, faults)
    source_ports = read_ports(written, faults)
    alone_ports = read_ports(checked, faults)
    if None in (source, alone, source_ports, alone_ports):
        return row, faults

    for check, key in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
        reference = signoff_slack(report, mode, corner, check, faults)
        row[f"signoff_{check}"] = reference
        row[f"source_{check}"] = source[key]
        row[f"alone_{check}"] = alone[key]
        if reference is None:
            continue
        for label, figures in (("stand-alone", alone), ("source", source)):
            if abs(figures[key] - reference) > TOLERANCE_PS:
                faults.append(f"{check} WNS {figures[key]:+.3f} ps with the {label} constraints, "
                              f"sign-off {reference:+.3f} ps")

    missing = sorted(set(source_ports) ^ set(alone_ports))
    if missing:
        faults.append(f"{len(missing)} ports timed in only one session: {' '.join(missing[:5])}")
    worst = 0.0
    for port in sorted(set(source_ports) & set(alone_ports)):
        for index, check in enumerate(("setup", "hold")):
            difference = alone_ports[port][index] - source_ports[port][index]
            worst = max(worst, abs(difference))
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"port {port} {check} slack {alone_ports[port][index]:+.3f} ps stand-alone, "
                              f"{source_ports[port][index]:+.3f} ps with the source constraints")
    row["ports"] = len(alone_ports)
    row["port_difference"] = worst
    return row, faults


def cell(value, form):
    return "-" if value is None else form.format(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("standalone", type=Path, help="folder of the files and their writing sessions")
    parser.add_argument("signoff", type=Path, help="folder of the sign-off runs, one a level")
    parser.add_argument("sessions", nargs="+", help="LEVEL/MODE_CORNER")
    parser.add_argument("--checks", type=Path, help="folder of the checking sessions (default: standalone)")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    reports = {}
    lines = [f"{'level':>9} {'mode':>5} {'corner':>6} {'setup sign-off':>14} {'stand-alone':>11} "
             f"{'hold sign-off':>13} {'stand-alone':>11} {'ports':>5} {'port diff':>9}  verdict"]
    failed = 0
    for session in args.sessions:
        row, faults = judge(session, args.standalone, args.checks or args.standalone, args.signoff, reports)
        lines.append(f"{row['level']:>9} {row['mode']:>5} {row['corner']:>6} "
                     f"{cell(row.get('signoff_setup'), '{:+.3f}'):>14} {cell(row.get('alone_setup'), '{:+.3f}'):>11} "
                     f"{cell(row.get('signoff_hold'), '{:+.3f}'):>13} {cell(row.get('alone_hold'), '{:+.3f}'):>11} "
                     f"{cell(row.get('ports'), '{}'):>5} {cell(row.get('port_difference'), '{:.3f}'):>9}  "
                     f"{'fail' if faults else 'pass'}")
        for fault in faults:
            print(f"FAIL check_sdc: {session}: {fault}")
        failed += bool(faults)
    lines += ["", f"slack in ps; each figure within {TOLERANCE_PS} ps of sign-off, and each port's within "
              f"{TOLERANCE_PS} ps of the source constraints in the same session set-up"]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"FAIL check_sdc: {failed} of {len(args.sessions)} sessions")
        return 1
    print(f"PASS check_sdc: {len(args.sessions)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
