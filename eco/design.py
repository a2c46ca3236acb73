#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Point the patched copy's design description at the copy.")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--root", required=True, help="project root, which the sign-off command runs from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS, for another grade")
    parser.add_argument("--flow-config", help="layout settings of another grade")
    parser.add_argument("--sdc", action="append", default=[], help="constraints of another grade")
    options = parser.parse_args()

    source = Path(os.path.abspath(options.source))
    root = Path(os.path.abspath(options.root))
    prefix = os.path.relpath(source, root)
    if prefix.startswith(".."):
        sys.exit(f"design.py: {source} is not inside {root}")
    design = json.loads((source / "design.json").read_text())

    # Name every file of the copy from the project root
    def moved(name):
        path = source / name
        if not path.exists():
            sys.exit(f"design.py: {name} is not in the patched copy")
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["data"] = [moved(name) for name in bench["data"]]

    # Give every run the copy's case folder, since the bench runs from the project root
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    # Set the clocks and constraints of another grade
    for setting in options.clock:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if not clocks:
            sys.exit(f"design.py: no clock {port} in the design description")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if options.flow_config:
        design["flow"]["config"] = options.flow_config
    if options.sdc:
        design["flow"]["sdc"] = options.sdc

    Path(options.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design.py: wrote {options.out} for the copy in {prefix}", flush=True)


if __name__ == "__main__":
    main()
