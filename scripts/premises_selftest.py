#!/usr/bin/env python3
# Negative runs of the premise checks

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "premises.py")
WORK = os.path.join(ROOT, "build", "premises_selftest")

# Each break: the edits to copies of RTL files, each text found once, and what the check must report
HELD_EVEN_OLD = "    wire       collect_leave = collect_done & (collect_index_q[0] | ~pair_valid_q);\n"
HELD_EVEN_NEW = ("    reg  [3:0] collect_age_q;\n"
                 "    wire       collect_leave = collect_done & (collect_index_q[0] | (~pair_valid_q & (collect_age_q >= 4'd5)));\n\n"
                 "    always @(posedge clk) begin\n"
                 "        collect_age_q <= (collect_valid_q & ~collect_leave) ? collect_age_q + 4'd1 : 4'd0;\n"
                 "    end\n")
BREAKS = {
    "record_input_moves": (
        [("sbm_list_builder.v",
          "            default: begin\n                next_cand = 3'd0;\n            end\n        endcase\n    end\n",
          "            default: begin\n                next_cand = 3'd0;\n            end\n        endcase\n"
          "        if (rec_pending) begin\n            next_ref1 = next_ref1 ^ 4'd1;\n        end\n    end\n")],
        ["PREMISE FAIL record_refs: record input", "PREMISES FAIL"]),
    "pair_write_late": (
        [("sbm_linebuf.v",
          "    wire        write_now = pair_valid_q & saved_done_q & ~read_now;\n",
          "    reg  [3:0]  pair_age_q;\n"
          "    wire        write_now = pair_valid_q & saved_done_q & ~read_now & (pair_age_q >= 4'd5);\n\n"
          "    always @(posedge clk) begin\n"
          "        pair_age_q <= (pair_valid_q & ~write_now) ? pair_age_q + 4'd1 : 4'd0;\n"
          "    end\n")],
        ["PREMISE FAIL linebuf_results: a pair waited", "PREMISES FAIL"]),
    "even_entry_held": (
        [("sbm_linebuf.v", HELD_EVEN_OLD, HELD_EVEN_NEW)],
        ["PREMISE FAIL linebuf_results: an odd entry's result was written while affine even entry", "PREMISES FAIL"]),
    # The surviving mutant itself, made visible by the held even entry
    "even_entry_held_with_mutant": (
        [("sbm_linebuf.v", HELD_EVEN_OLD, HELD_EVEN_NEW),
         ("sbm_linebuf.v",
          "if (pass3_valid_q & ~pass3_parity_q & (pass3_comp_q == c)) begin",
          "if (pass3_valid_q & (pass3_comp_q == c)) begin")],
        ["bench did not end with BENCH PASS", "PREMISES FAIL"]),
}


def log(message):
    print(message, flush=True)


def run(name, arguments, expected):
    """Run the check and return True when it fails with every expected line."""
    log(f"selftest: {name}")
    result = subprocess.run([sys.executable, CHECK, "--work", os.path.join(WORK, name)] + arguments,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        log("  " + line)
    missing = [text for text in expected if text not in result.stdout]
    if result.returncode == 0 or missing:
        log(f"selftest: {name}: the check did not fail as expected (exit {result.returncode}, missing {missing})")
        return False
    log(f"selftest: {name}: failed as expected")
    return True


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    threads = os.environ.get("THREADS", "4")
    results = []

    # Break each premise in a copy of the RTL
    for name, (edits, expected) in BREAKS.items():
        rtl = os.path.join(WORK, name, "rtl")
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
        applied = True
        for file, old, new in edits:
            path = os.path.join(rtl, file)
            text = open(path).read()
            if text.count(old) != 1:
                log(f"selftest: {name}: the text to change is not in rtl/{file} exactly once")
                applied = False
                break
            with open(path, "w") as out:
                out.write(text.replace(old, new))
        results.append(applied and run(name, ["--rtl", rtl, "-j", threads], expected))

    # Run only the register run, in which no premise is exercised
    results.append(run("axil_only", ["--runs", "axil", "-j", threads],
                       ["no records held past the earliest cycle in any run",
                        "no pairs that waited for their write in any run", "PREMISES FAIL"]))

    passed = all(results)
    log("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
