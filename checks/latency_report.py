# ============================================================================
# latency_report.py : latency and throughput record from the bench
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys
import textwrap
import tomllib

LATENCY_LIMIT   = 40
LANES           = 8
SUSTAINED_RUN   = "workload"
BENCH_MODELS    = "tb/models/*.sv"

LATENCY_LINE    = re.compile(r"^LATENCY worst (\d+) crossing (-?\d+) run (\S+)\s*$")
THROUGHPUT_LINE = re.compile(r"^THROUGHPUT hits (\d+) cycles (\d+)\s*$")
VERDICT_LINE    = re.compile(r"^BENCH (PASS|FAIL)\b")


# ----------------------------------------------------------------------------
# Bench of the sign-off configuration
# ----------------------------------------------------------------------------
def read_bench(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    # The design file may name entries of the configuration's [vars].
    design_path = re.sub(r"\$(\w+)", lambda match: config.get("vars", {})[match.group(1)], config["design"])
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]

    runs = {}
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        names = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(names) != 1:
            raise ValueError(f"bench run '{plusargs}' names no single +test")
        if names[0] in runs:
            raise ValueError(f"bench run {names[0]} is listed twice")
        runs[names[0]] = words

    # The kit's cell and SRAM models sit beside the bench, which the design's
    # file list does not name.
    files = design["files"] + sorted(glob.glob(BENCH_MODELS)) + bench["files"]
    return {"top": bench["top"], "files": files, "runs": runs}


# ----------------------------------------------------------------------------
# Logs of the runs
# ----------------------------------------------------------------------------
def read_run(name, log_folder):
    result = {"name": name, "problems": [], "latency": None, "crossing": None, "throughput": None,
              "verdict": None, "status": None}
    log_path = os.path.join(log_folder, f"{name}.log")
    status_path = os.path.join(log_folder, f"{name}.status")

    try:
        with open(status_path) as handle:
            result["status"] = int(handle.read().strip())
    except (OSError, ValueError):
        result["problems"].append(f"run {name}: no exit status in {status_path}")
    if result["status"] not in (None, 0):
        result["problems"].append(f"run {name}: the simulator exited with status {result['status']}")

    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        result["problems"].append(f"run {name}: cannot read {log_path} ({error.strerror})")
        return result

    latencies = []
    throughputs = []
    verdicts = []
    for line in lines:
        if line.startswith("LATENCY "):
            match = LATENCY_LINE.match(line)
            if not match:
                result["problems"].append(f"run {name}: unparsed line '{line.strip()}'")
                continue
            latencies.append(match.groups())
        elif line.startswith("THROUGHPUT "):
            match = THROUGHPUT_LINE.match(line)
            if not match:
                result["problems"].append(f"run {name}: unparsed line '{line.strip()}'")
                continue
            throughputs.append((int(match.group(1)), int(match.group(2))))
        match = VERDICT_LINE.match(line)
        if match:
            verdicts.append(match.group(1))

    if not verdicts:
        result["problems"].append(f"run {name}: no BENCH PASS or BENCH FAIL line")
    else:
        result["verdict"] = "FAIL" if "FAIL" in verdicts else "PASS"
        if result["verdict"] == "FAIL":
            result["problems"].append(f"run {name}: the bench reports BENCH FAIL")

    if len(latencies) != 1:
        result["problems"].append(f"run {name}: {len(latencies)} LATENCY lines, expected 1")
    else:
        cycles, crossing, run_name = latencies[0]
        result["latency"] = int(cycles)
        result["crossing"] = int(crossing)
        if run_name != name:
            result["problems"].append(f"run {name}: its LATENCY line names run {run_name}")
        if result["latency"] > LATENCY_LIMIT:
            result["problems"].append(f"run {name}: latency of {cycles} cycles at crossing {crossing}, "
                                      f"over the limit of {LATENCY_LIMIT}")

    if name == SUSTAINED_RUN:
        if len(throughputs) != 1:
            result["problems"].append(f"run {name}: {len(throughputs)} THROUGHPUT lines, expected 1")
        else:
            hits, cycles = throughputs[0]
            result["throughput"] = (hits, cycles)
            if cycles == 0:
                result["problems"].append(f"run {name}: throughput measured over 0 cycles")
            elif hits < LANES * cycles:
                result["problems"].append(f"run {name}: {hits / cycles:.3f} hits per cycle, "
                                          f"under {LANES} (one a lane)")
    return result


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


def record(arguments, results, problems):
    state = "clean work tree" if arguments.tree == "clean" else "work tree with local changes"
    title = "Latency Report" + (f" of {arguments.release}" if arguments.release else "")
    lines = [
        ".. " + "=" * 75,
        f".. {os.path.basename(arguments.out)} : written by checks/latency_report.py, do not edit",
        ".. " + "=" * 75,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Runs",
        "======",
        "",
        *paragraph("Every run of the top's bench was simulated from RTL, with the design's files and "
                   f"the bench's own, at commit {arguments.commit} ({state}) on {arguments.date}. "
                   "Latency is the bench's count of core cycles from a crossing's last hit at the input "
                   "ports to its last segment word at the output ports, and must be at most "
                   f"{LATENCY_LIMIT} cycles in every run."),
        "",
        "The worst latency of each run is listed below.",
        "",
    ]
    body = []
    for result in results:
        latency = "--" if result["latency"] is None else result["latency"]
        crossing = "--" if result["crossing"] is None else result["crossing"]
        bench = result["verdict"].lower() if result["verdict"] else "none"
        outcome = "fail" if result["problems"] else "pass"
        body.append([f"``{result['name']}``", latency, crossing, bench, outcome])
    if body:
        lines += table(["Run", "Worst cycles", "Crossing", "Bench", "Result"], body)
    else:
        lines.append("No run was read.")

    measured = [result for result in results if result["latency"] is not None]
    lines += ["", "2 Latency", "=========", ""]
    if measured:
        worst = max(measured, key=lambda result: result["latency"])
        lines += paragraph(f"The worst latency is {worst['latency']} cycles, set by crossing "
                           f"{worst['crossing']} in run ``{worst['name']}``, against the limit of "
                           f"{LATENCY_LIMIT} cycles.")
        if len(measured) < len(results):
            lines += [""] + paragraph(f"{len(results) - len(measured)} of {len(results)} runs gave no "
                                      "latency, so the worst figure covers the others only.")
    else:
        lines.append("No run gave a latency.")

    lines += ["", "3 Throughput", "============", ""]
    sustained = next((result for result in results if result["name"] == SUSTAINED_RUN), None)
    if sustained and sustained["throughput"]:
        hits, cycles = sustained["throughput"]
        rate = f"{hits / cycles:.3f}" if cycles else "--"
        lines += paragraph(f"The sustained run (``{SUSTAINED_RUN}``) counts the hits taken in the cycles "
                           f"while its crossings are sent. The block must take one hit a lane in every "
                           f"cycle, which is {LANES} hits per cycle over the {LANES} lanes.")
        lines += [""]
        lines += table(["Hits", "Cycles", "Hits per cycle", "Required"], [[hits, cycles, rate, f"{LANES}.000"]])
    else:
        lines.append(f"The sustained run (``{SUSTAINED_RUN}``) gave no throughput.")

    lines += ["", "4 Result", "========", ""]
    if problems:
        lines.append("The findings below fail the record.")
        lines.append("")
        lines += [f"* {problem}" for problem in problems]
        lines += ["", "FAIL: " + problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else "")]
    else:
        worst = max(measured, key=lambda result: result["latency"])
        lines.append(f"PASS: {len(results)} runs, worst latency {worst['latency']} of {LATENCY_LIMIT} cycles, "
                     f"{LANES} hits per cycle sustained")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def parse_arguments():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    for name in ("files", "runs", "top"):
        command = commands.add_parser(name)
        command.add_argument("config")

    command = commands.add_parser("plusargs")
    command.add_argument("config")
    command.add_argument("run")

    command = commands.add_parser("report")
    command.add_argument("config")
    command.add_argument("--logs", required=True, help="folder with RUN.log and RUN.status of every run")
    command.add_argument("--commit", required=True)
    command.add_argument("--tree", required=True, help="clean, or modified when the work tree has changes")
    command.add_argument("--date", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--release", default="", help="release whose bench was run, named in the title")
    return parser.parse_args()


def report(arguments):
    problems = []
    results = []
    try:
        bench = read_bench(arguments.config)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        problems.append(f"cannot read the bench runs from {arguments.config} ({error})")
        bench = {"runs": {}}
    if bench["runs"] and SUSTAINED_RUN not in bench["runs"]:
        problems.append(f"the bench has no {SUSTAINED_RUN} run")

    for name in bench["runs"]:
        result = read_run(name, arguments.logs)
        problems += result["problems"]
        results.append(result)
    if not results and not problems:
        problems.append("the bench lists no run")

    text = record(arguments, results, problems)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text.rstrip().splitlines()[-1])
    return 1 if problems else 0


def main():
    arguments = parse_arguments()
    if arguments.command == "report":
        return report(arguments)

    bench = read_bench(arguments.config)
    if arguments.command == "files":
        print(" ".join(bench["files"]))
    elif arguments.command == "runs":
        print(" ".join(bench["runs"]))
    elif arguments.command == "top":
        print(bench["top"])
    else:
        print(" ".join(bench["runs"][arguments.run]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
