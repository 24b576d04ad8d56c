# ============================================================================
# road_loop_report.py : road-loop record from the flat timing reports
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

INSTANCES = [f"u_tile_{index}" for index in range(16)]
CORNERS   = ["SS", "FF"]

# Least slack of a road loop, not itself allowed, in ps
LOOP_FLOOR_PS = {"SS": 25.0, "FF": 0.0}

TITLE_LINE   = re.compile(r"^Flat timing of mmtp at (\S+)$")
SETTING_LINE = re.compile(r"^(parasitics from|clocks)\s{2,}(.*)$")
ROW_LINE     = re.compile(r"^(u_tile_\d+)\s+(\S+)\s+(-?\d+\.\d+)\s+(\d+\.\d+) %\s+g_road\[(\d+)\]\s+(\d+)"
                          r"\s+(\S+) -> (\S+)$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", required=True, help="flat timing reports, one a corner")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tree", required=True, help="clean, or modified when the work tree has changes")
    parser.add_argument("--date", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", default="", help="release whose top was timed, named in the title")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Flat timing report
# ----------------------------------------------------------------------------
def read_report(path, problems):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path} ({error.strerror})")
        return None

    report = {"path": path, "corner": None, "settings": {}, "rows": [], "verdict": None}
    in_loops = False
    for line in lines:
        match = TITLE_LINE.match(line)
        if match:
            report["corner"] = match.group(1)
        match = SETTING_LINE.match(line)
        if match:
            report["settings"][match.group(1)] = match.group(2).strip()
        if line.startswith("Road loops ("):
            in_loops = True
            continue
        if line.startswith("Road registers per tile:"):
            in_loops = False
        if in_loops and line.startswith("u_tile_"):
            match = ROW_LINE.match(line)
            if not match:
                problems.append(f"{path}: unparsed road-loop line '{line.strip()}'")
                continue
            instance, corner, slack, share, road, cells, start, end = match.groups()
            report["rows"].append({"instance": instance, "corner": corner, "slack": float(slack),
                                   "share": float(share), "road": int(road), "cells": int(cells),
                                   "start": start, "end": end})
        if line.startswith(("PASS:", "FAIL:")):
            report["verdict"] = report["verdict"] or line

    if report["corner"] is None:
        problems.append(f"{path}: no title line naming the corner")
    return report


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def judge(reports, problems):
    rows = {}
    for report in reports:
        if report["verdict"] is None:
            problems.append(f"{report['path']}: no PASS or FAIL line")
        elif report["verdict"].startswith("FAIL"):
            problems.append(f"{report['path']}: {report['verdict']}")

        settings = report["settings"]
        if "estimated" in settings.get("parasitics from", "estimated"):
            problems.append(f"{report['path']}: parasitics are not all extracted from the routed layouts "
                            f"({settings.get('parasitics from', 'not given')})")
        if settings.get("clocks") != "propagated":
            problems.append(f"{report['path']}: clocks are {settings.get('clocks', 'not given')}, "
                            "not propagated through the routed clock tree")

        for row in report["rows"]:
            key = (row["instance"], row["corner"])
            if row["corner"] != report["corner"]:
                problems.append(f"{report['path']}: {row['instance']} is given at {row['corner']} "
                                f"in the report of {report['corner']}")
            if key in rows:
                problems.append(f"{row['instance']} appears twice at {row['corner']}")
            rows[key] = row

    for corner in CORNERS:
        missing = [instance for instance in INSTANCES if (instance, corner) not in rows]
        if len(missing) == len(INSTANCES):
            problems.append(f"no road loop at {corner}")
        elif missing:
            problems.append(f"no road loop at {corner} for {', '.join(missing)}")
    extra = sorted({key for key in rows if key[0] not in INSTANCES or key[1] not in CORNERS})
    for instance, corner in extra:
        problems.append(f"unexpected road loop of {instance} at {corner}")

    # The requirement asks for positive slack, so a loop at exactly 0.0 ps fails
    # too. From release 1.3 the loop keeps 25 ps at SS, which the tile's power
    # recovery must leave it.
    for (instance, corner), row in sorted(rows.items()):
        if row["slack"] <= LOOP_FLOOR_PS[corner]:
            problems.append(f"{instance} road loop at {corner} has {row['slack']:+.1f} ps, "
                            f"not over {LOOP_FLOOR_PS[corner]:.1f} ps")
    return rows


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
def paragraph(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def row_order(instance, corner):
    corner_index = CORNERS.index(corner) if corner in CORNERS else len(CORNERS)
    number = re.search(r"(\d+)$", instance)
    return corner_index, int(number.group(1)) if number else -1, instance


def record(arguments, reports, rows, problems):
    state = "clean work tree" if arguments.tree == "clean" else "work tree with local changes"
    title = "Road-Loop Report" + (f" of {arguments.release}" if arguments.release else "")
    lines = [
        ".. " + "=" * 75,
        f".. {os.path.basename(arguments.out)} : written by checks/road_loop_report.py, do not edit",
        ".. " + "=" * 75,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Inputs",
        "========",
        "",
        *paragraph("Each road loop runs from a road's mask and sum registers back to the same road's, "
                   "inside one tile instance. Its worst path is taken from the flat timing of the routed "
                   "top, with all 16 instances linked to the tile's netlist. The record was written at "
                   f"commit {arguments.commit} ({state}) on {arguments.date}."),
        "",
        "The flat timing reports read are listed below.",
        "",
    ]
    inputs = []
    for path in arguments.reports:
        report = next((item for item in reports if item["path"] == path), None)
        if report is None:
            inputs.append([f"``{path}``", "--", "not read", "--"])
        else:
            settings = report["settings"]
            inputs.append([f"``{path}``", report["corner"] or "--",
                           settings.get("parasitics from", "--"), settings.get("clocks", "--")])
    lines += table(["Report", "Corner", "Parasitics", "Clocks"], inputs)

    lines += [
        "",
        "2 Road loops",
        "============",
        "",
        *paragraph("The worst road-loop path of each instance and corner is listed below. Its cells "
                   "include the start and end registers, and the SLVT share is taken over those cells. "
                   "Every slack must be above zero."),
        "",
    ]
    body = []
    for (instance, corner), row in sorted(rows.items(), key=lambda item: row_order(*item[0])):
        body.append([f"``{instance}``", corner, f"{row['slack']:+.1f}", row["cells"], f"{row['share']:.1f}%",
                     f"``{row['start'].split('/', 1)[-1]}``", f"``{row['end'].split('/', 1)[-1]}``"])
    if body:
        lines += table(["Instance", "Corner", "Slack ps", "Cells", "SLVT", "Start register", "End register"],
                       body)
    else:
        lines.append("No road-loop line was read.")

    if rows:
        worst = min(rows.values(), key=lambda row: row["slack"])
        lines += ["", *paragraph(f"The worst loop is that of ``{worst['instance']}`` at {worst['corner']}, "
                                 f"at {worst['slack']:+.1f} ps.")]

    lines += ["", "3 Result", "========", ""]
    if problems:
        lines.append("The findings below fail the record.")
        lines.append("")
        lines += [f"* {problem}" for problem in problems]
        lines += ["", "FAIL: " + problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else "")]
    else:
        lines.append(f"PASS: all {len(rows)} road loops have over 25 ps of slack at SS and positive slack at FF")
    return "\n".join(lines) + "\n"


def main():
    arguments = parse_arguments()
    problems = []
    reports = [report for report in (read_report(path, problems) for path in arguments.reports) if report]
    rows = judge(reports, problems)

    text = record(arguments, reports, rows, problems)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text.rstrip().splitlines()[-1])
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
