#!/usr/bin/env python3
"""Lastovo slice register check"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import platform_lefs, read_def, read_lef  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
SLICE_NAME = re.compile(r"g_(?:lane|slot)\[(\d+)\]")
GROUP_NAME = re.compile(r"g_group\[(\d+)\]")
SLICES = 16
TOLERANCE = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.sites):
        if not Path(path).is_file():
            print(f"FAIL input: {path} not found")
            sys.exit(1)
    masters = read_lef(platform_lefs(args.platform))
    print(f"check_slices: reading {args.def_file}")
    design = read_def(args.def_file)
    with open(args.sites) as table:
        sites = {row["instance"]: row for row in csv.DictReader(table)}
    print(f"check_slices: {len(sites)} sites in {args.sites}")

    failures = []

    def item(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    # Find the slice registers by name
    registers = {}
    for name, component in design.components.items():
        match = SLICE_NAME.search(component.plain)
        if match and SEQUENTIAL.match(component.master):
            registers[name] = int(match.group(1))
    without_site = sorted(set(registers) - set(sites))
    item("slices:sites", not without_site, f"{len(registers)} slice registers, {len(without_site)} without a site"
         + (f", such as {without_site[0]}" if without_site else ""))
    stale = sorted(set(sites) - set(registers))
    item("slices:stale", not stale, f"{len(stale)} sites name no slice register" + (f": {stale[:3]}" if stale else ""))

    # Hold each register to its slice and site
    wrong_slice, outside, far, unplaced = [], [], [], []
    worst = 0.0
    per_slice = [0] * SLICES
    for name, lane in sorted(registers.items()):
        if name not in sites:
            continue
        site = sites[name]
        component = design.components[name]
        if component.status not in ("PLACED", "FIXED"):
            unplaced.append(name)
            continue
        master = masters[component.master]
        group = GROUP_NAME.search(component.plain)
        if int(site["slice"]) != lane or (group and int(site["group"]) != int(group.group(1))):
            wrong_slice.append(name)
        low, high = float(site["band_low"]), float(site["band_high"])
        left, right = float(site["column_low"]), float(site["column_high"])
        if not (low - 1e-6 <= component.y and component.y + master.height <= high + 1e-6
                and left - 1e-6 <= component.x and component.x + master.width <= right + 1e-6):
            outside.append(name)
        distance = math.hypot(component.x - float(site["x"]), component.y - float(site["y"]))
        worst = max(worst, distance)
        if distance > TOLERANCE:
            far.append(f"{name} ({distance:.2f} um)")
        per_slice[lane] += 1
    item("slices:placed", not unplaced, f"{len(unplaced)} slice registers unplaced")
    item("slices:assignment", not wrong_slice, f"{len(wrong_slice)} sites in another slice or group column than "
         f"the name gives" + (f", such as {wrong_slice[0]}" if wrong_slice else ""))
    item("slices:inside", not outside, f"{len(outside)} registers outside their slice and group column"
         + (f", such as {outside[0]}" if outside else ""))
    item("slices:distance", not far, f"{len(far)} registers more than {TOLERANCE} um from their site, "
         f"worst {worst:.3f} um" + (f", such as {far[0]}" if far else ""))
    empty = [lane for lane in range(SLICES) if per_slice[lane] == 0]
    item("slices:populated", not empty, f"registers per slice {min(per_slice)} to {max(per_slice)}"
         + (f", empty: {empty}" if empty else ""))

    if failures:
        print(f"check_slices: FAIL ({len(failures)} items: {', '.join(failures)})")
        sys.exit(1)
    print("check_slices: PASS")


if __name__ == "__main__":
    main()
