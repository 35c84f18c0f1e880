#!/usr/bin/env python3
"""Scan chain trace and flush simulation of a gate-level netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from kit_models import kit_path, sram_model  # noqa: E402

MAX_CHAIN = 1100
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__e?df\w+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.instances = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def parse_netlist(path):
    """Modules of a structural netlist as written by OpenROAD."""
    tokens = tokens_of(Path(path).read_text())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        return token

    def peek():
        return tokens[position]

    def expression(module):
        # A net expression as a list of bits, most significant first
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = token
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [bit_name(name, index) for index in range(high, low + step, step)]
        declared = module.ports.get(name) or module.wires.get(name)
        if declared and declared[1] is not None:
            high, low = declared[1]
            step = -1 if high >= low else 1
            return [bit_name(name, index) for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    bounds = (high, int(take()))
                    take("]")
                while True:
                    name = take()
                    if keyword == "wire":
                        module.wires[name] = (keyword, bounds)
                    else:
                        module.ports[name] = (keyword, bounds)
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                for left, right in zip(target, source):
                    module.instances.append(("assign", f"assign {left}", {"A": right, "X": left}))
            else:
                cell = keyword
                if peek() == "#":
                    raise ValueError(f"{path}: parameterised instance of {cell}")
                name = take()
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    bits = expression(module) if peek() != ")" else []
                    take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            pins[bit_name(pin, offset)] = bit
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
    return modules


def port_bits(module, name):
    direction, bounds = module.ports[name]
    if bounds is None:
        return [name]
    high, low = bounds
    return [bit_name(name, index) for index in range(min(high, low), max(high, low) + 1)]


class ChainTracer:
    """Follows each chain from its scan input through buffers, inverters and
    the scan data pins of scan flops, into blocks whose netlists are known."""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.chains = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            loads = {}
            for cell, name, pins in module.instances:
                for pin, net in pins.items():
                    loads.setdefault(net, []).append((cell, name, pin, pins))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def scan_cells(self, module):
        return {name for cell, name, pins in module.instances if "SCD" in pins}

    def trace(self, module_name, scan_in, scan_out):
        """Flops from scan_in to scan_out, the polarity, and the flops passed."""
        key = (module_name, scan_in)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        loads = self.loads_of(module)
        net = scan_in
        length = 0
        invert = False
        visited = []
        while True:
            # Scan loads reachable through buffers and inverters
            found = []
            frontier = [(net, False)]
            seen = set()
            while frontier:
                current, flipped = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == scan_out:
                    found.append(("port", None, None, flipped))
                for cell, name, pin, pins in loads.get(current, []):
                    if pin == "SCD":
                        found.append(("flop", name, pins, flipped))
                    elif cell == "assign" and pin == "A":
                        frontier.append((pins["X"], flipped))
                    elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                        frontier.append((pins["X"], flipped))
                    elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                        frontier.append((pins["Y"], not flipped))
                    elif cell in self.modules and pin.startswith("scan_in["):
                        found.append(("block", name, (cell, pin, pins), flipped))
            if len(found) != 1:
                where = f"{module_name} {scan_in}, after {length} flops at net {net}"
                raise ChainError(f"{where}: {len(found)} scan loads")
            kind, name, detail, flipped = found[0]
            invert ^= flipped
            if kind == "port":
                break
            if kind == "flop":
                length += 1
                visited.append(name)
                if "Q" not in detail:
                    raise ChainError(f"{module_name} {scan_in}: flop {name} has no Q")
                net = detail["Q"]
            else:
                cell, pin, pins = detail
                inner_out = pin.replace("scan_in", "scan_out")
                inner_length, inner_invert, _ = self.trace(cell, pin, inner_out)
                length += inner_length
                invert ^= inner_invert
                visited.append((name, pin))
                if inner_out not in pins:
                    raise ChainError(f"{module_name}: {name} leaves {inner_out} open")
                net = pins[inner_out]
            if length > 100000:
                raise ChainError(f"{module_name} {scan_in}: no end after {length} flops")
        self.chains[key] = (length, invert, visited)
        return self.chains[key]


class ChainError(Exception):
    pass


def structure_check(tracer, top, chains):
    """Every scan flop on one chain, every block chain entered once, and no
    plain flop anywhere."""
    problems = []
    for module in tracer.modules.values():
        plain = [name for cell, name, pins in module.instances if PLAIN_FLOP.match(cell)]
        if plain:
            problems.append(f"{module.name}: {len(plain)} flops without scan, first {plain[0]}")
    for module_name in {top} | {cell for cell, _, _ in tracer.modules[top].instances if cell in tracer.modules}:
        module = tracer.modules[module_name]
        on_chain = [flop for (name, _), (_, _, visited) in tracer.chains.items() if name == module_name
                    for flop in visited if isinstance(flop, str)]
        missing = tracer.scan_cells(module) - set(on_chain)
        if missing:
            problems.append(f"{module_name}: {len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
        if len(on_chain) != len(set(on_chain)):
            problems.append(f"{module_name}: a scan flop sits on two chains")
    entered = [entry for (name, _), (_, _, visited) in tracer.chains.items() if name == top
               for entry in visited if isinstance(entry, tuple)]
    for cell, name, pins in tracer.modules[top].instances:
        if cell in tracer.modules:
            for pin in port_bits(tracer.modules[cell], "scan_in"):
                if entered.count((name, pin)) != 1:
                    problems.append(f"{top}: chain {name}/{pin} entered {entered.count((name, pin))} times")
    for index, (length, _, _) in enumerate(chains):
        if length > MAX_CHAIN:
            problems.append(f"{top}: chain {index} has {length} flops, over {MAX_CHAIN}")
    return problems


def clock_root(module, drivers, net):
    # Back through buffers, inverters and clock gates to a port
    for _ in range(1000):
        if net in module.ports:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = driver
        if BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign":
            net = pins.get("A")
        elif "GCLK" in pins:
            net = pins.get("CLK")
        else:
            return None
    return None


def domain_check(tracer, top, chains):
    """No chain mixes clock domains or ends on a synchronizer's first stage, and
    the top brings chain c of partition p out on bit 2p + c."""
    problems = []
    module = tracer.modules[top]
    drivers = {}
    for cell, name, pins in module.instances:
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)
    instances = {name: (cell, pins) for cell, name, pins in module.instances}
    for index, (_, _, visited) in enumerate(chains):
        roots = set()
        for entry in visited:
            if isinstance(entry, tuple):
                cell, pins = instances[entry[0]]
                roots.add(clock_root(module, drivers, pins.get("clk")))
            else:
                roots.add(clock_root(module, drivers, instances[entry][1].get("CLK")))
        if len(roots) != 1 or None in roots:
            problems.append(f"{top}: chain {index} is clocked from {sorted(str(root) for root in roots)}")
        flops = [entry for entry in visited if isinstance(entry, str)]
        if flops and visited[-1] == flops[-1] and re.search(r"(sync|reset)\w*[/.]stage\b", flops[-1]):
            problems.append(f"{top}: chain {index} ends on the synchronizer stage {flops[-1]}")
        if top == "lvd" and index < 8:
            expected = [(f"u_acs{index // 2}", f"scan_in[{index % 2}]")]
            if visited != expected:
                problems.append(f"{top}: chain {index} is not chain {index % 2} of u_acs{index // 2} alone")
    return problems


def simulation_copy(netlist, modules, work):
    # Icarus refuses an instance named like a net of its module, as the flow's
    # buffer trees name them, so we simulate a copy with such instances renamed.
    text = Path(netlist).read_text()
    clashes = set()
    for module in modules.values():
        nets = set(module.wires) | set(module.ports)
        clashes |= {name for cell, name, pins in module.instances if cell != "assign" and name in nets}
    if not clashes:
        return netlist
    print(f"note: {len(clashes)} instances in {netlist} share a net's name and are renamed for Icarus")
    pattern = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
    text = pattern.sub(lambda match: match.group(1) + match.group(2) + ("_instance" if match.group(2) in clashes
                                                                         else "") + match.group(3), text)
    copy = work / Path(netlist).name
    copy.write_text(text)
    return str(copy)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then the netlists of its blocks")
    parser.add_argument("--top", choices=("lvd", "lvd_acs"), default="lvd_acs")
    parser.add_argument("--work", default="build/checks/scan", help="folder for the simulation")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    args = parser.parse_args()

    os.chdir(ROOT)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for netlist in args.netlists:
        if not Path(netlist).is_file():
            sys.exit(f"FAIL scan {args.top}: missing {netlist}")

    # Chains from the netlists
    modules = {}
    parsed_netlists = []
    for netlist in args.netlists:
        try:
            parsed = parse_netlist(netlist)
        except (ValueError, IndexError, KeyError) as error:
            sys.exit(f"FAIL scan {args.top}: cannot read {netlist}: {error}")
        for name, module in parsed.items():
            if name in modules:
                sys.exit(f"FAIL scan {args.top}: {name} is defined twice")
            modules[name] = module
        parsed_netlists.append((netlist, parsed))
    if args.top not in modules:
        sys.exit(f"FAIL scan {args.top}: no module {args.top} in {args.netlists[0]}")
    tracer = ChainTracer(modules)
    top = modules[args.top]
    chains = []
    try:
        for scan_in, scan_out in zip(port_bits(top, "scan_in"), port_bits(top, "scan_out")):
            chains.append(tracer.trace(args.top, scan_in, scan_out))
    except ChainError as error:
        sys.exit(f"FAIL scan {args.top}: chain cannot be traced: {error}")
    for index, (length, invert, _) in enumerate(chains):
        print(f"chain {index}: {length} flops" + (", inverted" if invert else ""))
    problems = structure_check(tracer, args.top, chains) + domain_check(tracer, args.top, chains)
    for problem in problems:
        print(f"FAIL scan {args.top}: {problem}")
    if problems:
        sys.exit(f"FAIL scan {args.top}: {len(problems)} of the chain checks failed")

    # Flush simulation
    simulated = [simulation_copy(netlist, parsed, work) for netlist, parsed in parsed_netlists]
    cell_models = [kit_path("sky130_fd_sc_hd", "verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    sources = ["tb/scan/scan_flush_tb.sv"] + simulated + [str(path) for path in cell_models]
    if args.top == "lvd":
        sources.append(str(sram_model(work)))
    program = work / "scan_flush_tb.vvp"
    started = time.time()
    # Flops and latches get a unit delay, so that no zero-delay clock buffer
    # lets a flop see its neighbour's new value in the same edge.
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_flush_tb",
                       "-P", f"scan_flush_tb.TOP_LEVEL={int(args.top == 'lvd')}", "-o", str(program)] + sources
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print((compiled.stdout + compiled.stderr)[-3000:])
        sys.exit(f"FAIL scan {args.top}: Icarus could not build the flush")

    plusargs = [f"+length{index}={length}" for index, (length, _, _) in enumerate(chains)]
    plusargs += [f"+invert{index}" for index, (_, invert, _) in enumerate(chains) if invert]
    try:
        run = subprocess.run(["vvp", "-n", str(program)] + plusargs, capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL scan {args.top}: the flush took over {args.timeout} s")
    log = run.stdout + run.stderr
    (work / "run.log").write_text(log)
    seconds = time.time() - started

    failures = [line for line in log.splitlines() if line.startswith("SCAN FAIL")]
    passes = [line for line in log.splitlines() if line.startswith("SCAN PASS")]
    for line in failures:
        print(line)
    if run.returncode != 0 or failures or len(passes) != 1:
        if not failures:
            print(log[-3000:])
        sys.exit(f"FAIL scan {args.top}: the flush did not come out intact")
    print(f"PASS scan {args.top}: " + passes[0].removeprefix("SCAN PASS ") + f", {seconds:.0f} s")


if __name__ == "__main__":
    main()
