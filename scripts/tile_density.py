"""Local cell density of a placed database, in square tiles.

Usage: openroad -python -no_splash -exit scripts/tile_density.py DB [TILE_UM]

Prints the number of tiles whose standard cells (taps and fill left out) cover
more than 60, 70 and 80 percent of the tile's row area, the ten densest
tiles with their masters, and the cell count. The detailed router's slowest
workers sit in the densest tiles, so this compares placements before routing.
"""
import sys
from collections import Counter

import odb

if len(sys.argv) < 2:
    sys.exit("usage: tile_density.py DB [TILE_UM]")
path = sys.argv[1]
tile_um = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0

db = odb.dbDatabase.create()
if odb.read_db(db, path) is None:
    sys.exit(f"tile_density: cannot read {path}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tile = int(tile_um * dbu)
core = block.getCoreArea()

skip = ("sky130_fd_sc_hd__tapvpwrvgnd", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")
area = Counter()
masters = {}
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(skip):
        continue
    cells += 1
    box = inst.getBBox()
    # split the cell's area over the tiles it overlaps
    for tx in range((box.xMin() - core.xMin()) // tile, (box.xMax() - 1 - core.xMin()) // tile + 1):
        for ty in range((box.yMin() - core.yMin()) // tile, (box.yMax() - 1 - core.yMin()) // tile + 1):
            x0 = core.xMin() + tx * tile
            y0 = core.yMin() + ty * tile
            dx = min(box.xMax(), x0 + tile) - max(box.xMin(), x0)
            dy = min(box.yMax(), y0 + tile) - max(box.yMin(), y0)
            if dx > 0 and dy > 0:
                area[(tx, ty)] += dx * dy
                masters.setdefault((tx, ty), Counter())[name.replace("sky130_fd_sc_hd__", "")] += 1
if cells == 0:
    sys.exit(f"tile_density: no placed cells in {path}")

density = {}
for key, used in area.items():
    tx, ty = key
    x0 = core.xMin() + tx * tile
    y0 = core.yMin() + ty * tile
    w = min(core.xMax(), x0 + tile) - x0
    h = min(core.yMax(), y0 + tile) - y0
    if w * h < tile * tile / 2:
        continue  # partial tiles at the core edge
    density[key] = used / float(w * h)

print(f"{path}: {cells} cells, {len(density)} whole tiles of {tile_um:g} um")
for limit in (0.6, 0.7, 0.8):
    print(f"tiles over {limit:.0%}: {sum(1 for d in density.values() if d > limit)}")
for key, d in sorted(density.items(), key=lambda kv: -kv[1])[:10]:
    tx, ty = key
    top = ", ".join(f"{m} {n}" for m, n in masters[key].most_common(4))
    print(f"  x {tx * tile_um:6.0f} y {ty * tile_um:6.0f} um  {d:.0%}  {top}")
