#!/usr/bin/env python3
"""Splice the routed wiring of the ECO's nets into the start layout's DEF."""

import argparse
import re
import sys


def say(text):
    print(f"splice: {text}", flush=True)


def split_nets(path):
    """The text before NETS, the NETS entries by name in their order, and the text after them."""
    with open(path) as handle:
        lines = handle.readlines()
    starts = [index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1:
        sys.exit(f"splice: {path} has no single NETS section")
    head = lines[:starts[0] + 1]
    tail = lines[ends[0]:]
    entries = {}
    order = []
    current = None
    for line in lines[starts[0] + 1:ends[0]]:
        match = re.match(r"\s+-\s+(\S+)", line)
        if match:
            current = match.group(1)
            if current in entries:
                sys.exit(f"splice: net {current} appears twice in {path}")
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"splice: text before the first net in {path}: {line.strip()}")
        entries[current].append(line)
    return head, order, entries, tail


def read_tech(path):
    """Each via's layer rectangles, and each routing layer's width and least area, in DEF units."""
    vias = {}
    widths = {}
    areas = {}
    current = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                current = words[1]
                vias[current] = []
            elif current and words and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif current and words and words[0] == "RECT":
                vias[current].append((layer, *[round(float(value) * 1000) for value in words[1:5]]))
            elif current and len(words) >= 2 and words[0] == "END" and words[1] == current:
                current = None
            elif current is None and len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif current is None and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif current is None and len(words) >= 2 and words[0] == "AREA" and layer:
                areas[layer] = max(areas.get(layer, 0), round(float(words[1]) * 1e6))
    return vias, widths, areas


def split_entry(entry):
    """The connection text, the properties before the wiring, and the wiring statements of an entry."""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ")[0]
    use = re.findall(r"\+ USE \S+", text)
    if "+ ROUTED" not in text:
        return head, use, []
    body = text[text.index("+ ROUTED") + len("+ ROUTED"):]
    body = re.split(r"\s\+\s(?!ROUTED)", body)[0].rstrip().rstrip(";").rstrip()
    return head, use, [" ".join(part.split()) for part in re.split(r"\bNEW\b", body) if part.strip()]


def rectangles(statement, vias, widths):
    """The layer rectangles of one wiring statement."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    rest = [word for word in words[1:] if word != "TAPER"]
    points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("RECT")[0])
    x0, y0 = int(points[0][0]), int(points[0][1])
    if "RECT" in rest:
        patch = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT")[1])]
        return [(layer, x0 + patch[0], y0 + patch[1], x0 + patch[2], y0 + patch[3])]
    named = [word for word in rest if word in vias]
    if named:
        return [(name, x0 + a, y0 + b, x0 + c, y0 + d) for name, a, b, c, d in vias[named[0]]]
    x1 = x0 if points[1][0] == "*" else int(points[1][0])
    y1 = y0 if points[1][1] == "*" else int(points[1][1])
    half = widths[layer] // 2
    return [(layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)]


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def keep_held(start_entry, routed_entry, held, vias, widths, areas):
    """The routed entry with the start's statements on the held layers put back.

    A net that loses pins also loses the branches that served only them, and the router takes such a
    branch away up to its top, vias to held layers included. The start's statements on held layers
    come back here, with the start's wires and patches under each via that comes back. Where these
    fall short of the layer's least area, a patch along the via's lower layer makes it up. The branch
    then ends open under the held layers."""
    def layers(statement):
        return {rect[0] for rect in rectangles(statement, vias, widths)}
    _, _, start_wiring = split_entry(start_entry)
    head, use, routed_wiring = split_entry(routed_entry)
    held_start = [item for item in start_wiring if layers(item) & held]
    held_routed = [item for item in routed_wiring if layers(item) & held]
    if sorted(held_start) == sorted(held_routed):
        return routed_entry, 0
    kept = [item for item in routed_wiring if not layers(item) & held]
    back = [item for item in held_start if item not in held_routed]
    present = set(kept) | set(held_start)
    support = []
    for item in back:
        if not any(word in vias for word in item.split()):
            continue
        bottom = item.split()[0]
        if bottom in held:
            continue
        pads = [rect for rect in rectangles(item, vias, widths) if rect[0] == bottom]
        landing = list(pads)
        for candidate in start_wiring:
            if candidate in present or candidate in support or candidate.split()[0] != bottom:
                continue
            if any(word in vias for word in candidate.split()):
                continue
            rects = rectangles(candidate, vias, widths)
            if any(touch(pad, rect) for pad in pads for rect in rects):
                support.append(candidate)
                landing += rects
        for candidate in kept:
            rects = rectangles(candidate, vias, widths)
            if candidate.split()[0] == bottom and any(touch(pad, rect) for pad in pads for rect in rects):
                landing += [rect for rect in rects if rect[0] == bottom]

        # Make up the least area along the lower layer's width
        x1 = min(rect[1] for rect in landing)
        y1 = min(rect[2] for rect in landing)
        x2 = max(rect[3] for rect in landing)
        y2 = max(rect[4] for rect in landing)
        width = widths[bottom]
        need = -(-areas.get(bottom, 0) // width)
        origin = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)[0]
        x0, y0 = int(origin[0]), int(origin[1])
        if (x2 - x1) * (y2 - y1) < areas.get(bottom, 0):
            if y2 - y1 >= x2 - x1:
                low = (y1 + y2 - need) // 2
                support.append(f"{bottom} ( {x0} {y0} ) RECT ( {-width // 2} {low - y0} {width // 2} {low + need - y0} )")
            else:
                low = (x1 + x2 - need) // 2
                support.append(f"{bottom} ( {x0} {y0} ) RECT ( {low - x0} {-width // 2} {low + need - x0} {width // 2} )")
    wiring = kept + held_start + support
    text = "    " + head + (" " + " ".join(use) if use else "")
    text += "\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;\n"
    return [text], len(back) + len(support)


def def_name(name):
    """A net name as DEF writes it, with the bus brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--routed", required=True, help="DEF written by the routing session")
    parser.add_argument("--nets", required=True, help="file of the ECO's nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-held", nargs="+", default=[], help="layers whose start shapes are put back")
    parser.add_argument("--tech-lef", help="technology LEF, for --keep-held")
    parser.add_argument("--kept-nets", help="file for the nets whose start shapes were put back")
    args = parser.parse_args()
    if args.keep_held and not args.tech_lef:
        sys.exit("splice: --keep-held needs --tech-lef")

    with open(args.nets) as handle:
        eco_nets = [def_name(line.strip()) for line in handle if line.strip()]
    say(f"{len(eco_nets)} nets of the ECO")

    head, order, entries, tail = split_nets(args.start)
    _, _, routed, _ = split_nets(args.routed)
    say(f"{len(order)} nets in {args.start}, {len(routed)} routed nets in {args.routed}")

    # Take each ECO net's entry from the routing session
    missing = [name for name in eco_nets if name not in routed]
    if missing:
        sys.exit(f"splice: {len(missing)} nets of the ECO are not routed, such as {missing[0]}")
    for name in eco_nets:
        text = "".join(routed[name])
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0])
        if "+ ROUTED" not in text and len(pins) > 1:
            sys.exit(f"splice: net {name} has no wiring in {args.routed}")
    replaced = [name for name in eco_nets if name in entries]
    added = [name for name in eco_nets if name not in entries]
    kept_nets = []
    if args.keep_held:
        vias, widths, areas = read_tech(args.tech_lef)
        held = set(args.keep_held)
        for name in replaced:
            routed[name], back = keep_held(entries[name], routed[name], held, vias, widths, areas)
            if back:
                kept_nets.append(name.replace("\\", ""))
                say(f"net {name}: {back} statements put back on and under the held layers")
    if args.kept_nets:
        with open(args.kept_nets, "w") as handle:
            handle.write("".join(f"{name}\n" for name in kept_nets))
    for name in replaced:
        entries[name] = routed[name]
    for name in added:
        entries[name] = routed[name]
        order.append(name)
    say(f"{len(replaced)} nets rewired, {len(added)} nets added")

    # Write the start layout with the new entries and the new count
    head[-1] = f"NETS {len(order)} ;\n"
    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(tail)
    say(f"wrote {args.out} with {len(order)} nets")


if __name__ == "__main__":
    main()
