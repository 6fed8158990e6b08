#!/usr/bin/env python3
"""Copy an RTL file with the reset assignment of one register removed, as a bad input."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("out")
    parser.add_argument("--register", required=True)
    args = parser.parse_args()

    lines = open(args.rtl).readlines()
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"if \(!rst_n\b", line):
            in_reset = True
        elif re.match(r"\s*end\b", line):
            in_reset = False
        elif in_reset and re.match(r"\s*" + re.escape(args.register) + r"\s*<=", line):
            del lines[number]
            open(args.out, "w").writelines(lines)
            print(f"{args.out}: reset of {args.register} removed (line {number + 1} of {args.rtl})")
            return 0
    sys.exit(f"error: no reset assignment of {args.register} in {args.rtl}")


if __name__ == "__main__":
    sys.exit(main())
