#!/usr/bin/env python3
"""Lastovo slice sites for the datapath registers"""

import argparse
import bisect
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from layout_files import platform_lefs, read_def, read_lef, read_settings  # noqa: E402

SLICES = 16
GROUPS = 4
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
SLICE_NAME = re.compile(r"g_(?:lane|slot)\[(\d+)\]")
GROUP_NAME = re.compile(r"g_group\[(\d+)\]")
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}

# Nets with more pins than this (clocks, resets, enables, selects) say
# nothing about where a register belongs, so the cone search skips them.
WIDE_NET = 48
CONE_DEPTH = 12
CONE_CELLS = 800


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Rows:
    """Free site intervals of the rows, in sites from the core's left edge."""

    def __init__(self, design, site, origin):
        self.site = site
        self.origin = origin
        self.pieces = defaultdict(list)
        self.orient = {}
        self.used = defaultdict(list)
        for row in design.rows:
            key = round(row.y, 3)
            start = round((row.x - origin) / site)
            self.pieces[key].append((start, start + row.sites))
            self.orient[key] = row.orient

    def block(self, y, start, end):
        intervals = self.used[round(y, 3)]
        bisect.insort(intervals, (start, end))

    def free(self, y, start, end):
        if not any(a <= start and end <= b for a, b in self.pieces.get(round(y, 3), [])):
            return False
        intervals = self.used[round(y, 3)]
        position = bisect.bisect_left(intervals, (end, end))
        for a, b in intervals[max(0, position - 3):position + 1]:
            if a < end and start < b:
                return False
        return True

    def capacity(self, y, low, high):
        total = 0
        for a, b in self.pieces.get(round(y, 3), []):
            total += max(0, min(b, high) - max(a, low))
        return total

    def nearest(self, y, target, width, low, high):
        for step in range(0, high - low + 1):
            for start in (target + step, target - step):
                if low <= start and start + width <= high and self.free(y, start, start + width):
                    return start
        return None


def cones(design, masters, registers):
    """Endpoints (registers, macros, ports) one combinational cone away from each register."""
    drivers, loads = {}, defaultdict(list)
    inputs, outputs = defaultdict(list), defaultdict(list)
    for net, connections in design.nets.items():
        if len(connections) > WIDE_NET:
            continue
        for inst, pin in connections:
            if inst == "PIN":
                port = design.pins.get(pin)
                if port and port.direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            component = design.components.get(inst)
            master = masters.get(component.master) if component else None
            if master is None or pin not in master.pins:
                continue
            if pin in ("CLK", "SE", "SI") or master.pins[pin]["use"] in ("POWER", "GROUND"):
                continue
            if master.pins[pin]["direction"] == "OUTPUT":
                drivers[net] = (inst, pin)
                outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))
                inputs[inst].append(net)

    def endpoint(inst):
        if inst == "PIN":
            return True
        component = design.components[inst]
        return bool(SEQUENTIAL.match(component.master)) or masters[component.master].kind == "BLOCK"

    result = {}
    for name in registers:
        found = []
        seen = {name}
        frontier = [(name, "out"), (name, "in")]
        for _ in range(CONE_DEPTH):
            following = []
            for inst, way in frontier:
                nets = outputs[inst] if way == "out" else inputs[inst]
                for net in nets:
                    neighbours = loads[net] if way == "out" else [drivers[net]] if net in drivers else []
                    for other, pin in neighbours:
                        key = other if other != "PIN" else "PIN:" + pin
                        if key in seen:
                            continue
                        seen.add(key)
                        if endpoint(other):
                            found.append(key)
                        elif len(seen) < CONE_CELLS:
                            following.append((other, way))
            frontier = following
        result[name] = found
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    band_rows = int(settings["SLICE_ROWS"])
    spare_sites = int(settings["SLICE_SPARE_SITES"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    outline = json.loads(Path(args.outline).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the floorplan
    masters = read_lef(platform_lefs(args.platform))
    design = read_def(args.def_file)
    print(f"slices: {len(design.components)} instances, {len(design.rows)} rows in {args.def_file}")
    site = design.rows[0].step
    row_height = min(abs(a.y - b.y) for a, b in zip(design.rows, design.rows[1:]) if a.y != b.y)
    core_x0, core_y0 = outline["core"][0], outline["core"][1]
    rows = Rows(design, site, core_x0)
    for component in design.components.values():
        master = masters[component.master]
        if component.status in ("FIXED", "PLACED", "FIRM") and master.kind != "BLOCK":
            start = round((component.x - core_x0) / site)
            rows.block(component.y, start, start + math.ceil(master.width / site - 1e-6))

    # Find the slice registers
    registers = {}
    for component in design.components.values():
        if not SEQUENTIAL.match(component.master):
            continue
        plain = component.plain
        slice_match = SLICE_NAME.search(plain)
        if not slice_match:
            continue
        group_match = GROUP_NAME.search(plain)
        registers[component.name] = {
            "slice": int(slice_match.group(1)),
            "group": int(group_match.group(1)) if group_match else None,
        }
    lane_count = sum(1 for entry in registers.values() if entry["group"] is None)
    print(f"slices: {len(registers)} slice registers, {lane_count} of them in lanes")
    bad = [name for name, entry in registers.items() if not 0 <= entry["slice"] < SLICES]
    if bad:
        sys.exit(f"slices: slice index out of range for {bad[:5]}")

    # Lay out the bands between the macro rows
    macros = {c.plain: c for c in design.components.values() if masters[c.master].kind == "BLOCK"}
    south_top = max(c.y + masters[c.master].height for name, c in macros.items() if "u_sum_odd" in name)
    north_bottom = min(c.y for name, c in macros.items() if "u_sum_even" in name)
    band_height = band_rows * row_height
    middle = (south_top + halo_y + north_bottom - halo_y) / 2
    first = core_y0 + round((middle - SLICES * band_height / 2 - core_y0) / row_height) * row_height
    bands = [(round(first + l * band_height, 4), round(first + (l + 1) * band_height, 4)) for l in range(SLICES)]
    columns = [(c["x0"], c["x1"]) for c in outline["columns"]]
    print(f"slices: {SLICES} bands of {band_rows} rows ({band_height:.2f} um) from y {bands[0][0]:.2f} "
          f"to {bands[-1][1]:.2f}, macro rows end at {south_top:.2f} and {north_bottom:.2f}")

    # Find where each register's logic lies
    known = {}
    for name, component in macros.items():
        master = masters[component.master]
        known[component.name] = component.x + (master.width if component.orient == "FN" else 0.0)
    for pin in design.pins.values():
        known["PIN:" + pin.name] = pin.x
    for name, entry in registers.items():
        if entry["group"] is not None:
            known[name] = sum(columns[entry["group"]]) / 2
    reach = cones(design, masters, registers)
    target = {}
    middle_x = (columns[0][0] + columns[-1][1]) / 2
    for _ in range(3):
        for name in registers:
            spots = [known[key] for key in reach[name] if key in known]
            target[name] = sum(spots) / len(spots) if spots else middle_x
        for name, entry in registers.items():
            if entry["group"] is None:
                known[name] = target[name]
    alone = sum(1 for name in registers if not any(key in known for key in reach[name]))
    print(f"slices: cones traced, {alone} registers without a placed neighbour")

    # Share each lane among the group columns
    def region_capacity(band, column):
        low = round((column[0] - core_x0) / site)
        high = round((column[1] - core_x0) / site)
        y = band[0]
        total = 0
        while y < band[1] - 1e-6:
            total += rows.capacity(y, low, high)
            y = round(y + row_height, 4)
        return total

    regions = defaultdict(list)
    for name, entry in registers.items():
        if entry["group"] is not None:
            regions[(entry["slice"], entry["group"])].append(name)
    width_of = {name: math.ceil(masters[design.components[name].master].width / site - 1e-6) + spare_sites
                for name in registers}
    for lane in range(SLICES):
        members = sorted((name for name, entry in registers.items()
                          if entry["group"] is None and entry["slice"] == lane), key=lambda n: target[n])
        room = []
        for group in range(GROUPS):
            taken = sum(width_of[name] for name in regions[(lane, group)])
            room.append(max(0, region_capacity(bands[lane], columns[group]) - taken))
        total_room = sum(room)
        start = 0
        for group in range(GROUPS):
            share = round(len(members) * sum(room[:group + 1]) / total_room) if total_room else len(members)
            for name in members[start:share]:
                registers[name]["group"] = group
                regions[(lane, group)].append(name)
            start = share

    # Give each register a site
    sites = []
    for (lane, group), names in sorted(regions.items()):
        band, column = bands[lane], columns[group]
        low = round((column[0] - core_x0) / site)
        high = round((column[1] - core_x0) / site)
        band_ys = []
        y = band[0]
        while y < band[1] - 1e-6:
            if rows.capacity(y, low, high):
                band_ys.append(y)
            y = round(y + row_height, 4)
        if not band_ys:
            sys.exit(f"slices: slice {lane} has no rows in group column {group}")
        names.sort(key=lambda n: target[n])
        stacks = math.ceil(len(names) / len(band_ys))
        for stack in range(stacks):
            members = sorted(names[stack * len(band_ys):(stack + 1) * len(band_ys)], key=natural_key)
            centre = low + round((stack + 0.5) * (high - low) / stacks)
            for level, name in enumerate(members):
                width = width_of[name]
                placed = None
                for y in sorted(band_ys, key=lambda row_y: abs(band_ys.index(row_y) - level)):
                    start = rows.nearest(y, centre - width // 2, width, low, high)
                    if start is not None:
                        placed = (y, start)
                        break
                if placed is None:
                    sys.exit(f"slices: no room for {name} in slice {lane}, group column {group}")
                y, start = placed
                rows.block(y, start, start + width)
                x = round(core_x0 + start * site, 4)
                sites.append((name, lane, group, x, y, ORIENT[rows.orient[round(y, 3)]], band, column))

    # Write the placement and the site list
    units = design.units
    with open(out / "slices.tcl", "w") as tcl:
        tcl.write("# Slice register sites, written by flow/slices.py\n\n")
        for name, lane, group, x, y, orient, band, column in sites:
            tcl.write(f"place_slice_register {{{name}}} {round(x * units)} {round(y * units)} {orient}\n")
    with open(out / "sites.csv", "w") as table:
        table.write("instance,slice,group,x,y,band_low,band_high,column_low,column_high\n")
        for name, lane, group, x, y, orient, band, column in sites:
            table.write(f"{name},{lane},{group},{x:.3f},{y:.3f},{band[0]:.3f},{band[1]:.3f},"
                        f"{column[0]:.3f},{column[1]:.3f}\n")
    counts = defaultdict(int)
    for entry in sites:
        counts[entry[1]] += 1
    print("slices: registers per slice " + " ".join(f"{lane}:{counts[lane]}" for lane in range(SLICES)))
    print(f"slices: wrote {len(sites)} sites to {out}/slices.tcl and {out}/sites.csv")


if __name__ == "__main__":
    main()
