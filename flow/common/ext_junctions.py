"""Nets whose routed wire the detailed router cannot read back.

Usage: openroad -python -no_splash -exit flow/common/ext_junctions.py DB OUT

On the partition's routed database (run 20), a later detailed_route stopped
with DRT-1010 (a non-orthogonal wire) on nets where two segments of one layer
meet at a point in different directions and one of them ends in an extension
(a POINT_EXT in the wire's encoding): the router joins the extension's end to
the other segment's far end. Every net that failed so far has that pattern.
This writes the names of all such nets, one a line, to OUT, so that an ECO
can destroy their wires and route them afresh.
"""

import sys

import odb


def has_pattern(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    current = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            current = (decoder.getLayer().getName(), [], [])
            paths.append(current)
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT) and current is not None:
            current[1].append(tuple(decoder.getPoint()[:2]))
            current[2].append(op == odb.dbWireDecoder.POINT_EXT)
    ends = {}
    for layer, points, extended in paths:
        for i in range(len(points) - 1):
            a, b = points[i], points[i + 1]
            direction = "h" if a[1] == b[1] else "v"
            ext = extended[i] or extended[i + 1]
            ends.setdefault((layer, a), []).append((direction, ext))
            ends.setdefault((layer, b), []).append((direction, ext))
    return any(len({d for d, _ in meets}) > 1 and any(e for _, e in meets)
               for meets in ends.values())


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    names = [net.getName() for net in block.getNets()
             if net.getWire() is not None and has_pattern(net.getWire())]
    with open(sys.argv[2], "w") as out:
        out.writelines(name + "\n" for name in sorted(names))
    print(f"ext_junctions: {len(names)} nets with an extended segment at a corner")


if __name__ == "__main__":
    main()
