#!/usr/bin/env python3
# Functional ECO cones

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
CELL_PREFIX = "eco_1_1_cell_"
NET_PREFIX = "eco_1_1_net_"


class NetlistError(Exception):
    pass


# Pin directions from the LEF views

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


# Structural netlist

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:]", text)


def parse_expression(tokens, at):
    if tokens[at] == "{":
        parts = []
        at += 1
        while tokens[at] != "}":
            part, at = parse_expression(tokens, at)
            parts.append(part)
            if tokens[at] == ",":
                at += 1
        return ("concat", parts), at + 1
    if tokens[at] == ")":
        return None, at
    name = tokens[at]
    at += 1
    if name.startswith("\\"):
        name = name[1:]
    if re.match(r"\d+'", name):
        return ("const", name), at
    if at < len(tokens) and tokens[at] == "[":
        index = tokens[at + 1]
        if tokens[at + 2] != "]":
            raise NetlistError(f"part select on {name} is not handled")
        return ("net", f"{name}[{index}]"), at + 3
    return ("net", name), at


def flatten(expression):
    if expression is None:
        return []
    if expression[0] == "concat":
        bits = []
        for part in expression[1]:
            bits += flatten(part)
        return bits
    return [expression]


def read_netlist(path, directions):
    tokens = tokens_of(Path(path).read_text())
    ports = {}
    cells = {}
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word in ("input", "output"):
            width = 1
            low = 0
            at += 1
            if tokens[at] == "[":
                high, low = int(tokens[at + 1]), int(tokens[at + 3])
                width = high - low + 1
                at += 5
            name = tokens[at].lstrip("\\")
            if width == 1:
                ports[name] = word
            else:
                for bit in range(low, low + width):
                    ports[f"{name}[{bit}]"] = word
            while tokens[at] != ";":
                at += 1
        elif word in directions:
            name = tokens[at + 1].lstrip("\\")
            at += 2
            if tokens[at] != "(":
                raise NetlistError(f"instance {name}: expected '('")
            at += 1
            pins = {}
            while tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                if tokens[at] != ".":
                    raise NetlistError(f"instance {name}: unexpected {tokens[at]!r}")
                pin = tokens[at + 1]
                expression, at = parse_expression(tokens, at + 3)
                at += 1
                bits = flatten(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = bit
            cells[name] = (word, pins)
            at += 1
        elif word in ("module", "wire", "assign"):
            if word == "assign":
                raise NetlistError("assign statements are not handled")
            while tokens[at] != ";":
                at += 1
        at += 1
    return ports, cells


def direction_of(directions, master, pin):
    base = pin.split("[")[0]
    found = directions.get(master, {})
    if pin in found:
        return found[pin]
    if base in found:
        return found[base]
    raise NetlistError(f"{master} has no pin {pin}")


# Cone extraction

def extract(ports, cells, directions, targets):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, bit in pins.items():
            if bit[0] == "net" and direction_of(directions, master, pin) == "OUTPUT":
                drivers[bit[1]] = (name, pin)

    copied = set()
    boundary = {}
    pending = []
    for register in targets:
        master, pins = cells[register]
        for pin, bit in pins.items():
            if pin in ("D",) and bit[0] == "net":
                pending.append(bit[1])

    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            if ports[net] != "input":
                raise NetlistError(f"cone reaches output port {net}")
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver")
        cell, pin = drivers[net]
        master, pins = cells[cell]
        if SEQUENTIAL.match(master):
            boundary[net] = ("pin", cell, pin)
            continue
        copied.add(cell)
        for input_pin, bit in pins.items():
            if bit[0] == "net" and direction_of(directions, master, input_pin) == "INPUT":
                pending.append(bit[1])
            elif bit[0] == "const":
                raise NetlistError(f"constant on {cell}/{input_pin} is not handled")
    return copied, boundary


# Tcl data for the layout script

def brace(text):
    if any(character in text for character in "{}"):
        raise NetlistError(f"name {text!r} can't be braced")
    return "{" + text + "}"


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start-netlist", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--registers", required=True,
                        help="names of the registers whose fan-in changed, with * as the only wildcard")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        directions = read_directions(options.lef)
        print(f"eco_cones: reading {options.netlist}", flush=True)
        ports, cells = read_netlist(options.netlist, directions)
        print(f"eco_cones: reading {options.start_netlist}", flush=True)
        start_ports, start_cells = read_netlist(options.start_netlist, directions)
    except (NetlistError, OSError) as error:
        sys.exit(f"eco_cones: {error}")

    if ports != start_ports:
        sys.exit("eco_cones: the ports differ between the netlists; an ECO keeps them")

    # Pick the new registers and those named as changed
    registers = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}
    start_registers = {name for name, (master, _) in start_cells.items() if SEQUENTIAL.match(master)}
    removed = sorted(start_registers - registers)
    if removed:
        sys.exit(f"eco_cones: registers removed by the change are not handled: {removed[:5]}")
    added = sorted(registers - start_registers)
    patterns = [line.split("#")[0].strip() for line in Path(options.registers).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    changed = set()
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = {name for name in start_registers if expression.match(name.split("$")[0])}
        if not matched:
            sys.exit(f"eco_cones: pattern {pattern} matches no register")
        changed |= matched
    for name in added:
        master = cells[name][0]
        if not FLOP.match(master):
            sys.exit(f"eco_cones: new register {name} is a {master}; only flip-flops are handled")
        if cells[name][1].get("CLK") != ("net", "clk"):
            sys.exit(f"eco_cones: new register {name} is not clocked by the clk port")
    print(f"eco_cones: {len(added)} new registers, {len(changed)} changed registers", flush=True)

    # Collect the cones
    try:
        copied, boundary = extract(ports, cells, directions, added + sorted(changed))
    except NetlistError as error:
        sys.exit(f"eco_cones: {error}")
    for net, source in boundary.items():
        if source[0] == "pin" and source[1] not in start_cells and source[1] not in added:
            sys.exit(f"eco_cones: boundary {source[1]} is neither frozen nor new")
    print(f"eco_cones: {len(copied)} gates in the cones, {len(boundary)} boundary nets", flush=True)

    # Name the copies and their nets
    new_nets = {}
    def reference(net):
        if net in boundary:
            source = boundary[net]
            if source[0] == "port":
                return f"port {brace(net)}"
            if source[1] in added:
                return f"net {brace(new_nets.setdefault(net, NET_PREFIX + str(len(new_nets))))}"
            return f"pin {brace(layout_name(source[1]))} {source[2]}"
        return f"net {brace(new_nets.setdefault(net, NET_PREFIX + str(len(new_nets))))}"

    lines = ["# Generated by flow/eco_cones.py from the synthesized netlists; do not edit", ""]
    lines.append("set eco_cells {")
    for index, cell in enumerate(sorted(copied)):
        master, pins = cells[cell]
        connections = " ".join(f"{{{pin} {{{reference(bit[1])}}}}}" for pin, bit in sorted(pins.items()))
        lines.append(f"  {{{CELL_PREFIX}{index} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in added:
        master, pins = cells[name]
        drive, vt = FLOP.match(master).groups()
        connections = " ".join(f"{{{pin} {{{reference(bit[1])}}}}}" for pin, bit in sorted(pins.items())
                               if pin != "CLK")
        lines.append(f"  {{{brace(layout_name(name))} SDFHx{drive}_ASAP7_75t_{vt} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for name in sorted(changed):
        master, pins = cells[name]
        lines.append(f"  {{{brace(layout_name(name))} D {{{reference(pins['D'][1])}}}}}")
    lines.append("}")
    # List the frozen registers on the ungated clk, to take the new ones' clock and chain place
    lines.append("set eco_clk_registers {")
    for name in sorted(start_registers & registers):
        master, pins = cells[name]
        if FLOP.match(master) and pins.get("CLK") == ("net", "clk"):
            lines.append(f"  {brace(layout_name(name))}")
    lines.append("}")
    # List the registers on reg_clk, which no new register may follow in a chain
    lines.append("set eco_reg_clk_registers {")
    for name in sorted(start_registers & registers):
        master, pins = cells[name]
        if SEQUENTIAL.match(master) and pins.get("CLK") == ("net", "reg_clk"):
            lines.append(f"  {brace(layout_name(name))}")
    lines.append("}")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: wrote {options.out} with {len(copied)} gates, {len(added)} registers and "
          f"{len(new_nets)} nets", flush=True)


if __name__ == "__main__":
    main()
