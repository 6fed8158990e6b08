#!/usr/bin/env python3
"""Copy a netlist with one scan flop miswired, as a bad input for the scan check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=("bypass", "enable"), required=True,
                        help="bypass: the SI pin takes the SI net of the next scan flop in the file; enable: SE is tied low")
    parser.add_argument("--index", type=int, default=100, help="which scan flop, in file order")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pin = "SI" if args.fault == "bypass" else "SE"
    connections = list(re.finditer(r"\." + pin + r"\(([^()]*)\)", text))
    if len(connections) <= args.index + 1:
        sys.exit(f"error: {args.netlist} has only {len(connections)} {pin} pins")
    target = connections[args.index]
    if args.fault == "bypass":
        replacement = connections[args.index + 1].group(1)
    else:
        replacement = "1'b0"
    text = text[: target.start(1)] + replacement + text[target.end(1):]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: {pin} pin number {args.index} now on {replacement}, was {target.group(1)}")


if __name__ == "__main__":
    main()
