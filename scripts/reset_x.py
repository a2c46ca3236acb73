#!/usr/bin/env python3
# Reset check from an unknown start

import argparse
import json
import re
import sys
import time

from scan_shift import (BUILD, OWN_MODELS, ROOT, CheckError, Netlist, add_netlist_options, choose_netlist,
                        read_liberty, simulate, simulator_command, write_cell_models)

BENCH = ROOT / "tests" / "reset_x" / "reset_x_tb.sv"
TOP = "reset_x_tb"
PHASES = ["start", "release", "read", "beat"]


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [BENCH] + [ROOT / name for name in design["files"]] + sorted(OWN_MODELS.values())


def netlist_files(options, folder):
    netlist_path, label = choose_netlist(options)
    start = time.monotonic()
    netlist = Netlist(netlist_path)
    library = read_liberty(options.platform, set(netlist.masters()))
    print(f"read {len(netlist.instances)} cells of {len(netlist.masters())} kinds from {netlist_path} "
          f"in {time.monotonic() - start:.0f} s", flush=True)
    folder.mkdir(parents=True, exist_ok=True)
    return [BENCH, netlist_path.resolve()] + write_cell_models(netlist, library, folder / "cells.v"), label


def run(name, files, folder, options):
    folder.mkdir(parents=True, exist_ok=True)
    command = simulator_command(files, TOP, options.seed, folder)
    print(f"running the {name} in {folder.relative_to(ROOT)}", flush=True)
    output, code, seconds = simulate(command, [], folder / "run.log", options.minutes)
    phases = {}
    for line in output.splitlines():
        line = line.strip()
        match = re.match(r"PHASE (\w+) (PASS|FAIL): (.*)", line)
        if match:
            phases[match.group(1)] = match.group(2)
            print(f"      {match.group(1)}: {match.group(2)}, {match.group(3)}", flush=True)
        elif re.match(r"(unknown |\w+ unknown in |out_data unknown|ID reads|beat taken)", line):
            print(f"      {line}", flush=True)
    trouble = None
    missing = [phase for phase in PHASES if phase not in phases]
    if code:
        trouble = f"exit code {code}"
    elif "FAIL" in phases.values():
        trouble = "an unknown control output or a failed handshake"
    elif missing:
        trouble = f"no verdict for phase {', '.join(missing)}"
    elif not re.search(r"^RESET X PASS$", output, re.M):
        trouble = "no closing verdict"
    log = (folder / "run.log").relative_to(ROOT)
    if trouble:
        print(f"FAIL  {name} ({seconds:.1f} s): {trouble}; see {log}", flush=True)
        return False
    print(f"PASS  {name} ({seconds:.1f} s)", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description="Reset the RTL and the laid-out netlist from an all-X start.")
    add_netlist_options(parser)
    parser.add_argument("--no-rtl", action="store_true", help="run the netlist alone")
    parser.add_argument("--seed", type=int, default=1, help="the simulator's seed")
    parser.add_argument("--minutes", type=float, default=30)
    options = parser.parse_args()

    passed, failed = 0, 0
    if not options.no_rtl:
        try:
            passed, failed = (1, 0) if run("RTL", rtl_files(), BUILD / "reset_x" / "rtl", options) else (0, 1)
        except CheckError as error:
            print(f"FAIL  RTL: {error}", flush=True)
            failed += 1
    try:
        folder = BUILD / "reset_x" / "netlist"
        files, label = netlist_files(options, folder)
        if run(f"netlist {label}", files, folder / label, options):
            passed += 1
        else:
            failed += 1
    except CheckError as error:
        print(f"FAIL  netlist: {error}", flush=True)
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
