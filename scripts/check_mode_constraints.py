#!/usr/bin/env python3
"""Mode constraint check: each handed-off SDC against the flow's constraints of its mode."""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Difference allowed at a port or clock, in ps
# Both sides time the same netlist and parasitics in the same way, and the
# written constraints hold their figures to 0.0001 ps, so any difference
# above rounding is a difference in the constraints.
TOLERANCE_PS = 0.001

MODES = ("func", "scan")
CORNER_TAGS = {"slow": "ss", "typical": "tt", "fast": "ff"}
CORNERS = tuple(CORNER_TAGS)
GROUPS = ("cmd", "mv", "sb", "col", "tmv", "axil", "scan")

# Faults of the self-test
# Each is a text change of a handed-off scan-mode SDC that a top could
# plausibly be given, and each must fail the comparison.
FAULTS = {
    "no_case": "the set_case_analysis lines taken out",
    "no_derate": "the set_timing_derate lines taken out",
    "budget": "the maximum input delay of scan_in[0] raised by 1 ps",
}


def fail(message):
    print(f"mode constraint check: {message}", flush=True)
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as source:
        return source.read()


# Write a faulty copy of the handed-off scan-mode constraints
def write_fault(fault, source, target):
    text = read_text(source)
    lines = text.splitlines(keepends=True)
    if fault in ("no_case", "no_derate"):
        command = "set_case_analysis" if fault == "no_case" else "set_timing_derate"
        kept = [line for line in lines if not line.startswith(command)]
        if len(kept) == len(lines):
            fail(f"{source} has no {command} line to take out")
        lines = kept
    elif fault == "budget":
        pattern = re.compile(r"^(set_input_delay )(\d+\.\d+)( .*-max .*\[get_ports \{scan_in\[0\]\}\]\s*)$")
        changed = 0
        for index, line in enumerate(lines):
            match = pattern.match(line)
            if match:
                lines[index] = f"{match.group(1)}{float(match.group(2)) + 1.0:.4f}{match.group(3)}"
                changed += 1
        if changed == 0:
            fail(f"{source} has no maximum input delay on scan_in[0] to raise")
    with open(target, "w") as sink:
        sink.writelines(lines)


def run_side(args, work, mode, corner, side, constraints):
    tag = CORNER_TAGS[corner]
    table = os.path.join(work, f"{mode}_{side}_{tag}.tsv")
    log = os.path.join(work, f"{mode}_{side}_{tag}.log")
    environment = dict(os.environ, CORNER=corner, NETLIST=os.path.join(args.views, "sbm.v"),
                       SPEF=os.path.join(args.views, f"sbm_{tag}.spef"), CONSTRAINTS=constraints, TABLE=table)
    if os.path.exists(table):
        os.remove(table)
    print(f"started {mode} mode timing at {corner} with {constraints}", flush=True)
    with open(log, "w") as sink:
        status = subprocess.run(["openroad", "-threads", str(args.threads), "-no_init", "-exit", args.script], env=environment,
                                stdout=sink, stderr=subprocess.STDOUT).returncode
    print(f"finished {mode} mode timing at {corner} with {constraints}, exit {status}", flush=True)
    return table, log, status


def read_table(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("input", "output", "endpoint", "clock") or fields[2] not in CORNERS:
            fail(f"unparsed line {number} of {path}: {line}")
        values = []
        for field in fields[3:]:
            if field == "INF":
                values.append(None)
                continue
            try:
                value = float(field)
            except ValueError:
                fail(f"unparsed slack on line {number} of {path}: {line}")
            if not math.isfinite(value):
                fail(f"unparsed slack on line {number} of {path}: {line}")
            values.append(value)
        key = (fields[0], fields[1], fields[2])
        if key in figures:
            fail(f"line {number} of {path} repeats {key}")
        figures[key] = values
    for kind in ("input", "output", "endpoint", "clock"):
        if not any(key[0] == kind for key in figures):
            fail(f"{path} has no {kind} row")
    return figures


# Read the disabled arcs of one session
def read_arcs(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as source:
        return {line.rstrip() for line in source if line.strip()}


def group_of(kind, name):
    if kind == "clock":
        return f"clock {name}"
    if kind == "endpoint":
        return "registers"
    prefix = name.split("_")[0]
    return prefix if prefix in GROUPS else "other"


# Compare one mode's two tables
def compare(mode, flow, handed_off, corners, report):
    misses, problems, details = 0, [], []
    if sorted(flow) != sorted(handed_off):
        problems.append(f"{mode}: rows differ, flow only {sorted(set(flow) - set(handed_off))[:5]}, "
                        f"handed-off only {sorted(set(handed_off) - set(flow))[:5]}")
    worst = {}
    for key in sorted(set(flow) & set(handed_off)):
        kind, name, corner = key
        for index, check in enumerate(("setup", "hold")):
            flow_slack, view_slack = flow[key][index], handed_off[key][index]
            entry = worst.setdefault((group_of(kind, name), corner, check),
                                     {"flow": None, "view": None, "difference": 0.0, "ports": 0})
            entry["ports"] += 1
            if flow_slack is None and view_slack is None:
                continue
            if flow_slack is None or view_slack is None:
                misses += 1
                if misses <= 20:
                    details.append(f"  {name} {corner} {check}: timed on one side only "
                                   f"(flow {flow_slack}, handed-off {view_slack})")
                continue
            entry["flow"] = flow_slack if entry["flow"] is None else min(entry["flow"], flow_slack)
            entry["view"] = view_slack if entry["view"] is None else min(entry["view"], view_slack)
            difference = view_slack - flow_slack
            if abs(difference) > abs(entry["difference"]):
                entry["difference"] = difference
            if abs(difference) > TOLERANCE_PS:
                misses += 1
                if misses <= 20:
                    details.append(f"  {name} {corner} {check}: flow {flow_slack:.4f} ps, "
                                   f"handed-off {view_slack:.4f} ps, difference {difference:+.4f} ps")
    text = lambda value: "untimed" if value is None else f"{value:.3f}"
    report.append(f"{mode}: worst slack by group, flow's constraints / handed-off constraints (ps), "
                  f"largest difference at one port, register input or clock")
    for (group, corner, check), entry in sorted(worst.items()):
        report.append(f"  {group:13} {corner:4} {check:5} {text(entry['flow']):>10} / {text(entry['view']):>10}"
                      f"  difference {entry['difference']:+.4f} ({entry['ports']} rows)")
    for group in GROUPS + ("registers",) + tuple(f"clock {name}" for name in ("clk", "reg_clk")):
        for corner in corners:
            if not any(key[:2] == (group, corner) and entry["flow"] is not None for key, entry in worst.items()):
                problems.append(f"{mode}: group {group} has no timed figure at {corner}")
    report.extend(details)
    if misses > 20:
        report.append(f"  and {misses - 20} more differences")
    for problem in problems:
        report.append(f"  error: {problem}")
    return misses, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", help="hand-off views folder")
    parser.add_argument("--flow-constraints", default="flow", help="folder of the flow's sbm_<mode>.sdc")
    parser.add_argument("--work", help="work folder (default: VIEWS/mode_check)")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "mode_timing.tcl"))
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--threads", type=int, default=1, help="threads of each OpenROAD session")
    parser.add_argument("--fault", choices=list(FAULTS),
                        help="self-test: compare a faulty copy of the scan-mode constraints, and pass only if it differs")
    args = parser.parse_args()
    work = args.work or os.path.join(args.views, "mode_check")
    os.makedirs(work, exist_ok=True)
    for name in ("report.txt", "passed"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # Name each side's constraints
    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            handed_off = os.path.join(args.views, f"sbm_{mode}_{CORNER_TAGS[corner]}.sdc")
            if args.fault:
                if mode != "scan":
                    fail("a fault is written into the scan-mode constraints alone; use --modes scan")
                faulty = os.path.join(work, f"sbm_scan_{CORNER_TAGS[corner]}_{args.fault}.sdc")
                write_fault(args.fault, handed_off, faulty)
                print(f"mode constraint check: fault {args.fault}, {FAULTS[args.fault]}, in {faulty}", flush=True)
                handed_off = faulty
            jobs.append((mode, corner, "flow", os.path.join(args.flow_constraints, f"sbm_{mode}.sdc")))
            jobs.append((mode, corner, "handed_off", handed_off))
    for *_, constraints in jobs:
        read_text(constraints)

    # Time the flat block under each
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_side(args, work, *job), jobs))
    report, total_misses, total_problems = [], 0, 0
    for (mode, corner, side, _), (table, log, status) in zip(jobs, results):
        if status != 0 or not os.path.isfile(table):
            report.append(f"{mode} {side} at {corner}: the session stopped with exit {status}, log {log}")
            total_problems += 1
    if not total_problems:
        for mode in args.modes:
            tables = {}
            for side in ("flow", "handed_off"):
                tables[side] = {}
                for corner in args.corners:
                    tables[side].update(read_table(os.path.join(work, f"{mode}_{side}_{CORNER_TAGS[corner]}.tsv")))
            misses, problems = compare(mode, tables["flow"], tables["handed_off"], args.corners, report)
            for corner in args.corners:
                tag = CORNER_TAGS[corner]
                arcs = {side: read_arcs(os.path.join(work, f"{mode}_{side}_{tag}.tsv.disabled"))
                        for side in ("flow", "handed_off")}
                differ = sorted(arcs["flow"] ^ arcs["handed_off"])
                report.append(f"{mode}: {corner} disabled arcs, {len(arcs['flow'])} lines under the flow's constraints, "
                              f"{len(arcs['handed_off'])} under the handed-off ones, {len(differ)} on one side only")
                for line in differ[:10]:
                    side = "flow" if line in arcs["flow"] else "handed-off"
                    report.append(f"  {side} only: {line.strip()}")
                misses += len(differ)
            total_misses += misses
            total_problems += len(problems)

    # Give the verdict
    verdict = "PASS" if not total_misses and not total_problems else "FAIL"
    report.append(f"mode constraint check {verdict}: {total_misses} figures differ by over {TOLERANCE_PS} ps, "
                  f"{total_problems} errors, modes {' '.join(args.modes)}, corners {' '.join(args.corners)}")
    with open(os.path.join(work, "report.txt"), "w") as sink:
        sink.write("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    if args.fault:
        if total_problems or not total_misses:
            print(f"mode constraint self-test FAIL: the fault {args.fault} was not caught by the comparison", flush=True)
            return 1
        print(f"mode constraint self-test PASS: the fault {args.fault} fails the check", flush=True)
        return 0
    if verdict != "PASS":
        return 1
    open(os.path.join(work, "passed"), "w").close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
