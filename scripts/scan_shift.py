#!/usr/bin/env python3
# Scan shift check

import argparse
import fnmatch
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Let a second checker of the same copy work in a folder of its own
# The folder is resolved like ROOT, since the paths are printed relative to it.
if "CHECKS_BUILD" in os.environ:
    BUILD = Path(os.environ["CHECKS_BUILD"]).resolve()
else:
    BUILD = ROOT / "build" / "checks"
FLOW_BUILD = ROOT / "build" / "flow"
STAGES = ["place", "cts", "groute", "droute", "final"]
MACROS = ["fakeram7_64x256", "fakeram7_256x256"]
SIMULATOR_VARIABLE = "FOUR_STATE_SIM"
LAYOUT_VARIABLE = "PNR_EXE"
CHAINS = 8

# The clock gate and the macros have models of the bench's own
OWN_MODELS = {path.stem: path for folder in ("tb/macros", "tb/models") for path in (ROOT / folder).glob("*.sv")}


class CheckError(Exception):
    pass


# Netlist choice

def newest_stage():
    chosen = None
    for stage in STAGES:
        layout = FLOW_BUILD / stage / "lastovo.def"
        done = FLOW_BUILD / stage / "done"
        if not layout.is_file() or not done.is_file():
            continue

        # Skip a stage that is being rewritten or that an earlier stage has overtaken
        if done.stat().st_mtime < layout.stat().st_mtime:
            continue
        if chosen and layout.stat().st_mtime < chosen[1].stat().st_mtime:
            continue
        chosen = (stage, layout)
    return chosen


def netlist_from_layout(stage, layout, platform):
    command = os.environ.get(LAYOUT_VARIABLE)
    if not command:
        raise CheckError(f"{LAYOUT_VARIABLE} is not set; it names the place-and-route command")
    folder = BUILD / "netlists"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{stage}.v"
    if netlist.is_file() and netlist.stat().st_mtime >= layout.stat().st_mtime:
        print(f"netlist of stage {stage}: {netlist.relative_to(ROOT)}", flush=True)
        return netlist

    # Write to a new name first, so that a failed run leaves no netlist behind
    print(f"writing the netlist of stage {stage} from {layout.relative_to(ROOT)}", flush=True)
    partial = folder / f"{stage}.v.new"
    env = dict(os.environ, PLATFORM_DIR=str(platform), LAYOUT_DEF=str(layout), NETLIST_FILE=str(partial),
               MACROS=" ".join(MACROS))
    argv = shlex.split(command) + ["-no_init", "-exit", str(ROOT / "tests" / "scan_shift" / "write_netlist.tcl")]
    try:
        with open(folder / f"{stage}.log", "w") as log:
            done = subprocess.run(argv, env=env, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        raise CheckError(f"the place-and-route command does not start: {error}")
    if done.returncode or not partial.is_file():
        raise CheckError(f"the netlist of stage {stage} was not written; see {folder / (stage + '.log')}")
    partial.replace(netlist)
    return netlist


def choose_netlist(options):
    if options.netlist:
        netlist = Path(options.netlist)
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} not found")
        return netlist, netlist.stem
    if options.stage:
        layout = FLOW_BUILD / options.stage / "lastovo.def"
        if not (FLOW_BUILD / options.stage / "done").is_file() or not layout.is_file():
            raise CheckError(f"stage {options.stage} has not finished; {layout.relative_to(ROOT)} is missing")
        stage = (options.stage, layout)
    else:
        stage = newest_stage()
    if not stage:
        raise CheckError(f"no finished layout stage under {FLOW_BUILD.relative_to(ROOT)}")
    return netlist_from_layout(stage[0], stage[1], Path(options.platform)), stage[0]


def add_netlist_options(parser):
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument("--netlist", help="netlist to check; by default the newest finished layout stage's")
    choice.add_argument("--stage", choices=STAGES, help="write the netlist of this layout stage and check it")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))


# Netlist reader

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.alias = {}
        self.read(path)

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        self.alias[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        statement = []
        for match in TOKEN.finditer(text):
            escaped, name, sized, number, other = match.groups()
            if escaped is not None:
                statement.append(("name", "\\" + escaped))
            elif name is not None:
                statement.append(("name", name))
                if name == "endmodule":
                    statement = []
            elif sized is not None or number is not None:
                statement.append(("number", sized or number))
            elif other == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(("mark", other))
        if not self.ports:
            raise CheckError(f"{path}: no module header found")

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0][1]
        if head == "module":
            self.top = tokens[1][1]
        elif head in ("input", "output", "inout", "wire"):
            self.declaration(head, tokens[1:])
        elif head == "assign":
            at = [index for index, token in enumerate(tokens) if token == ("mark", "=")]
            left, _ = self.expression(tokens, 1)
            right, _ = self.expression(tokens, at[0] + 1)
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of unequal widths")
            for target, source in zip(left, right):
                self.join(source, target)
        elif tokens[0][0] == "name" and len(tokens) > 2 and tokens[1][0] == "name" and tokens[2] == ("mark", "("):
            self.instance(tokens)
        else:
            raise CheckError(f"{self.path}: statement not understood: {' '.join(t[1] for t in tokens[:8])}")

    def declaration(self, kind, tokens):
        width = None
        if tokens and tokens[0] == ("mark", "["):
            width = (int(tokens[1][1]), int(tokens[3][1]))
            tokens = tokens[5:]
        for token in tokens:
            if token[0] != "name":
                continue
            if width:
                self.widths[token[1]] = width
            if kind != "wire":
                for bit in self.bits(token[1]):
                    self.ports[bit] = kind

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, tokens, at):
        kind, value = tokens[at]
        if (kind, value) == ("mark", "{"):
            nets, at = [], at + 1
            while tokens[at] != ("mark", "}"):
                if tokens[at] == ("mark", ","):
                    at += 1
                    continue
                part, at = self.expression(tokens, at)
                nets += part
            return nets, at + 1
        if kind == "number":
            return [f"const:{value}"], at + 1
        if kind == "name" and at + 1 < len(tokens) and tokens[at + 1] == ("mark", "["):
            return [f"{value}[{tokens[at + 2][1]}]"], at + 4
        if kind == "name":
            return self.bits(value), at + 1
        raise CheckError(f"{self.path}: unexpected {value!r} in an expression")

    def instance(self, tokens):
        master, name = tokens[0][1], tokens[1][1]
        pins = {}
        at = 3
        while at < len(tokens) and tokens[at] != ("mark", ")"):
            if tokens[at] == ("mark", ","):
                at += 1
                continue
            if tokens[at] != ("mark", ".") or tokens[at + 2] != ("mark", "("):
                raise CheckError(f"{self.path}: connection by order in {name}")
            pin = tokens[at + 1][1]
            if tokens[at + 3] == ("mark", ")"):
                at += 4
                continue
            nets, at = self.expression(tokens, at + 3)
            pins[pin] = nets
            at += 1
        self.instances.append((master, name, pins))

    def masters(self):
        return sorted({master for master, _, _ in self.instances})


# Liberty reader

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;\s*$")


def liberty_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    files = [path for path in sorted(folder.glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
             if re.search(r"_(LVT|RVT|SLVT)_SS_nldm_\d+\.lib", path.name)]
    if not files:
        raise CheckError(f"no slow Liberty views in {folder}")
    return files


def read_liberty(platform, wanted):
    cells = {}
    for path in liberty_files(platform):
        opener = gzip.open if path.suffix == ".gz" else open
        depth, cell, cell_depth, part, part_depth = 0, None, 0, None, 0
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                text = line.strip()
                group = GROUP.match(text)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = {"name": argument, "pins": {}, "state": None} if argument in wanted else None
                        cell_depth = depth + 1
                        if cell:
                            cells[argument] = cell
                    elif cell and depth == cell_depth and kind == "pin":
                        part = cell["pins"].setdefault(argument, {})
                        part_depth = depth + 1
                    elif cell and depth == cell_depth and kind in ("ff", "latch", "statetable"):
                        part = {"kind": kind, "variables": [name.strip() for name in argument.split(",")]}
                        cell["state"] = part
                        part_depth = depth + 1
                elif cell:
                    attribute = ATTRIBUTE.match(text)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip('"')
                        if depth == part_depth and part is not None:
                            part[key] = value
                        elif depth == cell_depth:
                            cell[key] = value
                depth += text.count("{") - text.count("}")
    return cells


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"function not understood: {text}")
    at = 0

    def peek():
        return tokens[at] if at < len(tokens) else None

    def take():
        nonlocal at
        at += 1
        return tokens[at - 1]

    def alternatives():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        if peek() == "!":
            take()
            return ("not", factor())
        token = take()
        if token == "(":
            node = alternatives()
            if take() != ")":
                raise CheckError(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise CheckError(f"function not understood: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = alternatives()
    if at != len(tokens):
        raise CheckError(f"function not understood: {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "name":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    first, second = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


def verilog(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "name":
        return node[1]
    if kind == "not":
        return f"~{verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


def names_in(node):
    if node[0] == "name":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(names_in(child) for child in node[1:]))


# Cell models

def inputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]


def outputs_of(cell):
    return [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]


def flop_model(state):
    first, second = state["variables"][:2]
    lines = [f"  reg {first};", "  reg clock_was;",
             f"  wire clock = {verilog(parse_function(state['clocked_on']))};",
             f"  wire next_state = {verilog(parse_function(state['next_state']))};",
             f"  wire {second} = ~{first};"]
    events = ["clock"]
    both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1"), "1'bx")
    for name in ("clear", "preset"):
        if name in state:
            lines.append(f"  wire {name} = {verilog(parse_function(state[name]))};")
            events.append(name)
        else:
            lines.append(f"  wire {name} = 1'b0;")

    # Treat an edge to or from X as a possible edge, which keeps the state only where it would not change
    lines += [
        f"  always @({' or '.join(events)}) begin",
        "    if (clear === 1'b0 && preset === 1'b0) begin",
        f"      if (clock_was === 1'b0 && clock === 1'b1) {first} <= next_state;",
        "      else if (clock_was !== clock && clock_was !== 1'b1 && clock !== 1'b0)",
        f"        {first} <= ({first} === next_state) ? {first} : 1'bx;",
        "    end",
        f"    else if (clear === 1'b1 && preset === 1'b0) {first} <= 1'b0;",
        f"    else if (clear === 1'b0 && preset === 1'b1) {first} <= 1'b1;",
        f"    else if (clear === 1'b1 && preset === 1'b1) {first} <= {both};",
        f"    else {first} <= 1'bx;",
        "    clock_was = clock;",
        "  end"]
    return lines


def latch_model(state):
    first, second = state["variables"][:2]
    return [f"  reg {first};",
            f"  wire enable = {verilog(parse_function(state['enable']))};",
            f"  wire data = {verilog(parse_function(state['data_in']))};",
            f"  wire {second} = ~{first};",
            "  always @(enable or data) begin",
            f"    if (enable === 1'b1) {first} <= data;",
            f"    else if (enable !== 1'b0) {first} <= ({first} === data) ? {first} : 1'bx;",
            "  end"]


def cell_model(cell):
    pins = inputs_of(cell) + outputs_of(cell)
    lines = [f"module {cell['name']} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in inputs_of(cell)]
    lines += [f"  output {pin};" for pin in outputs_of(cell)]
    state = cell["state"]
    if state and state["kind"] == "ff":
        lines += flop_model(state)
    elif state and state["kind"] == "latch":
        lines += latch_model(state)
    elif state:
        raise CheckError(f"no model for {cell['name']}: its state is a {state['kind']}")
    for pin in outputs_of(cell):
        function = cell["pins"][pin].get("function")
        if not function:
            raise CheckError(f"no function for pin {pin} of {cell['name']}")
        lines.append(f"  assign {pin} = {verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(netlist, library, path):
    connected = {master for master, _, pins in netlist.instances if pins}
    models = ["`timescale 1ns/1ps", ""]
    for master in netlist.masters():
        if master in OWN_MODELS:
            continue
        if master in library:
            models += [cell_model(library[master]), ""]
        elif master not in connected:
            models += [f"module {master};", "endmodule", ""]
        else:
            raise CheckError(f"no model for cell {master}: it is in no Liberty view and has connections")
    path.write_text("\n".join(models))
    return [path] + [OWN_MODELS[master] for master in netlist.masters() if master in OWN_MODELS]


# Chain tracing

def chain_role(cell):
    # Kind, input pin, output pin and inversion of a cell on a chain
    state = cell["state"]
    inputs, outputs = inputs_of(cell), outputs_of(cell)
    functions = {pin: parse_function(cell["pins"][pin]["function"]) for pin in outputs
                 if cell["pins"][pin].get("function")}
    if not state and len(inputs) == 1 and len(functions) == 1:
        pin, node = next(iter(functions.items()))
        values = [evaluate(node, {inputs[0]: value}) for value in (0, 1)]
        if values in ([0, 1], [1, 0]):
            return "pass", inputs[0], pin, values == [1, 0]
        return None
    if not state or state["kind"] not in ("ff", "latch"):
        return None
    variable = state["variables"][0]
    driven = [(pin, node) for pin, node in functions.items() if names_in(node) <= {variable, state["variables"][1]}]
    if len(driven) != 1:
        return None
    pin, node = driven[0]

    def output_of(value):
        return evaluate(node, {variable: value, state["variables"][1]: 1 - value})

    if state["kind"] == "ff" and {"SI", "SE"} <= set(inputs):
        next_state = parse_function(state["next_state"])
        results = set()
        for data in (0, 1):
            for scan in (0, 1):
                values = {name: 0 for name in names_in(next_state)}
                values.update(SE=1, D=data, SI=scan)
                results.add((scan, output_of(evaluate(next_state, values))))
        if results == {(0, 0), (1, 1)}:
            return "flop", "SI", pin, False
        if results == {(0, 1), (1, 0)}:
            return "flop", "SI", pin, True
        return None
    if state["kind"] == "latch":
        data = parse_function(state["data_in"])
        if data[0] != "name":
            return None
        inverts = output_of(1) != evaluate(data, {data[1]: 1})
        return "latch", data[1], pin, inverts
    return None


def trace_chains(netlist, library, spares=None):
    kinds = {master: chain_role(library[master]) if master in library else None for master in netlist.masters()}
    loads = {}
    for index, (master, name, pins) in enumerate(netlist.instances):
        kind = kinds[master]
        if kind and kind[1] in pins and len(pins[kind[1]]) == 1:
            loads.setdefault(netlist.find(pins[kind[1]][0]), []).append(index)
    outputs = {}
    for index in range(CHAINS):
        if f"scan_out[{index}]" not in netlist.ports:
            raise CheckError(f"{netlist.path}: no port scan_out[{index}]")
        outputs.setdefault(netlist.find(f"scan_out[{index}]"), []).append(index)

    def output_net(index):
        master, name, pins = netlist.instances[index]
        nets = pins.get(kinds[master][2], [])
        return netlist.find(nets[0]) if len(nets) == 1 else None

    # Follow buffers and inverters from a net to the next stages and ports
    def reached(net, inverts, visited):
        found = [("port", port, inverts) for port in outputs.get(net, [])]
        for index in loads.get(net, []):
            kind = kinds[netlist.instances[index][0]]
            if kind[0] != "pass":
                found.append((kind[0], index, inverts))
            elif index not in visited and output_net(index):
                visited.add(index)
                found += reached(output_net(index), inverts ^ kind[3], visited)
        return found

    chains, problems, on_chain = [], [], set()
    for chain in range(CHAINS):
        if f"scan_in[{chain}]" not in netlist.ports:
            raise CheckError(f"{netlist.path}: no port scan_in[{chain}]")
        net, inverts, flops, latches, last = netlist.find(f"scan_in[{chain}]"), False, 0, 0, f"scan_in[{chain}]"
        result = None
        while result is None:
            found = reached(net, inverts, set())
            if not found:
                result = f"ends after {last} without reaching a scan output"
            elif len(found) > 1:
                names = ", ".join(f"scan_out[{item[1]}]" if item[0] == "port" else netlist.instances[item[1]][1]
                                  for item in found[:4])
                result = f"branches after {last} into {names}"
            elif found[0][0] == "port":
                kind, port, inverts = found[0]
                result = "ok" if port == chain else f"reaches scan_out[{port}]"
            else:
                kind, index, inverts = found[0]
                master, last, pins = netlist.instances[index]
                if index in on_chain:
                    result = f"meets {last} a second time"
                    break
                on_chain.add(index)
                inverts ^= kinds[master][3]
                flops += kind == "flop"
                latches += kind == "latch"
                net = output_net(index)
                if net is None:
                    result = f"ends at {last}, whose output is open"
        if result == "ok":
            chains.append((chain, flops, latches, inverts))
        else:
            chains.append((chain, None, None, None))
            problems.append(f"chain {chain} {result}")
    # Leave the spare flops out of the count, and fail any that a chain takes
    flop_indices = [index for index, (master, _, _) in enumerate(netlist.instances)
                    if kinds[master] and kinds[master][0] == "flop"]
    spare_indices = {index for index in flop_indices
                     if spares and fnmatch.fnmatchcase(netlist.instances[index][1].lstrip("\\"), spares)}
    chained_spares = sorted(netlist.instances[index][1].lstrip("\\") for index in spare_indices & on_chain)
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops are on a chain, such as {chained_spares[0]}")
    scan_flops = len(flop_indices) - len(spare_indices)
    return chains, problems, scan_flops, sum(1 for index in on_chain - spare_indices
                                             if kinds[netlist.instances[index][0]][0] == "flop")


# Simulation

def simulator_command(files, top, seed, folder):
    template = os.environ.get(SIMULATOR_VARIABLE)
    if not template:
        raise CheckError(f"{SIMULATOR_VARIABLE} is not set; it holds the four-state simulator's command with "
                         "{files}, {top} and {seed}")
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return shlex.split(template.format(files=listing, top=top, seed=seed, folder=folder))


def simulate(command, plusargs, log, minutes):
    start = time.monotonic()
    try:
        done = subprocess.run(command + plusargs, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, errors="replace", timeout=minutes * 60)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\nno verdict after {minutes} minutes\n"
        code = -1
    except OSError as error:
        raise CheckError(f"the simulator does not start: {error}")
    log.write_text(output)
    return output, code, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the laid-out netlist.")
    add_netlist_options(parser)
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    parser.add_argument("--minutes", type=float, default=30)
    parser.add_argument("--spares", help="spare flops, which must stay off the chains (a pattern of instance names)")
    options = parser.parse_args()

    passed, failed = 0, 0
    try:
        netlist_path, label = choose_netlist(options)
        folder = BUILD / "scan_shift" / label
        folder.mkdir(parents=True, exist_ok=True)

        # Read the netlist and the cells it uses
        start = time.monotonic()
        netlist = Netlist(netlist_path)
        library = read_liberty(options.platform, set(netlist.masters()))
        print(f"read {len(netlist.instances)} cells of {len(netlist.masters())} kinds from {netlist_path} "
              f"in {time.monotonic() - start:.0f} s", flush=True)

        # Trace the chains
        chains, problems, scan_flops, traced_flops = trace_chains(netlist, library, options.spares)
        for problem in problems:
            print(f"FAIL  {problem}", flush=True)
        failed += len(problems)
        for chain, flops, latches, inverts in chains:
            if flops is not None:
                polarity = "inverted" if inverts else "not inverted"
                print(f"chain {chain}: {flops} scan flops, {latches} lockup latches, {polarity} at scan_out",
                      flush=True)
        if traced_flops != scan_flops:
            print(f"FAIL  {scan_flops - traced_flops} of {scan_flops} scan flops are on no traced chain", flush=True)
            failed += 1
        traced = [entry for entry in chains if entry[1] is not None]
        if not traced:
            raise CheckError("no chain could be traced")

        # Write the chains for the bench: flag, polarity and length in cycles
        # A lockup latch is open while its clock is low and adds half a cycle, not a whole one.
        words = []
        for chain, flops, latches, inverts in chains:
            words.append(0 if flops is None else (1 << 31) | (int(inverts) << 30) | flops)
        chain_file = folder / "chains.hex"
        chain_file.write_text("".join(f"{word:08x}\n" for word in words))

        # Build and run
        files = [ROOT / "tests" / "scan_shift" / "scan_shift_tb.sv", netlist_path.resolve()]
        files += write_cell_models(netlist, library, folder / "cells.v")
        command = simulator_command(files, "scan_shift_tb", options.seed, folder)
        print(f"shifting {len(traced)} chains in {folder.relative_to(ROOT)}", flush=True)
        output, code, seconds = simulate(command, [f"+chains={chain_file}", f"+seed={options.seed}"],
                                         folder / "run.log", options.minutes)
        verdicts = {}
        for line in output.splitlines():
            match = re.match(r"CHAIN (\d+) (PASS|FAIL) (.*)", line.strip())
            if match:
                verdicts[int(match.group(1))] = match.group(2)
                print(f"{match.group(2)}  chain {match.group(1)}: {match.group(3)}", flush=True)
        for chain, flops, _, _ in traced:
            if verdicts.get(chain) == "PASS":
                passed += 1
            else:
                failed += 1
                if chain not in verdicts:
                    print(f"FAIL  chain {chain}: no verdict from the simulation", flush=True)
        if code and "FAIL" not in verdicts.values():
            failed += 1
        if code:
            print(f"simulation exit code {code}; see {(folder / 'run.log').relative_to(ROOT)}", flush=True)
        print(f"simulated in {seconds:.0f} s", flush=True)
    except CheckError as error:
        print(f"FAIL  {error}", flush=True)
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
