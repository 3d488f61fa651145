#!/usr/bin/env python3
"""Timing model check: each corner's Liberty view against flat timing of the block."""

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Difference allowed at a port, in ps
# Every port is allowed 1 ps for the model's table interpolation and
# rounding, and an output also the delay that the output load adds to its
# wire from the driver to the pin in flat timing, which the model cannot
# carry. The integration notes derive both (section Views).
TOLERANCE_PS = 1.0

CORNER_TAGS = {"slow": "ss", "typical": "tt", "fast": "ff"}
GROUPS = ("cmd", "mv", "sb", "col", "tmv", "axil")
CLOCK_PORTS = ("clk", "reg_clk")

# Clocks of the reset ports
# Each reset enters a synchronizer on its own clock, and the functional
# constraints bound it by a maximum delay, which names no clock.
RESET_CLOCKS = {"rst_n": "clk", "reg_rst_n": "reg_clk"}


def fail(message):
    print(f"view timing check: {message}", flush=True)
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as source:
        return source.read()


# Read the netlist's ports
def read_ports(netlist):
    text = read_text(netlist)
    match = re.search(r"^module\s+sbm\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{netlist} has no module sbm")
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width or "")
    missing = [name for name in order if name not in declared]
    if missing or not order:
        fail(f"{netlist} declares no direction for {missing[:5]}")
    return [(name, *declared[name]) for name in order]


def bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width[1:-1].split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# Read the resolved functional constraints
# Clocks, case analysis, output loads and the reset ports' hold exception
# carry over, the last because the model leaves out the arcs that it
# excepts. Port budgets, derates, drivers and uncertainty do not, since the
# model holds none of them, and the reset ports' maximum delays do not
# either, because the model times those ports as clocked inputs.
def read_constraints(sdc):
    text = read_text(sdc).replace("\\\n", " ")
    clocks, loads, cases, port_clock, false_paths = {}, [], [], {}, []
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            port = re.search(r"\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if not (name and period and port):
                fail(f"unparsed clock in {sdc}: {line}")
            clocks[name.group(1).strip("{}")] = (float(period.group(1)), port.group(1).strip())
        elif line.startswith("set_load"):
            loads.append(line)
        elif line.startswith("set_case_analysis"):
            cases.append(line)
        elif line.startswith("set_false_path"):
            false_paths.append(line)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]]+)\}?\]", line)
            ports = re.search(r"\[get_ports\s+\{([^}]+)\}\]\s*$", line) or \
                re.search(r"\[get_ports\s+(\S+)\]\s*$", line)
            if not (clock and ports):
                fail(f"unparsed port delay in {sdc}: {line}")
            for port in ports.group(1).split():
                port_clock.setdefault(port, set()).add(clock.group(1).strip())
    if sorted(clocks) != sorted(CLOCK_PORTS):
        fail(f"{sdc} defines clocks {sorted(clocks)}, not {list(CLOCK_PORTS)}")
    if not loads:
        fail(f"{sdc} sets no output load")
    for port, clock in RESET_CLOCKS.items():
        port_clock.setdefault(port, {clock})
    held = set()
    for line in cases:
        held.update(re.findall(r"\[get_ports\s+\{?([^}\]]+)\}?\]", line))
    return clocks, loads, cases + false_paths, port_clock, held


# Write the wrapper and the comparison constraints
def write_inputs(work, ports, clocks, loads, cases, port_clock, held):
    wrapper = os.path.join(work, "sbm_wrapper.v")
    with open(wrapper, "w") as sink:
        sink.write("// Wrapper of the sbm timing model, written by scripts/check_view_timing.py\n")
        sink.write("module sbm_wrapper (" + ", ".join(name for name, _, _ in ports) + ");\n")
        for name, direction, width in ports:
            sink.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
        sink.write(f"  sbm u_sbm ({connections});\nendmodule\n")

    constrained, free = 0, []
    sdc = os.path.join(work, "compare.sdc")
    with open(sdc, "w") as sink:
        sink.write("# Comparison constraints, written by scripts/check_view_timing.py\n")
        for name, (period, port) in sorted(clocks.items()):
            sink.write(f"create_clock -name {name} -period {period} [get_ports {{{port}}}]\n")
        for line in cases + loads:
            sink.write(line + "\n")
        for name, direction, width in ports:
            for bit in bits(name, width):
                if bit in CLOCK_PORTS:
                    continue
                if bit not in port_clock:
                    if bit not in held:
                        fail(f"port {bit} has no clock in the functional constraints and is not held by case analysis")
                    free.append(bit)
                    continue
                command = "set_input_delay" if direction == "input" else "set_output_delay"
                for clock in sorted(port_clock[bit]):
                    sink.write(f"{command} 0 -add_delay -clock {clock} [get_ports {{{bit}}}]\n")
                constrained += 1
    unloaded = os.path.join(work, "compare_unloaded.sdc")
    with open(sdc) as source, open(unloaded, "w") as sink:
        sink.write("".join(line for line in source if not line.startswith("set_load")))
    return wrapper, sdc, constrained, free


def run_side(args, work, corner, side, wrapper, sdc):
    tag = CORNER_TAGS[corner]
    table = os.path.join(work, f"{side}_{tag}.tsv")
    environment = dict(os.environ, SIDE=side, CORNER=corner, CONSTRAINTS=sdc, TABLE=table)
    if side == "unloaded":
        environment.update(SIDE="flat", CONSTRAINTS=os.path.join(work, "compare_unloaded.sdc"))
    if side in ("flat", "unloaded"):
        environment.update(NETLIST=os.path.join(args.views, "sbm.v"),
                           SPEF=os.path.join(args.views, f"sbm_{tag}.spef"))
    else:
        environment.update(NETLIST=wrapper, MODEL=os.path.join(args.models, f"sbm_{tag}.lib"),
                           EARLY_MODEL=os.path.join(args.models, f"sbm_{tag}_early.lib"))
    if os.path.exists(table):
        os.remove(table)
    log = os.path.join(work, f"{side}_{tag}.log")
    print(f"started {side} timing at {corner}", flush=True)
    with open(log, "w") as sink:
        status = subprocess.run(["sta", "-no_init", "-exit", args.script], env=environment,
                                stdout=sink, stderr=subprocess.STDOUT).returncode
    print(f"finished {side} timing at {corner}, exit {status}", flush=True)
    return table, log, status


def read_table(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("input", "output"):
            fail(f"unparsed line {number} of {path}: {line}")
        try:
            wire = float(fields[4])
        except ValueError:
            fail(f"unparsed wire delay on line {number} of {path}: {line}")
        if not math.isfinite(wire) or wire < 0:
            fail(f"unparsed wire delay on line {number} of {path}: {line}")
        values = []
        for field in fields[2:4]:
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
        figures[fields[0]] = (fields[1], *values, wire)
    if not figures:
        fail(f"{path} holds no ports")
    return figures


def group_of(port):
    prefix = port.split("_")[0]
    return prefix if prefix in GROUPS else "other"


# Compare one corner
def compare(corner, flat, unloaded, model, report, held):
    misses, problems, lines = 0, [], []
    worst = {}
    if sorted(flat) != sorted(model):
        only_flat = sorted(set(flat) - set(model))
        only_model = sorted(set(model) - set(flat))
        problems.append(f"ports differ: flat only {only_flat[:5]}, model only {only_model[:5]}")
    if sorted(flat) != sorted(unloaded):
        problems.append("the flat block has other ports without the output loads")
    for port in sorted((set(flat) & set(model) & set(unloaded)) - held):
        direction, *flat_values, wire = flat[port]
        model_direction, *model_values, _ = model[port]
        allowed = TOLERANCE_PS + max(0.0, wire - unloaded[port][-1])
        if direction != model_direction:
            problems.append(f"{port} is an {direction} in the netlist and an {model_direction} in the model")
            continue
        for kind, flat_slack, model_slack in zip(("max", "min"), flat_values, model_values):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                problems.append(f"{port} {kind}: timed on one side only (flat {flat_slack}, model {model_slack})")
                continue
            difference = model_slack - flat_slack
            key = (group_of(port), direction, kind)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, port, flat_slack, model_slack, allowed)
            largest = worst.get(key + ("allowed",), 0.0)
            worst[key + ("allowed",)] = max(largest, allowed)
            worst.setdefault(key + ("count",), 0)
            worst[key + ("count",)] += 1
            if abs(difference) > allowed:
                misses += 1
                if misses <= 20:
                    lines.append(f"  over tolerance: {port} {kind} slack flat {flat_slack:.3f} ps, "
                                  f"model {model_slack:.3f} ps, difference {difference:+.3f} ps, allowed {allowed:.3f} ps")
    names = {("input", "max"): "setup", ("input", "min"): "hold",
             ("output", "max"): "clock-to-output max", ("output", "min"): "clock-to-output min"}
    report.append(f"{corner}: worst model minus flat slack by group (ps); {TOLERANCE_PS} ps allowed at a port, "
                  f"and at an output what the load adds to its wire")
    for group in GROUPS + ("other",):
        for direction in ("input", "output"):
            for kind in ("max", "min"):
                key = (group, direction, kind)
                if key not in worst:
                    continue
                difference, port, flat_slack, model_slack, allowed = worst[key]
                count = worst[key + ("count",)]
                report.append(f"  {group:5} {names[direction, kind]:20} {difference:+8.3f} at {port} "
                              f"(flat {flat_slack:.3f}, model {model_slack:.3f}, allowed {allowed:.3f}; "
                              f"{count} ports, most allowed {worst[key + ('allowed',)]:.3f})")
        if group != "other" and not any(key[0] == group for key in worst):
            problems.append(f"group {group} has no timed port")
    report.extend(lines)
    if misses > 20:
        report.append(f"  and {misses - 20} more over tolerance")
    for problem in problems:
        report.append(f"  error: {problem}")
    return misses, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", help="hand-off views folder")
    parser.add_argument("--models", help="folder of the timing models (default: the views folder)")
    parser.add_argument("--work", help="work folder (default: VIEWS/timing_check)")
    parser.add_argument("--corners", nargs="+", default=list(CORNER_TAGS), choices=list(CORNER_TAGS))
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_timing.tcl"))
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--expect-miss", action="store_true",
                        help="self-test: pass only if the comparison completes and finds differences over the tolerance")
    args = parser.parse_args()
    args.models = args.models or args.views
    work = args.work or os.path.join(args.views, "timing_check")
    os.makedirs(work, exist_ok=True)
    for name in ("report.txt", "passed"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # Prepare both sides' inputs
    ports = read_ports(os.path.join(args.views, "sbm.v"))
    # The corners' files differ only in their reference registers, which the
    # comparison constraints do not use.
    clocks, loads, cases, port_clock, held = read_constraints(os.path.join(args.views, "sbm_func_ss.sdc"))
    wrapper, sdc, constrained, free = write_inputs(work, ports, clocks, loads, cases, port_clock, held)
    print(f"view timing check: {len(ports)} ports, {constrained} port bits with a clock, "
          f"not compared since held by case analysis: {' '.join(free) or 'none'}", flush=True)

    # Time each corner on both sides
    jobs = [(corner, side) for corner in args.corners for side in ("flat", "unloaded", "model")]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_side(args, work, *job, wrapper, sdc), jobs))
    report, total_misses, total_problems = [], 0, 0
    for (corner, side), (table, log, status) in zip(jobs, results):
        if status != 0 or not os.path.isfile(table):
            report.append(f"{corner} {side}: sta stopped with exit {status}, log {log}")
            total_problems += 1
    if not total_problems:
        for corner in args.corners:
            tag = CORNER_TAGS[corner]
            misses, problems = compare(corner, read_table(os.path.join(work, f"flat_{tag}.tsv")),
                                       read_table(os.path.join(work, f"unloaded_{tag}.tsv")),
                                       read_table(os.path.join(work, f"model_{tag}.tsv")), report, set(free))
            total_misses += misses
            total_problems += len(problems)

    # Give the verdict
    verdict = "PASS" if not total_misses and not total_problems else "FAIL"
    report.append(f"view timing check {verdict}: {total_misses} port figures over their allowance, "
                  f"{total_problems} errors, corners {' '.join(args.corners)}")
    with open(os.path.join(work, "report.txt"), "w") as sink:
        sink.write("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    if args.expect_miss:
        if total_problems or not total_misses:
            print("view timing self-test FAIL: the bad view was not caught by the comparison", flush=True)
            return 1
        print("view timing self-test PASS: the bad view fails the check", flush=True)
        return 0
    if verdict != "PASS":
        return 1
    open(os.path.join(work, "passed"), "w").close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
