#!/usr/bin/env python3
"""Antenna values for a hardened partition's abstract LEF.

OpenROAD's abstract of a hardened block states no antenna values, and the
top's antenna repair and check read no metal inside the block. This writes a
run-time copy of the abstract whose values, read by the top's tools, keep the
nets across the block's edge within the rule in the merged layout:

- An input pin gets an ANTENNAGATEAREA that leaves room for the block's own
  metal. Once the pin's layer is etched, the block's wire on a layer at or
  above it joins the top's wire, so the top may add no more than the rule
  allows on the net's gates less what the block already holds. On each such
  layer the gates are all of the net's from the highest layer that the
  block's wire uses, and below it only the smallest. The stated area is the
  least over those layers of the gates' area less the block's side area
  divided by the side-area ratio at the net's diffusion.
- A pin's ANTENNADIFFAREA (drivers and diodes of the block) is stated only
  where the block's wire of that net stays at or below the pin's layer.
  OpenROAD counts a macro pin's diffusion from the pin's layer up, whatever
  LAYER says, but the block's driver protects the net only from the layer
  that joins it.
- The diode file lists the outputs whose driver is joined above the pin's
  layer, for a diode beside each gate on the net at the top ("gates"),
  since the top's check cannot see the block's metal there, and the inputs
  whose block metal leaves no room without a diode, for one beside the pin
  ("pin"), with which their area is reckoned.

    antenna_view.py ABSTRACT.lef NETLIST.v CELLS.lef TECH.lef DEF OUT.lef \
        --diodes DIODES.txt --report REPORT.txt [--unread PIN]...

It fails when an input pin reaches no gate, an output pin no driver, a pin
has no net in the DEF, or the block's own metal breaks the rule on a net
into an input even with a diode at the pin. An input that the block does not use is named with
--unread, gets no value and is listed; it fails if a cell reads it after all.
"""

import argparse
import re
import sys
from collections import defaultdict

METALS = ("li1", "met1", "met2", "met3", "met4", "met5")
DIODE_AREA = 0.4347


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
    """net -> (gate areas, diffusion area) over the instance pins of a netlist."""
    gates = defaultdict(list)
    diffs = defaultdict(float)
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for cell, _inst, pins in re.findall(r"^\s*(sky130_\S+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if not net:
                continue
            gates[net]
            diffs[net]
            if (cell, pin) not in cells:
                continue
            gate, diff = cells[(cell, pin)]
            if gate > 0.0:
                gates[net].append(gate)
            diffs[net] += diff
    return gates, diffs


def tech_layers(path):
    """metal -> (default width, thickness, side-area ratio PWL) in um from a technology LEF."""
    text = open(path).read()
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        if name in METALS:
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", body, re.M)
            pwl = re.search(r"ANTENNADIFFSIDEAREARATIO PWL \((.*?)\) ;", body)
            points = [(float(x), float(y)) for x, y in re.findall(r"\( ([\d.]+) ([\d.]+) \)", pwl.group(1))]
            layers[name] = (float(width.group(1)), float(thickness.group(1)), points)
    return layers


def side_ratio(points, diffusion):
    """Side-area ratio allowed at a diffusion area, from a PWL table."""
    if diffusion <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diffusion <= x1:
            return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    return points[-1][1]


def via_pads(text):
    """via -> {metal: pad perimeter in um} from the VIA definitions of a LEF or DEF."""
    pads = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        pads[name] = rect_perimeters(body)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
            perimeters = defaultdict(float)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                if layer in METALS:
                    perimeters[layer] += 2 * (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
            if layers:
                for layer in layers.groups():
                    perimeters.setdefault(layer, 0.0)
            pads[name] = dict(perimeters)
    return pads


def rect_perimeters(body):
    perimeters = defaultdict(float)
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if match and layer in METALS:
            x0, y0, x1, y1 = (float(v) for v in match.groups())
            perimeters[layer] += 2 * (abs(x1 - x0) + abs(y1 - y0))
    return dict(perimeters)


def pin_wires(path, layers, pads):
    """pin -> {metal: side area in um2} of the routed net on each block pin, from a DEF."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    wires = {}
    for statement in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        pins = re.findall(r"\( PIN (\S+) \)", statement)
        if not pins:
            continue
        side = defaultdict(float)
        routed = re.search(r"\+ ROUTED (.*)", statement, re.S)
        if routed:
            for path_text in re.split(r"\bNEW\b", routed.group(1)):
                add_path(path_text, units, layers, pads, side)
        for pin in pins:
            wires[pin.replace("\\", "")] = dict(side)
    return wires


def add_path(text, units, layers, pads, side):
    """Adds the side area of one DEF routing path to side, by metal."""
    tokens = re.findall(r"\(\s*[^()]*\)|[^\s()]+", text)
    if not tokens or tokens[0] not in layers:
        return
    layer = tokens[0]
    width, thickness = layers[layer][:2]
    point = None
    at = 1
    while at < len(tokens):
        token = tokens[at]
        if token.startswith("("):
            values = token.strip("() ").split()
            x = point[0] if values[0] == "*" and point else float(values[0]) / units
            y = point[1] if values[1] == "*" and point else float(values[1]) / units
            if point is not None:
                length = abs(x - point[0]) + abs(y - point[1])
                side[layer] += 2 * (length + 2 * width) * thickness
            point = (x, y)
        elif token == "RECT":
            values = [float(v) / units for v in tokens[at + 1].strip("() ").split()]
            side[layer] += 2 * (abs(values[2] - values[0]) + abs(values[3] - values[1])) * thickness
            at += 1
        elif token in pads:
            for metal, perimeter in pads[token].items():
                side[metal] += perimeter * layers[metal][1]
            others = [metal for metal in pads[token] if metal != layer]
            if others:
                layer = others[-1]
                width, thickness = layers[layer][:2]
        at += 1


def abstract_pins(text):
    """pin -> (direction, lowest metal of its ports) from an abstract LEF."""
    pins = {}
    for pin, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        metals = [layer for layer in re.findall(r"LAYER (\S+)", body) if layer in METALS]
        lowest = min(metals, key=METALS.index) if metals else None
        pins[pin] = (direction.group(1) if direction else None, lowest)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    for name in ("abstract", "netlist", "cell_lef", "tech_lef", "def_file", "out"):
        parser.add_argument(name)
    parser.add_argument("--diodes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--unread", action="append", default=[])
    arguments = parser.parse_args()

    gates, diffs = net_areas(arguments.netlist, cell_antennas(arguments.cell_lef))
    layers = tech_layers(arguments.tech_lef)
    pads = via_pads(open(arguments.tech_lef).read())
    pads.update(via_pads(open(arguments.def_file).read()))
    wires = pin_wires(arguments.def_file, layers, pads)
    abstract = open(arguments.abstract).read()
    pin_info = abstract_pins(abstract)

    values = {}
    rows = []
    diode_pins = []
    missing = []
    counts = defaultdict(int)
    for pin, (direction, pin_layer) in pin_info.items():
        if pin in ("VDD", "VSS"):
            continue
        if pin in arguments.unread:
            if gates.get(pin):
                missing.append(f"{pin}: named unread, but a cell reads it")
            else:
                print(f"antenna_view: {pin} is read by no cell, as named")
            continue
        if pin not in wires or pin_layer is None:
            missing.append(f"{pin}: no routed net or pin layer")
            continue
        side = wires[pin]
        above = METALS[METALS.index(pin_layer):]
        highest = max((metal for metal, area in side.items() if area > 0.0), key=METALS.index, default=pin_layer)
        joined = METALS.index(highest) <= METALS.index(pin_layer)
        diffusion = diffs.get(pin, 0.0) if joined else 0.0
        statements = []
        gate_text = ""
        if direction == "INPUT":
            if not gates.get(pin):
                missing.append(f"{pin}: input reaches no gate")
                continue

            def room(diode):
                return min((sum(gates[pin]) if METALS.index(metal) >= METALS.index(highest) else min(gates[pin]))
                           - side.get(metal, 0.0) / side_ratio(layers[metal][2], diffusion + diode)
                           for metal in above)

            stated = room(0.0)
            if stated <= 0.0:
                stated = room(DIODE_AREA)
                diode_pins.append(f"{pin} pin")
                if stated <= 0.0:
                    missing.append(f"{pin}: the block's metal breaks the rule with a diode at the pin")
                    continue
            statements.append(f"ANTENNAGATEAREA {stated:.4f} ;")
            gate_text = f"{sum(gates[pin]):.4f} {stated:.4f}"
            counts["input"] += 1
            if stated < sum(gates[pin]):
                counts["input with less room than its gates"] += 1
        elif direction == "OUTPUT" and diffs.get(pin, 0.0) <= 0.0:
            missing.append(f"{pin}: output has no driver")
            continue
        if diffs.get(pin, 0.0) > 0.0:
            if joined:
                statements.append(f"ANTENNADIFFAREA {diffs[pin]:.4f} ;")
                counts["diffusion " + direction.lower()] += 1
            else:
                counts["diffusion left out " + direction.lower()] += 1
                if direction == "OUTPUT":
                    diode_pins.append(f"{pin} gates")
        values[pin] = statements
        block_side = max(side.get(metal, 0.0) for metal in above)
        rows.append(f"{pin} {direction.lower()} {pin_layer} {highest} {int(joined)} {block_side:.2f} {gate_text}".rstrip())

    if missing:
        print("\n".join(missing[:20]), file=sys.stderr)
        sys.exit(f"antenna_view: {len(missing)} pins without antenna values")

    result = []
    pin = None
    for line in abstract.splitlines(keepends=True):
        result.append(line)
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"(\s*)DIRECTION \w+", line)
        if match and pin in values:
            result.extend(f"{match.group(1)}{statement}\n" for statement in values[pin])
            pin = None
    open(arguments.out, "w").write("".join(result))
    open(arguments.diodes, "w").write("".join(f"{line}\n" for line in sorted(diode_pins)))
    with open(arguments.report, "w") as report:
        report.write("# pin direction pin_layer highest_layer joined block_side_area_um2 [gate_area stated_gate_area]\n")
        report.write("\n".join(rows) + "\n")
    print("antenna_view: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
          + f", {len(diode_pins)} pins listed for diodes")


if __name__ == "__main__":
    main()
