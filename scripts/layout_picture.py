#!/usr/bin/env python3
"""Lastovo layout picture by unit and slice"""

import argparse
import colorsys
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import read_def, read_lef  # noqa: E402

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError as error:
    sys.exit(f"layout_picture: FAIL the klayout module is missing ({error})")

SLICES = 16
PLATFORM_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLICE_NAME = re.compile(r"^u_dp\..*?g_(?:lane|slot)\[(\d+)\]")
UNIT_NAME = re.compile(r"^(u_\w+)\.")
CLOCK_TREE = re.compile(r"^clk(buf|load|inv)")
SCAN_TREE = re.compile(r"^scan_en_buffer")

# Gates take the unit of the nearest registers they feed, at most this many
# cells ahead. Gates that feed only macros or ports look back instead.
WALK_LEVELS = 4
WALK_CELLS = 3000

# Units besides the slices, in legend order
UNITS = [
    ("u_load", "loader (u_load)", "#ff7f00"),
    ("u_unload", "unloader (u_unload)", "#8b4513"),
    ("u_sched", "scheduler (u_sched)", "#f0c000"),
    ("u_mon", "monitor (u_mon)", "#7b3fc0"),
    ("u_corr", "corrected bits (u_corr)", "#e020e0"),
    ("u_regs", "register file (u_regs)", "#b2182b"),
    ("u_regport", "register port (u_regport)", "#ff7fa8"),
    ("u_dp", "datapath control (u_dp)", "#303030"),
    ("u_rst_sync", "core reset sync (u_rst_sync)", "#ff0000"),
    ("u_reg_rst_sync", "port reset sync (u_reg_rst_sync)", "#ff0000"),
]
SPARE_COLOURS = ["#6a8f3a", "#3a6a8f", "#8f3a6a"]
CLOCK_COLOUR = "#9a9a9a"
SCAN_COLOUR = "#c8c8c8"
UNASSIGNED_COLOUR = "#d8c890"
MACRO_COLOUR = "#e4e4e4"
MACRO_FRAME = "#707070"

# Synchronizer markers, since the floorplan moves these flops
MARKERS = [
    ("u_rst_sync", re.compile(r"^u_rst_sync\."), "circle"),
    ("u_reg_rst_sync", re.compile(r"^u_reg_rst_sync\."), "square"),
    ("crossing", re.compile(r"^u_regport\.u_\w+_sync\."), "circle"),
    ("spares", re.compile(r"^spare_\d+_tie0$"), "square"),
]
SPARE_LABEL = "spare clusters"
SPARE_MARKER_COLOUR = "#0090ff"
CROSSING_LABEL = "crossing syncs (u_regport)"
CROSSING_COLOUR = "#00c000"

# Pin groups by port name
PIN_GROUPS = [
    ("stream in", re.compile(r"^in_"), "#1f4e9c"),
    ("stream out", re.compile(r"^out_"), "#127a5a"),
    ("status", re.compile(r"^stat_"), "#8a5a00"),
    ("register port", re.compile(r"^reg_(addr|wdata|rdata|req|ack|we)\b"), "#9c1f4e"),
    ("clocks, resets", re.compile(r"^(clk|rst_n|reg_clk|reg_rst_n)$"), "#000000"),
    ("scan", re.compile(r"^scan_"), "#5a3a8a"),
]

# The viewer draws texts in a bitmap font of fixed pixel size, which at
# resolution 0.5 gives characters of 15 x 20 pixels, so labels and margins
# are laid out in pixels.
RESOLUTION = 0.5
CHAR_WIDTH = 15
TEXT_HEIGHT = 20


def fail(message):
    print(f"layout_picture: FAIL {message}")
    sys.exit(1)


def slice_colour(index):
    # Run the hue from blue to yellow-green and alternate the lightness, so
    # that neighbouring slices differ even where their hues are close.
    hue = (230 - 150 * index / (SLICES - 1)) / 360
    if index % 2:
        red, green, blue = colorsys.hsv_to_rgb(hue, 0.5, 1.0)
    else:
        red, green, blue = colorsys.hsv_to_rgb(hue, 0.95, 0.75)
    return "#%02x%02x%02x" % (round(red * 255), round(green * 255), round(blue * 255))


def cell_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(component.x, component.y, component.x + width, component.y + height)


class Picture:
    """Shapes by layer, drawn in the order the layers were made."""

    def __init__(self, pixel):
        self.pixel = pixel
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.index = {}
        self.labels = []

    def layer(self, key, colour="#000000", frame=None, hollow=False, width=1):
        if key not in self.index:
            self.index[key] = self.layout.layer(len(self.layers) + 1, 0)
            self.layers.append((self.index[key], colour, frame or colour, hollow, width))
        return self.top.shapes(self.index[key])

    def text_box(self, text, x, y):
        half_width = (CHAR_WIDTH * len(text) / 2 + 3) * self.pixel
        half_height = (TEXT_HEIGHT / 2 + 2) * self.pixel
        return db.DBox(x - half_width, y - half_height, x + half_width, y + half_height)

    def text(self, key, colour, text, x, y, halo=False):
        """Centred text, with a white ground where it lies over cells."""
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        self.layer(key, colour).insert(label)
        box = self.text_box(text, x, y)
        if halo:
            self.layer("halo", "#ffffff").insert(box)
        self.labels.append(box)
        return box

    def free_spot(self, lines, x, y, steps):
        """The nearest of the given pixel offsets at which a label of some lines meets no other."""
        pitch = (TEXT_HEIGHT + 4) * self.pixel
        for step in steps:
            top = y + step * self.pixel
            box = db.DBox()
            for number, line in enumerate(lines):
                box += self.text_box(line, x, top - number * pitch)
            if not any(box.overlaps(other) for other in self.labels):
                return top
        return y

    def render(self, path, target, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("drawing-workers", "1")
        cellview = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, hollow, line in self.layers:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = cellview
            node.fill_color = int(fill.lstrip("#"), 16)
            node.frame_color = int(frame.lstrip("#"), 16)
            node.dither_pattern = 1 if hollow else 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        height = round(width * target.height() / target.width())
        view.save_image_with_options(str(path), width, height, 1, 1, RESOLUTION, target, False)
        return height


def spread(items, low, high, gap):
    """Move label spans apart along one axis, keeping their order and the limits."""
    items.sort(key=lambda item: item["centre"])
    position = low
    for item in items:
        item["start"] = max(item["centre"] - item["size"] / 2, position)
        position = item["start"] + item["size"] + gap
    limit = high
    for item in reversed(items):
        item["start"] = min(item["start"], limit - item["size"])
        limit = item["start"] - gap


def main():
    parser = argparse.ArgumentParser(description="Draw the cells of a placed DEF by unit and slice")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    started = time.time()
    if args.width < 1000:
        fail(f"a width of {args.width} pixels leaves no room for the labels; use 1000 or more")

    # Check the inputs
    lef_folder = Path(args.platform) / "lef"
    lefs = [lef_folder / name for name in PLATFORM_LEFS] + sorted(lef_folder.glob("fakeram7_*.lef"))
    for path in [Path(args.def_file)] + lefs:
        if not path.is_file():
            fail(f"missing input {path}")
    if len(lefs) == len(PLATFORM_LEFS):
        fail(f"no fakeram7 macro LEF in {lef_folder}")

    # Read the layout
    masters = read_lef(lefs)
    print(f"layout_picture: {len(masters)} masters from {len(lefs)} LEF files in {lef_folder}")
    try:
        design = read_def(args.def_file)
    except (IndexError, ValueError) as error:
        fail(f"cannot read {args.def_file} ({error})")
    design_name = "design"
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design_name = line.split()[1]
                break
    missing = sorted({c.master for c in design.components.values() if c.master not in masters})
    if missing:
        fail(f"no LEF defines {len(missing)} of the masters, such as {', '.join(missing[:3])}")
    print(f"layout_picture: {len(design.components)} instances, {len(design.nets)} nets, "
          f"{len(design.pins)} pins in {args.def_file}")

    # Sort the instances
    names = list(design.components)
    position = {name: number for number, name in enumerate(names)}
    kind = []
    unit = [None] * len(names)
    marker = [None] * len(names)
    for number, name in enumerate(names):
        component = design.components[name]
        plain = component.plain
        if masters[component.master].kind == "BLOCK":
            kind.append("macro")
        elif PHYSICAL.match(component.master):
            kind.append("physical")
        elif CLOCK_TREE.match(plain):
            kind.append("clock")
        elif SCAN_TREE.match(plain):
            kind.append("scan")
        elif SLICE_NAME.match(plain):
            kind.append("named")
            unit[number] = int(SLICE_NAME.match(plain).group(1))
        elif UNIT_NAME.match(plain):
            kind.append("named")
            unit[number] = UNIT_NAME.match(plain).group(1)
        else:
            kind.append("gate")
        for key, pattern, shape in MARKERS:
            if pattern.match(plain):
                marker[number] = key
    unplaced = [name for number, name in enumerate(names)
                if kind[number] != "physical" and design.components[name].status == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    counts = Counter(kind)
    cells = len(names) - counts["macro"] - counts["physical"]
    if cells == 0:
        fail(f"no standard cells read from {args.def_file}")
    print(f"layout_picture: {cells} cells read: {counts['named']} named, {counts['gate']} gates, "
          f"{counts['clock']} clock tree, {counts['scan']} scan-enable tree; "
          f"{counts['physical']} fill, tap and decap cells left out; {counts['macro']} macros")

    # Connect drivers to loads
    # Clock and scan-enable pins say nothing about a unit, so they are left out,
    # and a gate that drives them joins its tree.
    fanout = [[] for _ in names]
    fanin = [[] for _ in names]
    unknown = 0
    for connections in design.nets.values():
        driver = None
        loads = []
        tree = None
        for instance, pin in connections:
            if instance == "PIN":
                continue
            number = position.get(instance)
            if number is None:
                unknown += 1
                continue
            direction = masters[design.components[instance].master].pins.get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver = number
            elif pin.upper() == "CLK":
                tree = "clock"
            elif pin.upper() == "SE":
                tree = tree or "scan"
            elif direction == "INPUT":
                loads.append(number)
        if driver is None:
            continue
        if tree and kind[driver] == "gate":
            kind[driver] = tree
        for load in loads:
            fanout[driver].append(load)
            fanin[load].append(driver)
    if unknown:
        fail(f"{unknown} net connections name instances that the COMPONENTS section lacks")

    # Give each gate the unit of its nearest registers
    def nearest(start, edges):
        seen = {start}
        frontier = [start]
        for _ in range(WALK_LEVELS):
            votes = Counter()
            following = []
            for number in frontier:
                for other in edges[number]:
                    if other in seen:
                        continue
                    seen.add(other)
                    if kind[other] == "named":
                        votes[unit[other]] += 1
                    elif kind[other] == "gate":
                        following.append(other)
            if votes:
                return votes.most_common(1)[0][0]
            if len(seen) > WALK_CELLS:
                break
            frontier = following
        return None

    gates = [number for number, value in enumerate(kind) if value == "gate"]
    forward = backward = 0
    for number in gates:
        found = nearest(number, fanout)
        if found is not None:
            forward += 1
        else:
            found = nearest(number, fanin)
            backward += found is not None
        unit[number] = found
    unassigned = sum(1 for number in gates if unit[number] is None)
    print(f"layout_picture: {len(gates)} gates: {forward} assigned by the registers they feed, "
          f"{backward} by the registers that drive them, {unassigned} unassigned")

    # Count the cells of each unit
    members = Counter(unit[number] for number, value in enumerate(kind) if value in ("named", "gate"))
    print("layout_picture: cells per slice " + " ".join(f"{index}:{members[index]}" for index in range(SLICES)))
    colours = {key: colour for key, label, colour in UNITS}
    others = sorted(key for key in members if isinstance(key, str) and key not in colours)
    for number, key in enumerate(others):
        colours[key] = SPARE_COLOURS[number % len(SPARE_COLOURS)]
    for index in range(SLICES):
        colours[index] = slice_colour(index)
    present = [key for key, label, colour in UNITS if members[key]] + others
    print("layout_picture: cells per unit " + ", ".join(f"{key} {members[key]}" for key in present))

    # Size the frame in pixels
    die = db.DBox(*design.die)
    groups = defaultdict(list)
    sides = {}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        label = next((name for name, pattern, colour in PIN_GROUPS if pattern.match(pin.name)), "other pins")
        groups[label].append(pin)
    for label, pins in groups.items():
        votes = Counter()
        for pin in pins:
            distances = {"south": pin.y - die.bottom, "north": die.top - pin.y,
                         "west": pin.x - die.left, "east": die.right - pin.x}
            votes[min(distances, key=distances.get)] += 1
        sides[label] = votes.most_common(1)[0][0]
    west_groups = [label for label in groups if sides[label] == "west"]
    east_groups = [label for label in groups if sides[label] == "east"]
    left = 30 + max([CHAR_WIDTH * len(label) + 50 for label in west_groups], default=0)
    right = 30 + max([CHAR_WIDTH * len(label) + 50 for label in east_groups], default=0)
    pixel = die.width() / (args.width - left - right)
    die_height = die.height() / pixel
    legend_rows = (len(present) + 5 + 2) // 3
    below = 100 + 60 + legend_rows * 32 + 70
    above = 60 if any(sides[label] == "north" for label in groups) else 0
    above += 55
    target = db.DBox(die.left - left * pixel, die.bottom - below * pixel,
                     die.right + right * pixel, die.top + above * pixel)
    print(f"layout_picture: {pixel * 1000:.0f} nm a pixel, die {args.width - left - right} x {die_height:.0f} pixels")
    picture = Picture(pixel)

    # Draw the outlines and macros
    pitches = [abs(a.y - b.y) for a, b in zip(design.rows, design.rows[1:]) if a.y != b.y]
    if not pitches:
        fail(f"{args.def_file} has fewer than two rows")
    row_height = min(pitches)
    core = db.DBox()
    for row in design.rows:
        core += db.DBox(row.x, row.y, row.x + row.sites * row.step, row.y + row_height)
    picture.layer("die", "#000000", hollow=True, width=2).insert(die)
    picture.layer("core", "#a0a0a0", hollow=True, width=1).insert(core)
    macro_shapes = picture.layer("macro", MACRO_COLOUR, MACRO_FRAME, width=2)
    macros = []
    for number, name in enumerate(names):
        if kind[number] == "macro":
            component = design.components[name]
            box = cell_box(component, masters[component.master])
            macro_shapes.insert(box)
            macros.append((component.plain, box))

    # Draw the cells by unit
    colours.update(scan=SCAN_COLOUR, clock=CLOCK_COLOUR, unassigned=UNASSIGNED_COLOUR)
    for key in ["scan", "clock", "unassigned"] + list(range(SLICES)) + present:
        picture.layer(key, colours[key])
    marked = defaultdict(list)
    unit_boxes = defaultdict(list)
    for number, name in enumerate(names):
        if kind[number] in ("macro", "physical"):
            continue
        component = design.components[name]
        box = cell_box(component, masters[component.master])
        if kind[number] in ("clock", "scan"):
            key = kind[number]
        else:
            key = "unassigned" if unit[number] is None else unit[number]
        picture.layer(key).insert(box)
        if kind[number] == "named":
            unit_boxes[unit[number]].append(box)
        if marker[number]:
            marked[marker[number]].append(box)

    # Mark the synchronizers
    radius = 12 * pixel
    marker_colours = dict(colours, crossing=CROSSING_COLOUR, spares=SPARE_MARKER_COLOUR)
    for key, pattern, shape in MARKERS:
        colour = marker_colours[key]
        rings = picture.layer("marker " + key, colour, hollow=True, width=3)
        spots = picture.layer("spot " + key, colour)
        for box in marked[key]:
            centre = box.center()
            spots.insert(db.DBox(centre.x - 3 * pixel, centre.y - 3 * pixel, centre.x + 3 * pixel,
                                 centre.y + 3 * pixel))
            around = db.DBox(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius)
            rings.insert(db.DPolygon.ellipse(around, 32) if shape == "circle" else db.DPolygon(around))
    print("layout_picture: marked " + ", ".join(f"{len(marked[key])} {key}" for key, _, _ in MARKERS))

    # Number the slices at their ends
    # A band is narrower than a line of text, so even slices are numbered on
    # the left and odd ones on the right.
    picture.layer("halo", "#ffffff")
    for index in range(SLICES):
        boxes = unit_boxes[index]
        if not boxes:
            continue
        heights = sorted(box.center().y for box in boxes)
        y = heights[len(heights) // 2]
        if index % 2:
            x = max(box.right for box in boxes) + (CHAR_WIDTH + 6) * pixel
        else:
            x = min(box.left for box in boxes) - (CHAR_WIDTH + 6) * pixel
        picture.text("slice text", "#000000", str(index), x, y, halo=True)

    # Name the macros
    for name, box in macros:
        lines = [part for part in name.replace(".u_macro", "").split(".") if part != "u_dp"]
        lines = [part[2:] if part.startswith("u_sum") else part for part in lines]
        centre = box.center()
        height = (TEXT_HEIGHT + 4) * pixel
        steps = [0]
        for step in range(1, round(box.height() / pixel / 8)):
            steps += [step * 4, -step * 4]
        y = picture.free_spot(lines, centre.x, centre.y + height * (len(lines) - 1) / 2, steps)
        for line in lines:
            picture.text("macro text", "#202020", line, centre.x, y, halo=True)
            y -= height

    # Name the units where their registers lie
    for key in present:
        boxes = unit_boxes[key]
        if key == "u_dp" or len(boxes) < 8:
            continue
        xs = sorted(box.center().x for box in boxes)
        ys = sorted(box.center().y for box in boxes)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        label = key
        steps = [0]
        for step in range(1, 12):
            steps += [step * 8, -step * 8]
        y = picture.free_spot([label], x, y, steps)
        picture.text("unit text", "#000000", label, x, y, halo=True)

    # Draw the pins by group
    tick = 10 * pixel
    edge_labels = defaultdict(list)
    group_colours = {name: colour for name, pattern, colour in PIN_GROUPS}
    for label, pins in sorted(groups.items()):
        colour = group_colours.get(label, "#404040")
        ticks = picture.layer("pin " + label, colour)
        side = sides[label]
        for pin in pins:
            if side in ("south", "north"):
                edge, outward = (die.bottom, -1) if side == "south" else (die.top, 1)
                ticks.insert(db.DBox(pin.x - 0.07, edge - tick / 3 * outward, pin.x + 0.07, edge + tick * outward))
            else:
                edge, outward = (die.left, -1) if side == "west" else (die.right, 1)
                ticks.insert(db.DBox(edge - tick / 3 * outward, pin.y - 0.07, edge + tick * outward, pin.y + 0.07))
        along = [pin.x if side in ("south", "north") else pin.y for pin in pins]
        edge_labels[side].append({"label": label, "colour": colour, "low": min(along), "high": max(along),
                                  "centre": (min(along) + max(along)) / 2})
    print(f"layout_picture: {sum(len(pins) for pins in groups.values())} signal pins in {len(groups)} groups: "
          + ", ".join(f"{label} {len(groups[label])} on the {sides[label]}" for label in sorted(groups)))

    # Name the pin groups outside the die
    for side, items in edge_labels.items():
        across = side in ("south", "north")
        for item in items:
            item["size"] = (CHAR_WIDTH * len(item["label"]) if across else TEXT_HEIGHT) * pixel
        if across:
            spread(items, target.left + 10 * pixel, target.right - 10 * pixel, 20 * pixel)
        else:
            spread(items, die.bottom, die.top, 8 * pixel)
        for item in items:
            leader = picture.layer("leader " + item["label"], item["colour"])
            middle = item["start"] + item["size"] / 2
            if across:
                edge, outward = (die.bottom, -1) if side == "south" else (die.top, 1)
                base = edge + tick * outward
                level = base + 35 * pixel * outward
                leader.insert(db.DBox(item["low"], base, item["high"], base + 3 * pixel * outward))
                leader.insert(db.DPath([db.DPoint(item["centre"], base), db.DPoint(middle, level)], 1.5 * pixel))
                picture.text("pin text " + item["label"], item["colour"], item["label"], middle,
                             level + (TEXT_HEIGHT / 2 + 2) * pixel * outward)
            else:
                edge, outward = (die.left, -1) if side == "west" else (die.right, 1)
                base = edge + tick * outward
                level = base + 30 * pixel * outward
                leader.insert(db.DBox(base, item["low"], base + 3 * pixel * outward, item["high"]))
                leader.insert(db.DPath([db.DPoint(base, item["centre"]), db.DPoint(level, middle)], 1.5 * pixel))
                half = (CHAR_WIDTH * len(item["label"]) / 2 + 4) * pixel
                picture.text("pin text " + item["label"], item["colour"], item["label"], level + half * outward,
                             middle)

    # Write the title
    title = f"{design_name}: cells by unit and slice"
    if args.title:
        title += f", {args.title}"
    start = target.left + 20 * pixel
    picture.text("title", "#000000", title, start + CHAR_WIDTH * len(title) / 2 * pixel, target.top - 25 * pixel)

    # Draw the slice ramp
    top = die.bottom - 100 * pixel
    swatch = 22 * pixel
    picture.text("legend text", "#000000", "slices", start + (CHAR_WIDTH * 6 / 2) * pixel, top - swatch / 2)
    x = start + (CHAR_WIDTH * 6 + 20) * pixel
    for index in range(SLICES):
        box = db.DBox(x, top - swatch, x + 2.6 * swatch, top)
        picture.layer(index).insert(box)
        picture.text("legend text", "#000000", str(index), box.center().x, top - swatch - 16 * pixel)
        x += 2.9 * swatch

    # Draw the unit legend
    entries = [(key, label) for key, label, colour in UNITS if members[key]] + [(key, key) for key in others]
    entries += [("clock", "clock tree"), ("scan", "scan-enable tree"), ("unassigned", "unassigned gates"),
                ("macro", "SRAM macros")]
    entries += [("marker crossing", CROSSING_LABEL)]
    if marked["spares"]:
        entries += [("marker spares", SPARE_LABEL)]
    shapes = {key: shape for key, pattern, shape in MARKERS}
    columns = 3
    column_width = (target.width() - 40 * pixel) / columns
    first = top - swatch - 60 * pixel
    square = 16 * pixel
    for number, (key, label) in enumerate(entries):
        column, row = number % columns, number // columns
        x = start + column * column_width
        y = first - row * 32 * pixel
        box = db.DBox(x, y - square / 2, x + square, y + square / 2)
        if key == "marker crossing":
            picture.layer(key).insert(db.DPolygon.ellipse(box.enlarged(3 * pixel, 3 * pixel), 32))
        else:
            picture.layer(key).insert(box)
        if key in shapes:
            around = box.enlarged(4 * pixel, 4 * pixel)
            ring = db.DPolygon.ellipse(around, 32) if shapes[key] == "circle" else db.DPolygon(around)
            picture.layer("marker " + key).insert(ring)
        picture.text("legend text", "#000000", label, x + square + (CHAR_WIDTH * len(label) / 2 + 10) * pixel, y)
    rows = (len(entries) + columns - 1) // columns
    note = "Fill, tap and decap cells, supplies and signal wires are not drawn."
    x = start + CHAR_WIDTH * len(note) / 2 * pixel
    picture.text("legend text", "#000000", note, x, first - rows * 32 * pixel - 4 * pixel)

    # Render the picture
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    height = picture.render(out, target, args.width)
    if not out.is_file():
        fail(f"the viewer wrote no {out}")
    print(f"layout_picture: wrote {out}, {args.width} x {height} pixels, in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
