#!/usr/bin/env python3
# Threshold-voltage share check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count_flavours(def_path):
    counts = Counter()
    inside = False
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        master = match.group(2)
        if PHYSICAL.match(master):
            continue
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if suffix:
            counts[FLAVOURS[suffix.group(1)]] += 1
        else:
            counts["other"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of the cells to its limit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share, percent of cells")
    args = parser.parse_args()

    # Count the logic cells by flavour
    print(f"check_vt: reading {args.def_file}")
    counts = count_flavours(args.def_file)
    cells = sum(value for key, value in counts.items() if key != "other")
    if cells == 0:
        print("FAIL vt:cells: no logic cells found")
        sys.exit(1)
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"INFO vt:{flavour}: {counts[flavour]} cells, {100 * counts[flavour] / cells:.1f}%")
    print(f"INFO vt:other: {counts['other']} macros and cells of no flavour, not counted")

    # Judge the SLVT share
    share = 100 * counts["SLVT"] / cells
    ok = share <= args.max_slvt
    print(f"{'PASS' if ok else 'FAIL'} vt:slvt_share: {share:.1f}% of {cells} cells, limit {args.max_slvt:.0f}%")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
