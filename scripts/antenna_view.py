#!/usr/bin/env python3
"""Antenna values for a hardened partition's abstract LEF.

OpenROAD's abstract of a hardened block states no antenna values, so the
top's antenna repair and check would not see the gates and diffusion behind
the block's pins. This writes a run-time copy of the abstract in which every
input pin carries the gate area of the cell inputs that its net reaches inside
the block, and every pin carries the diffusion area of the drivers and diodes
on its net, all summed from the block's final netlist and the cells' LEF.
The block's own metal from a pin to its cells is left out: the block's flow
checks that part against the same gates.

    antenna_view.py ABSTRACT.lef NETLIST.v CELLS.lef OUT.lef [--unread PIN]...

It fails when an input pin reaches no gate, or an output pin no driver. An
input that the block does not use is named with --unread, gets no value and
is listed; it fails if a cell reads it after all.
"""

import re
import sys
from collections import defaultdict


def cell_antennas(path):
    """(cell, pin) -> (gate area, diffusion area) from a cell LEF."""
    table = {}
    text = open(path).read()
    for cell, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
            gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body))
            diff = sum(float(v) for v in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin_body))
            table[(cell, pin)] = (gate, diff)
    return table


def net_areas(path, cells):
    """net -> [gate area, diffusion area] over the instance pins of a netlist."""
    areas = defaultdict(lambda: [0.0, 0.0])
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for cell, _inst, pins in re.findall(r"^\s*(sky130_\S+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if not net:
                continue
            areas[net]
            if (cell, pin) not in cells:
                continue
            gate, diff = cells[(cell, pin)]
            areas[net][0] += gate
            areas[net][1] += diff
    return areas


def main():
    args = sys.argv[1:]
    unread = set()
    while "--unread" in args:
        at = args.index("--unread")
        unread.add(args[at + 1])
        del args[at:at + 2]
    if len(args) != 4:
        sys.exit(__doc__)
    abstract, netlist, cell_lef, out = args
    areas = net_areas(netlist, cell_antennas(cell_lef))

    lines = open(abstract).read().splitlines(keepends=True)
    result = []
    pin = None
    counts = defaultdict(int)
    missing = []
    for line in lines:
        result.append(line)
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"(\s*)DIRECTION (\w+)", line)
        if match and pin is not None:
            indent, direction = match.groups()
            if pin in ("VDD", "VSS"):
                continue
            if pin in unread:
                if pin in areas:
                    missing.append(f"{pin}: named unread, but a cell reads it")
                else:
                    print(f"antenna_view: {pin} is read by no cell, as named")
                continue
            gate, diff = areas.get(pin, (0.0, 0.0))
            if direction == "INPUT":
                if gate <= 0.0:
                    missing.append(f"{pin}: input reaches no gate")
                    continue
                result.append(f"{indent}ANTENNAGATEAREA {gate:.4f} ;\n")
                counts["input"] += 1
            elif direction == "OUTPUT" and diff <= 0.0:
                missing.append(f"{pin}: output has no driver")
                continue
            if diff > 0.0:
                result.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;\n")
                counts["diff " + direction.lower()] += 1
            pin = None
    if missing:
        print("\n".join(missing[:20]), file=sys.stderr)
        sys.exit(f"antenna_view: {len(missing)} pins without antenna values")
    open(out, "w").write("".join(result))
    print("antenna_view: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main()
