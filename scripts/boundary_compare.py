#!/usr/bin/env python3
"""Compare the slack through every pin of every slice copy, timed with the slice's views, with the flat run's."""

import argparse
import re
import sys
from pathlib import Path

# a view may be optimistic by no more than rounding
TOLERANCE_PS = 0.001


def read_status(folder, faults):
    path = folder / "session.status"
    if not path.is_file():
        faults.append(f"{path} is missing, so the session did not end")
        return
    status = dict(re.findall(r"^(exit|seconds) (\d+)$", path.read_text(), re.M))
    if status.get("exit") != "0":
        faults.append(f"{folder} exited {status.get('exit', 'without a code')}")


def read_pins(path, faults):
    if not path.is_file():
        faults.append(f"{path} is missing")
        return None
    pins = {}
    for line in path.read_text().splitlines():
        parts = line.split("\t")
        try:
            pins[(parts[0], parts[1])] = (parts[2], float(parts[3]), float(parts[4]))
        except (IndexError, ValueError):
            faults.append(f"{path}: unparsed line '{line}'")
    if not pins:
        faults.append(f"{path} lists no pin")
    return pins


def compare(session, root):
    faults = []
    flat_folder = root / session
    model_folder = root / "models" / session
    for folder in (flat_folder, model_folder):
        read_status(folder, faults)
    flat = read_pins(flat_folder / "boundary.tsv", faults)
    models = read_pins(model_folder / "boundary.tsv", faults)
    if flat is None or models is None:
        return None, faults, []

    only_flat = sorted(set(flat) - set(models))
    if only_flat:
        faults.append(f"{len(only_flat)} pins timed flat but not with the views: "
                      + " ".join("/".join(key) for key in only_flat[:5]))
    worst = {}
    optimistic = []
    for key in sorted(set(flat) & set(models)):
        direction, flat_setup, flat_hold = flat[key]
        for check, model_slack, flat_slack in (("setup", models[key][1], flat_setup), ("hold", models[key][2], flat_hold)):
            if abs(flat_slack) > 1e6:
                continue
            name = f"{direction}_{check}"
            for side, slack in (("model", model_slack), ("flat", flat_slack)):
                if (side, name) not in worst or slack < worst[(side, name)]:
                    worst[(side, name)] = slack
            if model_slack > flat_slack + TOLERANCE_PS:
                optimistic.append((model_slack - flat_slack, "/".join(key), check, model_slack, flat_slack))
    optimistic.sort(reverse=True)
    if optimistic:
        faults.append(f"{len(optimistic)} pin checks where the view is optimistic, worst "
                      f"{optimistic[0][1]} {optimistic[0][2]}: {optimistic[0][3]:+.1f} ps with the views, "
                      f"{optimistic[0][4]:+.1f} ps flat")
    return worst, faults, optimistic


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", type=Path, help="flat timing folder, with the view sessions in models/")
    parser.add_argument("sessions", nargs="+", help="MODE_CORNER")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    heads = ["into setup", "into hold", "out setup", "out hold"]
    lines = [f"{'mode':>5} {'corner':>6} " + " ".join(f"{head + ' view':>15} {'flat':>8}" for head in heads)
             + f" {'optimistic':>10}  verdict"]
    details = []
    failed = 0
    for session in args.sessions:
        mode, corner = session.split("_")
        worst, faults, optimistic = compare(session, args.root)
        row = f"{mode:>5} {corner:>6} "
        for name in ("into_setup", "into_hold", "out_setup", "out_hold"):
            for side, width in (("model", 15), ("flat", 8)):
                value = worst.get((side, name)) if worst else None
                row += f"{'-' if value is None else format(value, '+.1f'):>{width}} "
        row += f"{len(optimistic):>10}  {'fail' if faults else 'pass'}"
        lines.append(row)
        for fault in faults:
            print(f"FAIL boundary: {session}: {fault}")
        for difference, pin, check, model_slack, flat_slack in optimistic[:10]:
            details.append(f"{session:>9} {pin:<32} {check:<5} view {model_slack:+9.1f}  flat {flat_slack:+9.1f}  "
                           f"by {difference:.1f}")
        failed += bool(faults)
    lines += ["", "worst slack in ps over the pins of every slice copy, with the slice's timing views and flat"]
    if details:
        lines += ["", "pins where the view is optimistic, up to ten a session", ""] + details
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"FAIL boundary: {failed} of {len(args.sessions)} sessions")
        return 1
    print(f"PASS boundary: {len(args.sessions)} sessions, no view optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
