#!/usr/bin/env python3
"""Floorplan pin-escape and density budget"""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "flow"))
from layout_files import platform_lefs, read_def, read_lef, read_settings  # noqa: E402
from floorplan import CORE_MARGIN, LOCKUP_LATCH, ROW_HEIGHT, scan_master  # noqa: E402

VERTICAL_LAYERS = ("M3", "M5", "M7")
OVER_MACROS = "M6"
WINDOW_GAP = 1.0
TOLERANCE = 0.002
ORIENTS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
BUS_KINDS = {"rd_out": "read", "wd_in": "write", "addr_in": "address"}
ADJUSTMENT_COMMAND = "set_global_routing_layer_adjustment"
SUMMARY_MACRO = "fakeram7_64x256"
ESCAPE_RULE = ("a window's wires first take the usable M6 tracks over the macros beside the channel within "
               "the window's height; the rest run along the channel on M3, M5 and M7 to the slice band, "
               "past every window nearer the band (the rule of design review R24)")
ESTIMATE_RULE = ("slice registers at their sites; the rest of u_dp, by instance name or, for an unnamed gate, "
                 "by the nearest named instance it feeds, in the slice band; every other unit spread over the "
                 "channels and corners in proportion to their free area; taps as the floorplan placed them")

# Quote design review R24's figures
R24 = [
    ("channel width (um)", "width", 5.5),
    ("pin wires in the channel", "wires", 1042),
    ("read-data window height (um)", "read_height", 12.2),
    ("read-data wires", "read_wires", 512),
    ("usable M6 tracks over the two macros", "read_m6", 287),
    ("read-data wires left for vertical tracks", "read_left", 225),
    ("usable vertical tracks in the channel", "vertical", 263),
    ("share of vertical tracks the read window takes (%)", "read_use", 86),
]


def fail(message):
    sys.exit(f"floorplan_budget: FAIL: {message}")


def progress(message):
    print(f"floorplan_budget: {message}", flush=True)


def need_file(path, what):
    if path is None:
        fail(f"no {what} given")
    path = Path(path)
    if not path.is_file():
        fail(f"{what} {path} not found")
    return path


@dataclass
class Layer:
    name: str
    direction: str
    width: float
    spacing: float
    offset: float = 0.0
    pitch: float = 0.0
    wide: list = field(default_factory=list)

    def spacing_to(self, width):
        """Spacing a minimum wire keeps from a shape of this width."""
        rows = [spacing for threshold, spacing in self.wide if width > threshold + 1e-9 or threshold == 0]
        return max(rows + [self.spacing])

    @property
    def vertical(self):
        return self.direction == "VERTICAL"


@dataclass
class Block:
    name: str
    master: str
    box: tuple
    orient: str
    pins: list = field(default_factory=list)
    obstructions: dict = field(default_factory=dict)
    pin_edge: str = ""

    @property
    def short(self):
        return self.name.replace("u_dp.g_group", "group").replace(".u_macro", "").replace("\\", "")


@dataclass
class Basis:
    name: str
    shares: dict
    straps: dict


# Read the settings and the platform

def expand(value, names):
    for _ in range(10):
        new = re.sub(r"\$\((\w+)\)", lambda match: names.get(match.group(1), match.group(0)), value)
        new = re.sub(r"\$::env\((\w+)\)", lambda match: names.get(match.group(1), match.group(0)), new)
        if new == value:
            break
        value = new
    return value


def load_settings(config, platform):
    platform_config = need_file(Path(platform) / "config.mk", "platform settings")
    settings = read_settings(platform_config)
    settings.update(read_settings(need_file(config, "flow settings")))
    settings["PLATFORM_DIR"] = str(Path(platform))
    settings["PROJECT_DIR"] = str(ROOT)
    settings["PLATFORM"] = Path(platform).name
    return {name: expand(value, settings) for name, value in settings.items()}


def read_layers(tech_lef, track_file):
    layers, name, kind, table = {}, None, None, None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name, kind, table = words[1], None, None
            values, wide = {}, []
            continue
        if name is None or not words:
            continue
        if words[0] == "END" and words[1:2] == [name]:
            if wide and "SPACING" not in values:
                values["SPACING"] = wide[0][1]
            if kind == "ROUTING" and {"DIRECTION", "WIDTH", "SPACING"} <= set(values):
                layers[name] = Layer(name, values["DIRECTION"], float(values["WIDTH"]), float(values["SPACING"]))
                layers[name].wide = wide
            name = None
        elif words[0] == "TYPE":
            kind = words[1]
        elif words[0] in ("DIRECTION", "WIDTH", "SPACING") and words[0] not in values and table is None:
            values[words[0]] = words[1]

        # Read the wide-shape spacing
        elif words == ["SPACINGTABLE"]:
            table = "start"
        elif table == "start":
            table = "rows" if words[0] == "PARALLELRUNLENGTH" else None
        elif table == "rows" and words[0] == "WIDTH":
            wide.append((float(words[1]), float(words[2].rstrip(";"))))
            if line.rstrip().endswith(";"):
                table = "done"
    if not layers:
        fail(f"no routing layers in {tech_lef}")

    # Read preferred-direction tracks
    found = set()
    for line in Path(track_file).read_text().splitlines():
        words = line.split()
        if words[:1] != ["make_tracks"] or words[1] not in layers or words[1] in found:
            continue
        options = dict(zip(words[2::2], words[3::2]))
        layer = layers[words[1]]
        axis = "x" if layer.vertical else "y"
        layer.offset = float(options[f"-{axis}_offset"])
        layer.pitch = float(options[f"-{axis}_pitch"])
        found.add(words[1])
    for name in VERTICAL_LAYERS + (OVER_MACROS,):
        if name not in found:
            fail(f"no tracks for {name} in {track_file}")
        if layers[name].vertical != (name in VERTICAL_LAYERS):
            fail(f"{name} is {layers[name].direction} in {tech_lef}, not as this budget assumes")
    return layers


def read_adjustments(settings, layers):
    """Layer adjustments that global routing sees, in the order the flow sets them."""
    order = list(layers)

    # Apply platform, then project hooks
    # The platform's script runs at floorplan and the hooks later, so a hook's setting wins.
    sources = []
    fastroute = settings.get("FASTROUTE_TCL", "")
    if fastroute:
        sources.append(("platform", need_file(fastroute, "platform global route settings")))
    hooks = [key for key, value in settings.items() if key.endswith("_TCL") and value.startswith(str(ROOT))
             and key != "PRE_GLOBAL_ROUTE_TCL" and not re.search(r"DETAIL|POST_GLOBAL_ROUTE|FINAL", key)]
    for key in hooks + ["PRE_GLOBAL_ROUTE_TCL"]:
        path = Path(settings[key]) if key in settings else None
        if path and path.is_file() and ADJUSTMENT_COMMAND in path.read_text():
            sources.append(("project", path))
    applied = {path.resolve() for _, path in sources}
    for path in sorted((ROOT / "flow").glob("*.tcl")):
        if path.resolve() not in applied and ADJUSTMENT_COMMAND in path.read_text():
            progress(f"{path.relative_to(ROOT)} also sets layer adjustments, but no hook of this "
                     f"configuration runs it before global routing")

    platform_shares, shares, origin = {}, {}, {}
    if not fastroute:
        value = float(settings["ROUTING_LAYER_ADJUSTMENT"])
        for name in order[order.index(settings["MIN_ROUTING_LAYER"]):order.index(settings["MAX_ROUTING_LAYER"]) + 1]:
            platform_shares[name] = shares[name] = 1 - value
            origin[name] = "ROUTING_LAYER_ADJUSTMENT"
    for owner, path in sources:
        for line in path.read_text().splitlines():
            words = expand(line.split("#")[0], settings).split()
            if words[:1] != [ADJUSTMENT_COMMAND]:
                continue
            if len(words) != 3:
                fail(f"cannot read '{line.strip()}' in {path}")
            span = words[1].split("-")
            if span == ["*"]:
                names = order
            elif all(name in order for name in span):
                names = order[order.index(span[0]):order.index(span[-1]) + 1]
            else:
                fail(f"unknown layers in '{line.strip()}' in {path}")
            for name in names:
                shares[name] = 1 - float(words[2])
                origin[name] = str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path)
                if owner == "platform":
                    platform_shares[name] = shares[name]
    for name in VERTICAL_LAYERS + (OVER_MACROS,):
        if name not in shares:
            fail(f"no global route adjustment reaches {name}")
    return shares, platform_shares, origin


def read_pdn(path):
    stripes, connects, macro_layers = [], [], set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["add_pdn_stripe"] and "-followpins" not in words:
            options = {words[i]: words[i + 1] for i in range(1, len(words) - 1)}
            missing = [key for key in ("-grid", "-layer", "-width", "-spacing", "-pitch", "-offset")
                       if key not in options]
            if missing:
                fail(f"cannot read '{line.strip()}' in {path}: no {', '.join(missing)}")
            stripes.append({"grid": options["-grid"], "layer": options["-layer"],
                            "width": float(options["-width"]), "spacing": float(options["-spacing"]),
                            "pitch": float(options["-pitch"]), "offset": float(options["-offset"]),
                            "snap": "-snap_to_grid" in words})
        elif words[:1] == ["add_pdn_connect"]:
            grid = words[words.index("-grid") + 1]
            pair = re.search(r"-layers\s+\{(\S+)\s+(\S+)\}", line)
            if not pair:
                fail(f"cannot read '{line.strip()}' in {path}")
            connects.append((grid, pair.group(1), pair.group(2)))
    for stripe in stripes:
        if stripe["grid"] != "core":
            macro_layers.add(stripe["layer"])
    if not any(stripe["grid"] == "core" for stripe in stripes):
        fail(f"no core grid stripes in {path}")
    return stripes, connects, macro_layers


# Read the macro views

def read_macro_geometry(paths, names):
    geometry = {}
    for path in paths:
        master = pin = layer = None
        use, rects = "SIGNAL", []
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in names else None
                if master:
                    geometry[master] = {"pins": [], "obstructions": defaultdict(list)}
                continue
            if master is None:
                continue
            if words[0] == "PIN":
                pin, use, rects, layer = words[1], "SIGNAL", [], None
            elif words[0] == "OBS":
                pin, layer = "OBS", None
            elif words[0] == "USE" and pin:
                use = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                box = tuple(float(value) for value in words[1:5])
                if pin == "OBS":
                    geometry[master]["obstructions"][layer].append(box)
                else:
                    rects.append((layer, box))
            elif words[0] == "END":
                if pin == "OBS" and len(words) == 1:
                    pin = None
                elif pin and words[1:2] == [pin]:
                    if use == "SIGNAL" and rects:
                        geometry[master]["pins"].append((pin, rects[0][0], rects[0][1]))
                    pin = None
                elif words[1:2] == [master]:
                    master = None
    missing = sorted(set(names) - set(geometry))
    if missing:
        fail(f"no LEF view of {', '.join(missing)}")
    return geometry


def place_box(box, origin, size, orient):
    x0, y0, x1, y1 = box
    width, height = size
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"orientation {orient} is not handled")
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def make_block(name, master, origin, orient, masters, geometry):
    size = (masters[master].width, masters[master].height)
    block = Block(name, master, place_box((0, 0, *size), origin, size, orient), orient)
    for pin, layer, box in geometry[master]["pins"]:
        block.pins.append((pin, re.sub(r"\[\d+\]$", "", pin), layer, place_box(box, origin, size, orient)))
    for layer, boxes in geometry[master]["obstructions"].items():
        block.obstructions[layer] = [place_box(box, origin, size, orient) for box in boxes]

    # Find the pin edge
    edges = defaultdict(int)
    for _, _, _, box in block.pins:
        if abs(box[0] - block.box[0]) < TOLERANCE:
            edges["west"] += 1
        elif abs(box[2] - block.box[2]) < TOLERANCE:
            edges["east"] += 1
        else:
            edges["not on a vertical edge"] += 1
    if not block.pins:
        fail(f"{name} ({master}) has no signal pins")
    if len(edges) != 1 or "not on a vertical edge" in edges:
        fail(f"{name} ({master}) has no single vertical pin edge: {dict(edges)}")
    block.pin_edge = next(iter(edges))
    return block


def overlaps(low, high, box_low, box_high):
    return box_low < high - TOLERANCE and box_high > low + TOLERANCE


# Read and model the power straps

def read_def_straps(path, keep):
    """Power wires and via shapes of the DEF's special nets, by layer."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.find("\nSPECIALNETS"), text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        fail(f"{path} has no SPECIALNETS section, so the power grid cannot be read")

    # Read via definitions
    vias = defaultdict(list)
    via_start, via_end = text.find("\nVIAS"), text.find("\nEND VIAS")
    for statement in text[via_start:via_end].split(";")[1:] if via_start >= 0 else []:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        for layer, x0, y0, x1, y1 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            vias[words[1]].append((layer, tuple(int(v) / units for v in (x0, y0, x1, y1))))
        rule = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS (\S+) \S+ (\S+) .*CUTSPACING (\d+) (\d+) .*"
                         r"ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*ROWCOL (\d+) (\d+)", statement)
        if rule and re.search(r"\+ (ORIGIN|OFFSET|PATTERN)\b", statement):
            fail(f"via {words[1]} in {path} has an origin, offset or pattern, which this reader does not place")
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, *enclosure, rows, columns = rule.groups()
            cut_x, cut_y, space_x, space_y, rows, columns = map(int, (cut_x, cut_y, space_x, space_y, rows, columns))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            enclosure = [int(value) for value in enclosure]
            for layer, (over_x, over_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                box = (-half_x - over_x, -half_y - over_y, half_x + over_x, half_y + over_y)
                vias[words[1]].append((layer, tuple(value / units for value in box)))

    # Read wires and vias
    shapes = defaultdict(list)
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    segments = [segment for statement in text[start:end].split(";")
                for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]]
    for segment in segments:
        words = segment.split()
        if len(words) < 2 or not words[1].isdigit():
            fail(f"cannot read the special wire '{' '.join(words[:8])}' in {path}")
        layer, width = words[0], int(words[1]) / units
        points, last, tail = [], None, ""
        for match in point.finditer(segment):
            x = last[0] if match.group(1) == "*" else int(match.group(1)) / units
            y = last[1] if match.group(2) == "*" else int(match.group(2)) / units
            last = (x, y)
            points.append(last)
            tail = segment[match.end():]
        via = tail.split()[0] if tail.split() else None
        if via and via != "+" and via not in vias:
            fail(f"special wiring in {path} uses via {via}, which its VIAS section does not define")
        if via in vias:
            for via_layer, box in vias[via]:
                if via_layer in keep:
                    shapes[via_layer].append((last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
        # Draw the wires flush at their end points, as the grid generator writes them
        if layer in keep and width > 0:
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                half = width / 2
                if abs(ya - yb) < 1e-9:
                    shapes[layer].append((min(xa, xb), ya - half, max(xa, xb), ya + half))
                else:
                    shapes[layer].append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
    return shapes


def model_straps(pdn, core, blocks, layers, keep):
    """Power shapes that pdn.tcl's core grid draws, as the flow places them."""
    stripes, connects, macro_layers = pdn
    shapes = defaultdict(list)
    for stripe in stripes:
        if stripe["grid"] != "core" or stripe["layer"] not in layers:
            continue
        layer = layers[stripe["layer"]]
        low, high = (core[0], core[2]) if layer.vertical else (core[1], core[3])
        position = low + stripe["offset"]
        while position + stripe["width"] / 2 <= high:
            first = position
            if stripe["snap"]:
                first = layer.offset + round((position - layer.offset) / layer.pitch) * layer.pitch
            for center in (first, first + stripe["width"] + stripe["spacing"]):
                half = stripe["width"] / 2
                box = (center - half, core[1], center + half, core[3]) if layer.vertical else \
                      (core[0], center - half, core[2], center + half)
                pieces = [box]

                # Cut straps at macro grids
                if stripe["layer"] in macro_layers:
                    for block in blocks:
                        pieces = [piece for item in pieces for piece in subtract(item, block.box, layer.vertical)]
                shapes[stripe["layer"]].extend(pieces)
            position += stripe["pitch"]

    # Model skipped-layer via landings
    # A connection such as the rails' M2 to M5 stacks vias through M3 and M4. Their landings are taken
    # as wide as the upper strap, a little wider than the kit's via enclosures, to err toward fewer tracks.
    order = list(layers)
    for grid, bottom, top in connects:
        if grid != "core":
            continue
        for middle in order[order.index(bottom) + 1:order.index(top)]:
            if middle in keep:
                shapes[middle].extend(shapes.get(top, []))
    return shapes


def subtract(box, cutter, vertical):
    """Parts of a strap outside a macro, along the strap's length."""
    if not (cutter[0] < box[2] and cutter[2] > box[0] and cutter[1] < box[3] and cutter[3] > box[1]):
        return [box]
    if vertical:
        return [part for part in ((box[0], box[1], box[2], cutter[1]), (box[0], cutter[3], box[2], box[3]))
                if part[3] > part[1]]
    return [part for part in ((box[0], box[1], cutter[0], box[3]), (cutter[2], box[1], box[2], box[3]))
            if part[2] > part[0]]


# Count tracks

def track_indices(layer, low, high):
    first = math.ceil((low - layer.offset) / layer.pitch - 1e-9)
    last = math.floor((high - layer.offset) / layer.pitch + 1e-9)
    return range(first, last + 1)


def blocked_indices(layer, tracks, span, rects):
    """Tracks on which a minimum wire would come closer than the spacing rule to a shape along span."""
    blocked = set()
    if not tracks:
        return blocked
    margin = layer.spacing_to(math.inf) + layer.width
    low = layer.offset + tracks[0] * layer.pitch - margin
    high = layer.offset + tracks[-1] * layer.pitch + margin
    for rect in rects:
        across = (rect[0], rect[2]) if layer.vertical else (rect[1], rect[3])
        along = (rect[1], rect[3]) if layer.vertical else (rect[0], rect[2])
        if along[1] <= span[0] + 1e-9 or along[0] >= span[1] - 1e-9 or across[1] < low or across[0] > high:
            continue
        # Keep wide shapes' spacing
        # A strap keeps the spacing table's wide-shape value (0.072 um on M4 to M7), not the minimum.
        reach = layer.spacing_to(min(rect[2] - rect[0], rect[3] - rect[1])) + layer.width / 2
        first = math.floor((across[0] - reach - layer.offset) / layer.pitch + 1e-9) + 1
        last = math.ceil((across[1] + reach - layer.offset) / layer.pitch - 1e-9) - 1
        blocked.update(index for index in range(max(first, tracks[0]), min(last, tracks[-1]) + 1))
    return blocked


def count_tracks(layer, low, high, span, obstructions, straps, share):
    """Tracks in [low, high] clear of macros, those the straps take, and the router's usable share."""
    tracks = track_indices(layer, low, high)
    clear = [index for index in tracks if index not in blocked_indices(layer, tracks, span, obstructions)]
    power = len(set(clear) & blocked_indices(layer, tracks, span, straps))
    return {"tracks": len(clear), "power": power, "usable": math.floor((len(clear) - power) * share + 1e-9)}


# Budget the pin channels

def macro_rows(blocks, core):
    middle = (core[1] + core[3]) / 2
    rows = {"north": [b for b in blocks if b.box[1] > middle], "south": [b for b in blocks if b.box[3] < middle]}
    ends = [b for b in blocks if b.box[1] <= middle <= b.box[3]]
    return {name: members for name, members in rows.items() if members}, ends


def find_channels(blocks, core):
    rows, ends = macro_rows(blocks, core)
    channels = []
    for row, members in rows.items():
        low, high = min(b.box[1] for b in members), max(b.box[3] for b in members)
        beside = sorted(members + [e for e in ends if overlaps(low, high, e.box[1], e.box[3])], key=lambda b: b.box[0])
        found = []
        for left, right in zip([None] + beside, beside + [None]):
            left_edge = left.box[2] if left else core[0]
            right_edge = right.box[0] if right else core[2]
            facing = [b for b, edge in ((left, "east"), (right, "west")) if b and b.pin_edge == edge]
            if not facing:
                continue
            if right_edge - left_edge < TOLERANCE:
                fail(f"the pins of {facing[0].name} face {(right if facing[0] is left else left).name} with no channel")
            found.append({"row": row, "low": low, "high": high, "left": left, "right": right,
                          "x0": left_edge, "x1": right_edge, "facing": facing})
        names = ["west channel", "middle channel", "east channel"] if len(found) == 3 else \
            [f"pair channel {i + 1}" for i in range(len(found))]
        for channel, name in zip(found, names):
            channel["name"] = name
        channels.extend(found)
    if not channels:
        fail("no macro faces a pin channel")
    return channels


def find_windows(channel):
    """Clusters of the facing macros' pins along the channel, within the row's height."""
    pins = []
    for block in channel["facing"]:
        for pin, bus, layer, box in block.pins:
            if channel["low"] <= (box[1] + box[3]) / 2 <= channel["high"]:
                pins.append((box[1], box[3], block, bus))
    pins.sort(key=lambda item: item[0])
    windows = []
    for low, high, block, bus in pins:
        if not windows or low - windows[-1]["high"] > WINDOW_GAP:
            windows.append({"low": low, "high": high, "pins": defaultdict(int)})
        window = windows[-1]
        window["high"] = max(window["high"], high)
        window["pins"][(block.short, bus)] += 1
    for window in windows:
        window["wires"] = sum(window["pins"].values())
        kinds = []
        for (_, bus), _ in sorted(window["pins"].items(), key=lambda item: -item[1]):
            kind = BUS_KINDS.get(bus, "control")
            if kind not in kinds:
                kinds.append(kind)
        window["kind"] = "+".join(kinds)
    return windows


def beside(channel, blocks, low, high, core):
    """Nearest macros on either side over a height, and the free width between them."""
    middle = (channel["x0"] + channel["x1"]) / 2
    lefts = [b for b in blocks if b.box[2] <= middle + TOLERANCE and overlaps(low, high, b.box[1], b.box[3])]
    rights = [b for b in blocks if b.box[0] >= middle - TOLERANCE and overlaps(low, high, b.box[1], b.box[3])]
    left = max(lefts, key=lambda b: b.box[2]) if lefts else None
    right = min(rights, key=lambda b: b.box[0]) if rights else None
    return left, right, (left.box[2] if left else core[0]), (right.box[0] if right else core[2])


def vertical_capacity(channel, blocks, low, high, core, layers, basis):
    left, right, x0, x1 = beside(channel, blocks, low, high, core)
    counts = {}
    for name in VERTICAL_LAYERS:
        obstructions = [box for b in (left, right) if b for box in b.obstructions.get(name, [])]
        counts[name] = count_tracks(layers[name], x0, x1, (low, high), obstructions,
                                    basis.straps.get(name, []), basis.shares[name])
    return x1 - x0, counts


def over_macro_capacity(channel, blocks, low, high, core, layers, basis):
    left, right, _, _ = beside(channel, blocks, low, high, core)
    layer = layers[OVER_MACROS]
    counts = {}
    for block in (left, right):
        if block is None:
            continue
        y0, y1 = max(low, block.box[1]), min(high, block.box[3])
        if y1 <= y0:
            continue
        counts[block.short] = count_tracks(layer, y0, y1, (block.box[0], block.box[2]),
                                           block.obstructions.get(OVER_MACROS, []),
                                           basis.straps.get(OVER_MACROS, []), basis.shares[OVER_MACROS])
    return counts


def widen(low, high):
    """A stretch at least two rows high, so that it meets the via stacks of both rails as a real one does."""
    middle = (low + high) / 2
    half = max(high - low, 2 * ROW_HEIGHT) / 2
    return middle - half, middle + half


def channel_budget(channel, blocks, core, layers, basis):
    """Escape count of one channel in one row.

    A window's wires first take the usable M6 tracks over the macros beside the channel within
    the window's height. The rest turn onto the channel's vertical tracks and run to the slice
    band, so they also pass every window between theirs and the band.
    """
    windows = find_windows(channel)
    toward_band = -1 if channel["row"] == "north" else 1

    # Fill M6 first
    for window in windows:
        window["m6"] = over_macro_capacity(channel, blocks, window["low"], window["high"], core, layers, basis)
        window["m6_usable"] = sum(count["usable"] for count in window["m6"].values())
        window["left"] = max(0, window["wires"] - window["m6_usable"])

    # Carry the wires left over toward the band
    ordered = sorted(windows, key=lambda w: toward_band * w["low"])
    passing, checks = 0, []
    for index, window in enumerate(ordered):
        window["passing"] = passing
        window["load"] = passing + window["left"]
        window["width"], window["vertical"] = vertical_capacity(channel, blocks, window["low"], window["high"],
                                                                core, layers, basis)
        window["capacity"] = sum(count["usable"] for count in window["vertical"].values())
        checks.append((f"in the {window['kind']} window", window["load"], window["capacity"]))
        passing = window["load"]

        # Check the stretch toward the band
        if index + 1 < len(ordered):
            near = ordered[index + 1]
            low, high = (near["high"], window["low"]) if toward_band < 0 else (window["high"], near["low"])
            _, vertical = vertical_capacity(channel, blocks, *widen(low, high), core, layers, basis)
            checks.append(("between windows", passing, sum(count["usable"] for count in vertical.values())))

    # Check the band edge
    edge = (channel["low"], channel["low"] + 2 * ROW_HEIGHT) if toward_band < 0 else \
        (channel["high"] - 2 * ROW_HEIGHT, channel["high"])
    width, vertical = vertical_capacity(channel, blocks, *edge, core, layers, basis)
    checks.append(("at the band edge", passing, sum(count["usable"] for count in vertical.values())))
    channel["band_edge"] = (width, vertical, edge)
    tightest = min(checks, key=lambda item: item[2] - item[1])
    return {"windows": windows, "tightest": tightest, "wires": sum(w["wires"] for w in windows)}


def escape_line(budget):
    where, load, capacity = budget["tightest"]
    margin = capacity - load
    verdict = f"{margin} tracks left" if margin >= 0 else f"overflow of {-margin} tracks"
    return (f"{budget['wires']} wires; tightest {where}, {load} wires on {capacity} usable vertical "
            f"tracks: {verdict}")


def print_channel(channel, budget, layers, basis, check=None, brief=False):
    left = channel["left"].short if channel["left"] else "core edge"
    right = channel["right"].short if channel["right"] else "core edge"
    if brief:
        print(f"\n{channel['name']}, {channel['row']} row, {channel['x1'] - channel['x0']:.3f} um: "
              f"{escape_line(budget)}")
        return
    print(f"\n{channel['name']}, {channel['row']} row (y {channel['low']:.3f} to {channel['high']:.3f}): "
          f"{left} | {right}, {channel['x1'] - channel['x0']:.3f} um between them")
    for block in channel["facing"]:
        inside = sum(1 for *_, box in block.pins if channel["low"] <= (box[1] + box[3]) / 2 <= channel["high"])
        print(f"  faces it: {block.short} ({block.master}, pins on its {block.pin_edge} edge), "
              f"{inside} of its {len(block.pins)} signal pins in this row's height")
    print(f"  {'window':<28}{'y from':>9}{'y to':>9}{'height':>8}{'wires':>7}{'M6':>6}{'left':>6}"
          f"{'passing':>8}{'load':>6}{'width':>8}{'M3':>6}{'M5':>6}{'M7':>6}{'vertical':>9}{'margin':>8}{'use':>6}")
    # Print the windows
    for window in sorted(budget["windows"], key=lambda w: w["low"]):
        vertical = window["vertical"]
        use = 100 * window["load"] / window["capacity"] if window["capacity"] else float("inf")
        print(f"  {window['kind']:<28}{window['low']:>9.3f}{window['high']:>9.3f}"
              f"{window['high'] - window['low']:>8.3f}{window['wires']:>7}{window['m6_usable']:>6}"
              f"{window['left']:>6}{window['passing']:>8}{window['load']:>6}"
              f"{window['width']:>8.2f}{vertical['M3']['usable']:>6}{vertical['M5']['usable']:>6}"
              f"{vertical['M7']['usable']:>6}{window['capacity']:>9}{window['capacity'] - window['load']:>8}"
              f"{use:>5.0f}%")
        pins = ", ".join(f"{count} {bus} of {name}" for (name, bus), count in sorted(window["pins"].items()))
        m6 = ", ".join(f"{name} {count['tracks']} - {count['power']} power = {count['usable']}"
                       for name, count in window["m6"].items())
        print(f"      pins: {pins}; M6 tracks over {m6}")
    print(f"  escape: {escape_line(budget)}")
    width, vertical, _ = channel["band_edge"]
    detail = ", ".join(f"{name} {c['tracks']} - {c['power']} power, x {basis.shares[name]:.2f} = {c['usable']}"
                       for name, c in vertical.items())
    print(f"  vertical tracks at the band edge ({width:.3f} um): {detail}")
    if check:
        print(f"  power tracks at the band edge, pdn.tcl model against the DEF: {check}")


def report_channels(blocks, core, layers, basis, model_basis=None, brief_after=None):
    channels = find_channels(blocks, core)
    print(f"  rule: {ESCAPE_RULE}")
    for index, channel in enumerate(channels):
        budget = channel_budget(channel, blocks, core, layers, basis)
        check = None
        if model_basis is not None:
            _, vertical, edge = channel["band_edge"]
            _, model = vertical_capacity(channel, blocks, *edge, core, layers, model_basis)
            check = ", ".join(f"{name} {model[name]['power']}/{vertical[name]['power']}" for name in VERTICAL_LAYERS)
        print_channel(channel, budget, layers, basis, check, brief_after is not None and index >= brief_after)
        channel["budget"] = budget
    return channels


# Read the floorplan

def read_outline(path):
    outline = json.loads(need_file(path, "outline").read_text())
    for key in ("die", "core", "macros"):
        if key not in outline:
            fail(f"{path} has no '{key}' entry")
    return outline


def design_blocks(design, outline, masters, geometry_paths):
    placed = {c.plain: c for c in design.components.values() if masters.get(c.master) and
              masters[c.master].kind == "BLOCK"}
    if not placed:
        fail("the DEF has no macros")
    for name, entry in outline["macros"].items():
        component = placed.get(name)
        if component is None:
            fail(f"macro {name} of the outline is not in the DEF")
        if abs(component.x - entry["x"]) > TOLERANCE or abs(component.y - entry["y"]) > TOLERANCE or \
                component.orient != ORIENTS.get(entry["orient"], entry["orient"]):
            fail(f"macro {name} is at {component.x}, {component.y} {component.orient} in the DEF but at "
                 f"{entry['x']}, {entry['y']} {entry['orient']} in the outline: they come from different runs")
    if len(placed) != len(outline["macros"]):
        fail(f"the DEF has {len(placed)} macros, the outline {len(outline['macros'])}")
    geometry = read_macro_geometry(geometry_paths, {c.master for c in placed.values()})
    return [make_block(name, c.master, (c.x, c.y), c.orient, masters, geometry) for name, c in placed.items()]


# Lay out one north row on paper

def single_row_blocks(core_width, masters, geometry, master=SUMMARY_MACRO, count=8):
    width, height = masters[master].width, masters[master].height
    core_height = core_width / 2
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    channel = (core_width - count * width) / (count // 2)
    if channel <= 0:
        fail(f"{count} macros of {width} um do not fit in {core_width} um")
    blocks, x = [], core[0]
    y = core[3] - height

    # Pair macros across each channel
    for pair in range(count // 2):
        blocks.append(make_block(f"pair{pair}_west", master, (x, y), "FN", masters, geometry))
        x += width + channel
        blocks.append(make_block(f"pair{pair}_east", master, (x, y), "N", masters, geometry))
        x += width
    return blocks, core, channel


def r24_figures(channel, budget):
    read = max(budget["windows"], key=lambda w: sum(n for (_, bus), n in w["pins"].items() if bus == "rd_out"))
    vertical = read["capacity"]
    return {"width": channel["x1"] - channel["x0"], "wires": budget["wires"],
            "read_height": read["high"] - read["low"], "read_wires": read["wires"], "read_m6": read["m6_usable"],
            "read_left": read["left"], "vertical": vertical,
            "read_use": 100 * read["left"] / vertical if vertical else float("inf"),
            "load": read["load"]}


def report_single_row(core_width, masters, geometry, layers, pdn, shares, platform_shares):
    blocks, core, gap = single_row_blocks(core_width, masters, geometry)
    progress(f"single north row: {len(blocks)} macros in a {core_width:g} x {core_width / 2:g} um core, "
             f"channels of {gap:.3f} um")
    keep = set(VERTICAL_LAYERS) | {OVER_MACROS}
    paper = Basis("R24's basis: the platform's share on every layer, no straps", platform_shares, {})
    flow = Basis("the flow's basis: the project's shares, pdn.tcl's straps", shares,
                 model_straps(pdn, core, blocks, layers, keep))
    results = []
    for basis in (paper, flow):
        print(f"\n=== single north row on {basis.name}")
        print("  shares: " + ", ".join(f"{name} {basis.shares[name]:.2f}" for name in VERTICAL_LAYERS + (OVER_MACROS,)))
        channels = report_channels(blocks, core, layers, basis, brief_after=1)
        results.append([r24_figures(channel, channel["budget"]) for channel in channels])

    # Compare with R24
    print("\n=== R24 reproduced (first pair channel; the others differ only in track and strap phase)")
    print(f"  {'figure':<52}{'R24':>8}{'R24 basis':>11}{'flow basis':>12}")
    for label, key, value in R24:
        print(f"  {label:<52}{value:>8g}{results[0][0][key]:>11.4g}{results[1][0][key]:>12.4g}")
    for name, figures in (("R24 basis", results[0]), ("flow basis", results[1])):
        worst = min(figures, key=lambda f: f["vertical"] - f["load"])
        print(f"  {name}, tightest pair channel: with the write, address and control wires passing, the read "
              f"window carries {worst['load']} wires on {worst['vertical']} tracks, margin "
              f"{worst['vertical'] - worst['load']}")


# Measure and estimate densities

@dataclass
class Region:
    name: str
    box: tuple
    free: float = 0.0
    cells: float = 0.0
    slices: float = 0.0
    datapath: float = 0.0
    others: float = 0.0
    taps: float = 0.0


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (x1 - x0)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def density_regions(blocks, core, halo):
    halo_x, halo_y = halo
    rows, ends = macro_rows(blocks, core)
    if set(rows) != {"north", "south"}:
        fail(f"the density table needs a north and a south macro row, found {sorted(rows)}")
    middle = (core[0] + core[2]) / 2
    west = max([b.box[2] + halo_x for b in ends if b.box[2] < middle] + [core[0]])
    east = min([b.box[0] - halo_x for b in ends if b.box[0] > middle] + [core[2]])
    north = min(b.box[1] for b in rows["north"]) - halo_y
    south = max(b.box[3] for b in rows["south"]) + halo_y
    regions = [Region("slice band", (west, south, east, north)),
               Region("west end memory", (core[0], south, west, north)),
               Region("east end memory", (east, south, core[2], north))]
    for row, (low, high) in (("north", (north, core[3])), ("south", (core[1], south))):
        regions.append(Region(f"{row}-west corner", (core[0], low, west, high)))
        regions.append(Region(f"{row}-east corner", (east, low, core[2], high)))

        # Split the row at macro halos
        spans = []
        for block in sorted(rows[row], key=lambda b: b.box[0]):
            span = [block.box[0] - halo_x, block.box[2] + halo_x]
            if spans and span[0] <= spans[-1][1] + TOLERANCE:
                spans[-1][1] = max(spans[-1][1], span[1])
            else:
                spans.append(span)
        gaps, cursor = [], west
        for low_x, high_x in spans:
            if low_x > cursor + TOLERANCE:
                gaps.append((cursor, low_x))
            regions.append(Region(f"{row} macros {low_x:.1f}-{high_x:.1f}", (low_x, low, high_x, high)))
            cursor = high_x
        if east > cursor + TOLERANCE:
            gaps.append((cursor, east))
        names = ["west", "middle", "east"] if len(gaps) == 3 else [f"{i + 1}" for i in range(len(gaps))]
        for name, (low_x, high_x) in zip(names, gaps):
            regions.append(Region(f"{row} {name} channel", (low_x, low, high_x, high)))

    # Subtract macros and halos
    keepouts = [(b.box[0] - halo_x, b.box[1] - halo_y, b.box[2] + halo_x, b.box[3] + halo_y) for b in blocks]
    for region in regions:
        box = region.box
        area = max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])
        inside = [clip(k, box) for k in keepouts]
        region.free = max(0.0, area - union_area([k for k in inside if k[2] > k[0] and k[3] > k[1]]))
    total = sum((r.box[2] - r.box[0]) * (r.box[3] - r.box[1]) for r in regions)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if abs(total - core_area) > 0.01:
        fail(f"the regions cover {total:.1f} um2 of the core's {core_area:.1f} um2")
    return regions


def locate(regions, x, y):
    for region in regions:
        box = region.box
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return region
    return None


def read_sites(path):
    sites = {}
    with open(need_file(path, "slice sites")) as handle:
        for row in csv.DictReader(handle):
            sites[row["instance"].replace("\\", "")] = (float(row["x"]), float(row["y"]))
    if not sites:
        fail(f"{path} lists no slice sites")
    return sites


def print_densities(title, regions, columns):
    print(f"\n=== {title}")
    header = "".join(f"{label + ' um2':>{len(label) + 6}}" for label, _ in columns)
    print(f"  {'region':<26}{'x from':>8}{'x to':>8}{'y from':>8}{'y to':>8}{'free um2':>10}{'cells um2':>11}"
          f"{header}{'taps um2':>10}{'cells':>7}{'+taps':>7}")
    totals = defaultdict(float)
    for region in regions:
        box = region.box
        density = 100 * region.cells / region.free if region.free > 0.01 else 0.0
        with_taps = 100 * (region.cells + region.taps) / region.free if region.free > 0.01 else 0.0
        split = "".join(f"{getattr(region, key):>{len(label) + 6}.1f}" for label, key in columns)
        print(f"  {region.name:<26}{box[0]:>8.2f}{box[2]:>8.2f}{box[1]:>8.2f}{box[3]:>8.2f}{region.free:>10.1f}"
              f"{region.cells:>11.1f}{split}{region.taps:>10.1f}{density:>6.1f}%{with_taps:>6.1f}%")
        for key in ("free", "cells", "slices", "datapath", "others", "taps"):
            totals[key] += getattr(region, key)
    split = "".join(f"{totals[key]:>{len(label) + 6}.1f}" for label, key in columns)
    print(f"  {'core':<58}{totals['free']:>10.1f}{totals['cells']:>11.1f}{split}{totals['taps']:>10.1f}"
          f"{100 * totals['cells'] / totals['free']:>6.1f}%"
          f"{100 * (totals['cells'] + totals['taps']) / totals['free']:>6.1f}%")
    return totals


def measure_densities(design, masters, regions, sites):
    unplaced, lost = [], 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            fail(f"no LEF size for {component.master} ({component.plain})")
        if master.kind == "BLOCK":
            continue
        if component.status not in ("PLACED", "FIXED"):
            unplaced.append(component.plain)
            continue
        width, height = (master.height, master.width) if component.orient in ("E", "W", "FE", "FW") else \
            (master.width, master.height)
        region = locate(regions, component.x + width / 2, component.y + height / 2)
        area = width * height
        if region is None:
            lost += area
            continue
        if component.master.startswith("TAPCELL"):
            region.taps += area
        else:
            region.cells += area
            if component.plain in sites:
                region.slices += area
    if unplaced:
        fail(f"{len(unplaced)} cells are unplaced (first {unplaced[0]}): the measured densities need a placed DEF")
    if lost > 0:
        fail(f"{lost:.1f} um2 of cells lie outside every region")


# Read the netlist

def read_connections(path):
    """Instances of a flat netlist with the nets on each pin."""
    text = need_file(path, "netlist").read_text()
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules; the estimate reads a flat netlist")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", flags=re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", flags=re.S)
    declarations = ("input", "output", "inout", "wire", "assign", "reg")
    for match in statement.finditer(body):
        if match.group(1) in declarations:
            continue
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            nets = nets.strip()
            names = [n.strip() for n in nets.strip("{}").split(",")] if nets.startswith("{") else [nets]
            pins[pin] = [n for n in names if n and "'" not in n]
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    if re.search(r"^\s*assign\b", body, flags=re.M):
        fail(f"{path} has assign statements, which the estimate does not follow")
    if not instances:
        fail(f"no instances in {path}")
    return instances


def unit_of(name):
    return name.split(".")[0]


def attribute_gates(instances, masters):
    """Unit of each instance: its own name, or that of the nearest named instance it feeds."""
    named = re.compile(r"^(?!_\d+_$).*\.")
    drivers, loads, outward = {}, defaultdict(list), {}
    for index, (master, name, pins) in enumerate(instances):
        directions = masters[master].pins
        for pin, nets in pins.items():
            bit = pin if pin in directions else f"{pin}[0]"
            if bit not in directions:
                fail(f"{master} has no pin {pin} ({name})")
            outward[master, pin] = directions[bit]["direction"] == "OUTPUT"
            for net in nets:
                if outward[master, pin]:
                    drivers[net] = index
                else:
                    loads[net].append(index)
    units = [unit_of(name) if named.match(name) else None for _, name, _ in instances]
    found = {"by name": sum(unit is not None for unit in units)}

    # Walk back from named instances
    # Gates that feed only ports get the unit of the instance that drives them instead.
    for step in ("feed", "driven"):
        before = sum(unit is not None for unit in units)
        frontier = [index for index, unit in enumerate(units) if unit is not None]
        while frontier:
            following = []
            for index in frontier:
                master, _, pins = instances[index]
                for pin, nets in pins.items():
                    inward = not outward[master, pin]
                    for net in nets:
                        neighbours = [drivers[net]] if step == "feed" and inward and net in drivers else \
                            loads[net] if step == "driven" and not inward else []
                        for other in neighbours:
                            if units[other] is None:
                                units[other] = units[index]
                                following.append(other)
            frontier = following
        found[f"by the instance they {'feed' if step == 'feed' else 'are driven by'}"] = \
            sum(unit is not None for unit in units) - before
    found["not at all"] = sum(unit is None for unit in units)
    progress("instances attributed to units: " + ", ".join(f"{count} {how}" for how, count in found.items()))
    return units


def estimate_densities(instances, units, masters, regions, sites, design):
    """Slice registers at their sites, the rest of u_dp in the band, other units by free area elsewhere."""
    band = regions[0]
    spread = [r for r in regions if r is not band and r.free > 0.01]
    spread_free = sum(r.free for r in spread)
    other_area, found, counts = 0.0, 0, defaultdict(float)
    for (master, name, _), unit in zip(instances, units):
        size = masters[master]
        if size.kind == "BLOCK":
            continue
        swapped = scan_master(master, name)
        if swapped not in masters:
            fail(f"no LEF size for {swapped} ({name})")
        area = masters[swapped].width * masters[swapped].height
        if name in sites:
            x, y = sites[name]
            region = locate(regions, x + masters[swapped].width / 2, y + masters[swapped].height / 2)
            if region is None:
                fail(f"slice site of {name} lies outside every region")
            region.slices += area
            region.cells += area
            found += 1
            counts["slice registers"] += area
        elif unit == "u_dp":
            band.datapath += area
            band.cells += area
            counts["other datapath"] += area
        else:
            other_area += area
            counts[f"unit {unit or 'not attributed'}"] += area
    # Add the scan lock-up latch
    # The scan stitch adds it after synthesis, and the floorplan script counts it too.
    other_area += masters[LOCKUP_LATCH].width * masters[LOCKUP_LATCH].height
    counts["unit scan lock-up latch"] += masters[LOCKUP_LATCH].width * masters[LOCKUP_LATCH].height
    if found != len(sites):
        fail(f"{len(sites) - found} of the {len(sites)} slice sites name no instance of the netlist")
    # Spread the other units
    for region in spread:
        share = other_area * region.free / spread_free
        region.others += share
        region.cells += share

    # Count placed taps
    for component in design.components.values():
        if component.master.startswith("TAPCELL") and component.status in ("PLACED", "FIXED"):
            size = masters[component.master]
            region = locate(regions, component.x + size.width / 2, component.y + size.height / 2)
            if region:
                region.taps += size.width * size.height
    return counts


def main():
    parser = argparse.ArgumentParser(description="Pin-escape count of the macro channels and cell densities "
                                                 "by region of a floorplan.")
    parser.add_argument("--outline", help="outline.json that the floorplan script wrote")
    parser.add_argument("--def", dest="def_path", metavar="DEF", help="floorplan DEF, or a placed DEF for --density")
    parser.add_argument("--platform", required=True, help="platform folder, such as /opt/orfs/flow/platforms/asap7")
    parser.add_argument("--pdn", required=True, help="power grid script (flow/pdn.tcl)")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"),
                        help="layout settings of the release (default flow/config.mk)")
    parser.add_argument("--single-row", type=float, metavar="CORE_WIDTH",
                        help="count one north row of eight summary macros in a core this wide, on paper")
    parser.add_argument("--channels", action="store_true", help="count the pin channels (the default)")
    parser.add_argument("--density", action="store_true", help="measure cell densities of a placed DEF")
    parser.add_argument("--estimate", action="store_true", help="estimate cell densities before placement")
    parser.add_argument("--netlist", help="synthesized netlist for --estimate")
    parser.add_argument("--sites", help="slice sites.csv, needed by --estimate and split out by --density")
    args = parser.parse_args()
    if not (args.single_row or args.density or args.estimate):
        args.channels = True

    # Read the platform and the flow's settings
    progress(f"settings {args.config} on {args.platform}")
    settings = load_settings(args.config, args.platform)
    layers = read_layers(need_file(settings["TECH_LEF"], "technology LEF"),
                         need_file(settings["MAKE_TRACKS"], "track definitions"))
    shares, platform_shares, origin = read_adjustments(settings, layers)
    for name in VERTICAL_LAYERS + (OVER_MACROS,):
        layer = layers[name]
        progress(f"{name} {layer.direction.lower()}, pitch {layer.pitch}, wire {layer.width} + spacing "
                 f"{layer.spacing}, router's share {shares[name]:.2f} from {origin[name]}")
    pdn = read_pdn(need_file(args.pdn, "power grid script"))
    progress(f"{len(pdn[0])} strap rules in {args.pdn}")
    lefs = platform_lefs(args.platform)
    if not lefs:
        fail(f"no cell or macro LEF under {args.platform}/lef")
    masters = read_lef(lefs)
    progress(f"{len(masters)} LEF masters")
    macro_lefs = [path for path in lefs if path.name.startswith("fakeram")]

    # Run the paper case
    if args.single_row:
        geometry = read_macro_geometry(macro_lefs, {SUMMARY_MACRO})
        report_single_row(args.single_row, masters, geometry, layers, pdn, shares, platform_shares)

    if not (args.channels or args.density or args.estimate):
        return
    # Read the floorplan or placed DEF
    outline = read_outline(args.outline)
    def_path = need_file(args.def_path, "DEF")
    progress(f"reading {def_path}")
    design = read_def(def_path)
    if abs(design.die[2] - outline["die"][2]) > TOLERANCE or abs(design.die[3] - outline["die"][3]) > TOLERANCE:
        fail(f"the DEF's die {design.die} is not the outline's {outline['die']}")
    core = tuple(outline["core"])
    blocks = design_blocks(design, outline, masters, macro_lefs)
    progress(f"{len(blocks)} macros, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Budget the channels
    if args.channels:
        keep = set(VERTICAL_LAYERS) | {OVER_MACROS}
        straps = read_def_straps(def_path, keep)
        for stripe in pdn[0]:
            if stripe["layer"] in keep and not straps.get(stripe["layer"]):
                fail(f"pdn.tcl draws {stripe['layer']} straps but the DEF has none: is it from before the grid?")
        progress("power shapes in the DEF: " + ", ".join(f"{name} {len(straps[name])}" for name in sorted(straps)))
        model = Basis("pdn.tcl model", shares, model_straps(pdn, core, blocks, layers, keep))
        print(f"\n=== pin channels of {def_path} (router's shares, power from the DEF)")
        report_channels(blocks, core, layers, Basis("flow", shares, straps), model)

    if not (args.density or args.estimate):
        return
    halo = tuple(float(value) for value in settings["MACRO_PLACE_HALO"].split())
    progress(f"macro halos {halo[0]} x {halo[1]} um; the slice band runs between the end memories' halos "
             f"and between the rows' halos")
    sites = read_sites(args.sites) if args.sites else {}

    # Estimate before placement
    if args.estimate:
        if not sites:
            fail("the estimate needs --sites")
        instances = read_connections(args.netlist)
        for master, name, _ in instances:
            if master not in masters:
                fail(f"no LEF view of {master} ({name})")
        progress(f"{len(instances)} instances in {args.netlist}")
        units = attribute_gates(instances, masters)
        regions = density_regions(blocks, core, halo)
        counts = estimate_densities(instances, units, masters, regions, sites, design)
        for name, area in sorted(counts.items(), key=lambda item: -item[1]):
            progress(f"  {name}: {area:.1f} um2")
        totals = print_densities(f"estimated densities before placement ({args.netlist})", regions,
                                 [("slices", "slices"), ("datapath", "datapath"), ("others", "others")])
        print(f"  rule: {ESTIMATE_RULE}")
        expected = outline.get("cell_area")
        if expected is None:
            fail(f"{args.outline} has no cell_area to check the estimate against")
        print(f"  estimated cells {totals['cells']:.1f} um2 against the floorplan script's {expected:.1f} um2")
        if abs(totals["cells"] - expected) > 0.01 * expected:
            fail("the estimate does not account for the netlist's cell area")

    # Measure the placed layout
    if args.density:
        regions = density_regions(blocks, core, halo)
        measure_densities(design, masters, regions, sites)
        print_densities(f"measured densities of {def_path}", regions, [("slices", "slices")] if sites else [])


if __name__ == "__main__":
    main()
