#!/usr/bin/env python3
# Negative run of the four-state reset simulation

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import (BUFFER, INVERTER, SCAN_FLOP, Netlist, base_name, edit_pin,  # noqa: E402
                            output_pins)

RESET_NETS = ("core_rst_n", "reg_rst_sync_n")


def log(message):
    print(message, flush=True)


def flop_behind(netlist, port):
    """The scan flop nearest to an output port, searching back through any logic."""
    frontier = [netlist.find(port)]
    seen = set()
    for _ in range(8):
        found = []
        following = []
        for net in frontier:
            for index, _ in netlist.drivers.get(net, []):
                if index in seen:
                    continue
                seen.add(index)
                master = netlist.instances[index][1]
                if SCAN_FLOP.match(base_name(master)):
                    found.append(index)
                elif not master.startswith("DFF"):
                    following.extend(net for pin, bits in netlist.pin_nets[index].items()
                                     for net in bits if (index, pin) in netlist.loads.get(net, []))
        if found:
            return found
        frontier = following
    return []


def reset_pin(netlist, flop):
    """The input of the gate driving a flop's D that carries the synchronized reset, with its inversion."""
    reset_nets = {netlist.find(name) for name in RESET_NETS if netlist.find(name) in netlist.drivers}
    net = netlist.net(flop, "D")
    while True:
        index, _ = netlist.drivers[net][0]
        if not BUFFER.match(base_name(netlist.instances[index][1])):
            break
        net = netlist.net(index, "A")
    for pin, bits in netlist.pin_nets[index].items():
        if (index, pin) not in netlist.loads.get(bits[0] if bits else None, []):
            continue
        source = bits[0]
        inverted = False
        for _ in range(100):
            if source in reset_nets:
                return index, pin, inverted
            drivers = netlist.drivers.get(source, [])
            if len(drivers) != 1:
                break
            driver, _ = drivers[0]
            master = base_name(netlist.instances[driver][1])
            if BUFFER.match(master):
                source = netlist.net(driver, "A")
            elif INVERTER.match(master):
                source = netlist.net(driver, "A")
                inverted = not inverted
            else:
                break
    return None


def main():
    parser = argparse.ArgumentParser(description="Remove the reset of two control flops and expect the check to fail")
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST", "build/flow/final.v"))
    parser.add_argument("--work", default="build/scansim/selftest")
    parser.add_argument("--outputs", default="sb_tvalid,axil_bvalid")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    log(f"selftest: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    netlist.connect(output_pins())
    text = open(args.netlist).read()

    # Tie the reset input of each flop's D gate to its released level
    outputs = args.outputs.split(",")
    for port in outputs:
        flops = flop_behind(netlist, port)
        if len(flops) != 1:
            log(f"selftest: {len(flops)} flops found behind {port}, one expected")
            log("FOUR STATE SELFTEST FAIL")
            return 1
        found = reset_pin(netlist, flops[0])
        if not found:
            log(f"selftest: the D gate of {netlist.instances[flops[0]][0]} has no reset input")
            log("FOUR STATE SELFTEST FAIL")
            return 1
        gate, pin, inverted = found
        level = "1'b0" if inverted else "1'b1"
        log(f"selftest: {port} comes from {netlist.instances[flops[0]][0]}; its reset is removed by tying "
            f"{pin} of {netlist.instances[gate][1]} {netlist.instances[gate][0]} to {level}")
        text = edit_pin(text, netlist.instances[gate][0], pin, level)
    path = os.path.join(args.work, "no_reset.v")
    with open(path, "w") as out:
        out.write(text)

    # Run the check and expect each output to be reported unknown
    log_path = os.path.join(args.work, "no_reset.log")
    log(f"selftest: running the check on {path}, log in {log_path}")
    started = time.time()
    with open(log_path, "w") as out:
        result = subprocess.run([sys.executable, "scripts/four_state_sim.py", path,
                                 "--work", os.path.join(args.work, "no_reset")],
                                stdout=out, stderr=subprocess.STDOUT)
    output = open(log_path).read()
    missing = [port for port in outputs if not re.search(rf"^\s*{port}: unknown in [1-9]", output, flags=re.M)]
    if result.returncode == 0 or "FOUR STATE FAIL" not in output or missing:
        log(f"selftest: WRONG, the check did not report {missing or outputs} (log {log_path})")
        log("FOUR STATE SELFTEST FAIL")
        return 1
    for port in outputs:
        log("selftest:   " + re.search(rf"^\s*{port}: unknown in .*$", output, flags=re.M).group(0).strip())
    log(f"selftest: failed as expected in {time.time() - started:.0f} s")
    log("FOUR STATE SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
