#!/usr/bin/env python3
# Clips the obstructions of an abstract LEF to the die outline of its DEF

import argparse
import re

import klayout.db as db

from outline import die_outline


def microns(value, units):
    return f"{value / units:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("def_file")
    parser.add_argument("out")
    options = parser.parse_args()

    die, units = die_outline(options.def_file)
    outline = db.Region(die)

    # OpenROAD states the obstruction of each occupied layer as the die's
    # bounding box, which takes in the notch, so each shape is cut to the die.
    lines = []
    in_obstructions = False
    clipped = 0
    for line in open(options.abstract):
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif words[:1] == ["END"] and len(words) == 1:
            in_obstructions = False
        if in_obstructions and words[:1] == ["RECT"]:
            indent = re.match(r"\s*", line).group(0)
            box = db.Box(*[round(float(value) * units) for value in words[1:5]])
            for piece in (db.Region(box) & outline).each_merged():
                if piece.is_box():
                    bounds = piece.bbox()
                    points = [bounds.left, bounds.bottom, bounds.right, bounds.top]
                    lines.append(f"{indent}RECT  {' '.join(microns(value, units) for value in points)} ;\n")
                else:
                    points = [coordinate for point in piece.each_point_hull() for coordinate in (point.x, point.y)]
                    lines.append(f"{indent}POLYGON  {' '.join(microns(value, units) for value in points)} ;\n")
            clipped += 1
            continue
        lines.append(line)

    open(options.out, "w").writelines(lines)
    print(f"{options.out}: {clipped} obstruction shapes cut to the die outline of {options.def_file}")


if __name__ == "__main__":
    main()
