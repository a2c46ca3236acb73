#!/usr/bin/env python3
"""Cells of a flat netlist by unit of the decoder."""

import argparse
import collections
import gzip
import re
import sys

# Units by instance-name prefix, first match wins
UNITS = [
    ("lanes", r"u_dp\.g_lane\["),
    ("rotators", r"u_dp\.g_group\[\d+\]\.u_rot_(rd|wr)\."),
    ("merges", r"u_dp\.g_group\[\d+\]\.g_slot\[\d+\]\.u_merge\."),
    ("macros", r"(u_dp\.g_group\[\d+\]\.u_sum_(even|odd)|u_chan_ram|u_sign_ram)\.u_macro$"),
    ("datapath, other", r"u_dp\."),
    ("scheduler and monitor", r"(u_sched|u_mon)\."),
    ("streams and register port", r"(u_load|u_unload|u_regs|u_regport|u_rst_sync|u_reg_rst_sync)\."),
]
PORT_UNITS = [
    ("streams and register port", r"(in_|out_|stat_|reg_)"),
]
UNATTRIBUTED = "top and unattributed"
ORDER = [name for name, _ in UNITS] + [UNATTRIBUTED]


def unit_of(name, table):
    for unit, pattern in table:
        if re.match(pattern, name):
            return unit
    return None


def read_liberty(paths):
    """Area and output pins of each cell."""
    area = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            if name in area:
                continue
            found = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            area[name] = float(found.group(1)) if found else 0.0
            pins = set()
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins.add(pin.group(1))
            outputs[name] = pins
    return area, outputs


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for item in expression.split(","):
        item = item.strip()
        if item and not re.match(r"\d+'[bh]", item):
            nets.append(item.rstrip())
    return nets


def read_netlist(path):
    """Instances as (cell, name, {pin: [nets]}) and the top's ports with their directions."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([\w$]+)\s*;", text, re.M):
        ports[match.group(2)] = match.group(1)
    instances = []
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
            pins[pin.group(1)] = split_nets(pin.group(2))
        instances.append((cell, name, pins))
    return instances, ports


def base_net(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\").rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--libraries", required=True, help="file with one Liberty path a line")
    args = parser.parse_args()

    with open(args.libraries) as handle:
        libraries = [line.strip() for line in handle if line.strip()]
    print(f"reading {len(libraries)} Liberty files", file=sys.stderr)
    area, outputs = read_liberty(libraries)

    print(f"reading {args.netlist}", file=sys.stderr)
    instances, ports = read_netlist(args.netlist)
    if not instances:
        sys.exit("no instances found in the netlist")
    missing = sorted({cell for cell, _, _ in instances if cell not in area})
    if missing:
        sys.exit(f"cells without a Liberty view: {' '.join(missing)}")

    # Name the unit of every named instance and of the output ports
    unit = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        named = unit_of(name, UNITS)
        if named:
            unit[index] = named
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[cell]:
                    drivers[net] = index
                else:
                    sinks[net].append(index)

    # Give each unnamed cell the unit of the nearest named cell or output port that it feeds. Logic
    # that feeds only macros takes the unit of the nearest named cell that drives it.
    frontier = collections.deque(index for index in sorted(unit) if unit[index] != "macros")
    for port, direction in sorted(ports.items()):
        port_unit = unit_of(port, PORT_UNITS)
        if direction != "output" or not port_unit:
            continue
        for net, driver in sorted(drivers.items()):
            if base_net(net) == port and driver not in unit:
                unit[driver] = port_unit
                frontier.append(driver)
    while frontier:
        index = frontier.popleft()
        cell, _, pins = instances[index]
        for pin, nets in pins.items():
            if pin in outputs[cell]:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is not None and driver not in unit:
                    unit[driver] = unit[index]
                    frontier.append(driver)
    frontier = collections.deque(index for index in sorted(unit) if unit[index] != "macros")
    while frontier:
        index = frontier.popleft()
        cell, _, pins = instances[index]
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                continue
            for net in nets:
                for sink in sinks.get(net, []):
                    if sink not in unit:
                        unit[sink] = unit[index]
                        frontier.append(sink)

    # Count cells, registers and area by unit
    cells = collections.Counter()
    registers = collections.Counter()
    areas = collections.Counter()
    for index, (cell, name, _) in enumerate(instances):
        name_unit = unit.get(index, UNATTRIBUTED)
        cells[name_unit] += 1
        areas[name_unit] += area[cell]
        if re.match(r"(DFF|SDF|DHL|DLL)", cell):
            registers[name_unit] += 1

    # Print an RST table
    rows = [(name, cells[name], registers[name], areas[name]) for name in ORDER if cells[name]]
    rows.append(("total", sum(cells.values()), sum(registers.values()), sum(areas.values())))
    widths = (max(len(row[0]) for row in rows), 8, 9, 10)
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(f"{'Unit':<{widths[0]}} {'Cells':>8} {'Registers':>9} {'Area, um2':>10}")
    print(rule)
    for name, count, flops, total in rows:
        if name == "total":
            print(rule)
        print(f"{name:<{widths[0]}} {count:>8} {flops:>9} {total:>10.1f}")
    print(rule)


if __name__ == "__main__":
    main()
