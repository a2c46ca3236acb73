#!/usr/bin/env python3
"""Equivalence of a gate netlist with the RTL of design.json."""

import argparse
import json
import os
import re
import shlex
import shutil
import string
import subprocess
import sys
import time

# Findings of the reference that leave values open, so that an x of the RTL may take any value
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def say(text):
    print(f"equiv: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def strip_ports(text, top, names):
    """The netlist with the named outputs turned into inner wires."""
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"module {top} not found in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if ports.count(name) != 1:
            fail(f"port {name} is not in the header of {top}")
        ports.remove(name)
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(name)}\s*;",
                              rf"\1wire\2 {name};", text, count=1, flags=re.M)
        if count != 1:
            fail(f"output {name} is not declared in {top}")
    start, end = header.span(1)
    return text[:start] + ", ".join(ports) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libraries", required=True, help="file with one Liberty path a line")
    parser.add_argument("--stages", required=True, help="folder of the synthesis stages")
    parser.add_argument("--out", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--golden-netlist", help="gate netlist to check against, in place of the RTL")
    parser.add_argument("--reference-tool", required=True)
    parser.add_argument("--checker", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True, help="seconds")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    with open(args.libraries) as handle:
        libraries = [line.strip() for line in handle if line.strip()]
    for path in [args.netlist, args.stages, *libraries, *design["files"]]:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    # Run in the real folder, with the inputs one folder below, as the checker requires
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)

    # Write the reference from the RTL
    say(f"writing the reference of {top} from {len(design['files'])} RTL files")
    command = shlex.split(args.reference_tool) + ["--top", top]
    for library in libraries:
        command += ["--lib", library]
    for setting in args.parameter:
        command += ["-G", setting]
    for port in args.drop_output:
        command += ["--remove-port", port]
    command += ["--ignore-assertions", "--threads", str(args.threads),
                "-o", os.path.join(inputs, "reference.v"),
                "--findings", os.path.join(inputs, "findings.txt")]
    command += design["files"]
    with open(os.path.join(out, "reference.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(os.path.join(inputs, "reference.v")):
        fail(f"the reference was not written (exit {result.returncode}); see {out}/reference.log")

    # Read the findings: values that the RTL leaves open need dont_care
    with open(os.path.join(inputs, "findings.txt")) as handle:
        findings = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    kinds = sorted({finding[0] for finding in findings})
    if "stop" in kinds:
        fail("the reference tool stopped; see findings.txt")
    open_values = [finding for finding in findings if finding[0] in OPEN_VALUES]
    golden_x = "dont_care" if open_values else "free"
    say(f"{len(findings)} findings ({', '.join(kinds) or 'none'}); golden_x: {golden_x}")
    for finding in open_values:
        say("  open value: " + " ".join(finding))

    # Take a gate netlist as the golden, with the reference's boxes for the macros
    if args.golden_netlist:
        with open(args.golden_netlist) as handle:
            text = handle.read()
        with open(os.path.join(inputs, "golden.v"), "w") as handle:
            handle.write(strip_ports(text, top, args.drop_output))
        golden_x = "free"
        say(f"golden: {args.golden_netlist}")

    # Copy the netlist without the ports that the reference lacks
    with open(args.netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(strip_ports(text, top, args.drop_output))

    # Write the job
    constants = []
    for setting in args.hold:
        name, value = setting.split("=")
        constants.append(f"{name}: {value}")
    with open(args.template) as handle:
        template = string.Template(handle.read())
    job = template.substitute(
        top=top,
        libraries=", ".join(f"'{library}'" for library in libraries),
        clocks=", ".join(f"'{clock}'" for clock in clocks),
        golden_x=golden_x,
        constants=", ".join(constants),
        hints=os.path.relpath(os.path.realpath(args.stages), out),
        threads=args.threads,
        budget=args.budget,
    )
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write(job)

    # Run the check, which passes on exit 0 alone
    golden = "the golden netlist" if args.golden_netlist else "the reference"
    say(f"checking {args.netlist} against {golden}, {args.threads} threads, {args.budget} s at most")
    start = time.time()
    with open(os.path.join(out, "check.log"), "w") as log:
        try:
            result = subprocess.run([args.checker, "--config", "job.yaml"], cwd=out, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 600)
        except subprocess.TimeoutExpired:
            fail(f"the check did not end within {args.budget + 600} s")
    with open(os.path.join(out, "check.log")) as handle:
        verdicts = [line.strip() for line in handle if "Verdict" in line]
    for line in verdicts:
        say(line[line.index("Verdict"):])
    if result.returncode != 0:
        fail(f"exit {result.returncode} after {time.time() - start:.0f} s; see {out}/check.log")
    say(f"PASS after {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
