#!/usr/bin/env python3
"""Lastovo spare cell check"""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Checker, Netlist  # noqa: E402
from layout_files import platform_lefs, read_def, read_lef  # noqa: E402

# Units that take ECOs
UNITS = ("u_regs", "u_corr", "u_regport", "u_reg_rst_sync", "u_mon", "u_sched", "u_load", "u_unload")

# Cells of one cluster: kind, count, master
PLAN = (
    ("dff", 2, "SDFHx1_ASAP7_75t_L"),
    ("inv", 2, "INVx1_ASAP7_75t_L"),
    ("buf", 2, "BUFx4_ASAP7_75t_L"),
    ("hold", 1, "BUFx2_ASAP7_75t_L"),
    ("nand2", 2, "NAND2x1_ASAP7_75t_L"),
    ("nor2", 2, "NOR2x1_ASAP7_75t_L"),
    ("and2", 1, "AND2x2_ASAP7_75t_L"),
    ("or2", 1, "OR2x2_ASAP7_75t_L"),
    ("ao22", 1, "AO22x1_ASAP7_75t_L"),
    ("aoi22", 1, "AOI22x1_ASAP7_75t_L"),
    ("oai22", 1, "OAI22x1_ASAP7_75t_L"),
    ("xor2", 1, "XOR2x1_ASAP7_75t_L"),
    ("tie", 1, "TIELOx1_ASAP7_75t_L"),
)
MASTERS = {kind: master for kind, _, master in PLAN}
CLOCKS = ("clk", "reg_clk")
PORT_CLUSTERS = (1, 2)
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def spare_name(cluster, kind, number):
    """Cell name of the plan: a kind that ends in a digit takes an underscore before the number."""
    separator = "_" if kind[-1].isdigit() else ""
    return f"spare_{cluster}_{kind}{separator}{number}"


def parse_spare(name):
    """Cluster, kind and number of a spare cell's name, or None."""
    match = re.fullmatch(r"spare_(\d{2})_(\w+?)_?(\d+)", name)
    if not match:
        return None
    cluster, kind, number = match.groups()
    if kind not in MASTERS or spare_name(cluster, kind, int(number)) != name:
        return None
    return cluster, kind, int(number)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def centre(component, masters):
    master = masters[component.master]
    return component.x + master.width / 2, component.y + master.height / 2


def logic_areas(design, masters, netlist):
    """Cell area of each unit: its registers and the logic whose nearest register is the unit's.

    The logic is found from the registers' data pins backwards, through every
    cell that is neither a register nor a macro, one level at a time for all
    registers together, so shared logic goes to the nearest register."""
    unit_of = {}
    for name, component in design.components.items():
        plain = component.plain
        if "." in plain and plain.startswith("u_") and SEQUENTIAL.match(component.master) \
                and not plain.startswith("spare_"):
            unit_of[name] = plain.split(".")[0]
    frontier = deque(unit_of)
    while frontier:
        inst = frontier.popleft()
        for pin in netlist.inputs(inst):
            if pin in ("SE", "SI"):
                continue
            source = netlist.driver.get(netlist.net_of[(inst, pin)])
            if not source or source[0] == "PIN" or source[0] in unit_of:
                continue
            driver = source[0]
            master = netlist.master(driver)
            if SEQUENTIAL.match(master) or masters[master].kind == "BLOCK" or driver.startswith("spare_"):
                continue
            unit_of[driver] = unit_of[inst]
            frontier.append(driver)
    areas = Counter()
    cells = Counter()
    for name, unit in unit_of.items():
        master = masters[design.components[name].master]
        areas[unit] += master.width * master.height
        cells[unit] += 1
    return areas, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--bound", type=float, default=20.0,
                        help="largest distance from a register of an ECO unit to the nearest cluster, um")
    parser.add_argument("--csv", help="write the list of spare cells here")
    args = parser.parse_args()

    check = Checker()
    if not Path(args.def_file).is_file():
        print(f"FAIL input: {args.def_file} not found")
        sys.exit(1)
    masters = read_lef(platform_lefs(args.platform))
    print(f"check_spares: reading {args.def_file}")
    design = read_def(args.def_file)
    unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
    if unknown:
        print(f"FAIL input: masters without LEF: {unknown[:5]}")
        sys.exit(1)
    netlist = Netlist(design, masters)

    # Find the spare cells by name
    spares = {}
    misnamed = []
    for name, component in design.components.items():
        if not component.plain.startswith("spare_"):
            continue
        parsed = parse_spare(component.plain)
        if parsed is None:
            misnamed.append(component.plain)
        else:
            spares[name] = parsed
    clusters = defaultdict(dict)
    for name, (cluster, kind, number) in spares.items():
        clusters[cluster][(kind, number)] = name
    check.item("spares:present", bool(clusters), f"{len(spares)} spare cells in {len(clusters)} clusters")
    check.item("spares:names", not misnamed, f"{len(misnamed)} cells named spare_* outside the naming rule"
               + (f", such as {misnamed[0]}" if misnamed else ""))
    if not clusters:
        print(f"check_spares: FAIL ({len(check.failures)} items: {', '.join(check.failures)})")
        sys.exit(1)
    numbers = sorted(int(cluster) for cluster in clusters)
    check.item("spares:numbering", numbers == list(range(len(numbers))),
               f"clusters numbered {numbers[0]:02d} to {numbers[-1]:02d}, {len(numbers)} of them")

    # Hold each cluster to the plan
    incomplete = []
    for cluster, cells in sorted(clusters.items()):
        problems = []
        for kind, count, master in PLAN:
            for number in range(count):
                name = cells.get((kind, number))
                if name is None:
                    problems.append(f"no {spare_name(cluster, kind, number)}")
                elif design.components[name].master != master:
                    problems.append(f"{name} is {design.components[name].master}, not {master}")
        extra = [name for (kind, number), name in cells.items()
                 if number >= dict((k, c) for k, c, _ in PLAN)[kind]]
        problems += [f"{name} is not in the plan" for name in extra]
        if problems:
            incomplete.append(f"cluster {cluster}: {problems[0]}" + (f" and {len(problems) - 1} more"
                                                                      if len(problems) > 1 else ""))
    check.item("spares:plan", not incomplete, f"{len(clusters) - len(incomplete)} of {len(clusters)} clusters "
               f"hold the plan's {sum(count for _, count, _ in PLAN)} cells" + (f"; {incomplete[0]}" if incomplete else ""))

    # Tie every input to the cluster's own tie cell, and leave every output open
    untied, used = [], []
    clock_of = {}
    for name, (cluster, kind, _) in sorted(spares.items()):
        tie = clusters[cluster].get(("tie", 0))
        pins = masters[design.components[name].master].pins
        for pin, info in pins.items():
            if info["use"] not in ("SIGNAL", "CLOCK"):
                continue
            net = netlist.net_of.get((name, pin))
            if info["direction"] == "OUTPUT":
                if kind != "tie" and net is not None and netlist.loads[net]:
                    used.append(f"{design.components[name].plain}/{pin}")
                continue
            if kind == "dff" and pin == "CLK":
                clock_of[name] = netlist.clock_root(net) if net else "unclocked"
                continue
            if net is None or tie is None or netlist.driver.get(net) != (tie, "L"):
                untied.append(f"{design.components[name].plain}/{pin}")
    gates = sum(1 for _, kind, _ in spares.values() if kind != "tie")
    check.item("spares:ties", not untied, f"{len(untied)} inputs of {gates} spare cells not on their cluster's "
               f"tie cell" + (f", such as {untied[0]}" if untied else ""))
    check.item("spares:outputs", not used, f"{len(used)} spare outputs drive a load"
               + (f", such as {used[0]}" if used else ""))

    # Clock the flip-flops from the tree, a cluster on one clock
    cluster_clock = {}
    badly_clocked = []
    for cluster, cells in sorted(clusters.items()):
        roots = {clock_of.get(cells[("dff", number)]) for number in range(2) if ("dff", number) in cells}
        if len(roots) != 1 or not roots <= set(CLOCKS):
            badly_clocked.append(f"cluster {cluster} on {sorted(str(root) for root in roots)}")
        cluster_clock[cluster] = next(iter(roots)) if len(roots) == 1 else "mixed"
    port_clusters = sorted(cluster for cluster, clock in cluster_clock.items() if clock == "reg_clk")
    check.item("spares:clocks", not badly_clocked, f"{len(clusters) - len(badly_clocked)} clusters with both "
               f"flip-flops on clk or reg_clk" + (f"; {badly_clocked[0]}" if badly_clocked else ""))
    check.item("spares:reg_clk", PORT_CLUSTERS[0] <= len(port_clusters) <= PORT_CLUSTERS[1],
               f"{len(port_clusters)} clusters on reg_clk ({', '.join(port_clusters) or 'none'}), "
               f"{PORT_CLUSTERS[0]} or {PORT_CLUSTERS[1]} wanted")

    # Report the spares by type and by cluster
    by_master = Counter(design.components[name].master for name in spares)
    print("INFO spares by type:")
    for kind, count, master in PLAN:
        print(f"INFO   {kind:6s} {master:22s} {by_master[master]:5d}")
    spare_area = sum(masters[design.components[name].master].width * masters[design.components[name].master].height
                     for name in spares)
    logic = [name for name, c in design.components.items()
             if masters[c.master].kind != "BLOCK" and not NOT_LOGIC.match(c.master)]
    print(f"INFO   total  {len(spares)} cells, {spare_area:.1f} um2, {100 * len(spares) / len(logic):.2f}% of "
          f"{len(logic)} cells (taps, fill and macros left out)")
    places = {}
    print("INFO spares by cluster (centre um, clock, cells, largest distance of a cell from the centre um):")
    for cluster, cells in sorted(clusters.items()):
        points = [centre(design.components[name], masters) for name in cells.values()]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spread = max(math.dist(point, middle) for point in points)
        places[cluster] = middle
        print(f"INFO   {cluster} ({middle[0]:6.1f}, {middle[1]:6.1f}) {cluster_clock[cluster]:8s} {len(cells):3d} "
              f"{spread:5.1f}")

    # Measure each ECO unit's registers against the nearest cluster
    distances = defaultdict(list)
    for name, component in design.components.items():
        unit = component.plain.split(".")[0]
        if unit in UNITS and "." in component.plain and SEQUENTIAL.match(component.master) \
                and not component.master.startswith("ICG"):
            point = centre(component, masters)
            distances[unit].append((min(math.dist(point, place) for place in places.values()), component.plain))
    print(f"INFO distance from each register to the nearest cluster centre, um (bound {args.bound:g}):")
    print(f"INFO   {'unit':15s} {'registers':>9s} {'median':>7s} {'90%':>7s} {'99%':>7s} {'max':>7s}")
    for unit in UNITS:
        values = [distance for distance, _ in distances[unit]]
        if not values:
            check.item(f"reach:{unit}", False, "no register found")
            continue
        farthest = max(distances[unit])
        print(f"INFO   {unit:15s} {len(values):9d} {percentile(values, 0.5):7.1f} {percentile(values, 0.9):7.1f} "
              f"{percentile(values, 0.99):7.1f} {farthest[0]:7.1f}")
        check.item(f"reach:{unit}", farthest[0] <= args.bound,
                   f"{len(values)} registers, farthest {farthest[0]:.1f} um ({farthest[1]})")

    # Report the area of the logic that takes ECOs
    areas, cells = logic_areas(design, masters, netlist)
    eco_area = sum(areas[unit] for unit in UNITS)
    print("INFO area of the ECO units, registers and the logic nearest them, um2:")
    for unit in UNITS:
        print(f"INFO   {unit:15s} {cells[unit]:6d} cells {areas[unit]:8.1f}")
    print(f"INFO   total           {sum(cells[unit] for unit in UNITS):6d} cells {eco_area:8.1f}; "
          f"spare cells {spare_area:.1f} um2, {100 * spare_area / eco_area:.1f}% of it")

    # Write the list
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["name", "cell", "x_um", "y_um", "orient", "cluster", "clock", "clock_net"])
            for name, (cluster, kind, number) in sorted(spares.items(), key=lambda item: item[1]):
                component = design.components[name]
                clock = cluster_clock[cluster] if kind == "dff" else ""
                clock_net = netlist.net_of.get((name, "CLK"), "") if kind == "dff" else ""
                writer.writerow([component.plain, component.master, f"{component.x:.3f}", f"{component.y:.3f}",
                                 component.orient, cluster, clock, clock_net])
        print(f"check_spares: {len(spares)} spare cells listed in {args.csv}")

    if check.failures:
        print(f"check_spares: FAIL ({len(check.failures)} items: {', '.join(check.failures)})")
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
