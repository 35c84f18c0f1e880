#!/usr/bin/env python3
# Die outline of a DEF, and the shapes of an abstract LEF, as KLayout regions

import re

import klayout.db as db


def die_outline(def_path):
    """The DIEAREA of a DEF as a polygon in database units, and the units per micron."""
    units = None
    with open(def_path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            raise ValueError(f"{def_path}: no DIEAREA")
    if units is None:
        raise ValueError(f"{def_path}: no UNITS DISTANCE MICRONS")
    if len(points) == 2:
        return db.Polygon(db.Box(points[0], points[1])), units
    return db.Polygon(points), units


def read_abstract(lef_path, units):
    """Macro name, size, and regions of its pins and obstructions by layer, in database units."""
    def scaled(values):
        return [round(float(value) * units) for value in values]

    macro = None
    size = None
    pins = {}
    obstructions = {}
    section = None
    layer = None
    pin = None
    with open(lef_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ValueError(f"{lef_path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif keyword == "SIZE":
                size = scaled([words[1], words[3]])
            elif keyword == "PIN":
                section, pin = "pin", words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) > 1 and words[1] in (pin, macro):
                section, layer = None, None
            elif keyword == "LAYER" and section:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and section:
                if layer is None:
                    raise ValueError(f"{lef_path}:{number}: a shape outside any layer")
                values = scaled(words[1:])
                if keyword == "RECT":
                    shape = db.Polygon(db.Box(*values))
                else:
                    shape = db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])])
                target = pins.setdefault(pin, {}) if section == "pin" else obstructions
                target.setdefault(layer, db.Region()).insert(shape)
    if macro is None or size is None:
        raise ValueError(f"{lef_path}: no macro or no size")
    return macro, size, pins, obstructions
