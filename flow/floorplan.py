#!/usr/bin/env python3
"""Lastovo outline, macro and pin placement"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from layout_files import platform_lefs, read_lef, read_settings  # noqa: E402

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN = 2.16
M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)
MACRO_GRID = 0.048
TAP_DISTANCE = 25.0
RESET_SYNCS = ("u_rst_sync", "u_reg_rst_sync")
LOCKUP_LATCH = "DLLx1_ASAP7_75t_L"


def read_netlist(path):
    """Return module -> list of (master, instance name)."""
    modules, current = {}, None
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            current = re.match(r"\s*module\s+(\\?\S+?)\s*[(;]", line + ";").group(1)
            modules[current] = []
        elif words[:1] == ["endmodule"]:
            current = None
        elif current:
            match = instance.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def scan_master(master, name):
    """Master after the scan swap, as flow/scan_swap.tcl does it."""
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match and not any(sync in name for sync in RESET_SYNCS):
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return master


def count_area(modules, top, sizes, classes):
    totals = {"cells": 0.0, "macros": 0.0, "flops": 0, "macro_list": []}

    def walk(module, prefix):
        for master, name in modules[module]:
            path = prefix + name
            if master in modules:
                walk(master, path + ".")
                continue
            if master not in sizes:
                sys.exit(f"floorplan: no LEF size for {master} ({path})")
            swapped = scan_master(master, path)
            width, height = sizes[swapped]
            if classes.get(master) == "BLOCK":
                totals["macros"] += width * height
                totals["macro_list"].append((path, master))
            else:
                totals["cells"] += width * height
                totals["flops"] += swapped != master

    walk(top, "")
    return totals


def core_utilization(fixed_area, core_width, core_height, tap_area):
    """Share of the core that cells, macros and taps take.

    Taps stagger between neighbouring rows, so a row holds one for every two
    tap distances, and an endcap at each end.
    """
    rows = round(core_height / ROW_HEIGHT)
    taps = rows * (core_width / (2 * TAP_DISTANCE) + 2) * tap_area
    return (fixed_area + taps) / (core_width * core_height), taps, rows


def snap(value, grid, down=True):
    steps = value / grid
    return round((math.floor(steps + 1e-9) if down else math.ceil(steps - 1e-9)) * grid, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    utilization = float(settings["OUTLINE_UTILIZATION"]) / 100
    die_box = [float(value) for value in settings["DIE_AREA"].split()]
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read cell sizes and the netlist
    masters = read_lef(platform_lefs(args.platform))
    sizes = {name: (master.width, master.height) for name, master in masters.items()}
    classes = {name: master.kind for name, master in masters.items()}
    print(f"floorplan: {len(sizes)} LEF masters")
    modules = read_netlist(args.netlist)
    top = "lastovo"
    if top not in modules:
        sys.exit(f"floorplan: module {top} not found in {args.netlist}")
    totals = count_area(modules, top, sizes, classes)
    lockup_area = sizes[LOCKUP_LATCH][0] * sizes[LOCKUP_LATCH][1]
    cell_area = totals["cells"] + lockup_area
    print(f"floorplan: {totals['flops']} flops swapped to scan, cells {cell_area:.1f} um2, "
          f"macros {totals['macros']:.1f} um2")

    # Fit the netlist into the fixed outline
    die_w, die_h = die_box[2] - die_box[0], die_box[3] - die_box[1]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    margins = (core[0] - die_box[0], core[1] - die_box[1], die_box[2] - core[2], die_box[3] - core[3])
    if any(abs(margin - CORE_MARGIN) > 1e-6 for margin in margins):
        sys.exit(f"floorplan: core {core} is not {CORE_MARGIN} um inside die {die_box}")
    for length, step, what in ((core_w, SITE_WIDTH, "width"), (core_h, ROW_HEIGHT, "height")):
        if abs(length / step - round(length / step)) > 1e-6:
            sys.exit(f"floorplan: core {what} {length:.3f} um is not a whole number of {step} um steps")
    tap_width, tap_height = sizes["TAPCELL_ASAP7_75t_L"]
    used, tap_area, rows = core_utilization(cell_area + totals["macros"], core_w, core_h, tap_width * tap_height)
    print(f"floorplan: die {die_w:.3f} x {die_h:.3f} um, core {core_w:.3f} x {core_h:.3f} um, "
          f"{rows} rows, utilization {100 * used:.2f}% (target {100 * utilization:.0f}%)")

    # Place the macros
    macros = dict(totals["macro_list"])
    sum_w, sum_h = sizes["fakeram7_64x256"]
    col_w, col_h = sizes["fakeram7_256x256"]
    placements = []
    ram_y = snap(core[1] + (core_h - col_h) / 2, MACRO_GRID)
    west = core[0]
    east = snap(core[2] - col_w, SITE_WIDTH)
    placements.append(("u_sign_ram.u_macro", west, ram_y, "MY"))
    placements.append(("u_chan_ram.u_macro", east, ram_y, "R0"))
    group_left = west + col_w + halo_x
    group_right = east - halo_x
    column_w = (group_right - group_left) / 4
    edges = [snap(group_left + group * column_w, SITE_WIDTH) for group in range(5)]
    columns = []
    north_y = snap(core[3] - sum_h, MACRO_GRID)
    south_y = snap(core[1], MACRO_GRID, down=False)

    # Even groups face west and odd groups east: groups 0 and 1, and 2 and 3,
    # stand back to back, and the column memories face the outer channels.
    for group in range(4):
        left, right = edges[group], edges[group + 1]
        orient = "R0" if group % 2 == 0 else "MY"
        x = left if orient == "MY" else round(right - sum_w, 4)
        columns.append({"group": group, "x0": round(left, 4), "x1": round(right, 4), "orient": orient, "macro_x": x})
        placements.append((f"u_dp.g_group[{group}].u_sum_even.u_macro", x, north_y, orient))
        placements.append((f"u_dp.g_group[{group}].u_sum_odd.u_macro", x, south_y, orient))
    missing = sorted(set(name for name, *_ in placements) - set(macros))
    extra = sorted(set(macros) - set(name for name, *_ in placements))
    if missing or extra:
        sys.exit(f"floorplan: macro names differ from the netlist: missing {missing}, unplaced {extra}")

    with open(out / "macros.tcl", "w") as tcl:
        tcl.write("# Macro placement, written by flow/floorplan.py\n\n")
        for name, x, y, orient in placements:
            tcl.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {orient} -exact\n")
    print(f"floorplan: {len(placements)} macros, group columns {column_w:.2f} um wide")

    # Place the pins
    south = [line.strip() for line in Path(args.pin_order).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    south_left = group_right + halo_x
    south_right = core[2]
    pitch = snap((south_right - south_left) / len(south), M5_TRACK[1])
    if pitch < M5_TRACK[1]:
        sys.exit(f"floorplan: {len(south)} south pins do not fit in {south_right - south_left:.1f} um")
    start = south_left + (south_right - south_left - pitch * (len(south) - 1)) / 2
    south_x = [snap(start + i * pitch - M5_TRACK[0], M5_TRACK[1]) + M5_TRACK[0] for i in range(len(south))]

    ports = ["clk", "rst_n", "reg_clk", "reg_rst_n", "reg_req", "reg_we"] + \
        [f"reg_addr[{i}]" for i in range(8)] + [f"reg_wdata[{i}]" for i in range(32)] + \
        ["reg_ack"] + [f"reg_rdata[{i}]" for i in range(32)]
    scan = ["scan_en"] + [f"{name}[{i}]" for i in range(8) for name in ("scan_in", "scan_out")]
    south_west = (core[1], ram_y - halo_y)
    north_west = (ram_y + col_h + halo_y, core[3])

    def spread(names, low, high):
        step = snap((high - low) / len(names), M4_TRACK[1])
        if step < M4_TRACK[1]:
            sys.exit(f"floorplan: {len(names)} west pins do not fit in {high - low:.1f} um")
        first = low + (high - low - step * (len(names) - 1)) / 2
        return [snap(first + i * step - M4_TRACK[0], M4_TRACK[1]) + M4_TRACK[0] for i in range(len(names))]

    # Clocks and resets sit at the top of the south-west group, nearest the middle.
    west_ports = list(reversed(ports))
    west_y = spread(west_ports, *south_west) + spread(scan, *north_west)
    with open(out / "pins.tcl", "w") as tcl:
        tcl.write("# Pin placement, written by flow/floorplan.py\n\n")
        tcl.write("# Place the streams and status on the south edge\n")
        for name, x in zip(south, south_x):
            tcl.write(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x:.3f} 0}} -force_to_die_boundary\n")
        tcl.write("\n# Place the register port, clocks, resets and scan on the west edge\n")
        for name, y in zip(west_ports + scan, west_y):
            tcl.write(f"place_pin -pin_name {{{name}}} -layer M4 -location {{0 {y:.3f}}} -force_to_die_boundary\n")
    print(f"floorplan: {len(south)} south pins at {pitch:.3f} um, {len(west_ports) + len(scan)} west pins")

    # Outline for the checks
    summary = {
        "die": [0, 0, round(die_w, 3), round(die_h, 3)], "core": [round(v, 3) for v in core],
        "rows": rows, "cell_area": round(cell_area, 3), "macro_area": round(totals["macros"], 3),
        "tap_area_estimate": round(tap_area, 3), "utilization_estimate": round(100 * used, 3),
        "scan_flops": totals["flops"], "columns": columns,
        "macros": {name: {"x": x, "y": y, "orient": orient} for name, x, y, orient in placements},
        "south_pins": south, "west_pins": west_ports + scan,
    }
    (out / "outline.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: wrote {out}/macros.tcl, pins.tcl and outline.json")


if __name__ == "__main__":
    main()
