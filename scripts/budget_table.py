#!/usr/bin/env python3
# Setup budget tables

import argparse
import csv
import math
import statistics
import sys
from pathlib import Path

GROUPS = [
    ("stream_in", "Input stream (in_data, in_last)"),
    ("stream_out", "Output stream (out_data, out_last)"),
    ("handshake_in", "Handshake inputs (in_valid, out_ready)"),
    ("handshake_out", "Handshake outputs (in_ready, out_valid)"),
    ("status", "Status outputs (stat_*)"),
    ("lane_sum", "Lane sums (total_c4)"),
    ("monitor", "Monitor (group_delta)"),
    ("register_file", "Register file (cycle_total)"),
    ("design", "Whole design"),
]
PORT_CONES = {"stream_in", "stream_out", "handshake_in", "handshake_out", "status"}
PATH_COLUMNS = ["group", "rank", "startpoint", "endpoint", "slack_ps", "arrival_ps", "launch_latency_ps",
                "capture_latency_ps", "mean_arrival_ps", "external_ps", "drive_ps", "cell_ps", "net_ps", "cells",
                "cells_lvt", "cells_rvt", "cells_slvt", "wire_um", "longest_net", "longest_net_ps",
                "longest_net_um"]
CONE_COLUMNS = ["cone", "direction", "ends", "cells", "failing", "failing_slvt", "cells_slvt"]
SUMMARY_FIGURES = ["timer", "period_ps", "mean_arrival_ps", "worst_hold_ps", "hold_startpoint", "hold_endpoint",
                   "design_cells", "cells_slvt", "cone_cells_distinct", "failing_cells_distinct", "failing_ends",
                   "failing_cells_design", "failing_cells_design_rvt", "failing_cells_design_lvt",
                   "failing_cells_design_slvt"]
NUMERIC = {"rank", "slack_ps", "arrival_ps", "launch_latency_ps", "capture_latency_ps", "mean_arrival_ps",
           "external_ps", "drive_ps", "cell_ps", "net_ps", "cells", "cells_lvt", "cells_rvt", "cells_slvt", "wire_um",
           "longest_net_ps", "longest_net_um", "ends", "failing", "failing_slvt", "worst_ps", "before_ps", "after_ps"}

# A net this long or longer counts as a long wire, um
LONG_WIRE_UM = 50.0


def read_rows(path, columns, empty=False):
    if not path.is_file():
        sys.exit(f"budget_table: {path} is missing")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"budget_table: {path} lacks the columns {', '.join(missing)}")
        rows = []
        for line, row in enumerate(reader, start=2):
            for key in columns:
                if key not in NUMERIC:
                    continue
                if row[key] == "":
                    row[key] = None
                    continue
                try:
                    row[key] = float(row[key])
                except ValueError:
                    sys.exit(f"budget_table: {path} line {line}: {key} is {row[key]!r}, not a number")
            rows.append(row)
    if not rows and not empty:
        sys.exit(f"budget_table: {path} has no rows")
    return rows


def read_run(folder):
    folder = Path(folder)
    print(f"budget_table: reading {folder}", file=sys.stderr, flush=True)
    paths = read_rows(folder / "paths.csv", PATH_COLUMNS)
    cones = read_rows(folder / "cones.csv", CONE_COLUMNS)
    if not (folder / "summary.csv").is_file():
        sys.exit(f"budget_table: {folder / 'summary.csv'} is missing")
    with (folder / "summary.csv").open(newline="") as handle:
        summary = {row["figure"]: row["value"] for row in csv.DictReader(handle)}
    missing = [figure for figure in SUMMARY_FIGURES if figure not in summary]
    if missing:
        sys.exit(f"budget_table: {folder / 'summary.csv'} lacks {', '.join(missing)}")
    groups = {}
    for row in paths:
        groups.setdefault(row["group"], []).append(row)
    absent = [name for name in [name for name, _ in GROUPS] + ["hold"] if name not in groups]
    if absent:
        sys.exit(f"budget_table: {folder / 'paths.csv'} has no paths of {', '.join(absent)}")
    ends = read_rows(folder / "endpoints.csv", ["family", "ends", "worst_ps"], empty=True)
    swap = None
    if (folder / "swap.csv").is_file():
        swap = {row["group"]: row for row in read_rows(folder / "swap.csv", ["group", "before_ps", "after_ps",
                                                                            "endpoint"])}
    return {"folder": folder, "groups": groups, "cones": {row["cone"]: row for row in cones}, "summary": summary,
            "ends": ends, "swap": swap}


def internal(row):
    return row["cell_ps"] + row["net_ps"] + (row["drive_ps"] or 0.0)


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


# Name what the failing paths of a group, or all of them where none fails, spend their time on
def cause(rows):
    failing = [row for row in rows if row["slack_ps"] < 0] or rows
    wire_share = median([row["net_ps"] / internal(row) for row in failing])
    long_wires = median([row["longest_net_um"] for row in failing]) >= LONG_WIRE_UM
    if wire_share >= 0.25:
        text = "wire"
    elif long_wires:
        text = "cells driving long wires"
    else:
        text = "cells"
    late = median([row["launch_latency_ps"] - row["mean_arrival_ps"] for row in failing
                   if row["launch_latency_ps"] is not None])
    if late is not None and late >= 20.0:
        if all(row["external_ps"] is not None for row in failing):
            text += f", input delay from {late:.0f} ps after the mean"
        else:
            text += f", launch {late:.0f} ps after the mean"
    return text


def figure(value, digits=1, sign=False):
    if value is None:
        return "n/a"
    if sign:
        return f"{value:+,.{digits}f}"
    return f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def summary_table(run, reference, other, other_name):
    header = ["Group", "Paths", "Failing", "Worst slack (ps)"]
    if reference:
        header.append(f"At {figure(float(reference['summary']['period_ps']), 0)} ps")
    if other:
        header.append(other_name)
    header += ["Median cells (ps)", "Median nets (ps)", "Median span (um)", "What dominates"]
    rows = []
    for name, title in GROUPS:
        paths = run["groups"][name]
        failing = [row for row in paths if row["slack_ps"] < 0]
        chosen = failing or paths
        row = [title, len(paths), len(failing), figure(paths[0]["slack_ps"], sign=True)]
        if reference:
            row.append(figure(reference["groups"][name][0]["slack_ps"], sign=True))
        if other:
            row.append(figure(other["groups"][name][0]["slack_ps"], sign=True))
        row += [figure(median([item["cell_ps"] for item in chosen])),
                figure(median([item["net_ps"] for item in chosen])),
                figure(median([item["wire_um"] for item in chosen]), 0),
                cause(paths)]
        rows.append(row)
    return table(header, rows)


def group_table(rows, count):
    header = ["Rank", "Start", "End", "Slack", "Launch", "Mean", "Cells", "Nets", "Drive", "Cells L/R/SL",
              "Longest net"]
    body = []
    for row in rows[:count]:
        body.append([int(row["rank"]), row["startpoint"], row["endpoint"], figure(row["slack_ps"], sign=True),
                     figure(row["launch_latency_ps"]), figure(row["mean_arrival_ps"]), figure(row["cell_ps"]),
                     figure(row["net_ps"]), figure(row["drive_ps"]),
                     f"{int(row['cells_lvt'])}/{int(row['cells_rvt'])}/{int(row['cells_slvt'])}",
                     f"{figure(row['longest_net_ps'])} ps, {figure(row['longest_net_um'], 0)} um"])
    return table(header, body)


def slvt_table(run, cap_percent):
    cones = run["cones"]
    lanes = sorted((name for name in cones if name.startswith("lane_")), key=lambda name: int(name[5:]))
    if not lanes:
        sys.exit("budget_table: cones.csv has no lane cone")
    first = cones[lanes[0]]
    count = len(lanes)
    rows = [[f"Lane {lanes[0][5:]}, total_c4", int(first["cells"]), int(first["failing"])],
            [f"Lane {lanes[0][5:]} times {count}", int(first["cells"]) * count, int(first["failing"]) * count]]
    estimate = int(first["failing"]) * count
    bound = int(first["cells"]) * count
    for name, title in (("monitor", "Monitor, group_delta"), ("register_file", "Register file, cycle_total")):
        rows.append([title, int(cones[name]["cells"]), int(cones[name]["failing"])])
        estimate += int(cones[name]["failing"])
        bound += int(cones[name]["cells"])
    for name, title in GROUPS:
        if name in PORT_CONES and cones[name]["failing"] > 0:
            rows.append([f"Port cone, {title}", int(cones[name]["cells"]), int(cones[name]["failing"])])
            estimate += int(cones[name]["failing"])
            bound += int(cones[name]["cells"])
    design = int(run["summary"]["design_cells"])
    cap = math.floor(design * cap_percent / 100)
    measured = sum(int(cones[name]["failing"]) for name in lanes)
    measured_cells = sum(int(cones[name]["cells"]) for name in lanes)
    rows.append(["Sum (estimate, upper bound)", bound, estimate])
    rows.append([f"All {count} lanes, measured", measured_cells, measured])
    rows.append(["Distinct cells, all cones measured", int(run["summary"]["cone_cells_distinct"]),
                 int(run["summary"]["failing_cells_distinct"])])
    rows = [[title, f"{cells:,}", f"{failing:,}"] for title, cells, failing in rows]
    lines = [table(["Cone", "Cells", "On failing paths"], rows), ""]
    lines.append(f"The cap is {cap_percent:g}% of {design:,} logic cells, {cap:,} cells. The estimate is "
                 f"{estimate:,} cells ({100 * estimate / design:.1f}%) and the upper bound {bound:,} "
                 f"({100 * bound / design:.1f}%). The layout has {int(run['summary']['cells_slvt']):,} SLVT cells.")
    return "\n".join(lines), estimate, bound, cap


def main():
    parser = argparse.ArgumentParser(description="Print the setup budget tables of one timing session as RST.")
    parser.add_argument("run", help="folder with paths.csv, cones.csv and summary.csv")
    parser.add_argument("--reference", help="the same tables timed at another period, for comparison")
    parser.add_argument("--other", help="the same period timed by another timer, for comparison")
    parser.add_argument("--other-name", default="Other timer", help="heading of the other timer's column")
    parser.add_argument("--paths", type=int, default=5, help="paths shown for each group")
    parser.add_argument("--registers", type=int, default=12, help="failing registers shown")
    parser.add_argument("--slvt-cap", type=float, default=32.0, help="SLVT cap, percent of logic cells")
    options = parser.parse_args()

    run = read_run(options.run)
    reference = read_run(options.reference) if options.reference else None
    other = read_run(options.other) if options.other else None
    summary = run["summary"]
    print(f"budget_table: {summary['timer']}, clk {summary['period_ps']} ps", file=sys.stderr, flush=True)

    # Summary of the groups
    print(heading(f"Setup at SS, clk {figure(float(summary['period_ps']), 0)} ps", "-"))
    print()
    print(summary_table(run, reference, other, options.other_name))
    print()
    print(f"The worst hold slack at SS is {figure(float(summary['worst_hold_ps']), sign=True)} ps, from "
          f"``{summary['hold_startpoint']}`` to ``{summary['hold_endpoint']}``. The registers' mean clock "
          f"arrival is {figure(float(summary['mean_arrival_ps']))} ps.")
    print()

    # Worst paths of each group
    for name, title in GROUPS:
        print(heading(title, "~"))
        print()
        print(group_table(run["groups"][name], options.paths))
        print()

    # Failing ends by register
    if run["ends"]:
        print(heading("Failing ends by register", "-"))
        print()
        rows = [[row["family"], int(row["ends"]), figure(row["worst_ps"], sign=True)]
                for row in sorted(run["ends"], key=lambda row: row["worst_ps"])[:options.registers]]
        print(table(["Register or port", "Ends", "Worst slack (ps)"], rows))
        print()
        print(f"{int(float(summary['failing_ends'])):,} ends fail in {len(run['ends'])} registers and buses, "
              f"and the {min(options.registers, len(run['ends']))} worst are listed.")
        print()

    # SLVT estimate
    print(heading("SLVT estimate", "-"))
    print()
    text, estimate, bound, cap = slvt_table(run, options.slvt_cap)
    print(text)
    print()
    design_failing = int(float(summary["failing_cells_design"]))
    print(f"Over the whole design, {design_failing:,} logic cells lie on a failing path "
          f"({int(float(summary['failing_cells_design_rvt'])):,} RVT, "
          f"{int(float(summary['failing_cells_design_lvt'])):,} LVT, "
          f"{int(float(summary['failing_cells_design_slvt'])):,} SLVT).")

    # Swap of the failing cells
    swap = run["swap"]
    if swap:
        print()
        print(heading("Failing cells swapped to a faster flavour", "-"))
        print()
        rows = [[title, figure(swap[name]["before_ps"], sign=True), figure(swap[name]["after_ps"], sign=True),
                 swap[name]["endpoint"]] for name, title in GROUPS + [("hold", "Hold")] if name in swap]
        print(table(["Group", "Before (ps)", "After (ps)", "Worst end after"], rows))
        print()
        print(f"{int(swap['swapped_rvt']['after_ps']):,} RVT and {int(swap['swapped_lvt']['after_ps']):,} LVT "
              "cells were swapped.")
    verdict = "within" if bound <= cap else "within for the estimate only" if estimate <= cap else "over"
    print(f"budget_table: SLVT estimate {estimate}, upper bound {bound}, cap {cap}: {verdict} the cap",
          file=sys.stderr, flush=True)


if __name__ == "__main__":
    main()
