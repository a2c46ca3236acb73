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

    Path(options.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design.py: wrote {options.out} for the copy in {prefix}", flush=True)


if __name__ == "__main__":
    main()
