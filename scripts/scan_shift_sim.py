#!/usr/bin/env python3
# Scan shift simulation of the gate netlist

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

CHAINS = 16
REGISTER_CHAIN = 15
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_")
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
MACRO_OUTPUTS = {"rd_out"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def log(message):
    print(message, flush=True)


def kit_verilog():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7", "verilog")


class Netlist:
    """One flat gate-level module: instances, their pin nets and the ports."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.alias = {}
        self.parse(open(path).read())

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def tokens(self, text):
        found = []
        for escaped, name, constant, number, other in TOKEN.findall(text):
            if escaped:
                found.append(("id", escaped))
            elif name:
                found.append(("id", name))
            elif constant:
                found.append(("const", constant))
            elif number:
                found.append(("num", number))
            else:
                found.append(("sym", other))
        return found

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self, tokens, position):
        kind, value = tokens[position]
        if kind == "sym" and value == "{":
            found = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                found.extend(part)
                kind, value = tokens[position]
                position += 1
                if value == "}":
                    return found, position
        if kind == "const":
            size, digits = value.split("'")
            digits = digits.lstrip("sS")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base == "b" and all(c in "01" for c in digits):
                width = int(size) if size else len(digits)
                digits = digits.rjust(width, "0")[-width:]
                return [f"const{c}" for c in digits], position + 1
            if base in "dh" and not re.search(r"[xXzZ?]", digits):
                number = int(digits, 16 if base == "h" else 10)
                width = int(size) if size else 32
                return [f"const{c}" for c in format(number, f"0{width}b")[-width:]], position + 1
            return ["constx"] * int(size or 1), position + 1
        if kind == "id":
            position += 1
            if position < len(tokens) and tokens[position] == ("sym", "["):
                first = int(tokens[position + 1][1])
                if tokens[position + 2] == ("sym", ":"):
                    last = int(tokens[position + 3][1])
                    step = -1 if first >= last else 1
                    return [f"{value}[{i}]" for i in range(first, last + step, step)], position + 5
                return [f"{value}[{first}]"], position + 3
            return self.bits(value), position
        raise ValueError(f"{self.path}: cannot read a net at '{value}'")

    def declaration(self, tokens):
        position = 1
        width = None
        if tokens[position] == ("sym", "["):
            width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
            position += 5
        names = [value for kind, value in tokens[position:] if kind == "id"]
        for name in names:
            if width:
                self.widths[name] = width
        return names

    def instance(self, tokens):
        master = tokens[0][1]
        position = 1
        if tokens[position] == ("sym", "#"):
            depth = 0
            while True:
                position += 1
                if tokens[position] == ("sym", "("):
                    depth += 1
                elif tokens[position] == ("sym", ")"):
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = tokens[position][1]
        position += 2
        pins = {}
        while position < len(tokens) and tokens[position] == ("sym", "."):
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position] == ("sym", ")"):
                pins[pin] = []
            else:
                pins[pin], position = self.expression(tokens, position)
            position += 1
            if position < len(tokens) and tokens[position] == ("sym", ","):
                position += 1
        self.instances.append((name, master, pins))

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        modules = 0
        for statement in text.split(";"):
            tokens = self.tokens(statement)
            if not tokens:
                continue
            keyword = tokens[0][1]
            if keyword == "endmodule":
                tokens = tokens[1:]
                if not tokens:
                    continue
                keyword = tokens[0][1]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit(f"{self.path}: more than one module; a flat netlist is expected")
                self.top = tokens[1][1]
            elif keyword in ("input", "output", "inout"):
                for name in self.declaration(tokens):
                    for bit in self.bits(name):
                        self.ports[bit] = keyword
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(tokens)
            elif keyword == "assign":
                equals = tokens.index(("sym", "="))
                left, _ = self.expression(tokens, 1)
                right, _ = self.expression(tokens, equals + 1)
                for a, b in zip(left, right):
                    a, b = self.find(a), self.find(b)
                    if a != b:
                        if a in self.ports:
                            self.alias[b] = a
                        else:
                            self.alias[a] = b
            else:
                self.instance(tokens)

    def connect(self, outputs):
        """Index loads and drivers by net; outputs maps a master to its output pins."""
        self.loads = {}
        self.drivers = {}
        self.pin_nets = []
        for index, (name, master, pins) in enumerate(self.instances):
            nets = {}
            for pin, bits in pins.items():
                bits = [self.find(bit) for bit in bits]
                nets[pin] = bits
                table = self.drivers if pin in outputs(master) else self.loads
                for bit in bits:
                    table.setdefault(bit, []).append((index, pin))
            self.pin_nets.append(nets)
        self.port_of = {}
        for port in self.ports:
            self.port_of.setdefault(self.find(port), []).append(port)

    def net(self, index, pin):
        bits = self.pin_nets[index].get(pin, [])
        return bits[0] if bits else None


def output_pins():
    """Output pins of every kit cell, read from the kit's models."""
    found = {}
    folder = os.path.join(kit_verilog(), "stdcell")
    for file in sorted(os.listdir(folder)):
        if not file.endswith(".v"):
            continue
        text = open(os.path.join(folder, file)).read()
        for module, body in re.findall(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, flags=re.S):
            base = FLAVOUR.sub(r"\1", module)
            pins = set()
            for declaration in re.findall(r"\boutput\s+(?:reg\s+)?([^;]+);", body):
                pins.update(part.strip() for part in declaration.split(","))
            found[base] = pins

    def lookup(master):
        base = FLAVOUR.sub(r"\1", master)
        if base in found:
            return found[base]
        if master.startswith("fakeram"):
            return MACRO_OUTPUTS
        raise SystemExit(f"no model gives the pins of {master}")

    return lookup


def base_name(master):
    return FLAVOUR.sub(r"\1", master)


def write_cell_models(masters, path, output_delay):
    """Write the kit models of the masters used, one module for each flavour.

    The kit ships its models for the R flavour only, and the L and SL cells
    have the same function, so each model is copied under the other names.
    Flop outputs get output_delay (ns), because a zero-delay clock tree would
    otherwise let a flop behind more buffers see its neighbour's new value.
    """
    folder = os.path.join(kit_verilog(), "stdcell")
    modules = {}
    primitives = []
    for file in sorted(os.listdir(folder)):
        if not file.endswith(".v"):
            continue
        text = open(os.path.join(folder, file)).read()
        for block in re.findall(r"\bprimitive\b.*?\bendprimitive\b", text, flags=re.S):
            name = re.match(r"primitive\s+(\w+)", block).group(1)
            if name not in [n for n, _ in primitives]:
                primitives.append((name, block))
        for block in re.findall(r"\bmodule\s+\w+.*?\bendmodule\b", text, flags=re.S):
            name = re.match(r"module\s+(\w+)", block).group(1)
            modules.setdefault(base_name(name), (name, block))
    delayed = 0
    with open(path, "w") as out:
        out.write("// Kit cell models under the netlist's flavour names, generated by scripts/scan_shift_sim.py\n")
        out.write("`timescale 1ns/10ps\n")
        for _, block in primitives:
            out.write(block + "\n\n")
        for master in sorted(masters):
            if master.startswith("fakeram"):
                continue
            base = base_name(master)
            if base not in modules:
                raise SystemExit(f"the kit has no model of {master}")
            name, block = modules[base]
            block = re.sub(rf"\b{name}\b", master, block, count=1)
            if output_delay and (SCAN_FLOP.match(base) or PLAIN_FLOP.match(base)):
                block, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #({output_delay}) (\1, \2);", block)
                if count != 1:
                    raise SystemExit(f"cannot delay the output of {master}")
                delayed += 1
            out.write("`celldefine\n" + block + "\n`endcelldefine\n\n")
    return delayed


def trace_back(netlist, net, cache, allow_gates):
    """Follow a net back through buffers, inverters and (if allowed) clock gates.

    Returns (source, inverted), where source is an input port name or a
    description of the cell that stops the trace ("MASTER #INDEX").
    """
    path = []
    inverted = False
    result = None
    for _ in range(10000):
        if net in cache:
            result = cache[net]
            break
        path.append((net, inverted))
        ports = [p for p in netlist.port_of.get(net, []) if netlist.ports[p] == "input"]
        if ports:
            result = (ports[0], False)
            break
        if net.startswith("const"):
            result = ("a constant", False)
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            result = ("undriven" if not drivers else "multiply driven", False)
            break
        index, _ = drivers[0]
        name, master, _ = netlist.instances[index]
        base = base_name(master)
        if BUFFER.match(base):
            net = netlist.net(index, "A")
        elif INVERTER.match(base):
            net = netlist.net(index, "A")
            inverted = not inverted
        elif allow_gates and CLOCK_GATE.match(base):
            net = netlist.net(index, "CLK")
        else:
            result = (f"{master} #{index}", False)
            break
    if result is None:
        result = ("a loop", False)
    source, tail = result
    for visited, parity in path:
        cache[visited] = (source, parity ^ tail ^ inverted)
    return source, inverted ^ tail


def scan_targets(netlist, net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            if netlist.ports[port] == "output" and port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for index, pin in netlist.loads.get(net, []):
            base = base_name(netlist.instances[index][1])
            if SCAN_FLOP.match(base) and pin == "SI":
                found.append(("flop", index, inverted))
            elif BUFFER.match(base) and pin == "A":
                stack.append((netlist.net(index, "Y"), inverted))
            elif INVERTER.match(base) and pin == "A":
                stack.append((netlist.net(index, "Y"), not inverted))
    return found


def trace_chains(netlist):
    """Trace every chain from scan_in through SI and QN to scan_out.

    Returns the chains (length, inversion, clock, flops) and a list of errors.
    """
    errors = []
    chains = []
    on_chain = {}
    clock_cache = {}
    enable_cache = {}
    for chain in range(CHAINS):
        flops = []
        net = netlist.find(f"scan_in[{chain}]")
        inverted = False
        broken = None
        while True:
            targets = scan_targets(netlist, net)
            where = f"after {netlist.instances[flops[-1]][0]} (flop {len(flops)})" if flops else "at scan_in"
            if not targets:
                broken = f"chain {chain} is broken {where}: the net reaches no scan input or scan_out"
                break
            if len(targets) > 1:
                names = ", ".join(t[1] if t[0] == "port" else netlist.instances[t[1]][0] for t in targets[:4])
                broken = f"chain {chain} forks {where} into {len(targets)} scan inputs or outputs: {names}"
                break
            kind, target, parity = targets[0]
            inverted ^= parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    broken = f"chain {chain} ends at {target}"
                break
            if target in on_chain:
                broken = f"chain {chain} reaches {netlist.instances[target][0]} of chain {on_chain[target]} again"
                break
            on_chain[target] = chain
            flops.append(target)
            inverted = not inverted
            net = netlist.net(target, "QN")
            if net is None:
                broken = f"chain {chain} is broken at {netlist.instances[target][0]}: QN is open"
                break
        if broken:
            errors.append(broken)
            chains.append({"length": 0, "inverted": False, "clock": "none", "flops": flops, "broken": True})
            continue

        # Check that every flop of the chain has one clock and the scan enable
        clocks = {}
        for index in flops:
            source, clock_inverted = trace_back(netlist, netlist.net(index, "CLK"), clock_cache, True)
            label = ("inverted " if clock_inverted else "") + source
            clocks.setdefault(label, []).append(index)
            enable, enable_inverted = trace_back(netlist, netlist.net(index, "SE"), enable_cache, False)
            if enable != "scan_en" or enable_inverted:
                errors.append(f"chain {chain}: SE of {netlist.instances[index][0]} comes from "
                              f"{'inverted ' if enable_inverted else ''}{enable}, not scan_en")
        expected = "reg_clk" if chain == REGISTER_CHAIN else "clk"
        if len(clocks) > 1:
            parts = ", ".join(f"{len(v)} on {k} (first {netlist.instances[v[0]][0]})" for k, v in clocks.items())
            errors.append(f"chain {chain} crosses clocks: {parts}")
        clock = sorted(clocks, key=lambda k: -len(clocks[k]))[0]
        if clock != expected:
            errors.append(f"chain {chain} is on {clock}, not {expected}")
        chains.append({"length": len(flops), "inverted": inverted, "clock": clock, "flops": flops, "broken": False})

    # Check that every scan flop but the spares is on a chain and that only the reset synchronizers are not scan flops
    left_out = [index for index, (name, master, _) in enumerate(netlist.instances)
                if SCAN_FLOP.match(base_name(master)) and index not in on_chain and not SPARE.match(name)]
    if left_out:
        names = ", ".join(netlist.instances[i][0] for i in left_out[:5])
        errors.append(f"{len(left_out)} scan flops are on no chain: {names}")
    plain = [index for index, (_, master, _) in enumerate(netlist.instances) if PLAIN_FLOP.match(base_name(master))]
    synchronizers = []
    for index in plain:
        source, _ = trace_back(netlist, netlist.net(index, "D"), {}, False)
        if PLAIN_FLOP.match(source):
            first = int(source.split("#")[1])
            source, _ = trace_back(netlist, netlist.net(first, "D"), {}, False)
        if source in ("rst_n", "reg_rst_n"):
            synchronizers.append(index)
        else:
            errors.append(f"{netlist.instances[index][0]} is not a scan flop and not a reset synchronizer stage")
    return chains, errors, len(synchronizers)


def edit_pin(text, name, pin, net):
    """Return the netlist text with one pin of one instance moved to another net."""
    header = re.search(r"(?m)^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", text)
    if not header:
        raise SystemExit(f"instance {name} not found in the text")
    end = text.index(";", header.end())
    statement = text[header.start():end]
    statement, count = re.subn(r"\.(" + re.escape(pin) + r")\s*\([^()]*\)", lambda m: f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"pin {pin} of {name} not found")
    return text[:header.start()] + statement + text[end:]


def verilog_name(name):
    """Write a net name as it must appear in Verilog."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(open(path, "rb").read())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Shift a random stream through every scan chain of the gate netlist")
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST", "build/flow/final.v"))
    parser.add_argument("--work", default=os.environ.get("SCAN_SIM_WORK"),
                        help="build folder (default build/scansim/NAME, after the netlist's file name)")
    parser.add_argument("--margin", type=int, default=int(os.environ.get("SCAN_SIM_MARGIN", "256")),
                        help="shift cycles beyond the longest chain in each phase")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop before the simulation")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()
    started = time.time()

    if not os.path.isfile(args.netlist):
        log(f"scan shift: netlist {args.netlist} not found")
        log("SCAN SHIFT FAIL")
        return 1
    name = os.path.splitext(os.path.basename(args.netlist))[0]
    work = args.work or os.path.join("build", "scansim", name)
    os.makedirs(work, exist_ok=True)

    # Read the netlist
    log(f"scan shift: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    netlist.connect(output_pins())
    masters = sorted({master for _, master, _ in netlist.instances})
    log(f"scan shift: {len(netlist.instances)} instances of {len(masters)} masters, read in {time.time() - started:.1f} s")

    # Trace the chains
    chains, errors, synchronizers = trace_chains(netlist)
    log(f"scan shift: {synchronizers} reset synchronizer flops are not scan flops")
    spares = [index for index, (name, master, _) in enumerate(netlist.instances)
              if SCAN_FLOP.match(base_name(master)) and SPARE.match(name)]
    chained = set(index for found in chains for index in found["flops"])
    log(f"scan shift: {len(spares)} spare flops need no chain, {sum(1 for i in spares if i in chained)} of them are on one")
    for chain, found in enumerate(chains):
        if found["broken"]:
            log(f"scan shift: chain {chain:2d}  broken after {len(found['flops'])} flops")
        else:
            log(f"scan shift: chain {chain:2d}  {found['length']:5d} flops on {found['clock']:7s}  "
                f"scan_out is {'inverted' if found['inverted'] else 'not inverted'}")
    for error in errors:
        log(f"scan shift: ERROR {error}")
    traced = sum(1 for c in chains if not c["broken"])
    if traced == 0 or (args.trace_only and errors):
        log("SCAN SHIFT FAIL")
        return 1
    if args.trace_only:
        log("scan shift: chains traced, simulation skipped (--trace-only)")
        log("SCAN SHIFT TRACE PASS")
        return 0

    # Write the cell models and the chain table for the bench
    cells = os.path.join(work, "cells.v")
    delayed = write_cell_models(masters, cells, 0.01)
    log(f"scan shift: {delayed} flop models with a 10 ps output delay in {cells}")
    plusargs = [f"+margin={args.margin}"]
    for chain, found in enumerate(chains):
        plusargs.append(f"+length{chain}={found['length']}")
        plusargs.append(f"+inverted{chain}={int(found['inverted'])}")

    # Build the bench with Verilator unless the same sources were built before
    kit = kit_verilog()
    sources = ["tb/scan_shift_tb.sv", cells, "views/fakeram7_64x256.v",
               os.path.join(kit, "fakeram7_256x256.v"), os.path.join(kit, "fakeram_256x64.v"), args.netlist]
    for source in sources:
        if not os.path.isfile(source):
            log(f"scan shift: {source} not found")
            log("SCAN SHIFT FAIL")
            return 1
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "Vscan_shift_tb")
    stamp = os.path.join(objects, "sources.sha256")
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast", "--x-initial", "fast",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb", "--Mdir", objects,
               "--output-split", "20000", "-CFLAGS", "-O1"] + sources
    source_digest = digest(sources) + " " + " ".join(command)
    command[1:1] = ["-j", str(args.threads)]
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == source_digest:
        log(f"scan shift: reusing {binary}, built from the same sources")
    else:
        log(f"scan shift: building the bench with Verilator ({args.threads} jobs), log in {work}/verilator.log")
        build_start = time.time()
        with open(os.path.join(work, "verilator.log"), "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.isfile(binary):
            log(f"scan shift: Verilator failed (exit {result.returncode}), see {work}/verilator.log")
            log("SCAN SHIFT FAIL")
            return 1
        open(stamp, "w").write(source_digest)
        log(f"scan shift: built in {time.time() - build_start:.0f} s")

    # Run the shift
    run_start = time.time()
    log_path = os.path.join(work, "shift.log")
    log(f"scan shift: shifting, log in {log_path}")
    with open(log_path, "w") as out:
        process = subprocess.Popen([binary] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        bench_lines = []
        for line in process.stdout:
            out.write(line)
            bench_lines.append(line.rstrip())
            if not line.startswith("- "):
                log("  " + line.rstrip())
        process.wait()
    log(f"scan shift: simulation took {time.time() - run_start:.1f} s")
    bench_passed = process.returncode == 0 and bench_lines and any(l == "BENCH PASS" for l in bench_lines) \
        and not any(l == "BENCH FAIL" for l in bench_lines)

    log(f"scan shift: total {time.time() - started:.0f} s")
    if errors or not bench_passed or traced != CHAINS:
        if not bench_passed:
            log("scan shift: ERROR the shift simulation failed")
        log("SCAN SHIFT FAIL")
        return 1
    log("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
