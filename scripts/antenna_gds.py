#!/usr/bin/env python3
"""Antenna ratios on a merged GDS, with the metal inside the hardened blocks.

The sign-off antenna check reads the top's routed wires and its macros' LEF
views, so a net across a block's edge is judged by the values the view
states, not by the block's own metal and gates. This measure reads the
merged GDS instead: Magic extracts it, flattened, with the kit's own antenna
rules (the 'antenna' lines of the kit's Magic technology file), and its
antennacheck reckons every gate's ratio per plane from the metal joined to
the gate at that plane. Each violation's gate is named by the instance that
holds it, looked up in the top's DEF and, inside a hardened block, in the
block's DEF.

    antenna_gds.py --gds GDS --top CELL --def TOP.def --lef CELLS.lef ... \
        [--block NAME=BLOCK.def]... [--empty CELL]... --work DIR \
        --report REPORT.txt [--timeout S]

--empty CELL clears a cell's contents in a run-time copy of the GDS before
extraction, so that its gates are not reckoned and its wires join nothing:
named for the SRAM macros, which hold several hundred thousand gates of the
kit's own layout, it leaves the nets into them judged only by their gates
outside (the SRAM's input gates are then not counted, which the sign-off
check covers with the stated 0.06 um2 per input).

It exits 0 only when Magic's run ends, its log holds the antenna section
and every violation is read, and no gate is over its limit. It exits 1 for
any violation, and 2 when the run fails or its log can't be read.
"""

import argparse
import bisect
import os
import re
import subprocess
import sys
import time
from collections import Counter

VIOLATION = re.compile(
    r"^Cell: (?P<cell>\S+)\n"
    r"Antenna violation detected at plane (?P<plane>\S+)\n"
    r"Effective antenna ratio (?P<ratio>[\d.eE+-]+) > limit (?P<limit>[\d.eE+-]+)\n"
    r"Gate rect \((?P<gx0>-?\d+) (?P<gy0>-?\d+)\) to \((?P<gx1>-?\d+) (?P<gy1>-?\d+)\)\n"
    r"Antenna rect \((?P<ax0>-?\d+) (?P<ay0>-?\d+)\) to \((?P<ax1>-?\d+) (?P<ay1>-?\d+)\)",
    re.M)

MAGIC_SCRIPT = """\
gds flatglob *_CDNS_*
gds read {gds}
load {top}
select top cell
puts "antenna_gds: scale [cif scale out]"
extract do local
extract no capacitance
extract no coupling
extract no resistance
extract no adjust
extract unique
extract all
antennacheck debug
antennacheck
puts "antenna_gds: scale [cif scale out]"
quit -noprompt
"""


def fail(message):
    print(f"antenna_gds: {message}", file=sys.stderr)
    sys.exit(2)


def lef_sizes(paths):
    """Macro name -> (width, height) in um."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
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


def empty_cells(source, target, names):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source)
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{source}: no cell {name} to clear")
        cell.clear_shapes()
        cell.clear_insts()
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="top_def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=float, default=7200)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for old in os.listdir(args.work):
        if old.endswith((".ext", ".log", ".tcl", ".gds")):
            os.remove(os.path.join(args.work, old))
    gds = os.path.abspath(args.gds)
    if args.empty:
        gds = os.path.abspath(os.path.join(args.work, "emptied.gds"))
        empty_cells(args.gds, gds, args.empty)
    script = os.path.join(args.work, "antenna.tcl")
    with open(script, "w") as handle:
        handle.write(MAGIC_SCRIPT.format(gds=gds, top=args.top))
    rcfile = os.path.join(os.environ["PDK_ROOT"], os.environ.get("PDK", "sky130A"), "libs.tech", "magic",
                          os.environ.get("PDK", "sky130A") + ".magicrc")
    log_path = os.path.join(args.work, "magic.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", rcfile, "antenna.tcl"],
                                 cwd=args.work, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"Magic did not end within {args.timeout:.0f} s (log {log_path})")
    seconds = time.time() - start
    log = open(log_path).read()
    if run.returncode != 0:
        fail(f"Magic exited {run.returncode} (log {log_path})")
    for needed in ("Running antenna checks.", "antennacheck finished."):
        if needed not in log:
            fail(f"the log has no '{needed}' line (log {log_path})")
    scales = set(re.findall(r"^antenna_gds: scale (\S+)", log, re.M))
    if len(scales) != 1:
        fail(f"Magic's scale was not read once and unchanged: {sorted(scales)}")
    scale = float(scales.pop())
    analyzed = re.findall(r"^\s+(\d+) gates analyzed\.", log, re.M)
    if not analyzed:
        fail("the log counts no analyzed gates")
    found = list(VIOLATION.finditer(log))
    stated = log.count("Antenna violation detected")
    if len(found) != stated:
        fail(f"{stated} violations in the log, {len(found)} of them read")

    sizes = lef_sizes(args.lef)
    top = Placement(args.top_def, sizes)
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        blocks[name] = Placement(path, sizes)

    rows = []
    for match in found:
        gx = (int(match["gx0"]) + int(match["gx1"])) / 2 * scale
        gy = (int(match["gy0"]) + int(match["gy1"])) / 2 * scale
        item = top.find(gx, gy)
        where = item[4] if item else "(top, no instance)"
        if item and item[5] in blocks:
            lx, ly = to_local(item, gx, gy)
            inner = blocks[item[5]].find(lx, ly)
            where = f"{item[4]}/{inner[4]}" if inner else f"{item[4]}/(no instance)"
            master = inner[5] if inner else item[5]
        else:
            master = item[5] if item else "-"
        rows.append((float(match["ratio"]) / float(match["limit"]), match["plane"], float(match["ratio"]),
                     float(match["limit"]), where, master, gx, gy))
    rows.sort(reverse=True)

    with open(args.report, "w") as out:
        out.write(f"# Magic antennacheck on {args.gds}, top cell {args.top}\n")
        if args.empty:
            out.write(f"# cleared before extraction: {' '.join(args.empty)}\n")
        out.write(f"# gates analyzed: about {analyzed[-1]}; run time {seconds:.0f} s\n")
        out.write(f"# gates over their limit: {len(rows)}\n")
        by_plane = Counter(row[1] for row in rows)
        out.write("# by plane: " + (", ".join(f"{k} {v}" for k, v in sorted(by_plane.items())) or "none") + "\n")
        out.write("# ratio limit plane instance cell gate_x_um gate_y_um\n")
        for _, plane, ratio, limit, where, master, gx, gy in rows:
            out.write(f"{ratio:.1f} {limit:.0f} {plane} {where} {master} {gx:.2f} {gy:.2f}\n")
    print(f"antenna_gds: {len(rows)} gates over their limit, of about {analyzed[-1]} analyzed "
          f"({seconds:.0f} s); report {args.report}")
    sys.exit(1 if rows else 0)


if __name__ == "__main__":
    main()
