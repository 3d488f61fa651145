#!/usr/bin/env python3
# Negative runs of the scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import Netlist, edit_pin, output_pins, trace_chains, verilog_name  # noqa: E402


def log(message):
    print(message, flush=True)


def run_case(name, text, work, options, expected):
    """Write a broken copy, run the check on it and expect a failure with every expected line."""
    path = os.path.join(work, f"{name}.v")
    with open(path, "w") as out:
        out.write(text)
    log_path = os.path.join(work, f"{name}.log")
    log(f"selftest {name}: running the check on {path}")
    started = time.time()
    with open(log_path, "w") as out:
        result = subprocess.run([sys.executable, "scripts/scan_shift_sim.py", path,
                                 "--work", os.path.join(work, name)] + options,
                                stdout=out, stderr=subprocess.STDOUT)
    output = open(log_path).read()
    missing = [pattern for pattern in expected if not re.search(pattern, output, flags=re.M)]
    if result.returncode == 0 or "SCAN SHIFT FAIL" not in output:
        log(f"selftest {name}: WRONG, the check passed on a broken netlist (log {log_path})")
        return False
    if missing:
        log(f"selftest {name}: WRONG, the check failed without the expected lines {missing} (log {log_path})")
        return False
    for pattern in expected:
        line = re.search(r"^.*(" + pattern + r").*$", output, flags=re.M).group(0).strip()
        log(f"selftest {name}:   {line}")
    log(f"selftest {name}: failed as expected in {time.time() - started:.0f} s")
    return True


def main():
    parser = argparse.ArgumentParser(description="Break copies of the netlist and expect the scan check to fail")
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST", "build/flow/final.v"))
    parser.add_argument("--work", default="build/scansim/selftest")
    parser.add_argument("--trace-only", action="store_true", help="skip the case that needs a simulation")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    log(f"selftest: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    netlist.connect(output_pins())
    chains, errors, _ = trace_chains(netlist)
    if errors:
        log("selftest: the netlist itself fails the trace, so broken copies prove nothing")
        for error in errors:
            log(f"selftest:   {error}")
        log("SCAN SHIFT SELFTEST FAIL")
        return 1
    text = open(args.netlist).read()

    def flop(chain, position):
        index = chains[chain]["flops"][position]
        return netlist.instances[index][0], index

    results = []

    # Cut one link: an SI pin in the middle of chain 7 left open
    middle = chains[7]["length"] // 2
    name, _ = flop(7, middle)
    log(f"selftest cut: SI of {name} (chain 7, flop {middle + 1}) left open")
    results.append(run_case("cut", edit_pin(text, name, "SI", ""), args.work, ["--trace-only"],
                            [r"chain 7 is broken after"]))

    # Rewire one SI: flop k of chain 2 takes the QN of flop k-2, skipping one flop
    position = chains[2]["length"] // 3
    name, _ = flop(2, position)
    _, earlier = flop(2, position - 2)
    earlier_net = verilog_name(netlist.net(earlier, "QN"))
    log(f"selftest rewire: SI of {name} (chain 2, flop {position + 1}) moved to the QN of flop {position - 1}")
    results.append(run_case("rewire", edit_pin(text, name, "SI", earlier_net), args.work, ["--trace-only"],
                            [r"chain 2 forks"]))

    # Move one flop of chain 3 to reg_clk and tie the scan enable of one flop of chain 5 low
    clock_name, _ = flop(3, chains[3]["length"] // 2)
    enable_name, _ = flop(5, chains[5]["length"] // 2)
    log(f"selftest clock_enable: CLK of {clock_name} (chain 3) moved to reg_clk, "
        f"SE of {enable_name} (chain 5) tied low")
    broken = edit_pin(text, clock_name, "CLK", "reg_clk")
    broken = edit_pin(broken, enable_name, "SE", "1'b0")
    if args.trace_only:
        results.append(run_case("clock_enable", broken, args.work, ["--trace-only"],
                                [r"chain 3 crosses clocks", r"chain 5: SE of"]))
    else:
        results.append(run_case("clock_enable", broken, args.work, [],
                                [r"chain 3 crosses clocks", r"chain 5: SE of",
                                 r"chain 3: length \d+, \d+ bits compared, [1-9]\d* mismatches",
                                 r"chain 5: length \d+, \d+ bits compared, [1-9]\d* mismatches",
                                 r"BENCH FAIL"]))

    if all(results):
        log(f"selftest: all {len(results)} broken copies failed as expected")
        log("SCAN SHIFT SELFTEST PASS")
        return 0
    log("SCAN SHIFT SELFTEST FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
