#!/usr/bin/env python3
# Synchronizer MTBF at SS

import argparse
import math
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEMPLATE = ROOT / "sim" / "mtbf" / "dff_metastability.sp"
BUILD = ROOT / "build" / "mtbf"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

SUPPLY = 0.63
TEMPERATURE = 100
RAMP = 30e-12
EDGE = 450e-12
STOP = 1.35e-9
STEP = 1e-12
WIRE = 1e-15
EARLY = -150e-12
LATE = 60e-12
NARROWEST = 1e-19
SECONDS_PER_YEAR = 365.25 * 86400
BLOCKS = 4

FLOPS = {
    "DFFHQNx1_ASAP7_75t_L": ("clk d qn", "clk first_q second_qn"),
    "SDFHx1_ASAP7_75t_L": ("clk 0 d 0 qn", "clk 0 first_q 0 second_qn"),
}
HELPERS = ["INVx1_ASAP7_75t_L"]

# Clock period in ps at release 1.1 and at the grade, and setup uncertainty
CLOCKS = {
    "clk": {"periods": (1000.0, 833.0), "uncertainty": 30.0},
    "reg_clk": {"periods": (4000.0, 4000.0), "uncertainty": 120.0},
}

# The fastest access takes six reg_clk cycles, and request and done rise and fall once in each
ACCESS = 6 * 4.0e-9
HANDSHAKE_RATE = 2 / ACCESS
RESET_RATE = 2.0

SYNCHRONIZERS = [
    ("u_rst_sync", "DFFHQNx1_ASAP7_75t_L", "clk", "rst_n", RESET_RATE),
    ("u_reg_rst_sync", "DFFHQNx1_ASAP7_75t_L", "reg_clk", "reg_rst_n", RESET_RATE),
    ("u_regport.u_request_sync", "SDFHx1_ASAP7_75t_L", "clk", "request", HANDSHAKE_RATE),
    ("u_regport.u_done_sync", "SDFHx1_ASAP7_75t_L", "reg_clk", "done", HANDSHAKE_RATE),
    ("u_regport.u_ready_sync", "SDFHx1_ASAP7_75t_L", "reg_clk", "core_ready", RESET_RATE),
]

MEASURE = re.compile(r"^(clock_edge|data_edge|qn_final|qn_cross|q_cross)\s*=\s*(\S+)", re.M)
FATAL = re.compile(r"(?im)^.*(\berror\b(?!: measure)|could not find|simulation interrupted|aborted|"
                   r"timestep too small|no such file|unknown device).*$")


class SimulationError(Exception):
    pass


def log(message):
    print(message, flush=True)


# Netlist copy

def read_subcircuits(path):
    blocks = {}
    current = None
    for line in path.read_text().splitlines():
        start = re.match(r"\.subckt\s+(\S+)", line, re.I)
        if start:
            current = start.group(1)
            blocks[current] = []
        if current:
            blocks[current].append(line)
            if re.match(r"\.ends", line, re.I):
                current = None
    return blocks


def write_cell_netlist(source, target, cells):
    blocks = read_subcircuits(source)
    lines = [f"* Copied from {source.name} by scripts/mtbf.py for ngspice", ""]
    for cell in cells:
        if cell not in blocks:
            raise SimulationError(f"{cell} is not in {source}")
        parts = sorted(name for name in blocks if name.startswith(f"PM_{cell}%")) + [cell]
        for name in parts:
            for line in blocks[name]:
                # The OSDI model takes device names that start with N and has no W parameter.
                line = re.sub(r"^M(\w+)", r"NM\1", line)
                line = re.sub(r"\s+W=\S+", "", line)
                lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    devices = sum(1 for line in lines if line.startswith("NM"))
    log(f"cell netlist: {target} ({', '.join(cells)}, {devices} devices)")


# Library figures

def interpolate(axis, value):
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    raise SimulationError(f"{value} lies outside the table axis {axis}")


def table_value(block, kind, row_value, column_value):
    match = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                      r"\s*values\s*\((.*?)\);", block, re.S)
    if not match:
        raise SimulationError(f"no {kind} table")
    rows = [float(x) for x in match.group(1).split(",")]
    columns = [float(x) for x in match.group(2).split(",")]
    values = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    row, row_part = interpolate(rows, row_value)
    column, column_part = interpolate(columns, column_value)
    low = values[row][column] * (1 - column_part) + values[row][column + 1] * column_part
    high = values[row + 1][column] * (1 - column_part) + values[row + 1][column + 1] * column_part
    return low * (1 - row_part) + high * row_part


def cell_text(liberty, cell):
    text = liberty.read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SimulationError(f"{cell} is not in {liberty}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def library_figures(liberty, cell, slew, load):
    body = cell_text(liberty, cell)
    data_pin = re.search(r"\n    pin \(D\) \{(.*?)(?=\n    pin \(|\Z)", body, re.S)
    output_pin = re.search(r"\n    pin \(QN\) \{(.*?)(?=\n    pin \(|\Z)", body, re.S)
    if not data_pin or not output_pin:
        raise SimulationError(f"pins D and QN of {cell} not found in {liberty}")
    setups = []
    for block in re.split(r"timing \(\) \{", data_pin.group(1))[1:]:
        if "timing_type : setup_rising;" in block:
            setups += [table_value(block, "rise_constraint", slew, slew), table_value(block, "fall_constraint", slew, slew)]
    if not setups:
        raise SimulationError(f"no setup table on {cell}/D")
    arcs = [b for b in re.split(r"timing \(\) \{", output_pin.group(1))[1:] if "rising_edge" in b]
    if not arcs:
        raise SimulationError(f"no clock arc on {cell}/QN")
    clock_to_q = max(table_value(arcs[0], "cell_rise", slew, load), table_value(arcs[0], "cell_fall", slew, load))
    return {"setup": max(setups), "clock_to_q": clock_to_q}


# One simulation

class Runner:
    def __init__(self, args):
        self.args = args
        self.template = TEMPLATE.read_text()
        self.count = 0
        self.lock = threading.Lock()

    def run(self, flop, rising, offset):
        with self.lock:
            self.count += 1
            number = self.count
        first, second = FLOPS[flop]
        values = {
            "MODEL_CARD": self.args.model_card, "CELL_NETLIST": self.args.build / "cells.sp",
            "TEMPERATURE": TEMPERATURE, "SUPPLY": SUPPLY, "RAMP": RAMP, "EDGE": EDGE, "STOP": STOP,
            "STEP": STEP, "WIRE": WIRE, "OFFSET": repr(offset), "OLD": 0 if rising else SUPPLY, "NEW": SUPPLY if rising else 0,
            "FIRST_STAGE": first, "SECOND_STAGE": second, "FLOP": flop,
        }
        deck = self.template
        for key, value in values.items():
            deck = deck.replace(f"@{key}@", str(value))
        left = re.search(r"@\w+@", deck)
        if left:
            raise SimulationError(f"template placeholder left: {left.group(0)}")
        name = f"{flop.split('_')[0]}_{'rise' if rising else 'fall'}_{number:04d}"
        deck_path = self.args.build / "decks" / f"{name}.sp"
        log_path = self.args.build / "logs" / f"{name}.log"
        deck_path.write_text(deck)
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        try:
            done = subprocess.run(["ngspice", "-b", str(deck_path)], cwd=self.args.build, env=environment,
                                  capture_output=True, text=True, timeout=self.args.timeout)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"{deck_path.name}: ngspice ran past {self.args.timeout} s")
        except FileNotFoundError:
            raise SimulationError("ngspice is not on PATH")
        output = done.stdout + done.stderr
        log_path.write_text(output)
        fatal = FATAL.search(output)
        if done.returncode != 0 or fatal:
            reason = fatal.group(0).strip() if fatal else f"exit code {done.returncode}"
            raise SimulationError(f"{deck_path.name}: ngspice failed ({reason}), see {log_path}")
        results = {key: float(value) for key, value in MEASURE.findall(output)}
        for key in ("clock_edge", "data_edge", "qn_final"):
            if key not in results:
                raise SimulationError(f"{deck_path.name}: measurement {key} missing, see {log_path}")
        expected = 0.0 if rising else SUPPLY
        kept = SUPPLY - expected
        if abs(results["qn_final"] - expected) < 0.1 * SUPPLY:
            captured = True
        elif abs(results["qn_final"] - kept) < 0.1 * SUPPLY:
            captured = False
        else:
            raise SimulationError(f"{deck_path.name}: QN still at {results['qn_final']:.3f} V at the end")
        if captured:
            for key in ("qn_cross", "q_cross"):
                if key not in results:
                    raise SimulationError(f"{deck_path.name}: measurement {key} missing, see {log_path}")
        if abs(results["data_edge"] - results["clock_edge"] - offset) > 1e-14:
            raise SimulationError(f"{deck_path.name}: data edge measured at {results['data_edge']:.6e} s, "
                                  f"not {offset:.3e} s from the clock edge")
        return {
            "offset": offset, "captured": captured, "deck": deck_path.name,
            "qn_delay": results.get("qn_cross", math.nan) - results["clock_edge"],
            "q_delay": results.get("q_cross", math.nan) - results["clock_edge"],
        }


# Boundary search and fit

def search(runner, flop, rising):
    label = f"{flop} D {'rising' if rising else 'falling'}"
    nominal = runner.run(flop, rising, EARLY)
    late = runner.run(flop, rising, LATE)
    if not nominal["captured"] or late["captured"]:
        raise SimulationError(f"{label}: no capture boundary between {EARLY * 1e12:.0f} and {LATE * 1e12:.0f} ps")
    log(f"{label}: clock to QN {nominal['qn_delay'] * 1e12:.2f} ps, to the second stage's D "
        f"{nominal['q_delay'] * 1e12:.2f} ps with data {-EARLY * 1e12:.0f} ps ahead")
    early, later = EARLY, LATE
    steps = 0
    while later - early > NARROWEST:
        middle = (early + later) / 2
        if runner.run(flop, rising, middle)["captured"]:
            early = middle
        else:
            later = middle
        steps += 1
    boundary = (early + later) / 2
    log(f"{label}: boundary at {boundary * 1e12:+.9f} ps after {steps} bisection steps")
    return {"label": label, "flop": flop, "rising": rising, "nominal": nominal, "boundary": boundary,
            "width": later - early, "points": []}


def sweep_distances(args):
    count = round(math.log10(args.widest / args.deepest) * args.per_decade)
    return [args.widest * 10 ** (-index / args.per_decade) for index in range(count + 1)]


def fit_line(xs, ys):
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - (intercept + slope * x) for x, y in zip(xs, ys)]
    total = sum((y - mean_y) ** 2 for y in ys)
    return slope, intercept, residuals, 1 - sum(r * r for r in residuals) / total


def fit(result, args, key="q_delay"):
    offsets = [point["offset"] for point in result["points"]]
    delays = [point[key] for point in result["points"]]
    if len(offsets) < args.least_points:
        raise SimulationError(f"{result['label']}: {len(offsets)} captures to fit, at least {args.least_points} needed")

    # Move the boundary within its numerical noise to the place that fits best
    closest = result["boundary"] - max(offsets)

    def squares(shift):
        xs = [math.log(result["boundary"] + shift - offset) for offset in offsets]
        return sum(r * r for r in fit_line(xs, delays)[2])

    low, high = -0.5 * closest, 0.5 * closest
    for _ in range(80):
        first = low + (high - low) * 0.382
        second = low + (high - low) * 0.618
        if squares(first) < squares(second):
            high = second
        else:
            low = first
    shift = (low + high) / 2
    xs = [math.log(result["boundary"] + shift - offset) for offset in offsets]
    slope, intercept, residuals, r_squared = fit_line(xs, delays)
    tau = -slope
    nominal = result["nominal"][key]
    return {"tau": tau, "window": math.exp((intercept - nominal) / tau), "r_squared": r_squared,
            "worst": max(abs(r) for r in residuals), "count": len(xs), "nominal": nominal, "shift": shift,
            "limit": 0.45 * closest, "longest": max(delays)}


def check_fit(label, figures, args):
    problems = []
    if figures["r_squared"] < args.least_r_squared:
        problems.append(f"R squared {figures['r_squared']:.5f} below {args.least_r_squared}")
    if figures["worst"] > args.worst_residual * figures["tau"]:
        problems.append(f"worst residual {figures['worst'] * 1e12:.2f} ps above "
                        f"{args.worst_residual:.2f} tau")
    if abs(figures["shift"]) > figures["limit"]:
        problems.append(f"boundary moved by {figures['shift']:.2e} s, at the edge of its range")
    if not 1e-12 < figures["tau"] < 100e-12:
        problems.append(f"tau {figures['tau'] * 1e12:.2f} ps out of range")
    if problems:
        raise SimulationError(f"{label}: poor fit: {'; '.join(problems)}")


# MTBF

def log_mtbf_years(resolution, pairs, clock_rate, data_rate):
    # Data edges rise and fall in turn, and each direction fails on both sides of its boundary.
    terms = [math.log(data_rate * clock_rate * window) - resolution / tau for tau, window in pairs]
    largest = max(terms)
    log_failures = largest + math.log(sum(math.exp(term - largest) for term in terms))
    return (-log_failures - math.log(SECONDS_PER_YEAR)) / math.log(10)


def combine(logs):
    largest = max(-value for value in logs)
    return -(largest + math.log10(sum(10 ** (-value - largest) for value in logs)))


def format_years(log_years):
    if log_years >= 6:
        return f"{10 ** (log_years % 1):.1f}e{int(log_years)}"
    years = 10 ** log_years
    if years >= 100:
        return f"{years:,.0f}"
    return f"{years:.3g}"


def check_masters(def_path):
    text = Path(def_path).read_text()
    for instance, flop, _, _, _ in SYNCHRONIZERS:
        pattern = re.escape(instance) + r"\.first_stage\$_DFF_P_\s+(\S+)"
        match = re.search(r"^\s*-\s+" + pattern, text, re.M)
        if not match:
            raise SimulationError(f"{instance}.first_stage not found in {def_path}")
        if match.group(1) != flop:
            raise SimulationError(f"{instance}.first_stage is a {match.group(1)} in {def_path}, not a {flop}")
    log(f"masters: the five first stages in {def_path} match the table")


def main():
    parser = argparse.ArgumentParser(description="Synchronizer MTBF from a simulation of the ASAP7 flop at SS")
    parser.add_argument("--model-card", type=Path, default=PDK / "models" / "ngspice" / "7nm_SS.pm")
    parser.add_argument("--osdi", type=Path, default=PDK / "models" / "osdi" / "bsimcmg.osdi")
    parser.add_argument("--cells", type=Path, default=PDK / "netlist" / "asap7sc7p5t_28_L.sp")
    parser.add_argument("--liberty", type=Path,
                        default=PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
    parser.add_argument("--def", dest="def_path", type=Path, help="check the synchronizer masters in this DEF")
    parser.add_argument("--build", type=Path, default=BUILD)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120)
    parser.add_argument("--widest", type=float, default=1e-15, help="farthest sweep point from the boundary, s")
    parser.add_argument("--deepest", type=float, default=5e-17, help="nearest sweep point to the boundary, s")
    parser.add_argument("--per-decade", type=int, default=10)
    parser.add_argument("--least-points", type=int, default=10)
    parser.add_argument("--least-r-squared", type=float, default=0.999)
    parser.add_argument("--worst-residual", type=float, default=0.1, help="in units of tau")
    args = parser.parse_args()
    args.build = args.build.absolute()

    started = time.time()
    try:
        for path in (args.model_card, args.osdi, args.cells, args.liberty, TEMPLATE):
            if not path.is_file():
                raise SimulationError(f"missing file {path}")
        if args.def_path:
            check_masters(args.def_path)

        # Prepare the run folder
        for folder in ("decks", "logs"):
            (args.build / folder).mkdir(parents=True, exist_ok=True)
            for old in (args.build / folder).glob("*"):
                old.unlink()
        (args.build / ".spiceinit").write_text(f"set num_threads=1\nosdi {args.osdi}\n")
        write_cell_netlist(args.cells, args.build / "cells.sp", list(FLOPS) + HELPERS)
        try:
            version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True).stdout
        except FileNotFoundError:
            raise SimulationError("ngspice is not on PATH")
        named = re.search(r"ngspice-\S+", version)
        if not named:
            raise SimulationError("ngspice -v gave no version")
        log(f"simulator: {named.group(0)}")
        log(f"model card: {args.model_card}, {SUPPLY} V, {TEMPERATURE} C, slews {RAMP * 0.8e12:.0f} ps (10-90%), "
            f"QN load INVx1 and {WIRE * 1e15:.1f} fF")

        # Find each boundary
        runner = Runner(args)
        cases = [(flop, rising) for flop in FLOPS for rising in (True, False)]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda case: search(runner, *case), cases))

            # Sweep the data edge towards each boundary
            distances = sweep_distances(args)
            log(f"sweep: {len(distances)} offsets per case from {args.widest:.0e} to {args.deepest:.0e} s "
                f"before the boundary")
            jobs = [(result, distance) for result in results for distance in distances]
            captures = pool.map(lambda job: runner.run(job[0]["flop"], job[0]["rising"],
                                                       job[0]["boundary"] - job[1]), jobs)
            for (result, distance), point in zip(jobs, captures):
                if not point["captured"]:
                    raise SimulationError(f"{result['label']}: no capture {distance:.1e} s before the boundary")
                result["points"].append(point)
        log(f"simulations: {runner.count} runs in {time.time() - started:.0f} s")

        # Fit tau and the window
        points = ["flop,direction,offset_s,distance_s,clock_to_qn_s,clock_to_second_d_s,deck"]
        for result in results:
            direction = "rise" if result["rising"] else "fall"
            for point in result["points"]:
                points.append(f"{result['flop']},{direction},{point['offset']!r},"
                              f"{result['boundary'] - point['offset']!r},{point['qn_delay']!r},{point['q_delay']!r},"
                              f"{point['deck']}")
        (args.build / "points.csv").write_text("\n".join(points) + "\n")
        figures = {}
        for result in results:
            at_qn = fit(result, args, "qn_delay")
            at_d = fit(result, args, "q_delay")
            check_fit(result["label"], at_d, args)
            check_fit(result["label"] + " at QN", at_qn, args)
            figures.setdefault(result["flop"], []).append(at_d)
            log(f"{result['label']}: tau {at_d['tau'] * 1e12:.3f} ps, window {at_d['window'] * 1e12:.3f} ps "
                f"(one side), R squared {at_d['r_squared']:.6f}, worst residual {at_d['worst'] * 1e12:.3f} ps, "
                f"{at_d['count']} points, boundary moved {at_d['shift']:.1e} s, "
                f"longest delay {at_d['longest'] * 1e12:.1f} ps; at QN tau {at_qn['tau'] * 1e12:.3f} ps")

        # Budget each flop
        slew = RAMP * 0.8e12
        budgets = {}
        for flop, pair in figures.items():
            library = library_figures(args.liberty, flop, slew, 1.44)
            delay = max(f["nominal"] for f in pair) * 1e12
            tau = max(f["tau"] for f in pair) * 1e12
            window = sum(f["window"] for f in pair) * 1e12
            log(f"{flop}: tau {tau:.2f} ps, window {window:.3f} ps (both directions), clock to the second "
                f"stage's D {delay:.1f} ps (simulated), setup {library['setup']:.1f} ps and clock to QN "
                f"{library['clock_to_q']:.1f} ps (library)")
            budgets[flop] = {"delay": delay, "setup": library["setup"],
                             "pairs": [(f["tau"] * 1e12, f["window"]) for f in pair]}

        # Work out each synchronizer's MTBF
        rows = []
        for instance, flop, clock, source, data_rate in SYNCHRONIZERS:
            timing = CLOCKS[clock]
            row = {"instance": instance, "source": source, "clock": clock, "rate": data_rate, "grades": []}
            for period in timing["periods"]:
                resolution = period - budgets[flop]["delay"] - budgets[flop]["setup"] - timing["uncertainty"]
                years = log_mtbf_years(resolution, budgets[flop]["pairs"], 1e12 / period, data_rate)
                row["grades"].append((resolution, years, years - math.log10(BLOCKS)))
            rows.append(row)

        report = [f"{'synchronizer':26} {'source':11} {'clock':8} {'edges/s':>9} "
                  f"{'t_r 1000':>9} {'MTBF (y)':>10} {'4 blocks':>10} {'t_r 833':>9} {'MTBF (y)':>10} {'4 blocks':>10}"]
        for row in rows:
            line = f"{row['instance']:26} {row['source']:11} {row['clock']:8} {row['rate']:9.3g}"
            for resolution, years, four in row["grades"]:
                line += f" {resolution:9.1f} {format_years(years):>10} {format_years(four):>10}"
            report.append(line)
        line = f"{'all five':26} {'':11} {'':8} {'':9}"
        for grade in (0, 1):
            together = combine([row["grades"][grade][1] for row in rows])
            line += f" {'':9} {format_years(together):>10} {format_years(together - math.log10(BLOCKS)):>10}"
        report.append(line)
        for line in report:
            log(line)
        (args.build / "mtbf.txt").write_text("\n".join(report) + "\n")
        short = [row["instance"] for row in rows if row["grades"][1][2] < 3]
        log(f"third stage: {', '.join(short) if short else 'no synchronizer'} under 1,000 years "
            f"for four blocks at 833 ps")
    except SimulationError as error:
        log(f"MTBF FAIL: {error}")
        return 1
    log(f"MTBF PASS in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
