"""Detailed-route markers by rule, layer and cell master.

Usage: openroad -python -no_splash -exit scripts/route_markers.py DB DRC_REPORT

DB is a placed database of the routed design (the global route stage's
database will do: detailed routing moves no cell). DRC_REPORT is one of the
router's interim reports (route_drc.rpt-N.rpt). Prints the markers by rule
and by layer, and, for each master with markers on its cells, the markers
whose box touches one of its cells, per cell of that master. A marker that
touches two cells counts for both. Exits with an error on a report it cannot
read or that holds no marker line.
"""
import re
import sys
from collections import Counter

import odb

if len(sys.argv) != 3:
    sys.exit("usage: route_markers.py DB DRC_REPORT")
db_path, rpt_path = sys.argv[1:]

db = odb.dbDatabase.create()
if odb.read_db(db, db_path) is None:
    sys.exit(f"route_markers: cannot read {db_path}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# The report gives, per marker: a 'violation type:' line, 'srcs:' and a
# 'bbox = ( x1, y1 ) - ( x2, y2 ) on Layer NAME' line.
bbox_re = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
markers = []
rule = None
with open(rpt_path) as rpt:
    for line in rpt:
        line = line.strip()
        if line.startswith("violation type:"):
            rule = line.split(":", 1)[1].strip()
        else:
            m = bbox_re.search(line)
            if m:
                if rule is None:
                    sys.exit(f"route_markers: a box without a rule in {rpt_path}: {line}")
                box = [int(round(float(v) * dbu)) for v in m.groups()[:4]]
                markers.append((rule, m.group(5), box))
                rule = None
if not markers:
    sys.exit(f"route_markers: no marker read from {rpt_path}")

# Cells by master, and a coarse bin index of their boxes
skip = ("sky130_fd_sc_hd__tapvpwrvgnd", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")
bin_size = 10 * dbu
bins = {}
count = Counter()
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith(skip):
        continue
    count[name] += 1
    b = inst.getBBox()
    for bx in range(b.xMin() // bin_size, b.xMax() // bin_size + 1):
        for by in range(b.yMin() // bin_size, b.yMax() // bin_size + 1):
            bins.setdefault((bx, by), []).append(inst)

hits = Counter()
for _, _, (x1, y1, x2, y2) in markers:
    seen = set()
    for bx in range(x1 // bin_size, x2 // bin_size + 1):
        for by in range(y1 // bin_size, y2 // bin_size + 1):
            for inst in bins.get((bx, by), []):
                b = inst.getBBox()
                if b.xMin() <= x2 and x1 <= b.xMax() and b.yMin() <= y2 and y1 <= b.yMax():
                    seen.add(inst.getName())
    for name in seen:
        hits[block.findInst(name).getMaster().getName()] += 1

print(f"markers: {len(markers)}")
print("by rule: " + ", ".join(f"{r} {n}" for r, n in Counter(m[0] for m in markers).most_common()))
print("by layer: " + ", ".join(f"{r} {n}" for r, n in Counter(m[1] for m in markers).most_common()))
print(f"{'master':40s} {'markers':>8s} {'cells':>7s} {'per cell':>9s}")
for name, n in sorted(hits.items(), key=lambda kv: -kv[1])[:20]:
    short = name.replace("sky130_fd_sc_hd__", "")
    print(f"{short:40s} {n:8d} {count[name]:7d} {n / count[name]:9.3f}")
