#!/usr/bin/env python3
"""Self-test of the abstract check on faulty abstracts."""

import argparse
import os
import re
import subprocess
import sys
import time
from decimal import Decimal


def fail(message):
    print(f"abstract self-test: {message}", flush=True)
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as source:
        return source.read()


# Read a routing layer's direction and pitch from the tech LEF
def routing_layer(tech, layer):
    match = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}", tech, re.S | re.M)
    if not match:
        fail(f"the tech LEF has no layer {layer}")
    direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", match.group(1))
    pitch = re.search(r"PITCH\s+([\d.]+)", match.group(1))
    if not direction or not pitch:
        fail(f"the tech LEF gives no direction or pitch for {layer}")
    return direction.group(1), Decimal(pitch.group(1))


def number(value):
    text = f"{value:f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


# Find the first pin drawn on a layer with one RECT
def pin_on(abstract, layer):
    for match in re.finditer(r"  PIN (\S+)\n(.*?)\n  END \1\n", abstract, re.S):
        body = match.group(2)
        if "USE SIGNAL" in body and re.findall(r"LAYER (\S+) ;", body) == [layer] and len(re.findall(r"^\s*RECT\s", body, re.M)) == 1:
            return match
    fail(f"no signal pin with one RECT on {layer}")


def move_pin(abstract, tech):
    direction, pitch = routing_layer(tech, "M4")
    match = pin_on(abstract, "M4")
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2))
    values = [Decimal(value) for value in rect.groups()]
    if direction == "HORIZONTAL":
        values[1] += pitch
        values[3] += pitch
    else:
        values[0] += pitch
        values[2] += pitch
    body = match.group(2).replace(rect.group(0), "RECT  " + " ".join(number(value) for value in values) + " ;")
    note = f"{match.group(1)} moved by one M4 track ({pitch} um, {direction.lower()} layer)"
    return abstract[:match.start(2)] + body + abstract[match.end(2):], note


def delete_pin(abstract, tech):
    match = pin_on(abstract, "M5")
    return abstract[:match.start()] + abstract[match.end():], f"{match.group(1)} deleted"


def open_obstruction(abstract, tech):
    direction, pitch = routing_layer(tech, "M4")
    match = re.search(r"(    LAYER M4 ;\n)\s+RECT\s+0 0 (\S+) (\S+) ;\n", abstract)
    if not match:
        fail("the abstract has no single M4 obstruction RECT over the outline")
    width, height = Decimal(match.group(2)), Decimal(match.group(3))
    # Open one track's width at mid-height, on the track grid
    bottom = (height / 2 // pitch) * pitch
    top = bottom + pitch
    replacement = (match.group(1) + f"     RECT  0 0 {number(width)} {number(bottom)} ;\n"
                   f"     RECT  0 {number(top)} {number(width)} {number(height)} ;\n")
    note = f"M4 obstruction open from y = {number(bottom)} to {number(top)} um ({direction.lower()} pitch {pitch} um)"
    return abstract[:match.start()] + replacement + abstract[match.end():], note


def pin_on_m9(abstract, tech):
    match = pin_on(abstract, "M7")
    body = match.group(2).replace("LAYER M7 ;", "LAYER M9 ;")
    return abstract[:match.start(2)] + body + abstract[match.end(2):], f"{match.group(1)} moved from M7 to M9"


def grow_size(abstract, tech, site_width):
    match = re.search(r"SIZE (\S+) BY (\S+) ;", abstract)
    if not match:
        fail("the abstract has no SIZE")
    width = Decimal(match.group(1)) + site_width
    note = f"SIZE width {match.group(1)} um made {number(width)} um, one site wider"
    return abstract.replace(match.group(0), f"SIZE {number(width)} BY {match.group(2)} ;", 1), note


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--work", help="self-test folder (default: VIEWS/abstract_selftest)")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--cell-lef", default=os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
    args = parser.parse_args()
    work = args.work or os.path.join(args.views, "abstract_selftest")
    os.makedirs(work, exist_ok=True)
    abstract = read_text(os.path.join(args.views, "sbm.lef"))
    tech = read_text(args.tech_lef)
    site = re.search(r"^SITE asap7sc7p5t\n.*?SIZE\s+([\d.]+)\s+BY", read_text(args.cell_lef), re.S | re.M)
    if not site:
        fail(f"{args.cell_lef} has no site asap7sc7p5t")
    site_width = Decimal(site.group(1))

    # Each fault and the rules that must catch it
    faults = [("pin_moved", move_pin, ["pins", "gds"]),
              ("pin_deleted", delete_pin, ["pins", "gds"]),
              ("m4_gap", open_obstruction, ["obstruction"]),
              ("pin_on_m9", pin_on_m9, ["pins", "supply"]),
              ("size_site", lambda text, tech: grow_size(text, tech, site_width), ["outline", "gds"])]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_abstract.py")
    failures = []
    for name, make, rules in faults:
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        faulty, note = make(abstract, tech)
        if faulty == abstract:
            fail(f"{name}: the faulty abstract equals the original")
        with open(os.path.join(folder, "sbm.lef"), "w") as sink:
            sink.write(faulty)
        print(f"== {name}: {note}; must fail {' '.join(rules)}", flush=True)
        start = time.monotonic()
        status = subprocess.run([sys.executable, script, "--lef", os.path.join(folder, "sbm.lef"),
                                 "--def", os.path.join(args.views, "sbm.def"),
                                 "--gds", os.path.join(args.views, "sbm.gds"),
                                 "--tech-lef", args.tech_lef, "--work", folder, "--expect-fail", *rules]).returncode
        print(f"== {name}: exit {status} in {time.monotonic() - start:.1f} s", flush=True)
        if status != 0:
            failures.append(name)
    if failures:
        print(f"abstract self-test FAIL: not caught as expected: {' '.join(failures)}", flush=True)
        return 1
    print(f"abstract self-test PASS: all {len(faults)} faulty abstracts fail the check", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
