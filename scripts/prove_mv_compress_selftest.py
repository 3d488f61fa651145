#!/usr/bin/env python3
# Negative runs of the vector compression proof

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROVER = os.path.join(ROOT, "scripts", "prove_mv_compress.py")
WORK = os.path.join(ROOT, "build", "prove_mv_compress_selftest")


def log(message):
    print(message, flush=True)


def run(name, arguments, expected):
    """Run the prover and return True when it fails with every expected line."""
    log(f"selftest: {name}")
    result = subprocess.run([sys.executable, PROVER, "--work", os.path.join(WORK, name)] + arguments,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        log("  " + line)
    missing = [text for text in expected if text not in result.stdout]
    if result.returncode == 0 or missing:
        log(f"selftest: {name}: the prover did not fail as expected (exit {result.returncode}, missing {missing})")
        return False
    log(f"selftest: {name}: failed as expected")
    return True


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    results = []

    # Invert the test of bit 5, which picks the rounded form
    results.append(run("bit5_inverted", ["--bit", "5"],
                       ["read_slang: the copy differs at the ports", "read_verilog: the copy differs at the ports",
                        "PROOF FAIL"]))

    # Remove the search line from a copy of the RTL
    rtl = os.path.join(WORK, "rtl_without_search")
    os.makedirs(rtl)
    text = open(os.path.join(ROOT, "rtl", "sbm_mv_compress.v")).read()
    with open(os.path.join(rtl, "sbm_mv_compress.v"), "w") as out:
        out.write(text.replace("if (magnitude[b])", "if (magnitude[b] != 1'b0)"))
    results.append(run("search_changed", ["--rtl", rtl], ["is not in"]))

    # Stop Yosys before it can decide
    results.append(run("undecided", ["--seconds", "0.001"],
                       ["read_slang: no proof (Yosys exit time-out)", "read_verilog: no proof (Yosys exit time-out)"]))

    passed = all(results)
    log("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
