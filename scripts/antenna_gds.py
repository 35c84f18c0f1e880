#!/usr/bin/env python3
"""Antenna ratios on a merged GDS, with the metal and gates inside the blocks.

The sign-off antenna check reads the top's routed wires and its macros' LEF
views, so a net across a block's edge is judged by the values the view
states, not by the block's own metal and gates. This measure reads the
merged GDS instead. KLayout's antenna check joins the layers in the order of
manufacture, from poly and diffusion up to met5, and after each routing or
cut layer is joined it reckons, for every net as it stands at that layer,
the layer's area over the area of the gates (poly over diffusion) on the
net. The limits are the technology LEF's:

- a routing layer's side area (perimeter times the LEF's THICKNESS) and a
  cut layer's area, against ANTENNADIFFSIDEAREARATIO or
  ANTENNADIFFAREARATIO;
- a net that reaches no diffusion (source or drain of a transistor, or a
  diode) takes the PWL's value at zero;
- a net that reaches diffusion takes the PWL's linear part through its third
  and fourth points at the net's diffusion area. That part is used from zero
  diffusion up and beyond the last point, where the PWL holds flat; no
  signal net has diffusion outside those points (a driver's drain is over
  0.05 um2, a diode_2 is 0.43 um2), so only supply nets are read on the
  lenient side.

KLayout marks each violating net at one point of its metal on the layer
judged. The report names the top-level component whose outline holds that
point, and inside a hardened block the block's component there, from the
DEFs; this tells the top's own wires from those inside a block or a macro,
but the component named is the one under the wire, not the gate's. Inside
a hardened block, a violating net is counted once in each placed copy.

    antenna_gds.py --gds GDS --top CELL --tech-lef TECH.lef --def TOP.def \
        --lef CELLS.lef ... [--block NAME=BLOCK.def]... [--empty CELL]... \
        --work DIR --report REPORT.txt [--threads N] [--timeout S]

--empty CELL clears the contents of every cell whose name matches the shell
pattern CELL in a run-time copy of the GDS, so that its gates are not
reckoned and its wires join nothing. It serves to show the measure failing:
with the diode cells cleared, a layout whose nets need their diodes fails.

It exits 0 only when KLayout's run ends, its output holds every layer's
checks and every violation is read, and no net is over its limit. It exits
1 for any violation, and 2 when the run fails or its output can't be read.
"""

import argparse
import bisect
import fnmatch
import os
import re
import subprocess
import sys
import time
from collections import Counter

# GDS layer and datatype of each drawn layer of the kit
GDS_LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon1": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
# Layers in the order of manufacture above the contact to li1
STACK = ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")

TEXT = re.compile(
    r"^antenna_gds: (?P<layer>\S+) (?P<kind>nodiff|diff) (?P<x>-?\d+) (?P<y>-?\d+) '(?P<body>[^']*)'$")
VALUE = re.compile(r"(\w+): \(?([-\d.eE+]+)\)?")


def fail(message):
    print(f"antenna_gds: {message}", file=sys.stderr)
    sys.exit(2)


def tech_rules(path):
    """Layer -> (kind, thickness, PWL points) from the technology LEF."""
    text = open(path).read()
    rules = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        if name not in STACK:
            continue
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M).group(1)
        key = "ANTENNADIFFSIDEAREARATIO" if kind == "ROUTING" else "ANTENNADIFFAREARATIO"
        match = re.search(key + r"\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if not match:
            fail(f"{path}: layer {name} has no {key} PWL")
        points = [(float(a), float(r)) for a, r in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", match.group(1))]
        if len(points) != 4 or points[0][0] != 0.0:
            fail(f"{path}: layer {name}: a PWL of four points from 0 is expected, read {points}")
        thickness = None
        if kind == "ROUTING":
            found = re.search(r"^\s*THICKNESS\s+([\d.]+)", body, re.M)
            if not found:
                fail(f"{path}: routing layer {name} has no THICKNESS")
            thickness = float(found.group(1))
        rules[name] = (kind, thickness, points)
    missing = [name for name in STACK if name not in rules]
    if missing:
        fail(f"{path}: no antenna rule for {' '.join(missing)}")
    return rules


def deck(rules, threads):
    """The KLayout DRC script: incremental connects and two checks per layer."""
    lines = ["source($gds, $top)", "deep", f"threads({threads})"]
    for name, (layer, datatype) in GDS_LAYERS.items():
        lines.append(f"l_{name} = input({layer}, {datatype})")
    lines += [
        "gate = l_poly & l_diff",
        "sd = l_diff - l_poly",
        "connect(gate, l_poly)",
        "connect(l_poly, l_licon1)",
        "connect(sd, l_licon1)",
        "connect(l_licon1, l_li1)",
        "def report(name, kind, texts)",
        "  texts.flatten.data.each { |t| puts \"antenna_gds: #{name} #{kind} #{t.x} #{t.y} '#{t.string}'\" }",
        "end",
    ]
    below = "li1"
    for index, name in enumerate(STACK):
        kind, thickness, points = rules[name]
        if index > 0:
            lines.append(f"connect(l_{below}, l_{name})")
            below = name
        (_, zero), _, (a3, r3), (a4, r4) = points
        slope = (r4 - r3) / (a4 - a3)
        base = r3 - slope * a3
        metal = f"perimeter_only(l_{name}, {thickness})" if kind == "ROUTING" else f"l_{name}"
        lines += [
            f"texts = labels(1000, {2 * index})",
            f"antenna_check(gate, {metal}, {zero}, sd, texts)",
            f"report('{name}', 'nodiff', texts)",
            f"texts = labels(1000, {2 * index + 1})",
            f"antenna_check(gate, {metal}, {base}, [sd, {slope}], texts)",
            f"report('{name}', 'diff', texts)",
            f"puts 'antenna_gds: checked {name}'",
        ]
    lines.append("puts 'antenna_gds: done'")
    return "\n".join(lines) + "\n"


def lef_sizes(paths):
    """Macro name -> (width, height) in um."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


class Placement:
    """Components of a DEF, looked up by a point."""

    def __init__(self, path, sizes):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            fail(f"{path}: no UNITS line")
        scale = float(units.group(1))
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            fail(f"{path}: no COMPONENTS section")
        self.items = []
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             entry, re.S)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            name = name.replace("\\", "")
            if master not in sizes:
                fail(f"{path}: {name} is a {master}, which no LEF given states")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / scale, int(y) / scale
            self.items.append((x0, y0, x0 + width, y0 + height, name, master, orient, sizes[master]))
        if not self.items:
            fail(f"{path}: no placed component read")
        self.items.sort()
        self.starts = [item[0] for item in self.items]
        self.widest = max(item[2] - item[0] for item in self.items)

    def find(self, x, y):
        """The component whose outline holds the point, or None; the smallest first."""
        low = bisect.bisect_left(self.starts, x - self.widest)
        high = bisect.bisect_right(self.starts, x)
        best = None
        for item in self.items[low:high]:
            if item[0] <= x <= item[2] and item[1] <= y <= item[3]:
                area = (item[2] - item[0]) * (item[3] - item[1])
                if best is None or area < best[0]:
                    best = (area, item)
        return best[1] if best else None


def to_local(item, x, y):
    """A point in the parent's frame, in the frame of the placed macro."""
    x0, y0, _, _, _, _, orient, (width, height) = item
    u, v = x - x0, y - y0
    return {
        "N": (u, v), "S": (width - u, height - v), "FN": (width - u, v), "FS": (u, height - v),
        "E": (width - v, u), "W": (v, height - u), "FE": (v, u), "FW": (width - v, height - u),
    }[orient]


def empty_cells(source, target, patterns):
    """Clears every cell whose name matches a pattern; each pattern must match."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source)
    cleared = Counter()
    for cell in layout.each_cell():
        for pattern in patterns:
            if fnmatch.fnmatchcase(cell.name, pattern):
                cell.clear_shapes()
                cell.clear_insts()
                cleared[pattern] += 1
                break
    for pattern in patterns:
        if not cleared[pattern]:
            fail(f"{source}: no cell {pattern} to clear")
    layout.write(target)
    return cleared


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600)
    args = parser.parse_args()

    rules = tech_rules(args.tech_lef)
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    for old in os.listdir(args.work):
        if old.endswith((".log", ".drc", ".gds")):
            os.remove(os.path.join(args.work, old))
    gds = os.path.abspath(args.gds)
    cleared = Counter()
    if args.empty:
        gds = os.path.abspath(os.path.join(args.work, "emptied.gds"))
        cleared = empty_cells(args.gds, gds, args.empty)
    script = os.path.join(args.work, "antenna.drc")
    with open(script, "w") as handle:
        handle.write(deck(rules, args.threads))
    log_path = os.path.join(args.work, "klayout.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(["klayout", "-b", "-rd", f"gds={gds}", "-rd", f"top={args.top}", "-r", script],
                                 stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not end within {args.timeout:.0f} s (log {log_path})")
    seconds = time.time() - start
    if run.returncode != 0:
        fail(f"KLayout exited {run.returncode} (log {log_path})")
    log_lines = open(log_path).read().splitlines()
    marked = [line for line in log_lines if line.startswith("antenna_gds: ")]
    for name in STACK:
        if f"antenna_gds: checked {name}" not in marked:
            fail(f"the log has no check of {name} (log {log_path})")
    if "antenna_gds: done" not in marked:
        fail(f"the log has no end line (log {log_path})")

    sizes = lef_sizes(args.lef)
    top = Placement(args.top_def, sizes)
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        blocks[name] = Placement(path, sizes)

    rows = []
    for line in marked:
        if line.startswith(("antenna_gds: checked ", "antenna_gds: done")):
            continue
        match = TEXT.match(line)
        if not match:
            fail(f"unread line in the log: {line}")
        values = dict(VALUE.findall(match["body"]))
        for key in ("agate", "ratio", "max_ratio", "adiodes"):
            if key not in values:
                fail(f"no {key} in the line: {line}")
        diffusion = float(values["adiodes"])
        if match["kind"] == "diff" and diffusion <= 0.0:
            continue  # the same net is judged without diffusion
        x, y = int(match["x"]) / 1000.0, int(match["y"]) / 1000.0
        item = top.find(x, y)
        where = item[4] if item else "(top)"
        if item and item[5] in blocks:
            lx, ly = to_local(item, x, y)
            inner = blocks[item[5]].find(lx, ly)
            where = f"{item[4]}/{inner[4] if inner else '(block)'}"
        ratio, limit = float(values["ratio"]), float(values["max_ratio"]) + 0.0
        if match["kind"] == "diff":
            limit = float(values["max_ratio"]) + diffusion * float(re.search(r"diode_factors: \(([\d.eE+-]+)", match["body"]).group(1))
        rows.append((ratio / limit, match["layer"], ratio, limit, float(values["agate"]), diffusion, where, x, y))
    rows.sort(reverse=True)

    with open(args.report, "w") as out:
        out.write(f"# KLayout antenna check on {args.gds}, top cell {args.top}, rules of {args.tech_lef}\n")
        if cleared:
            out.write("# cleared before the check: " + ", ".join(f"{n} cells {p}" for p, n in cleared.items()) + "\n")
        out.write(f"# run time {seconds:.0f} s\n")
        out.write(f"# nets over their limit: {len(rows)}\n")
        by_layer = Counter(row[1] for row in rows)
        out.write("# by layer: " + (", ".join(f"{k} {v}" for k, v in sorted(by_layer.items())) or "none") + "\n")
        out.write("# ratio limit layer gate_um2 diffusion_um2 component_under_metal x_um y_um\n")
        for _, layer, ratio, limit, gate, diffusion, where, x, y in rows:
            out.write(f"{ratio:.1f} {limit:.0f} {layer} {gate:.4f} {diffusion:.4f} {where} {x:.3f} {y:.3f}\n")
    print(f"antenna_gds: {len(rows)} nets over their limit ({seconds:.0f} s); report {args.report}")
    sys.exit(1 if rows else 0)


if __name__ == "__main__":
    main()
