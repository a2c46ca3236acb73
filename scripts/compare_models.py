#!/usr/bin/env python3
# Timing model comparison

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("Stream data in", re.compile(r"^(in_data|in_last)")),
    ("Handshakes in", re.compile(r"^(in_valid|out_ready)$")),
    ("Register port in", re.compile(r"^(reg_req|reg_we|reg_addr|reg_wdata)")),
    ("Stream data out", re.compile(r"^(out_data|out_last)")),
    ("Handshakes out", re.compile(r"^(in_ready|out_valid)$")),
    ("Status", re.compile(r"^stat_")),
    ("Register port out", re.compile(r"^(reg_ack|reg_rdata)")),
    ("Scan", re.compile(r"^scan_")),
]


# Arcs of a Liberty model

STATEMENT = re.compile(r'\s*([A-Za-z_][\w.]*)\s*(?:\(([^()]*)\)\s*(\{|;)|:\s*("[^"]*"|[^;]*);)', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_arcs(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    arcs = {}
    stack = []
    at = 0
    while at < len(text):
        if text[at] in " \t\r\n":
            at += 1
            continue
        if text[at] == "}":
            group = stack.pop()
            if group["kind"] in TABLES:
                pin = next(item for item in reversed(stack) if item["kind"] == "pin")
                timing = next(item for item in reversed(stack) if item["kind"] == "timing")
                key = (pin["name"], timing["attributes"].get("related_pin", ""),
                       timing["attributes"].get("timing_type", "combinational"), group["kind"])
                arcs[key] = group["values"]
            at += 1
            continue
        found = STATEMENT.match(text, at)
        if not found:
            raise ValueError(f"{path}: can't read the model near {text[at:at + 60]!r}")
        kind, arguments, opener, value = found.groups()
        if opener == "{":
            stack.append({"kind": kind, "name": (arguments or "").strip().strip('"').replace("\\", ""),
                          "attributes": {}, "values": []})
        elif opener == ";" and kind == "values" and stack:
            stack[-1]["values"] = [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?",
                                                                          arguments)]
        elif value is not None and stack:
            stack[-1]["attributes"][kind] = value.strip().strip('"')
        at = found.end()
    return arcs


def group_of(pin):
    for name, pattern in GROUPS:
        if pattern.match(pin):
            return name
    return "Other"


def main():
    parser = argparse.ArgumentParser(description="Compare the arcs of two timing models of the block.")
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()

    print(f"compare_models: reading {options.before} and {options.after}", flush=True)
    before = read_arcs(options.before)
    after = read_arcs(options.after)
    if not before or not after:
        sys.exit("compare_models: a model has no timing arc")
    missing = sorted(set(before) ^ set(after))
    if missing:
        for key in missing[:10]:
            print(f"compare_models: arc {key} is in one model only")
        sys.exit(f"compare_models: {len(missing)} arcs are in one model only")

    worst = {}
    for key, values in before.items():
        other = after[key]
        # Compare the first entry, at the smallest transition and load, since the model writer
        # picks each table's indices afresh
        if not values or not other:
            sys.exit(f"compare_models: table {key} is empty")
        change = other[0] - values[0]
        group = (group_of(key[0]), key[2])
        if abs(change) > abs(worst.get(group, (0.0,))[0]) or group not in worst:
            worst[group] = (change, key)
    print(f"compare_models: {len(before)} tables in both models")
    print(f"{'Ports':<20} {'Arc':<22} {'Largest change (ps)':>19}  Where")
    for (group, kind), (change, key) in sorted(worst.items()):
        print(f"{group:<20} {kind:<22} {change:>+19.2f}  {key[0]} from {key[1] or '-'} ({key[3]})")


if __name__ == "__main__":
    main()
