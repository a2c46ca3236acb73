#!/usr/bin/env python3
"""Check that a spliced DEF changes only the ECO's nets, and nothing on the held layers."""

import argparse
import collections
import re
import sys


def say(text):
    print(f"check splice: {text}", flush=True)


def read_sections(path):
    """The lines outside NETS, and the NETS entries by name."""
    with open(path) as handle:
        lines = handle.readlines()
    starts = [index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1:
        say(f"FAIL: {path} has no single NETS section")
        sys.exit(1)
    outside = lines[:starts[0]] + lines[ends[0]:]
    entries = collections.OrderedDict()
    current = None
    for line in lines[starts[0] + 1:ends[0]]:
        match = re.match(r"\s+-\s+(\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            if current in entries:
                say(f"FAIL: net {current} appears twice in {path}")
                sys.exit(1)
            entries[current] = []
        if current is None:
            say(f"FAIL: text before the first net in {path}")
            sys.exit(1)
        entries[current].append(line)
    return lines[starts[0]], outside, entries


def via_layers(tech_lef):
    """The layers of each via that the technology defines."""
    layers = {}
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                current = words[1]
                layers[current] = set()
            elif current and len(words) >= 2 and words[0] == "LAYER":
                layers[current].add(words[1].rstrip(";"))
            elif current and len(words) >= 2 and words[0] == "END" and words[1] == current:
                current = None
    return layers


def wiring(entry):
    """The wiring statements of a net entry, each as one normalized string."""
    text = " ".join(line.strip() for line in entry)
    if "+ ROUTED" not in text:
        return []
    text = text[text.index("+ ROUTED") + len("+ ROUTED"):]
    text = re.split(r"\s\+\s(?!ROUTED)", text)[0]
    text = text.rstrip().rstrip(";")
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", text) if part.strip()]


def statement_layers(statement, vias):
    """The metal and cut layers that one wiring statement draws on."""
    words = statement.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in vias:
            layers |= vias[word]
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--spliced", required=True, help="DEF with the ECO's wiring spliced in")
    parser.add_argument("--nets", required=True, help="file of the ECO's nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--held-layers", nargs="+", required=True, help="layers that must not change")
    args = parser.parse_args()

    with open(args.nets) as handle:
        eco_nets = {line.strip() for line in handle if line.strip()}
    vias = via_layers(args.tech_lef)
    if not vias:
        say(f"FAIL: no via found in {args.tech_lef}")
        sys.exit(1)
    held = set(args.held_layers)
    faults = []

    start_count, start_outside, start_nets = read_sections(args.start)
    spliced_count, spliced_outside, spliced_nets = read_sections(args.spliced)
    say(f"{len(start_nets)} nets in the start layout, {len(spliced_nets)} in the spliced one, "
        f"{len(eco_nets)} of the ECO")

    # Compare everything outside the nets: header, cells, pins, supply nets, groups
    if start_outside != spliced_outside:
        for index, (old, new) in enumerate(zip(start_outside, spliced_outside)):
            if old != new:
                faults.append(f"the text outside NETS differs, first at its line {index + 1}: {new.strip()[:80]}")
                break
        else:
            faults.append("the text outside NETS differs in length")
    if spliced_count.split()[1] != str(len(spliced_nets)):
        faults.append(f"the spliced NETS count {spliced_count.split()[1]} is not its {len(spliced_nets)} nets")

    # Hold every other net to its start entry, byte for byte
    other_same = 0
    for name, entry in start_nets.items():
        if name in eco_nets:
            continue
        if name not in spliced_nets:
            faults.append(f"net {name} is missing from the spliced layout")
        elif spliced_nets[name] != entry:
            faults.append(f"net {name} is not of the ECO, and its entry changed")
        else:
            other_same += 1
    for name in spliced_nets:
        if name not in start_nets and name not in eco_nets:
            faults.append(f"net {name} is new but not of the ECO")
    missing = [name for name in eco_nets if name not in spliced_nets]
    for name in missing:
        faults.append(f"net {name} of the ECO is missing from the spliced layout")
    say(f"{other_same} other nets byte-equal to the start")

    # Hold the ECO's nets to their start shapes on the held layers
    new_statements = collections.Counter()
    held_statements = 0
    for name in sorted(eco_nets - set(missing)):
        before = [item for item in wiring(start_nets.get(name, [])) if statement_layers(item, vias) & held]
        after_all = wiring(spliced_nets[name])
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(spliced_nets[name]).split("+")[0])
        if not after_all and len(pins) > 1:
            faults.append(f"net {name} of the ECO has no wiring")
        after = [item for item in after_all if statement_layers(item, vias) & held]
        held_statements += len(before)
        if collections.Counter(before) != collections.Counter(after):
            gone = collections.Counter(before) - collections.Counter(after)
            come = collections.Counter(after) - collections.Counter(before)
            faults.append(f"net {name} changed on the held layers: {sum(gone.values())} shapes gone, "
                          f"{sum(come.values())} new, such as {next(iter(gone or come))}")
        for item in after_all:
            new_statements[item.split()[0]] += 1
    say(f"{held_statements} shapes of the ECO's nets on {' '.join(sorted(held))} compared")
    say("wiring statements of the ECO's nets by layer: "
        + ", ".join(f"{layer} {count}" for layer, count in sorted(new_statements.items())))

    for fault in faults[:20]:
        say(fault)
    if len(faults) > 20:
        say(f"... and {len(faults) - 20} more")
    if faults:
        say(f"FAIL: {len(faults)} faults")
        sys.exit(1)
    say("PASS: only the ECO's nets changed, and none of them on the held layers")


if __name__ == "__main__":
    main()
