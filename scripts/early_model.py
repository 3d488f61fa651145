#!/usr/bin/env python3
"""Early timing model: the late model with each clock-to-output arc moved to the early arrival."""

import argparse
import os
import re
import sys


def fail(message):
    print(f"early model: {message}", flush=True)
    sys.exit(1)


# Read the measured arrivals
def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line {number} of {path}: {line.rstrip()}")
            try:
                late_rise, late_fall, early_rise, early_fall = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"unparsed arrival on line {number} of {path}: {line.rstrip()}")
            if early_rise > late_rise + 1e-3 or early_fall > late_fall + 1e-3:
                fail(f"{fields[0]} arrives later on its early path than on its late path")
            arrivals[fields[0]] = (fields[1], early_rise - late_rise, early_fall - late_fall)
    if not arrivals:
        fail(f"{path} holds no outputs")
    return arrivals


def shifted(group, shift):
    match = re.search(r'values\("([^"]*)"\)', group)
    if not match:
        fail(f"a clock-to-output table has no values: {group[:80]}")
    values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(1).split(","))
    return group[:match.start(1)] + values + group[match.end(1):]


# Move each output's arc
def early_library(text, arrivals, late_name, early_name):
    header = f"library ({late_name})"
    if text.count(header) != 1:
        fail(f"the late model does not begin with '{header}'")
    text = text.replace(header, f"library ({early_name})", 1)
    comment = re.search(r'\n  comment\s*: "[^"]*";', text)
    if not comment:
        fail("the late model has no comment attribute to fill in")
    text = (text[:comment.start()] + f'\n  comment : "Early timing model, written by scripts/early_model.py from {late_name}.lib";'
            + text[comment.end():])
    pins = list(re.finditer(r'pin\("([^"]+)"\) \{\n\s*direction : output;', text))
    done = set()
    pieces, position = [], 0
    for index, pin in enumerate(pins):
        name = pin.group(1)
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        block = text[pin.start():end]
        arcs = list(re.finditer(r'timing\(\) \{\n\s*related_pin : "([^"]+)";\n\s*timing_type : rising_edge;', block))
        if not arcs and name not in arrivals:
            continue
        if len(arcs) != 1:
            fail(f"output {name} has {len(arcs)} clock-to-output arcs, not one")
        if name not in arrivals:
            fail(f"output {name} has no measured arrivals")
        clock, rise_shift, fall_shift = arrivals[name]
        if arcs[0].group(1) != clock:
            fail(f"output {name} is timed from {arcs[0].group(1)} in the model and from {clock} in the arrivals")
        for kind, shift in (("cell_rise", rise_shift), ("cell_fall", fall_shift)):
            table = re.search(kind + r"\([^)]*\) \{[^}]*\}", block)
            if not table:
                fail(f"output {name} has no {kind} table")
            block = block[:table.start()] + shifted(table.group(0), shift) + block[table.end():]
        pieces.append(text[position:pin.start()])
        pieces.append(block)
        position = end
        done.add(name)
    pieces.append(text[position:])
    missing = sorted(set(arrivals) - done)
    if missing:
        fail(f"{len(missing)} measured outputs are not in the model, such as {missing[0]}")
    return "".join(pieces), len(done)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("late", help="late timing model written by write_timing_model")
    parser.add_argument("arrivals", help="late and early arrival of each output")
    parser.add_argument("early", help="early timing model to write")
    args = parser.parse_args()
    late_name = re.sub(r"\.lib$", "", args.late.split("/")[-1])
    early_name = re.sub(r"\.lib$", "", args.early.split("/")[-1])
    with open(args.late) as source:
        text = source.read()
    arrivals = read_arrivals(args.arrivals)
    text, outputs = early_library(text, arrivals, late_name, early_name)
    largest = max(arrivals.items(), key=lambda item: -min(item[1][1], item[1][2]))
    with open(args.early + ".part", "w") as sink:
        sink.write(text)
    os.replace(args.early + ".part", args.early)
    print(f"early model: {outputs} clock-to-output arcs moved, the most at {largest[0]} "
          f"({min(largest[1][1], largest[1][2]):.3f} ps); wrote {args.early}", flush=True)


if __name__ == "__main__":
    main()
