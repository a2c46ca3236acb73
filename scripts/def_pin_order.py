#!/usr/bin/env python3
"""Move a DEF's supply pins to the end of its PINS section."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
        end = next(index for index in range(start, len(lines)) if lines[index].startswith("END PINS"))
    except StopIteration:
        print(f"def_pin_order: {args.def_file} has no PINS section", file=sys.stderr)
        sys.exit(1)

    # Split the section into pin entries
    entries = []
    for line in lines[start + 1:end]:
        if re.match(r"^\s*- ", line):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        elif line.strip():
            print(f"def_pin_order: unexpected line in PINS: {line}", file=sys.stderr)
            sys.exit(1)

    # Keep the signal pins' order and put the supply pins after them
    supply = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)\b", entry[0])]
    signal = [entry for entry in entries if entry not in supply]
    if not supply:
        print(f"def_pin_order: no supply pin in {args.def_file}", file=sys.stderr)
        sys.exit(1)
    body = [line for entry in signal + supply for line in entry]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"def_pin_order: {len(signal)} signal pins, then {len(supply)} supply pins, in {args.out}")


if __name__ == "__main__":
    main()
