#!/usr/bin/env python3
# Mutants of a patch's own RTL lines

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

COPIED = ["rtl", "tb", "tests", "model", "scripts", "design.json"]
FIRST_RUNS = ["registers", "port_reset", "first_cycle"]
# The runs that check the clear, which --matrix runs on every mutant
CLEAR_RUNS = ["registers", "core_reset", "port_reset", "first_cycle"]


@dataclass
class Mutant:
    name: str
    path: str
    line: int
    old: str
    new: str


def added_lines(patch):
    # Collect each file's added lines, with the removed line that each replaces
    files = {}
    path = None
    removed = []
    for text in patch.read_text().splitlines():
        if text.startswith("+++ "):
            path = text[4:].split("\t")[0]
            path = path[2:] if path.startswith("b/") else path
            files[path] = []
            removed = []
        elif text.startswith("--- ") or text.startswith("diff ") or text.startswith("index "):
            continue
        elif text.startswith("@@"):
            removed = []
        elif path and text.startswith("-"):
            removed.append(text[1:])
        elif path and text.startswith("+"):
            files[path].append((text[1:], removed.pop(0) if removed else None))
        else:
            removed = []
    return files


def constant_width(source, name):
    found = re.search(rf"localparam\s+logic\s*\[(\d+):0\]\s*{name}\b", source)
    if not found:
        sys.exit(f"line_mutants: no width for {name}")
    return int(found[1]) + 1


def verilog_value(text):
    width, digits = re.fullmatch(r"(\d+)'h([0-9A-Fa-f_]+)", text).groups()
    return int(width), int(digits.replace("_", ""), 16)


def mutants_of_line(path, number, line, old, source):
    # Make the mutants of one added or changed line, or none for a line without logic
    stripped = line.strip()
    if not stripped or stripped.startswith("//") or re.fullmatch(r"logic\s+\w+\s*;", stripped):
        return []
    mutants = []

    # One-bit assignment: stuck at 0 and 1, and each bit of a compared constant inverted
    assign = re.fullmatch(r"(\s*assign\s+(\w+)\s*=\s*)(.+);", line)
    if assign:
        head, signal, expression = assign.groups()
        for value in (0, 1):
            mutants.append(Mutant(f"{signal} stuck at {value}", path, number, line, f"{head}1'b{value};"))
        for compare in re.finditer(r"\((\w+)\s*==\s*(\w+)\)", expression):
            operand, constant = compare.groups()
            width = constant_width(source, constant)
            for bit in range(width):
                inverted = f"({operand} == ({constant} ^ {width}'h{1 << bit:0{(width + 3) // 4}X}))"
                mutants.append(Mutant(f"{signal}: bit {bit} of {constant} inverted", path, number, line,
                                      line.replace(compare[0], inverted)))
        return mutants

    # OR in a condition turned into AND
    condition = re.fullmatch(r"(\s*(?:end\s+else\s+)?if\s*\()(.+)(\)\s*begin)", line)
    if condition and "|" in condition[2]:
        turned = condition[2].replace("|", "&")
        return [Mutant(f"'{condition[2]}' as '{turned}'", path, number, line,
                       f"{condition[1]}{turned}{condition[3]}")]

    # Changed constant: each changed bit inverted
    constant = re.fullmatch(r"(\s*localparam\s+logic\s*\[\d+:0\]\s*(\w+)\s*=\s*)(\d+'h[0-9A-Fa-f_]+);", line)
    if constant and old:
        before = re.fullmatch(r"\s*localparam\s+logic\s*\[\d+:0\]\s*(\w+)\s*=\s*(\d+'h[0-9A-Fa-f_]+);", old)
        if before and before[1] == constant[2]:
            width, value = verilog_value(constant[3])
            _, previous = verilog_value(before[2])
            for bit in range(width):
                if (value ^ previous) >> bit & 1:
                    flipped = value ^ (1 << bit)
                    mutants.append(Mutant(f"{constant[2]}: changed bit {bit} inverted", path, number, line,
                                          f"{constant[1]}{width}'h{flipped:0{(width + 3) // 4}X};"))
            return mutants

    sys.exit(f"line_mutants: no mutant rule for {path} line {number}: {stripped}")


def find_mutants(source, patch):
    mutants = []
    for path, lines in added_lines(patch).items():
        if not path.startswith("rtl/"):
            continue
        text = (source / path).read_text()
        copy_lines = text.splitlines()
        for line, old in lines:
            places = [index for index, copied in enumerate(copy_lines) if copied == line]
            if line.strip() and len(places) != 1:
                sys.exit(f"line_mutants: {path} holds the patch line {line.strip()!r} {len(places)} times, expected once")
            number = places[0] + 1 if places else 0
            mutants += mutants_of_line(path, number, line, old, text)
    return mutants


def bench_tests(source):
    # Take the bench's tests in the design description's order, the clear's own runs first
    names = []
    for entry in json.loads((source / "design.json").read_text())["bench"]["plusargs"]:
        for word in shlex.split(entry):
            if word.startswith("+test=") and word[6:] not in names:
                names.append(word[6:])
    return [name for name in FIRST_RUNS if name in names] + [name for name in names if name not in FIRST_RUNS]


def run_bench(folder, test, period, jobs, build):
    argv = [sys.executable, "scripts/run_bench.py", "--folder", "line_mutant", "--period", str(period),
            "--jobs", str(jobs), "--only", test]
    argv.append("--quick-build" if build else "--no-build")
    done = subprocess.run(argv, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          errors="replace")
    (folder / f"bench.{test}.log").write_text(done.stdout)
    return done.returncode, done.stdout


def judge(number, mutant, source, scratch, tests, period, jobs, keep, every):
    # Build the bench on a mutated copy and run the tests until one fails
    # The runs named in every are all run, whatever the earlier ones gave, and each one that fails is
    # kept in the verdict's list of catching runs.
    # The folder is named by number, since the build's makefiles take no quote or operator in a path.
    folder = scratch / f"mutant_{number:02d}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for name in COPIED:
        target = folder / name
        if (source / name).is_dir():
            shutil.copytree(source / name, target, ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
        else:
            shutil.copy2(source / name, target)
    if mutant:
        path = folder / mutant.path
        lines = path.read_text().splitlines(keepends=True)
        if lines[mutant.line - 1].rstrip("\n") != mutant.old or mutant.new == mutant.old:
            return "error", f"the mutant changes nothing at {mutant.path} line {mutant.line}"
        lines[mutant.line - 1] = mutant.new + "\n"
        path.write_text("".join(lines))

    started = time.monotonic()
    verdict = None
    catching = []
    ordered = [test for test in tests if test in every] + [test for test in tests if test not in every]
    for index, test in enumerate(ordered):
        if verdict and test not in every:
            break
        code, output = run_bench(folder, test, period, jobs, index == 0)
        failed = [line for line in output.splitlines() if line.startswith("FAIL  ")]
        passed = [line for line in output.splitlines() if line.startswith("PASS  ")]
        if failed:
            catching.append(test)
            if not verdict:
                verdict = ("caught", failed[0][6:])
        elif code or not passed:
            last = output.strip().splitlines()[-1] if output.strip() else "no output"
            verdict = ("error", f"{test}: {last}")
            break
    if not verdict:
        verdict = ("passed", "every run passed")
    if not keep:
        shutil.rmtree(folder / "build", ignore_errors=True)
    name = mutant.name if mutant else "no mutant"
    print(f"  {name}: {verdict[0]} ({time.monotonic() - started:.0f} s)", flush=True)
    return verdict[0], verdict[1], catching


def main():
    parser = argparse.ArgumentParser(description="Check that the bench catches a mutant of every line that an RTL patch adds or changes.")
    parser.add_argument("--source", type=Path, required=True, help="patched copy, with the bench and the cases")
    parser.add_argument("--patch", type=Path, required=True, help="RTL patch whose lines are mutated")
    parser.add_argument("--scratch", type=Path, required=True, help="work folder for the mutated copies")
    parser.add_argument("--period", type=float, default=0.833, help="clk period of the runs in ns")
    parser.add_argument("--jobs", type=int, default=3, help="mutants built at once, two cores each")
    parser.add_argument("--mutant", action="append", default=[], help="only mutants whose name holds this text")
    parser.add_argument("--keep", action="store_true", help="keep each mutant's bench build")
    parser.add_argument("--list", action="store_true", help="list the mutants and stop")
    parser.add_argument("--matrix", action="store_true",
                        help=f"run each of the clear's runs ({', '.join(CLEAR_RUNS)}) on every mutant, and report which catch it")
    options = parser.parse_args()

    source = options.source.resolve()
    mutants = find_mutants(source, options.patch)
    if options.mutant:
        mutants = [mutant for mutant in mutants if any(text in mutant.name for text in options.mutant)]
    if not mutants:
        sys.exit("line_mutants: no mutant to judge")
    tests = bench_tests(source)
    every = [test for test in CLEAR_RUNS if test in tests] if options.matrix else []
    if options.matrix and len(every) != len(CLEAR_RUNS):
        sys.exit(f"line_mutants: the bench lacks the clear's runs {', '.join(sorted(set(CLEAR_RUNS) - set(every)))}")
    print(f"line_mutants: {len(mutants)} mutants of {options.patch}, runs in the order {', '.join(tests)}", flush=True)
    if every:
        print(f"line_mutants: every mutant runs {', '.join(every)}", flush=True)
    for number, mutant in enumerate(mutants, 1):
        print(f"  {number:2d} {mutant.path}:{mutant.line} {mutant.name}: {mutant.new.strip()}", flush=True)
    if options.list:
        return 0

    # Judge the copy as it is and every mutant, a few at a time
    options.scratch.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(judge, number, mutant, source, options.scratch.resolve(), tests, options.period, 2,
                               options.keep, every)
                   for number, mutant in enumerate([None] + mutants)]
        verdicts = [future.result() for future in futures]

    # Report
    status = 0
    baseline = verdicts[0]
    print(f"\nno mutant: {baseline[0]}, {baseline[1]}")
    if baseline[0] != "passed":
        status = 1
    print(f"\n{'Mutant':58} {'Line':>5}  Verdict")
    for mutant, (verdict, detail, catching) in zip(mutants, verdicts[1:]):
        print(f"{mutant.name:58} {mutant.line:5d}  {verdict}: {detail}")
        if every:
            print(f"{'':58} {'':5}  caught by {', '.join(catching) if catching else 'none of the clear runs'}")
        if verdict != "caught":
            status = 1
    caught = sum(verdict == "caught" for verdict, _, _ in verdicts[1:])
    print(f"\n{caught} of {len(mutants)} mutants caught")
    for test in every:
        count = sum(test in catching for _, _, catching in verdicts[1:])
        print(f"run {test} catches {count} of {len(mutants)} mutants")
    print("LINE MUTANTS PASS" if status == 0 else "LINE MUTANTS FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
