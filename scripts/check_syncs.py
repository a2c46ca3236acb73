#!/usr/bin/env python3
# Synchronizer placement check

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import platform_lefs, read_def, read_lef  # noqa: E402

PAIRS = (
    ("u_rst_sync.first_stage", "u_rst_sync.second_stage"),
    ("u_reg_rst_sync.first_stage", "u_reg_rst_sync.second_stage"),
    ("u_regport.u_request_sync.first_stage", "u_regport.u_request_sync.q"),
    ("u_regport.u_done_sync.first_stage", "u_regport.u_done_sync.q"),
    ("u_regport.u_ready_sync.first_stage", "u_regport.u_ready_sync.q"),
)
CORE_RESET = "u_rst_sync."
INVERTER = re.compile(r"^INVx\d+_ASAP7_75t_")


def register(design, stage):
    """The one component of a register, by its RTL name."""
    found = [c for c in design.components.values() if re.fullmatch(re.escape(stage) + r"\$_\w+", c.plain)]
    if len(found) != 1:
        sys.exit(f"check_syncs: {len(found)} registers named {stage}")
    return found[0]


def route(design, pin_net, net, target, cells):
    """Masters of the buffers and inverters from a net to the target's D pin, or None."""
    if net is None or len(cells) > 3:
        return None
    for inst, pin in design.nets[net]:
        if inst == target and pin == "D":
            return cells
    for inst, pin in design.nets[net]:
        master = design.components[inst].master if inst in design.components else ""
        if pin == "A" and master.startswith(("INV", "BUF", "HB")):
            found = route(design, pin_net, pin_net.get((inst, "Y")), target, cells + [master])
            if found is not None:
                return found
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that synchronizer stages abut and where the core reset sits")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box, in um, that holds the core reset synchronizer")
    args = parser.parse_args()

    print(f"check_syncs: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    masters = read_lef(platform_lefs(args.platform))
    if not design.components or not design.nets:
        sys.exit(f"check_syncs: no components or nets in {args.def_file}")

    # Index the pins on each net
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    failures = 0
    for first_name, second_name in PAIRS:
        first, second = register(design, first_name), register(design, second_name)
        width = {c.name: masters[c.master].width for c in (first, second)}

        # Abutment in one row
        left, right = sorted((first, second), key=lambda c: c.x)
        gap = right.x - (left.x + width[left.name])
        placed = abs(first.y - second.y) < 1e-6 and abs(gap) < 1e-6

        # Only the polarity inverter between the stages
        path = route(design, pin_net, pin_net.get((first.name, "QN")), second.name, [])
        direct = path is not None and len(path) == 1 and INVERTER.match(path[0])

        ok = placed and direct
        failures += not ok
        between = "no path" if path is None else " ".join(path) or "nothing"
        print(f"check_syncs: {'ok  ' if ok else 'FAIL'} {first_name} -> {second_name}: "
              f"rows {first.y:.3f}/{second.y:.3f} um, gap {gap:.3f} um, between them {between}", flush=True)

    # Core reset synchronizer in the stream corner
    x0, y0, x1, y1 = args.corner
    outside = [c.plain for c in design.components.values()
               if c.plain.startswith(CORE_RESET) and not (x0 <= c.x <= x1 and y0 <= c.y <= y1)]
    count = sum(c.plain.startswith(CORE_RESET) for c in design.components.values())
    ok = count == 4 and not outside
    failures += not ok
    print(f"check_syncs: {'ok  ' if ok else 'FAIL'} {count} core reset registers, "
          f"{len(outside)} outside ({x0}, {y0}) - ({x1}, {y1}) um {' '.join(outside)}", flush=True)

    if failures:
        sys.exit(f"check_syncs: {failures} failures")
    print("check_syncs: all synchronizers pass")


if __name__ == "__main__":
    main()
