"""Cells outside the fence that all their fenced neighbours share.

Usage: openroad -python -no_splash -exit scripts/fence_strays.py DB

For every standard cell that belongs to no fence, the fences of the cells on
its nets are collected; where they are all one fence, the cell counts for
that fence, and where it also lies outside that fence's box, the report gives
its distance from the box. A report of the top's placement, not a check: it
fails only where the database has no fence to report on.
"""

import collections
import sys

import odb


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    fence_of = {}
    boxes = {}
    for region in block.getRegions():
        box = region.getBoundaries()[0]
        boxes[region.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for group in region.getGroups():
            for inst in group.getInsts():
                fence_of[inst.getName()] = region.getName()
    if not boxes:
        sys.exit("fence_strays: the database has no fence")

    counted = collections.Counter()
    outside = collections.Counter()
    distance = collections.defaultdict(float)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or inst.getName() in fence_of:
            continue
        fences = set()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            for other in net.getITerms():
                name = other.getInst().getName()
                if other.getInst() != inst and name in fence_of:
                    fences.add(fence_of[name])
        if len(fences) != 1:
            continue
        fence = fences.pop()
        counted[fence] += 1
        x, y = inst.getLocation()
        x0, y0, x1, y1 = boxes[fence]
        if x0 <= x <= x1 and y0 <= y <= y1:
            continue
        outside[fence] += 1
        distance[fence] += (max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)) / unit

    print(f"{'fence':16s} {'cells':>6s} {'outside':>8s} {'mean um':>8s}")
    for fence in sorted(boxes):
        mean = distance[fence] / outside[fence] if outside[fence] else 0.0
        print(f"{fence:16s} {counted[fence]:6d} {outside[fence]:8d} {mean:8.1f}")
    total = sum(outside.values())
    mean = sum(distance.values()) / total if total else 0.0
    print(f"{'total':16s} {sum(counted.values()):6d} {total:8d} {mean:8.1f}")


main()
