#!/usr/bin/env python3
# The abstract states the die's L outline, with the notch left free

import argparse
import sys

import klayout.db as db

from outline import die_outline, read_abstract


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    options = parser.parse_args()

    problems = []
    die, units = die_outline(options.def_file)
    box = die.bbox()
    outline = db.Region(die)
    um2 = 1.0 / units ** 2

    # The notch is the bounding box less the die, one rectangle at the
    # north-east corner
    notch = db.Region(box) - outline
    pieces = list(notch.each_merged())
    if len(pieces) != 1 or not pieces[0].is_box():
        sys.exit(f"outline: {options.def_file} has no single rectangular notch ({len(pieces)} pieces)")
    corner = pieces[0].bbox()
    if corner.right != box.right or corner.top != box.top:
        sys.exit(f"outline: the notch {corner} of {options.def_file} is not at the north-east corner of {box}")
    print(f"die {box.width() / units:g} x {box.height() / units:g} um, notch {corner.width() / units:g} x "
          f"{corner.height() / units:g} um from ({corner.left / units:g}, {corner.bottom / units:g})")

    macro, size, pins, obstructions = read_abstract(options.lef, units)
    if box.left != 0 or box.bottom != 0:
        problems.append(f"the die starts at ({box.left / units:g}, {box.bottom / units:g}), not at the origin")
    if size != [box.width(), box.height()]:
        problems.append(f"{macro}'s SIZE is {size[0] / units:g} x {size[1] / units:g} um, the die's box "
                        f"{box.width() / units:g} x {box.height() / units:g}")

    # Obstructions: each occupied layer covers the L and nothing of the notch
    if not obstructions:
        problems.append(f"{macro} has no obstruction")
    for layer, shapes in sorted(obstructions.items()):
        over = (shapes & notch).area() * um2
        missing = (outline - shapes).area() * um2
        print(f"  {layer}: {shapes.area() * um2:.6g} um2 of obstruction, {over:.6g} over the notch, "
              f"{missing:.6g} of the L uncovered")
        if over > 0:
            problems.append(f"{layer}: the obstruction covers {over:.6g} um2 of the notch")
        if missing > 0:
            problems.append(f"{layer}: the obstruction leaves {missing:.6g} um2 of the L uncovered")

    # Pins lie within the L, on its edge
    outside = []
    for pin, layers in sorted(pins.items()):
        for layer, shapes in layers.items():
            if not (shapes - outline).is_empty():
                outside.append(f"{pin} ({layer})")
    print(f"  {len(pins)} pins, {len(outside)} outside the L")
    if outside:
        problems.append(f"{len(outside)} pins reach outside the L: {', '.join(outside[:5])}")

    for problem in problems:
        print(f"outline: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print(f"outline: {macro}'s obstructions state the L and leave the notch free")


if __name__ == "__main__":
    main()
