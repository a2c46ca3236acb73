#!/usr/bin/env python3
# Testbench runner

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
SIMULATOR_VARIABLE = "FOUR_STATE_SIM"


def read_design():
    design = json.loads((ROOT / "design.json").read_text())
    if not isinstance(design.get("bench"), dict):
        sys.exit("design.json has no bench entry")
    return design


def design_files(design, lanes, folder):
    files = [ROOT / name for name in design["files"]]
    if lanes == 16:
        return files

    # Change the default of LANES in a copy of the top, since the bench overrides no parameter
    top = ROOT / "rtl" / "lastovo.sv"
    text, count = re.subn(r"(parameter\s+int\s+LANES\s*=\s*)16\b", r"\g<1>8", top.read_text())
    if count != 1:
        sys.exit(f"found {count} LANES defaults in {top}, expected 1")
    copy = folder / "lastovo.sv"
    copy.write_text(text)
    return [copy if path == top else path for path in files]


def bench_files(design):
    models = sorted((ROOT / "tb" / "macros").glob("*.sv")) + sorted((ROOT / "tb" / "models").glob("*.sv"))

    # Add the clock gate watcher, which the sign-off command's bench may not bind
    models.append(ROOT / "tb" / "gate_watch.sv")
    own = [ROOT / name for name in design["bench"]["files"]]
    return [path for path in models if path not in own] + own


def runs_of(design, lanes, periods):
    named = bool(periods)
    periods = periods or [design["clocks"][0]["period_ns"]]
    runs = []
    for period in periods:
        for entry in design["bench"]["plusargs"]:
            words = shlex.split(entry)
            name = ",".join(word[1:] for word in words)
            if named:
                name += f",period_ns={period:g}"
            extra = ["+lanes=8"] if lanes == 8 else []
            runs.append((name, words + extra + [f"+period_ns={period:g}"]))
    return runs


def build_verilator(design, lanes, folder, jobs, optimize=1):
    files = design_files(design, lanes, folder) + bench_files(design)
    timescale = design["bench"].get("timescale", "1ns/1ps")
    argv = ["verilator", "--binary", "--timing", "--timescale", timescale,
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-TIMESCALEMOD",
            "--x-initial", "unique", "--x-assign", "unique",
            "-j", str(jobs), "--top-module", design["bench"]["top"],
            "-MAKEFLAGS", f"OPT_FAST=-O{optimize} OPT_GLOBAL=-O{optimize}",
            "-Mdir", str(folder / "obj"), "-o", "bench", *map(str, files)]
    print(f"building the bench at {lanes} lanes in {folder.relative_to(ROOT)}", flush=True)
    start = time.monotonic()
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        errors = [line for line in (folder / "build.log").read_text().splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:10]))
        sys.exit(f"the bench does not build; see {folder / 'build.log'}")
    print(f"built in {time.monotonic() - start:.0f} s", flush=True)
    return [str(folder / "obj" / "bench")]


def four_state_command(design, lanes, folder, seed):
    template = os.environ.get(SIMULATOR_VARIABLE)
    if not template:
        sys.exit(f"{SIMULATOR_VARIABLE} is not set; it holds the four-state simulator's command with {{files}}, {{top}} and {{seed}}")
    files = design_files(design, lanes, folder) + bench_files(design)
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    words = template.format(files=listing, top=design["bench"]["top"], seed=seed, folder=folder)
    return shlex.split(words)


def verdict(output, code):
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0]
    stop = re.search(r"^%(?:Error|Fatal).*|\$readmem file not found.*|Assertion failed.*", output, re.M)
    if stop:
        return stop[0]
    if code:
        return f"exit code {code}"
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not re.match(r"FIGURE |SIGNOFF |- ", line.strip())]
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line is {lines[-1]!r}" if lines else "no output"
    return None


def run_one(command, name, words, folder, minutes):
    log = folder / f"run.{name}.log"
    start = time.monotonic()
    try:
        done = subprocess.run(command + words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, errors="replace", timeout=minutes * 60)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n", -1
    log.write_text(output)
    seconds = time.monotonic() - start
    trouble = verdict(output, code) if code != -1 else f"no verdict after {minutes} minutes"
    figures = re.findall(r"^FIGURE .*", output, re.M)
    return name, trouble, seconds, figures, log


def main():
    parser = argparse.ArgumentParser(description="Build the testbench and run its runs.")
    parser.add_argument("--lanes", type=int, choices=(16, 8), default=16)
    parser.add_argument("--four-state", action="store_true",
                        help=f"run in the four-state simulator, whose command is taken from ${SIMULATOR_VARIABLE}")
    parser.add_argument("--only", action="append", default=[], help="run names or test names to run")
    parser.add_argument("--no-build", action="store_true", help="use the bench built last time")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1, help="the four-state simulator's seed")
    parser.add_argument("--minutes", type=float, default=20)
    parser.add_argument("--period", type=float, action="append", default=[],
                        help="clk period in ns, in place of the design description's; may be repeated")
    parser.add_argument("--folder", help="build folder under build/tb, in place of SIMULATOR-LANES")
    parser.add_argument("--quick-build", action="store_true",
                        help="compile the bench without optimization, which builds about ten times faster and runs"
                             " about seven times slower, for many builds with few runs each")
    options = parser.parse_args()

    design = read_design()
    kind = "four-state" if options.four_state else "verilator"
    folder = BUILD / (options.folder or f"{kind}-{options.lanes}")
    folder.mkdir(parents=True, exist_ok=True)

    # Build
    if options.four_state:
        command = four_state_command(design, options.lanes, folder, options.seed)
    elif options.no_build:
        command = [str(folder / "obj" / "bench")]
    else:
        command = build_verilator(design, options.lanes, folder, options.jobs, 0 if options.quick_build else 1)

    # Pick the runs
    runs = runs_of(design, options.lanes, options.period)
    if options.only:
        runs = [(name, words) for name, words in runs
                if name in options.only or any(f"+test={wanted}" in words for wanted in options.only)]
    if not runs:
        sys.exit("no run matches --only")

    # Run side by side
    print(f"{len(runs)} runs in {kind} at {options.lanes} lanes", flush=True)
    passed, failed, total = 0, 0, 0.0
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, command, name, words, folder, options.minutes) for name, words in runs]
        for future in futures:
            name, trouble, seconds, figures, log = future.result()
            total += seconds
            for figure in figures:
                print(f"      {figure}")
            if trouble:
                failed += 1
                print(f"FAIL  {name}  ({seconds:.1f} s): {trouble}; see {log.relative_to(ROOT)}", flush=True)
            else:
                passed += 1
                print(f"PASS  {name}  ({seconds:.1f} s)", flush=True)
    print(f"run time {total:.1f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
