#!/usr/bin/env python3
# Premise checks of the surviving mutants over every bench run

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKERS = "tb/sbm_premises.sv"
MODELS = ["views/fakeram7_64x256.v", "tb/sim_models.v"]
RUN_SECONDS = 300

RECORD_LINE = re.compile(r"PREMISE record_refs \S+: records (\d+), held past the earliest cycle (\d+), "
                         r"longest finish to leave (\d+) cycles, failures (\d+)$")
LINEBUF_LINE = re.compile(r"PREMISE linebuf_results \S+: pairs that waited (\d+), longest (\d+) cycles \(limit (\d+)\), "
                          r"even entries behind an unwritten pair (\d+) \(affine (\d+)\), affine even entries leaving "
                          r"with an odd result 1, 2 and 3 cycles away (\d+) (\d+) (\d+), failures (\d+)$")


def log(message):
    print(message, flush=True)


def bench_setup(rtl):
    """Sources, top, runs and clock period of the bench, as design.json and the sign-off configuration give them."""
    design = json.load(open(os.path.join(ROOT, "design.json")))
    config = tomllib.load(open(os.path.join(ROOT, "signoff", "sbm.toml"), "rb"))
    if config.get("extra_bench"):
        raise SystemExit("premises: the sign-off configuration has extra benches, which this script does not run")
    bench = design["bench"]
    sources = []
    for path in design["files"]:
        if path.startswith("rtl/"):
            path = os.path.join(rtl, os.path.basename(path))
        sources.append(path)
    sources += bench["files"] + [CHECKERS] + MODELS
    period = design["clocks"][0]["period_ns"]
    return bench["top"], sources, bench["plusargs"], period


def build(top, sources, work, threads):
    """Build the bench with the checkers bound in."""
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", top, "-Mdir", os.path.join(work, "obj"), "-o", "bench"] + sources
    log_path = os.path.join(work, "build.log")
    with open(log_path, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode, log_path


def run_bench(binary, plusargs, seed, period, work):
    """Run one bench run and return its name, exit status and output lines."""
    name = plusargs.replace("+", "").replace(" ", ",")
    if seed != 1:
        name += f",seed={seed}"
    log_path = os.path.join(work, f"run.{name}.log")
    seeds = [f"+verilator+seed+{seed}"] + ([f"+seed={seed}"] if seed != 1 else [])
    command = [binary] + seeds + ["+verilator+error+limit+1000000"] + plusargs.split() + [f"+period_ns={period}"]
    with open(log_path, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return name, status, open(log_path, errors="replace").read().splitlines(), log_path


def judge(name, status, lines):
    """Return the run's problems and its two checker summaries."""
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in verdicts):
        problems.append("bench did not end with BENCH PASS")
    kinds = {}
    for line in lines:
        match = re.search(r"PREMISE FAIL (\w+: [^0-9]*)", line)
        if match:
            kind = match.group(1).strip()
            kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in kinds.items():
        problems.append(f"PREMISE FAIL {kind} ({count} times)")
    other_errors = [line for line in lines if "%Error" in line and "PREMISE FAIL" not in line]
    if other_errors:
        problems.append(f"simulator error: {other_errors[0].strip()}")
    summaries = {}
    for key, pattern in (("record_refs", RECORD_LINE), ("linebuf_results", LINEBUF_LINE)):
        found = [line for line in lines if line.startswith(f"PREMISE {key} ")]
        if len(found) != 1:
            problems.append(f"{len(found)} summary lines of {key}, expected 1")
            continue
        match = pattern.match(found[0])
        if not match:
            problems.append(f"unparsed summary line: {found[0]}")
            continue
        summaries[key] = [int(value) for value in match.groups()]
        if summaries[key][-1]:
            problems.append(f"{key} counted {summaries[key][-1]} failures")
    return problems, summaries


def main():
    parser = argparse.ArgumentParser(description="Run every bench run with the premise checkers bound into the RTL")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "premises"))
    parser.add_argument("--runs", help="comma-separated test names to run instead of all, such as axil")
    parser.add_argument("--seeds", type=int, default=1,
                        help="run each run with bench seeds 1 to N (1, as the sign-off bench runs it)")
    parser.add_argument("-j", "--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    top, sources, runs, period = bench_setup(os.path.abspath(args.rtl))
    if args.runs:
        wanted = args.runs.split(",")
        runs = [run for run in runs if re.search(r"\+test=(\S+)", run).group(1) in wanted]
    seeds = f"seeds 1 to {args.seeds}" if args.seeds > 1 else "seed 1"
    log(f"premises: {len(runs)} runs of {top}, {seeds}, with {CHECKERS} bound in, RTL from {os.path.relpath(args.rtl, ROOT)}, "
        f"logs in {args.work}")

    # Build the bench
    status, build_log = build(top, sources, args.work, args.threads)
    if status != 0:
        log(f"premises: Verilator failed (exit {status}), see {build_log}")
        log("PREMISES FAIL")
        return 1
    log(f"premises: built in {time.time() - started:.0f} s")

    # Run every bench run
    binary = os.path.join(args.work, "obj", "bench")
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [(plusargs, seed) for seed in range(1, args.seeds + 1) for plusargs in runs]
        results = list(pool.map(lambda job: run_bench(binary, job[0], job[1], period, args.work), jobs))

    # Judge each run and add up the counts
    failed = False
    records = held = longest_record = 0
    waits = longest_wait = behind = affine_behind = 0
    close = [0, 0, 0]
    log(f"{'run':<28} {'records':>8} {'held':>5} {'longest':>8} {'waits':>6} {'longest':>8} {'behind':>7} "
        f"{'affine':>7} {'close 1/2/3':>12}  verdict")
    for name, status, lines, log_path in results:
        problems, summaries = judge(name, status, lines)
        record = summaries.get("record_refs", [0] * 4)
        linebuf = summaries.get("linebuf_results", [0] * 9)
        records += record[0]
        held += record[1]
        longest_record = max(longest_record, record[2])
        waits += linebuf[0]
        longest_wait = max(longest_wait, linebuf[1])
        behind += linebuf[3]
        affine_behind += linebuf[4]
        close = [total + value for total, value in zip(close, linebuf[5:8])]
        verdict = "pass" if not problems else "FAIL: " + "; ".join(problems) + f" (log {log_path})"
        # List only the failing runs of a seed sweep
        if args.seeds > 1 and not problems:
            continue
        log(f"{name:<28} {record[0]:>8} {record[1]:>5} {record[2]:>8} {linebuf[0]:>6} {linebuf[1]:>8} {linebuf[3]:>7} "
            f"{linebuf[4]:>7} {'/'.join(str(value) for value in linebuf[5:8]):>12}  {verdict}")
        failed |= bool(problems)

    # Require each premise to have been exercised
    log(f"premises: record_refs checked {records} records, {held} held past the earliest cycle, "
        f"longest {longest_record} cycles from finish to leave")
    log(f"premises: linebuf_results saw {waits} pairs wait for their write, longest {longest_wait} cycles, "
        f"{behind} even entries behind an unwritten pair ({affine_behind} affine), and {sum(close)} affine even "
        f"entries leaving with an odd result 1, 2 or 3 cycles away ({close[0]}, {close[1]}, {close[2]})")
    for label, count in (("records that left after their finish", records),
                         ("records held past the earliest cycle", held),
                         ("pairs that waited for their write", waits),
                         ("even entries behind an unwritten pair", behind),
                         ("affine even entries leaving with an odd result on its way", sum(close))):
        if count == 0:
            log(f"premises: no {label} in any run, so that premise was never exercised")
            failed = True

    log(f"premises: took {time.time() - started:.0f} s")
    log("PREMISES FAIL" if failed else "PREMISES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
