#!/usr/bin/env python3
"""Copy the slice netlist under a new name with one memory pin tied off, and a top netlist
whose one slice copy takes it, as a bad input for the BIST check."""

import argparse
import re
import sys


def connection(text, instance, pin):
    """Span of one pin's connection inside the named instance."""
    name = re.escape(instance if re.fullmatch(r"\w+", instance) else "\\" + instance + " ")
    match = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"error: no instance {instance}")
    end = text.index(";", match.end())
    found = re.compile(r"\." + pin + r"\s*\(").search(text, match.end(), end)
    if not found:
        sys.exit(f"error: {instance} has no pin {pin}")
    depth = 0
    for position in range(found.end(), end):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            if depth == 0:
                return found.end(), position
            depth -= 1
    sys.exit(f"error: unreadable connection of {instance}.{pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_netlist")
    parser.add_argument("top_netlist")
    parser.add_argument("slice_out")
    parser.add_argument("top_out")
    parser.add_argument("--module", default="hn_slice")
    parser.add_argument("--instance", default="g_dir[3].u_sram.u_macro")
    parser.add_argument("--pin", default="wd_in")
    parser.add_argument("--bit", type=int, default=17)
    parser.add_argument("--value", default="1'b0")
    parser.add_argument("--copy", default="u_slice5", help="the one slice instance of the top that takes the copy")
    args = parser.parse_args()
    broken = args.module + "_broken"

    text = open(args.slice_netlist).read()
    text, count = re.subn(r"^(\s*module\s+)" + re.escape(args.module) + r"\b", r"\g<1>" + broken, text, flags=re.M)
    if count != 1:
        sys.exit(f"error: {args.slice_netlist} defines {args.module} {count} times")
    start, end = connection(text, args.instance, args.pin)
    body = text[start:end].strip()
    if not (body.startswith("{") and body.endswith("}")):
        sys.exit(f"error: {args.instance}.{args.pin} is not a concatenation of bits")
    bits = [bit.strip() for bit in body[1:-1].split(",")]
    if args.bit >= len(bits):
        sys.exit(f"error: {args.instance}.{args.pin} has {len(bits)} bits")
    position = len(bits) - 1 - args.bit
    old = bits[position]
    bits[position] = args.value
    text = text[:start] + "{" + ",\n    ".join(bits) + "}" + text[end:]
    with open(args.slice_out, "w") as out:
        out.write(text)

    text = open(args.top_netlist).read()
    text, count = re.subn(r"^(\s*)" + re.escape(args.module) + r"(\s+" + re.escape(args.copy) + r"\s*\()",
                          r"\g<1>" + broken + r"\g<2>", text, flags=re.M)
    if count != 1:
        sys.exit(f"error: {args.top_netlist} has {count} instances {args.copy} of {args.module}")
    with open(args.top_out, "w") as out:
        out.write(text)
    print(f"{args.slice_out}: {args.instance}.{args.pin}[{args.bit}] tied to {args.value}, was {old}; "
          f"{args.copy} of {args.top_out} takes {broken}")


if __name__ == "__main__":
    main()
