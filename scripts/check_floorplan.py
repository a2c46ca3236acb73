#!/usr/bin/env python3
"""Lastovo floorplan and scan check"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import platform_lefs, read_def, read_lef, read_settings  # noqa: E402

CHAINS = 8
CHANNEL = 10.0
WEST_PORTS = re.compile(r"^(clk|rst_n|reg_clk|reg_rst_n|reg_\w+|scan_\w+)(\[\d+\])?$")
RESET_SYNCS = ("u_rst_sync.", "u_reg_rst_sync.")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


class Checker:
    def __init__(self):
        self.failures = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures.append(name)


def core_box(design):
    return (min(r.x for r in design.rows), min(r.y for r in design.rows),
            max(r.x + r.sites * r.step for r in design.rows),
            max(r.y for r in design.rows) + min(abs(a.y - b.y) for a, b in zip(design.rows, design.rows[1:])
                                               if a.y != b.y))


def box_of(component, masters):
    master = masters[component.master]
    return (component.x, component.y, component.x + master.width, component.y + master.height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def utilization(design, masters):
    core = core_box(design)
    area = sum(masters[c.master].width * masters[c.master].height for c in design.components.values()
               if not c.master.startswith(("FILLER", "DECAP")))
    return 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))


class Netlist:
    """Drivers and loads of the DEF's nets, by pin direction."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design.pins[pin].direction == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                direction = masters[design.components[inst].master].pins.get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.roots = {}

    def master(self, inst):
        return self.design.components[inst].master

    def inputs(self, inst):
        pins = self.masters[self.master(inst)].pins
        return [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"
                and (inst, pin) in self.net_of]

    def clock_root(self, net):
        """The port that a clock net comes from, through buffers and clock gates."""
        if net in self.roots:
            return self.roots[net]
        self.roots[net] = "unclocked"
        source = self.driver.get(net)
        root = "unclocked"
        if source and source[0] == "PIN":
            root = source[1]
        elif source:
            inst = source[0]
            inputs = self.inputs(inst)
            if self.master(inst).startswith("ICG"):
                root = self.clock_root(self.net_of[(inst, "CLK")])
            elif len(inputs) == 1:
                root = self.clock_root(self.net_of[(inst, inputs[0])])
            else:
                root = f"{inst}/{source[1]}"
        self.roots[net] = root
        return root

    def domain(self, inst):
        net = self.net_of.get((inst, "CLK"))
        return self.clock_root(net) if net else "unclocked"

    def source_register(self, net):
        """The register behind a net, through buffers and inverters."""
        for _ in range(8):
            source = self.driver.get(net)
            if not source or source[0] == "PIN":
                return None
            inst = source[0]
            if SEQUENTIAL.match(self.master(inst)):
                return inst
            inputs = self.inputs(inst)
            if not PASS_THROUGH.match(self.master(inst)) or len(inputs) != 1:
                return None
            net = self.net_of[(inst, inputs[0])]
        return None

    def successors(self, net):
        """Chain elements that a net reaches through buffers and inverters."""
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = self.master(inst)
                if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master) and (inst, "Y") in self.net_of:
                    frontier.append(self.net_of[(inst, "Y")])
        return found


def check_scan(check, design, masters, netlist, spares=None):
    scan_flops = {name for name, c in design.components.items() if c.master.startswith("SDFH")}
    spare_flops = {name for name in scan_flops if spares and fnmatch.fnmatchcase(design.components[name].plain, spares)}
    scan_flops -= spare_flops
    chains = []
    on_chain = defaultdict(int)
    for index in range(CHAINS):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in design.pins or port_out not in design.pins:
            check.item(f"scan:chain{index}", False, f"port {port_in} or {port_out} missing")
            chains.append(None)
            continue
        net = design.pins[port_in].net
        elements = []
        ending = None
        problem = None
        while True:
            following = [entry for entry in netlist.successors(net) if entry != ("PIN", port_in)]
            following = [entry for entry in following if entry[0] != "PIN" or entry[1].startswith("scan_out")]
            if len(following) != 1:
                problem = f"after {len(elements)} elements the chain has {len(following)} successors"
                break
            inst, pin = following[0]
            if inst == "PIN":
                ending = pin
                break
            if inst in elements:
                problem = f"loops back to {inst}"
                break
            elements.append(inst)
            on_chain[inst] += 1
            output = "Q" if netlist.master(inst).startswith("DLL") else "QN"
            net = netlist.net_of.get((inst, output))
            if net is None:
                problem = f"{inst} drives nothing"
                break
        if problem is None and ending != port_out:
            problem = f"ends at {ending}, not {port_out}"
        flops = [inst for inst in elements if inst in scan_flops]
        chains.append(elements)
        check.item(f"scan:chain{index}", problem is None,
                   problem or f"{len(flops)} flops, {len(elements) - len(flops)} latches, ends at {ending}")

    traced = [chain for chain in chains if chain is not None]
    lengths = [sum(1 for inst in chain if inst in scan_flops) for chain in traced]
    check.item("scan:count", len(traced) == CHAINS, f"{len(traced)} chains traced, {CHAINS} wanted")
    if lengths:
        check.item("scan:balance", max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    missing = sorted(scan_flops - set(on_chain))
    if spares:
        chained = sorted(spare_flops & set(on_chain))
        check.item("scan:spares", bool(spare_flops) and not chained,
                   f"{len(spare_flops)} spare flops ({spares}), {len(chained)} of them on the chains"
                   + (f", such as {chained[0]}" if chained else ""))
    twice = sorted(inst for inst, count in on_chain.items() if count > 1)
    check.item("scan:coverage", not missing and not twice,
               f"{len(scan_flops)} scan flops, {len(missing)} off the chains, {len(twice)} on two chains"
               + (f", such as {missing[0].replace(chr(92), '')}" if missing else ""))
    plain = [name for name, c in design.components.items()
             if c.master.startswith("DFF") and not any(sync in c.plain for sync in RESET_SYNCS)]
    check.item("scan:unscanned", not plain, f"{len(plain)} flops without scan outside the reset synchronizers"
               + (f", such as {plain[0]}" if plain else ""))

    # Lockups, synchronizers and chain ends
    bad_crossings, needless, syncs_on, bad_ends = [], [], [], []
    for chain in traced:
        flops = [inst for inst in chain if inst in scan_flops]
        for inst in chain:
            if any(sync in design.components[inst].plain for sync in RESET_SYNCS):
                syncs_on.append(inst)
        for before, after in zip(chain, chain[1:]):
            if before in scan_flops and after in scan_flops and netlist.domain(before) != netlist.domain(after):
                bad_crossings.append(f"{before}->{after}")
        for position, inst in enumerate(chain):
            if inst in scan_flops:
                continue
            neighbours = [chain[position - 1] if position else None, chain[position + 1] if position + 1 < len(chain) else None]
            if None in neighbours or netlist.domain(neighbours[0]) == netlist.domain(neighbours[1]) \
                    or netlist.domain(inst) != netlist.domain(neighbours[0]):
                needless.append(inst)
        if flops:
            last = flops[-1]
            source = netlist.source_register(netlist.net_of.get((last, "D"), ""))
            if source and netlist.domain(source) != netlist.domain(last):
                bad_ends.append(last)
    check.item("scan:lockup", not bad_crossings and not needless,
               f"{len(bad_crossings)} clock changes without a lockup latch, {len(needless)} latches out of place"
               + (f": {(bad_crossings + needless)[0]}" if bad_crossings or needless else ""))
    check.item("scan:reset_sync", not syncs_on, f"{len(syncs_on)} reset synchronizer flops on the chains")
    check.item("scan:chain_end", not bad_ends, f"{len(bad_ends)} chains end on a synchronizer's first stage"
               + (f": {bad_ends[0]}" if bad_ends else ""))

    # Enable tree
    enable = design.pins.get("scan_en")
    if enable is None:
        check.item("scan:enable_tree", False, "port scan_en missing")
        return
    reached, widest, logic = set(), 0, []
    frontier = [enable.net]
    while frontier:
        net = frontier.pop()
        widest = max(widest, len(netlist.loads[net]))
        for inst, pin in netlist.loads[net]:
            if inst == "PIN":
                continue
            master = netlist.master(inst)
            if PASS_THROUGH.match(master):
                frontier.append(netlist.net_of[(inst, "Y")])
            elif pin == "SE":
                reached.add(inst)
            else:
                logic.append(inst)
    unreached = scan_flops - reached
    if spares:
        enabled = sorted(spare_flops & reached)
        check.item("scan:spares_enable", not enabled, f"{len(enabled)} spare flops take scan_en"
                   + (f", such as {enabled[0]}" if enabled else ""))
    port_loads = len(netlist.loads[enable.net])
    check.item("scan:enable_tree", not unreached and port_loads <= 4 and widest <= 32,
               f"scan_en drives {port_loads} loads, widest tree net {widest} loads, "
               f"{len(unreached)} scan flops not reached through buffers, {len(logic)} other loads")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--spares", help="spare flops, which must stay off the chains (a pattern of instance names)")
    args = parser.parse_args()

    check = Checker()
    for path in (args.def_file, args.floorplan_def, args.config, args.pin_order):
        if not Path(path).is_file():
            print(f"FAIL input: {path} not found")
            sys.exit(1)
    settings = read_settings(args.config)
    masters = read_lef(platform_lefs(args.platform))
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    floorplan = read_def(args.floorplan_def)
    unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
    if unknown:
        print(f"FAIL input: masters without LEF: {unknown[:5]}")
        sys.exit(1)

    # Routing layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check.item("settings:routing_layers", (low, high) == ("M2", "M7"), f"signals route on {low} to {high}")
    pin_layers = {pin.layer for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")}
    check.item("pins:layers", pin_layers <= {f"M{i}" for i in range(2, 8)}, f"signal pins on {sorted(pin_layers)}")
    supply_layers = {pin.layer for pin in design.pins.values() if pin.use in ("POWER", "GROUND")}
    check.item("pins:supply", supply_layers == {"M9"}, f"supply pins on {sorted(supply_layers)}")

    # Outline and utilization
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    check.item("outline:aspect", abs(width / height - 2.0) < 0.01,
               f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, long edge south")
    same = design.die == floorplan.die and core_box(design) == core_box(floorplan)
    check.item("outline:core", same, "placed die and core match the floorplan's")
    fixed_die = tuple(float(value) for value in settings["DIE_AREA"].split())
    fixed_core = tuple(float(value) for value in settings["CORE_AREA"].split())
    fixed = all(abs(a - b) < 1e-3 for a, b in zip(tuple(design.die) + core_box(design), fixed_die + fixed_core))
    def corners(box):
        return " ".join(f"{value:.3f}" for value in box)

    check.item("outline:fixed", fixed, f"die ({corners(design.die)}) and core ({corners(core_box(design))}), "
               f"settings ({corners(fixed_die)}) and ({corners(fixed_core)})")
    target = float(settings["OUTLINE_UTILIZATION"])
    planned = utilization(floorplan, masters)
    check.item("utilization:floorplan", abs(planned - target) <= 1.0,
               f"{planned:.2f}% of the core with scan flops, taps and macros, target {target:.0f}% within 1 point")
    print(f"INFO utilization:placed: {utilization(design, masters):.2f}% after placement and repair, fill left out")
    unplaced = [name for name, c in design.components.items() if c.status not in ("PLACED", "FIXED", "COVER")]
    check.item("placement:placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # Macros
    core = core_box(design)
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    macros = {c.plain: c for c in design.components.values() if masters[c.master].kind == "BLOCK"}
    bad_orient = [f"{name} {c.orient}" for name, c in macros.items() if c.orient not in ("N", "FN")]
    check.item("macros:orientation", not bad_orient, f"{len(macros) - len(bad_orient)} of {len(macros)} macros "
               f"in R0 or MY" + (f", others: {bad_orient}" if bad_orient else ""))
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    check.item("macros:overlap", not clashes, f"{len(clashes)} overlapping macro pairs")

    # Hold the macros inside the core
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    check.item("macros:inside", not outside, f"{len(boxes) - len(outside)} of {len(boxes)} macros inside the core"
               + (f", outside: {outside}" if outside else ""))
    arrangement = []
    expected = {"u_sign_ram.u_macro": "FN", "u_chan_ram.u_macro": "N"}
    for name, orient in expected.items():
        if name not in macros:
            arrangement.append(f"{name} missing")
            continue
        box = boxes[name]
        centre = (core[1] + core[3]) / 2
        if abs((box[1] + box[3]) / 2 - centre) > 1.0 or macros[name].orient != orient:
            arrangement.append(f"{name} not centred facing inward")
    if "u_sign_ram.u_macro" in boxes and abs(boxes["u_sign_ram.u_macro"][0] - core[0]) > 1.0:
        arrangement.append("edge-sign memory not at the west end")
    if "u_chan_ram.u_macro" in boxes and abs(boxes["u_chan_ram.u_macro"][2] - core[2]) > 1.0:
        arrangement.append("channel memory not at the east end")
    previous = None
    for group in range(4):
        even, odd = f"u_dp.g_group[{group}].u_sum_even.u_macro", f"u_dp.g_group[{group}].u_sum_odd.u_macro"
        if even not in boxes or odd not in boxes:
            arrangement.append(f"group {group} macros missing")
            continue
        if abs(boxes[even][3] - core[3]) > 1.0:
            arrangement.append(f"{even} not on the north edge")
        if abs(boxes[odd][1] - core[1]) > 1.0:
            arrangement.append(f"{odd} not on the south edge")
        if abs(boxes[even][0] - boxes[odd][0]) > 0.01 or macros[even].orient != macros[odd].orient:
            arrangement.append(f"group {group} macros not in one column")
        if previous is not None and boxes[even][0] <= previous:
            arrangement.append(f"group {group} not east of group {group - 1}")
        previous = boxes[even][0]
    check.item("macros:arrangement", not arrangement, "; ".join(arrangement) or
               "summary macros north and south in four columns, column memories at the ends")
    blocked = []
    for name, box in boxes.items():
        if macros[name].orient == "N":
            front = (box[0] - CHANNEL, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + CHANNEL, box[3])
        if front[0] < core[0] - 1e-6 or front[2] > core[2] + 1e-6 or \
                any(overlaps(front, other) for key, other in boxes.items() if key != name):
            blocked.append(name)
    check.item("macros:pin_channels", not blocked, f"{len(blocked)} macros without a {CHANNEL:.0f} um channel "
               f"in front of their pins" + (f": {blocked}" if blocked else ""))

    # Keep-outs
    inside = []
    for component in design.components.values():
        if masters[component.master].kind == "BLOCK":
            continue
        cell = box_of(component, masters)
        for name, box in boxes.items():
            keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            if overlaps(cell, keepout):
                inside.append(f"{component.plain} near {name}")
                break
    check.item("keepout:halo", not inside, f"{len(inside)} cells within {halo_x} x {halo_y} um of a macro"
               + (f", such as {inside[0]}" if inside else ""))

    # Pins
    signal_pins = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    unplaced_pins = [name for name, pin in signal_pins.items() if pin.status not in ("PLACED", "FIXED")]
    check.item("pins:placed", not unplaced_pins, f"{len(unplaced_pins)} unplaced pins")
    south = [line.strip() for line in Path(args.pin_order).read_text().splitlines()
             if line.strip() and not line.startswith("#")]

    def on_edge(pin, edge):
        if edge == "south":
            return abs(pin.y + pin.box[1] - die[1]) < 1e-3
        return abs(pin.x + pin.box[0] - die[0]) < 1e-3

    off_south = [name for name in south if name not in signal_pins or not on_edge(signal_pins[name], "south")]
    xs = [signal_pins[name].x for name in south if name in signal_pins]
    in_order = all(a < b for a, b in zip(xs, xs[1:]))
    check.item("pins:south", not off_south and in_order,
               f"{len(south) - len(off_south)} of {len(south)} pins on the south edge, "
               f"{'in' if in_order else 'out of'} the order of {args.pin_order}"
               + (f", off the edge: {off_south[:3]}" if off_south else ""))
    chan = boxes.get("u_chan_ram.u_macro")
    under = chan is not None and xs and min(xs) >= chan[0] - halo_x - 1e-6 and max(xs) <= chan[2] + 1e-6
    check.item("pins:south_east", bool(under), "stream and status pins lie under the channel memory")
    west = [name for name in signal_pins if WEST_PORTS.match(name)]
    off_west = [name for name in west if not on_edge(signal_pins[name], "west")]
    check.item("pins:west", not off_west, f"{len(west) - len(off_west)} of {len(west)} register port, clock, "
               f"reset and scan pins on the west edge" + (f", not {off_west[:3]}" if off_west else ""))
    stray = sorted(set(signal_pins) - set(south) - set(west))
    check.item("pins:assigned", not stray, f"{len(stray)} pins on neither list" + (f": {stray[:5]}" if stray else ""))

    # Scan
    netlist = Netlist(design, masters)
    check_scan(check, design, masters, netlist, args.spares)

    if check.failures:
        print(f"check_floorplan: FAIL ({len(check.failures)} items: {', '.join(check.failures)})")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
