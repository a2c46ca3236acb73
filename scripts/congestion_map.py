#!/usr/bin/env python3
"""Lastovo global route congestion map"""

import argparse
import math
import re
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import platform_lefs, read_def, read_lef, read_settings  # noqa: E402

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError as error:
    sys.exit(f"congestion_map: FAIL the klayout module is missing ({error})")

PROJECT = Path(__file__).resolve().parent.parent

# Split each gcell into this many bins along a layer's direction, so that a
# blockage that covers part of a gcell takes that part of its tracks.
BINS = 10

# Colour steps of 5%
STEPS = 24
SEQUENCE = [(0.00, (244, 246, 250)), (0.25, (160, 196, 232)), (0.50, (56, 130, 190)),
            (0.70, (40, 165, 140)), (0.85, (170, 210, 60)), (1.00, (253, 220, 40))]
OVERFLOW = ["#f46d43", "#d7191c", "#a50f5f", "#5e0066"]
NO_TRACKS = "#9a9a9a"


def fail(message):
    print(f"congestion_map: FAIL {message}")
    sys.exit(1)


def report(message):
    print(f"congestion_map: {message}", flush=True)


def step_colour(step):
    if step >= 20:
        return OVERFLOW[step - 20]
    share = (step + 0.5) / 20
    for (low, first), (high, second) in zip(SEQUENCE, SEQUENCE[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(first, second))
            return "#%02x%02x%02x" % (red, green, blue)
    return "#%02x%02x%02x" % SEQUENCE[-1][1]


def read_tech(path, units):
    """Routing layers in order with direction, width and spacing, and the fixed vias."""
    layers = {}
    vias = {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        text = line.split("#")[0].strip()
        words = text.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = layers.setdefault(words[1], {"type": "", "direction": "", "width": 0, "spacing": 0})
        elif words[0] == "VIA" and len(words) >= 2 and layer is None:
            via = vias.setdefault(words[1], [])
            via_layer = None
        elif words[0] == "END" and len(words) == 2:
            layer = via = None
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT" and via_layer:
            numbers = [round(float(value) * units) for value in words[1:5]]
            via.append((via_layer, tuple(numbers)))
        elif layer is not None and words[0] == "TYPE" and not layer["type"]:
            layer["type"] = words[1]
        elif layer is not None and re.fullmatch(r"DIRECTION (HORIZONTAL|VERTICAL) ;", text):
            layer["direction"] = layer["direction"] or words[1]
        elif layer is not None and re.fullmatch(r"WIDTH [\d.]+ ;", text) and not layer["width"]:
            layer["width"] = round(float(words[1]) * units)
        elif layer is not None and re.fullmatch(r"SPACING [\d.]+ ;", text) and not layer["spacing"]:
            layer["spacing"] = round(float(words[1]) * units)
    routing = {name: data for name, data in layers.items() if data["type"] == "ROUTING"}
    return routing, vias


def read_master_shapes(paths, names, macro_names, units):
    """OBS rectangles by layer of the named masters, and the first rectangle of each macro signal pin."""
    obstructions = {name: [] for name in names}
    pins = {name: {} for name in macro_names}
    for path in paths:
        master = layer = pin = None
        inside = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in obstructions else None
            elif master is None:
                continue
            elif words[0] == "OBS":
                inside = True
            elif words[0] == "PIN":
                pin = words[1] if master in pins else None
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and (inside or pin):
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                box = tuple(round(float(value) * units) for value in values)
                if inside:
                    obstructions[master].append((layer, box))
                elif pin not in pins[master]:
                    pins[master][pin] = (layer, box)
            elif words[0] == "END" and len(words) == 1:
                inside = False
            elif words[0] == "END" and words[1] == pin:
                pin = None
    return obstructions, pins


def place_box(box, width, height, x, y, orient):
    """A master's rectangle in the die, for a placement at (x, y) with a DEF orientation."""
    x0, y0, x1, y1 = box
    turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
            "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
            "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
            "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}[orient]
    outline = [turn(u, v) for u in (0, width) for v in (0, height)]
    shift_x = x - min(u for u, _ in outline)
    shift_y = y - min(v for _, v in outline)
    corners = [turn(u, v) for u in (x0, x1) for v in (y0, y1)]
    return (min(u for u, _ in corners) + shift_x, min(v for _, v in corners) + shift_y,
            max(u for u, _ in corners) + shift_x, max(v for _, v in corners) + shift_y)


def def_sections(path):
    """Tracks, gcell grid, vias, nondefault rules, special net shapes and the nets that use a rule."""
    found = {"tracks": {}, "grid": {"X": [], "Y": []}, "vias": {}, "rules": {}, "net_rules": {},
             "special": []}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "TRACKS":
                    positions = int(words[2]) + int(words[6]) * np.arange(int(words[4]))
                    for layer in words[words.index("LAYER") + 1:-1]:
                        found["tracks"].setdefault((layer, words[1]), []).append(positions)
                elif words[0] == "GCELLGRID":
                    found["grid"][words[1]].append((int(words[2]), int(words[4]), int(words[6])))
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                # Keep only each net's nondefault rule
                if words[0] == "-":
                    net = words[1]
                if "NONDEFAULTRULE" in words:
                    found["net_rules"][net] = words[words.index("NONDEFAULTRULE") + 1]
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                found["vias"][statement[1]] = via_shapes(statement)
            elif section == "NONDEFAULTRULES":
                found["rules"][statement[1]] = rule_layers(statement)
            else:
                found["special"].extend(special_shapes(statement))
            statement = []
    return found


def via_shapes(words):
    """Metal rectangles of a DEF via, given by rectangles or by a via rule."""
    shapes = []
    if "VIARULE" not in words:
        for index, word in enumerate(words):
            if word == "RECT":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if value not in "()"][:4]
                shapes.append((layer, tuple(numbers)))
        return shapes

    def values(key, count):
        index = words.index(key)
        return [int(value) for value in words[index + 1:index + 1 + count]]

    bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    cut_x, cut_y = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    enclosure = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
    offset = values("OFFSET", 4) if "OFFSET" in words else [0, 0, 0, 0]
    origin = values("ORIGIN", 2) if "ORIGIN" in words else [0, 0]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        centre_x = origin[0] + shift_x
        centre_y = origin[1] + shift_y
        shapes.append((layer, (round(centre_x - half_x - enclose_x), round(centre_y - half_y - enclose_y),
                               round(centre_x + half_x + enclose_x), round(centre_y + half_y + enclose_y))))
    return shapes


def rule_layers(words):
    """Width and spacing by layer of a nondefault rule."""
    layers = {}
    for index, word in enumerate(words):
        if word == "LAYER" and words[index + 2] == "WIDTH":
            spacing = 0
            if words[index + 4] == "SPACING":
                spacing = int(words[index + 5])
            layers[words[index + 1]] = (int(words[index + 3]), spacing)
    return layers


def special_shapes(words):
    """Wires, rectangles and vias of one special net, as (kind, layer or via name, shape)."""
    pieces = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            start = index + 1
            if words[index] == "SHIELD":
                start += 1
            layer, width = words[start], int(words[start + 1])
            index = start + 2
            points = []
            while index < len(words) and words[index] not in ("NEW", ";") and not (
                    words[index] == "+" and index + 1 < len(words)
                    and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "USE", "RECT", "POLYGON")):
                if words[index] == "(":
                    close = words.index(")", index)
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index = close + 1
                    continue
                if words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                if words[index] == "RECT" and points:
                    numbers = [int(value) for value in words[index + 1:index + 7] if value not in "()"]
                    x, y = points[-1]
                    pieces.append(("rect", layer, (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])))
                    index += 7
                    continue
                if words[index] == "DO":
                    index += 7
                    continue
                if words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                    continue
                if points:
                    pieces.append(("via", words[index], points[-1]))
                index += 1
            for first, second in zip(points, points[1:]):
                pieces.append(("wire", layer, (first, second, width)))
            continue
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] == "RECT":
            layer = words[index + 2]
            numbers = [int(value) for value in words[index + 3:index + 9] if value not in "()"]
            pieces.append(("rect", layer, tuple(numbers[:4])))
            index += 9
            continue
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] == "POLYGON":
            # Block a polygon's bounding box
            layer = words[index + 2]
            index += 3
            xs, ys = [], []
            while index < len(words) and words[index] == "(":
                xs.append(int(words[index + 1]) if words[index + 1] != "*" else xs[-1])
                ys.append(int(words[index + 2]) if words[index + 2] != "*" else ys[-1])
                index = words.index(")", index) + 1
            pieces.append(("rect", layer, (min(xs), min(ys), max(xs), max(ys))))
            continue
        index += 1
    return pieces


def grid_edges(statements, low, high, axis):
    if not statements:
        fail(f"the DEF has no GCELLGRID {axis}")
    lines = set()
    for start, count, step in statements:
        lines.update(start + step * k for k in range(count))
    edges = sorted(line for line in lines if low <= line < high)
    if not edges or edges[0] != low:
        edges.insert(0, low)
    edges.append(high)
    return np.array(edges, dtype=np.int64)


def read_guides(path, layer_number, known):
    """Guide rectangles on the routing layers, with the net of each and the line it came from."""
    nets = []
    columns = {key: [] for key in ("net", "layer", "x0", "y0", "x1", "y1", "line")}
    expect = "name"
    skipped = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if expect == "name":
                if len(words) != 1 or words[0] in ("(", ")"):
                    fail(f"{path}:{number}: expected a net name, found: {line.strip()}")
                nets.append(words[0])
                expect = "open"
            elif expect == "open":
                if words != ["("]:
                    fail(f"{path}:{number}: expected '(' after net {nets[-1]}, found: {line.strip()}")
                expect = "box"
            elif words == [")"]:
                expect = "name"
            else:
                if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                    fail(f"{path}:{number}: unparsed guide line: {line.strip()}")
                if words[4] not in known:
                    fail(f"{path}:{number}: guide on {words[4]}, which is no routing layer of the kit")
                if words[4] not in layer_number:
                    skipped += 1
                    continue
                columns["net"].append(len(nets) - 1)
                columns["layer"].append(layer_number[words[4]])
                for key, word in zip(("x0", "y0", "x1", "y1"), words[:4]):
                    columns[key].append(int(word))
                columns["line"].append(number)
    if expect != "name":
        fail(f"{path} ends inside the guides of net {nets[-1]}")
    if not columns["net"]:
        fail(f"{path} holds no guide on the routing layers")
    return nets, {key: np.array(values, dtype=np.int64) for key, values in columns.items()}, skipped


def read_adjustments(paths, settings, layers):
    """Layer adjustments from the set_global_routing_layer_adjustment lines of the router's settings."""
    adjustment = {layer: 0.0 for layer in layers}
    order = list(layers)
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "set_global_routing_adjustment":
                adjustment = {layer: float(words[1]) for layer in layers}
            if len(words) != 3 or words[0] != "set_global_routing_layer_adjustment":
                continue
            span = re.sub(r"\$::env\((\w+)\)", lambda match: settings.get(match.group(1), match.group(0)), words[1])
            if "$" in span:
                fail(f"{path}: cannot resolve the layers {words[1]}")
            first, _, last = span.partition("-")
            last = last or first
            if first not in order or last not in order:
                fail(f"{path}: layers {span} are not all routing layers")
            for layer in order[order.index(first):order.index(last) + 1]:
                adjustment[layer] = float(words[2])
    return adjustment


def resolve(value, platform):
    value = value.replace("$(PROJECT_DIR)", str(PROJECT)).replace("$(PLATFORM_DIR)", str(platform))
    return None if "$(" in value else value


def blocked_capacity(tracks, edges_along, edges_across, rectangles, margin):
    """Free tracks per gcell, given the blockages of one layer as (along0, along1, across0, across1)."""
    bins = np.concatenate([np.linspace(low, high, BINS + 1)[:-1] + (high - low) / BINS / 2
                           for low, high in zip(edges_along[:-1], edges_along[1:])])
    blocked = np.zeros((len(tracks), len(bins)), dtype=bool)
    for along0, along1, across0, across1 in rectangles:
        first = np.searchsorted(tracks, across0 - margin, "right")
        last = np.searchsorted(tracks, across1 + margin, "left")
        start = np.searchsorted(bins, along0, "left")
        end = np.searchsorted(bins, along1, "right")
        if first < last and start < end:
            blocked[first:last, start:end] = True
    free = (~blocked).reshape(len(tracks), len(edges_along) - 1, BINS).mean(axis=2)
    cell = np.searchsorted(edges_across, tracks, "right") - 1
    keep = (cell >= 0) & (cell < len(edges_across) - 1)
    capacity = np.zeros((len(edges_across) - 1, len(edges_along) - 1))
    np.add.at(capacity, cell[keep], free[keep])
    return capacity


def window_sums(grid, size):
    total = np.pad(grid, ((1, 0), (1, 0))).cumsum(axis=0).cumsum(axis=1)
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


class Places:
    """Names for places in the die, from the macro columns and rows."""

    def __init__(self, macros, die):
        self.macros = macros
        self.columns = []
        for name, box in sorted(macros.items(), key=lambda item: item[1][0]):
            if self.columns and box[0] <= self.columns[-1]["x1"] + 1e-3:
                self.columns[-1]["x1"] = max(self.columns[-1]["x1"], box[2])
                self.columns[-1]["boxes"].append(box)
            else:
                self.columns.append({"x0": box[0], "x1": box[2], "boxes": [box]})
        gaps = len(self.columns) - 1
        if gaps == 1:
            names = ["middle"]
        elif gaps == 2:
            names = ["west", "east"]
        else:
            middles = gaps - 2
            names = ["west"] + [f"middle {k + 1}" if middles > 1 else "middle" for k in range(middles)] + ["east"]
        self.gaps = [(left["x1"], right["x0"], name)
                     for left, right, name in zip(self.columns, self.columns[1:], names)]

        # Take the band from the inner columns, because the end macros stand across it
        inner = self.columns[1:-1] if len(self.columns) > 2 else self.columns
        middle = (die[1] + die[3]) / 2
        south = [box[3] for column in inner for box in column["boxes"] if (box[1] + box[3]) / 2 < middle]
        north = [box[1] for column in inner for box in column["boxes"] if (box[1] + box[3]) / 2 >= middle]
        self.band = (max(south) if south else die[1], min(north) if north else die[3])

    def name(self, x, y):
        for name, box in self.macros.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return "over " + name
        band = self.band[0] <= y <= self.band[1]
        side = "south" if y < self.band[0] else "north"
        for low, high, gap in self.gaps:
            if low < x < high:
                return f"slice band, {gap} channel" if band else f"{gap} channel, {side}"
        for number, column in enumerate(self.columns):
            if column["x0"] <= x <= column["x1"]:
                break
        else:
            return "west edge" if x < self.columns[0]["x0"] else "east edge"
        if 0 < number < len(self.columns) - 1 or len(self.columns) < 3:
            return "slice band" if band else f"{side} macro row"
        end = "west" if number == 0 else "east"
        if y < min(box[1] for box in column["boxes"]):
            return f"south-{end} corner"
        if y > max(box[3] for box in column["boxes"]):
            return f"north-{end} corner"
        return f"{end} column between macros"


class Drawing:
    """Shapes by colour in a layout, drawn in the order the layers were made."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("map")
        self.layers = []
        self.index = {}
        self.font = db.TextGenerator.default_generator()

    def shapes(self, key, colour, hollow=False, width=1):
        if key not in self.index:
            self.index[key] = self.layout.layer(len(self.layers) + 1, 0)
            self.layers.append((self.index[key], colour, hollow, width))
        return self.top.shapes(self.index[key])

    def text(self, words, x, y, height, align="left", colour="#000000", key="text"):
        """Text as polygons of the given letter height in um, placed by its baseline."""
        magnification = height / (self.font.height() * self.font.dbu())
        region = self.font.text(words, self.layout.dbu, magnification)
        box = region.bbox()
        width = box.width() * self.layout.dbu
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[align]
        region.move(round((x + shift) / self.layout.dbu), round(y / self.layout.dbu))
        self.shapes(f"{key} {colour}", colour).insert(region)

    def render(self, path, target, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "1")
        cellview = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, colour, hollow, line in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = cellview
            node.fill_color = int(colour.lstrip("#"), 16)
            node.frame_color = int(colour.lstrip("#"), 16)
            node.dither_pattern = 1 if hollow else 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        height = round(width * target.height() / target.width())
        view.save_image_with_options(str(path), width, height, 1, 2, 1, target, False)


def draw_map(drawing, ratio, x_edges, y_edges, origin_y, scale):
    """One panel: gcells as runs of equal colour along each gcell row."""
    steps = np.where(np.isnan(ratio), -1, (np.minimum(np.nan_to_num(ratio, posinf=9.0), 9.0) * 20).astype(int))
    steps = np.minimum(steps, STEPS - 1)
    for row in range(steps.shape[0]):
        values = steps[row]
        change = np.flatnonzero(np.diff(values)) + 1
        starts = np.concatenate(([0], change))
        ends = np.concatenate((change, [len(values)]))
        y0 = origin_y + y_edges[row] * scale
        y1 = origin_y + y_edges[row + 1] * scale
        for start, end in zip(starts, ends):
            step = int(values[start])
            if step == 0:
                continue
            colour = NO_TRACKS if step < 0 else step_colour(step)
            drawing.shapes(f"step {step}", colour).insert(
                db.DBox(x_edges[start] * scale, y0, x_edges[end] * scale, y1))


def main():
    parser = argparse.ArgumentParser(description="Map the global route guides' demand against the tracks")
    parser.add_argument("--guide", required=True, help="route.guide of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same stage")
    parser.add_argument("--config", default=str(PROJECT / "flow" / "config.mk"),
                        help="layout settings that name the routing layers and the router's settings")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lef", action="append", default=[], help="further macro LEF")
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--window", type=int, default=4, help="window side in gcells")
    parser.add_argument("--windows", type=int, default=5, help="number of tightest windows to list")
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    platform = Path(args.platform)
    techs = sorted((platform / "lef").glob("*_tech_*.lef"))
    lefs = platform_lefs(platform) + [Path(path) for path in args.lef]
    for path in [Path(args.guide), Path(args.def_file), Path(args.config), platform / "config.mk"] + lefs:
        if not path.is_file():
            fail(f"missing input {path}")
    if len(techs) != 1:
        fail(f"expected one technology LEF in {platform / 'lef'}, found {len(techs)}")

    # Read the settings
    settings = read_settings(platform / "config.mk")
    settings.update(read_settings(args.config))
    router_files = []
    for key, default in (("FASTROUTE_TCL", platform / "fastroute.tcl"), ("PRE_GLOBAL_ROUTE_TCL", None)):
        value = settings.get(key)
        path = resolve(value, platform) if value else default
        if value and path is None:
            fail(f"cannot resolve {key} = {value} from {args.config}")
        if path is not None:
            if not Path(path).is_file():
                fail(f"missing input {path} ({key})")
            router_files.append(Path(path))

    # Read the layout
    design = read_def(args.def_file)
    units = design.units
    tech_layers, tech_vias = read_tech(techs[0], units)
    order = list(tech_layers)
    bottom, top = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if bottom not in order or top not in order:
        fail(f"routing layers {bottom} to {top} from {args.config} are not in {techs[0]}")
    layers = order[order.index(bottom):order.index(top) + 1]
    for layer in layers:
        if not tech_layers[layer]["direction"] or not tech_layers[layer]["width"]:
            fail(f"{techs[0]} gives no direction or width for {layer}")
    directions = ", ".join(f"{layer} {tech_layers[layer]['direction'].lower()}" for layer in layers)
    report(f"routing layers {directions} from {techs[0].name} and {Path(args.config).name}")
    adjustment = read_adjustments(router_files, settings, layers)
    report("layer adjustments " + ", ".join(f"{layer} {adjustment[layer]:.2f}" for layer in layers)
           + " from " + ", ".join(str(path) for path in router_files))

    sections = def_sections(args.def_file)
    die = [round(value * units) for value in design.die]
    x_edges = grid_edges(sections["grid"]["X"], die[0], die[2], "X")
    y_edges = grid_edges(sections["grid"]["Y"], die[1], die[3], "Y")
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    report(f"{columns} x {rows} gcells of {x_edges[1] - x_edges[0]} dbu ({units} per um) in {args.def_file}")

    # Read the guides
    layer_number = {layer: number for number, layer in enumerate(layers)}
    nets, guides, skipped = read_guides(args.guide, layer_number, set(tech_layers))
    report(f"{len(guides['net'])} guides of {len(nets)} nets in {args.guide}, "
           f"{skipped} on layers outside {layers[0]}-{layers[-1]}")
    first_column = np.searchsorted(x_edges, guides["x0"])
    last_column = np.searchsorted(x_edges, guides["x1"]) - 1
    first_row = np.searchsorted(y_edges, guides["y0"])
    last_row = np.searchsorted(y_edges, guides["y1"]) - 1
    aligned = ((first_column <= last_column) & (first_row <= last_row)
               & (x_edges[np.minimum(first_column, columns)] == guides["x0"])
               & (x_edges[np.clip(last_column + 1, 0, columns)] == guides["x1"])
               & (y_edges[np.minimum(first_row, rows)] == guides["y0"])
               & (y_edges[np.clip(last_row + 1, 0, rows)] == guides["y1"]))
    if not aligned.all():
        line = guides["line"][np.flatnonzero(~aligned)[0]]
        fail(f"{args.guide}:{line}: guide off the gcell grid of {args.def_file}")
    strangers = [net for net in nets if net not in design.nets]
    if strangers:
        fail(f"{len(strangers)} guide nets, such as {strangers[0]}, are not in {args.def_file}, "
             f"so the guide and the DEF are not of one run")

    masters = read_lef(lefs)
    macros = {}
    macro_boxes = {}
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            fail(f"no LEF defines master {component.master} of {component.plain}")
        if component.status not in ("PLACED", "FIXED", "FIRM"):
            fail(f"{component.plain} is not placed")
        if master.kind != "BLOCK":
            continue
        macros[component.name] = component
        width, height = round(master.width * units), round(master.height * units)
        macro_boxes[component.plain.removesuffix(".u_macro")] = place_box(
            (0, 0, width, height), width, height, round(component.x * units), round(component.y * units),
            component.orient)
    if not macros:
        fail(f"{args.def_file} places no macro")
    used = {component.master for component in design.components.values()}
    obstructions, macro_pins = read_master_shapes(lefs, used, {component.master for component in macros.values()},
                                                  units)
    report(f"{len(macros)} macros, {len(sections['special'])} special net pieces, "
           f"{len(sections['net_rules'])} nets on nondefault rules")

    # Collect the blockages by layer
    blockages = {layer: [] for layer in layers}
    for component in design.components.values():
        if not any(layer in blockages for layer, _ in obstructions[component.master]):
            continue
        master = masters[component.master]
        width, height = round(master.width * units), round(master.height * units)
        for layer, box in obstructions[component.master]:
            if layer in blockages:
                blockages[layer].append(place_box(box, width, height, round(component.x * units),
                                                  round(component.y * units), component.orient))
    unknown_vias = set()
    for kind, name, shape in sections["special"]:
        if kind == "wire":
            (x0, y0), (x1, y1), width = shape
            if name in blockages and width > 0:
                half = width / 2
                blockages[name].append((min(x0, x1) - half, min(y0, y1) - half,
                                        max(x0, x1) + half, max(y0, y1) + half))
        elif kind == "rect":
            if name in blockages:
                blockages[name].append(shape)
        else:
            pieces = sections["vias"].get(name, tech_vias.get(name))
            if pieces is None:
                unknown_vias.add(name)
                continue
            for layer, (x0, y0, x1, y1) in pieces:
                if layer in blockages:
                    blockages[layer].append((shape[0] + x0, shape[1] + y0, shape[0] + x1, shape[1] + y1))
    if unknown_vias:
        fail(f"no definition of the special net vias {', '.join(sorted(unknown_vias)[:3])}")

    # Count the tracks
    capacity = np.zeros((len(layers), rows, columns))
    for number, layer in enumerate(layers):
        data = tech_layers[layer]
        horizontal = data["direction"] == "HORIZONTAL"
        found = sections["tracks"].get((layer, "Y" if horizontal else "X"))
        if not found:
            fail(f"the DEF has no {'Y' if horizontal else 'X'} tracks on {layer}")
        tracks = np.unique(np.concatenate(found))
        margin = data["width"] / 2 + data["spacing"]
        if horizontal:
            rectangles = [(x0, x1, y0, y1) for x0, y0, x1, y1 in blockages[layer]]
            free = blocked_capacity(tracks, x_edges, y_edges, rectangles, margin)
        else:
            rectangles = [(y0, y1, x0, x1) for x0, y0, x1, y1 in blockages[layer]]
            free = blocked_capacity(tracks, y_edges, x_edges, rectangles, margin).T
        capacity[number] = np.floor(free * (1 - adjustment[layer]) + 1e-6)
        report(f"{layer}: {len(tracks)} tracks, {len(blockages[layer])} blockages, "
               f"{free.sum():.0f} free before the adjustment")

    # Credit the macro pins
    # The router gives every connected macro pin one track on its layer into
    # the pin's gcell, so that a pin under the macro's obstruction can be reached.
    credits = 0
    for connections in design.nets.values():
        for instance, pin in connections:
            component = macros.get(instance)
            if component is None or pin not in macro_pins[component.master]:
                continue
            layer, box = macro_pins[component.master][pin]
            if layer not in layer_number:
                continue
            master = masters[component.master]
            width, height = round(master.width * units), round(master.height * units)
            x0, y0, x1, y1 = place_box(box, width, height, round(component.x * units),
                                       round(component.y * units), component.orient)
            column = min(np.searchsorted(x_edges, (x0 + x1) / 2, "right") - 1, columns - 1)
            row = min(np.searchsorted(y_edges, (y0 + y1) / 2, "right") - 1, rows - 1)
            capacity[layer_number[layer], row, column] += 1
            credits += 1
    report(f"{credits} connected macro pins get one track each")

    # Count the nets in each gcell
    # A net that crosses a gcell with two guides of one layer counts once there.
    span = last_column - first_column + 1
    size = span * (last_row - first_row + 1)
    owner = np.repeat(np.arange(len(size)), size)
    offset = np.arange(size.sum()) - np.repeat(np.cumsum(size) - size, size)
    cell = (first_row[owner] + offset // span[owner]) * columns + first_column[owner] + offset % span[owner]
    plane = guides["layer"][owner] * rows * columns + cell
    keys = np.unique(guides["net"][owner] * len(layers) * rows * columns + plane)
    net_of_key = keys // (len(layers) * rows * columns)
    plane_of_key = keys % (len(layers) * rows * columns)

    # Weigh the nets on nondefault rules
    # The router charges such a net the tracks that its wide pitch covers, which
    # is two tracks a layer for the clock rule here.
    weight = np.ones((len(nets), len(layers)))
    rules = sections["rules"]
    for number, net in enumerate(nets):
        rule = sections["net_rules"].get(net)
        if rule is None:
            continue
        if rule not in rules:
            fail(f"net {net} uses rule {rule}, which the DEF does not define")
        for layer, (width, spacing) in rules[rule].items():
            if layer in layer_number:
                data = tech_layers[layer]
                pitch = width / 2 + spacing + data["width"] / 2
                weight[number, layer_number[layer]] = math.ceil(pitch / (data["width"] + data["spacing"]) - 1e-6)
    layer_of_key = plane_of_key // (rows * columns)
    demand = np.bincount(plane_of_key, weights=weight[net_of_key, layer_of_key],
                         minlength=len(layers) * rows * columns).reshape(len(layers), rows, columns)

    # Compare demand and capacity
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(capacity > 0, demand / capacity, np.where(demand > 0, np.inf, np.nan))
    horizontal = [number for number, layer in enumerate(layers) if tech_layers[layer]["direction"] == "HORIZONTAL"]
    vertical = [number for number, layer in enumerate(layers) if number not in horizontal]
    panels = []
    for name, numbers in (("horizontal", horizontal), ("vertical", vertical)):
        stack = ratio[numbers]
        empty = np.isnan(stack).all(axis=0)
        worst = np.where(empty, np.nan, np.nanmax(np.where(np.isnan(stack), -1, stack), axis=0))
        panels.append((name, numbers, worst))

    # Print the summary
    print()
    print(f"{'Layer':<6} {'Dir':<4} {'Adjust':>6} {'Demand':>10} {'Capacity':>10} {'Usage':>7} {'Over 100%':>10}")
    for number, layer in enumerate(layers):
        used = demand[number].sum()
        total = capacity[number].sum()
        over = int((demand[number] > capacity[number]).sum())
        print(f"{layer:<6} {tech_layers[layer]['direction'][0]:<4} {adjustment[layer]:>6.2f} {used:>10.0f} "
              f"{total:>10.0f} {100 * used / total:>6.2f}% {over:>10}")
    print(f"{'Total':<6} {'':<4} {'':>6} {demand.sum():>10.0f} {capacity.sum():>10.0f} "
          f"{100 * demand.sum() / capacity.sum():>6.2f}%")
    print()
    for name, numbers, worst in panels:
        counted = np.count_nonzero(~np.isnan(worst))
        blocked = np.count_nonzero(np.isinf(worst))
        print(f"{name.capitalize():<10} layers {', '.join(layers[n] for n in numbers)}: "
              f"{np.count_nonzero(worst > 1.0)} gcells over 100%, {np.count_nonzero(worst > 0.9)} over 90% "
              f"of {counted}, peak {100 * np.nanmax(np.where(np.isinf(worst), np.nan, worst)):.0f}%, "
              f"{blocked} with demand and no tracks")
    either = np.count_nonzero((panels[0][2] > 1.0) | (panels[1][2] > 1.0))
    print(f"Either direction: {either} gcells over 100%, {100 * either / (rows * columns):.1f}% of the die")

    # Find the tightest windows
    # A window that overlaps a tighter one is passed over, so that each hot spot
    # is listed once. A layer with under a quarter of its usual tracks in a
    # window, as at a macro's pin edge, is left out there to avoid wild ratios.
    side = args.window
    window_demand = np.stack([window_sums(demand[n], side) for n in range(len(layers))])
    window_capacity = np.stack([window_sums(capacity[n], side) for n in range(len(layers))])
    usual = np.array([np.median(plane[plane > 0]) for plane in window_capacity])
    with np.errstate(divide="ignore", invalid="ignore"):
        window_ratio = np.where(window_capacity >= usual[:, None, None] / 4, window_demand / window_capacity, -1.0)
    worst_layer = window_ratio.argmax(axis=0)
    worst_ratio = window_ratio.max(axis=0)
    places = Places({name: tuple(value / units for value in box) for name, box in macro_boxes.items()},
                    [value / units for value in die])
    chosen = []
    for flat in np.argsort(-worst_ratio, axis=None):
        row, column = divmod(int(flat), worst_ratio.shape[1])
        if worst_ratio[row, column] <= 0 or len(chosen) == args.windows:
            break
        if any(abs(row - r) < side and abs(column - c) < side for r, c in chosen):
            continue
        chosen.append((row, column))
    print()
    print(f"Tightest windows of {side} x {side} gcells (by the worst layer's demand / capacity):")
    windows = []
    for rank, (row, column) in enumerate(chosen, 1):
        layer = int(worst_layer[row, column])
        x0, x1 = x_edges[column] / units, x_edges[column + side] / units
        y0, y1 = y_edges[row] / units, y_edges[row + side] / units
        place = places.name((x0 + x1) / 2, (y0 + y1) / 2)
        windows.append((rank, layer, (x0, y0, x1, y1)))
        print(f"  {rank}. ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um  {layers[layer]} "
              f"{100 * worst_ratio[row, column]:.0f}% ({window_demand[layer, row, column]:.0f} of "
              f"{window_capacity[layer, row, column]:.0f} tracks)  {place}")
    print()

    # Lay out the picture
    scale = 1.0 / units
    die_width, die_height = (die[2] - die[0]) * scale, (die[3] - die[1]) * scale
    letter = die_width / 85
    gap = 4.5 * letter
    lower = 2.5 * letter
    upper = lower + die_height + gap
    drawing = Drawing(scale)
    for step in range(-1, STEPS):
        drawing.shapes(f"step {step}", NO_TRACKS if step < 0 else step_colour(step))
    for (name, numbers, worst), origin_y in zip(panels, (upper, lower)):
        draw_map(drawing, worst, x_edges, y_edges, origin_y, scale)
        outline = drawing.shapes("outline", "#000000", hollow=True, width=2)
        outline.insert(db.DBox(die[0] * scale, origin_y + die[1] * scale, die[2] * scale, origin_y + die[3] * scale))
        macro_outline = drawing.shapes("macros", "#000000", hollow=True, width=3)
        for x0, y0, x1, y1 in macro_boxes.values():
            macro_outline.insert(db.DBox(x0 * scale, origin_y + y0 * scale, x1 * scale, origin_y + y1 * scale))
        heading = (f"{name.capitalize()} layers {', '.join(layers[n] for n in numbers)}: worst layer's demand / "
                   f"capacity per gcell, {np.count_nonzero(worst > 1.0)} gcells over 100%")
        drawing.text(heading, 0, origin_y + die_height + 0.6 * letter, letter)
        for tick in range(0, int(die_width) + 1, 50):
            drawing.text(str(tick), tick, origin_y - 1.4 * letter, 0.8 * letter, "centre", "#404040")
            drawing.shapes("ticks", "#404040").insert(
                db.DBox(tick - 0.15, origin_y - 0.5 * letter, tick + 0.15, origin_y))
        for tick in range(50, int(die_height) + 1, 50):
            drawing.text(str(tick), -0.8 * letter, origin_y + tick - 0.4 * letter, 0.8 * letter, "right", "#404040")
            drawing.shapes("ticks", "#404040").insert(
                db.DBox(-0.5 * letter, origin_y + tick - 0.15, 0, origin_y + tick + 0.15))
        for rank, layer, (x0, y0, x1, y1) in windows:
            if layer in numbers:
                drawing.shapes("windows", "#000000", hollow=True, width=3).insert(
                    db.DBox(x0, origin_y + y0, x1, origin_y + y1))
                label = f"{rank} {layers[layer]}"
                left, bottom = x1 + 0.5 * letter, origin_y + y1 + 0.3 * letter
                drawing.shapes("label ground", "#ffffff").insert(
                    db.DBox(left - 0.3 * letter, bottom - 0.3 * letter,
                            left + (len(label) * 0.75 + 0.3) * letter, bottom + 1.2 * letter))
                drawing.text(label, left, bottom, 0.9 * letter, key="window label")
    title_y = upper + die_height + gap
    drawing.text(args.title, 0, title_y, 1.5 * letter)

    # Draw the colour bar
    bar_x = die_width + 4 * letter
    bar_width = 2.5 * letter
    step_height = (upper + die_height - lower - 3 * letter) / STEPS
    for step in range(STEPS):
        y = lower + 3 * letter + step * step_height
        drawing.shapes(f"bar {step}", step_colour(step)).insert(db.DBox(bar_x, y, bar_x + bar_width, y + step_height))
    drawing.shapes("bar frame", "#000000", hollow=True, width=1).insert(
        db.DBox(bar_x, lower + 3 * letter, bar_x + bar_width, upper + die_height))
    for percent in range(0, 121, 10):
        y = lower + 3 * letter + percent / 5 * step_height
        drawing.shapes("bar ticks", "#000000").insert(
            db.DBox(bar_x + bar_width, y - 0.12, bar_x + bar_width + 0.6 * letter, y + 0.12))
        drawing.text(f"{percent}%", bar_x + bar_width + letter, y - 0.4 * letter, 0.9 * letter)
    drawing.text("demand /", bar_x, upper + die_height + 2.4 * letter, 0.9 * letter)
    drawing.text("capacity", bar_x, upper + die_height + 1.0 * letter, 0.9 * letter)
    drawing.shapes("no tracks", NO_TRACKS).insert(db.DBox(bar_x, lower, bar_x + bar_width, lower + 1.5 * letter))
    drawing.text("no tracks", bar_x + bar_width + letter, lower + 0.3 * letter, 0.9 * letter)
    target = db.DBox(-4 * letter, 0, bar_x + bar_width + 9 * letter, title_y + 2.5 * letter)
    Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    drawing.render(args.png, target, args.width)
    report(f"wrote {args.png} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
