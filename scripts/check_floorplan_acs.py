#!/usr/bin/env python3
"""Floorplan and scan targets of the lvd_acs partition.

Run in OpenROAD's Python on a build folder of the partition:

    openroad -python -no_splash -exit scripts/check_floorplan_acs.py build/lvd_acs

It reads the flow settings and the floorplan, power grid and placement
databases that exist there, and fails on any target missed.
"""

import pathlib
import re
import sys

import odb

SETTINGS = pathlib.Path("flow/lvd_acs/settings.tcl")
LIST_BUSES = ("list_lo", "list_hi", "list_out")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))


def read_settings():
    settings = {}
    for line in SETTINGS.read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def open_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    return int(name[3:]) if name.startswith("met") else 0


def check_settings(checks, settings):
    checks.expect(float(settings["core_utilization"]) == 0.50, "settings: core utilization 50%",
                  settings["core_utilization"])
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        checks.expect(layer_number(low) >= 1 and layer_number(high) <= 4,
                      f"settings: {key} within met1-met4", settings[key])
    checks.expect(settings["strap_layer"] == "met4", "settings: supply straps on met4", settings["strap_layer"])
    checks.expect(settings["pin_east_layers"] == "met3", "settings: east pins on met3", settings["pin_east_layers"])
    checks.expect(settings["pin_south_layers"].split() == ["met2", "met4"], "settings: south pins on met2 and met4",
                  settings["pin_south_layers"])
    checks.expect(int(settings["scan_chains"]) == 2, "settings: two scan chains", settings["scan_chains"])
    checks.expect(int(settings["scan_max_length"]) <= 1100, "settings: chains at most 1,100 flops",
                  settings["scan_max_length"])


def check_die(checks, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    checks.expect(abs(width - height) <= 0.01 * width, "die is square", f"{width:.2f} x {height:.2f} um")

    core_area = core.dx() * core.dy()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = cell_area / core_area
    checks.expect(0.47 <= utilization <= 0.53, "utilization near 50% at the start", f"{100 * utilization:.1f}%")


def pin_boxes(block):
    """Each signal port with its one placed box, or None."""
    boxes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(box, pin.getPlacementStatus()) for pin in bterm.getBPins() for box in pin.getBoxes()]
        boxes[bterm.getName()] = shapes[0] if len(shapes) == 1 else None
    return boxes


def bus_name(port):
    return port.split("[")[0]


def check_pins(checks, block, settings):
    die = block.getDieArea()
    boxes = pin_boxes(block)
    keepout = float(settings["pin_corner_keepout"]) * block.getDbUnitsPerMicron()

    misplaced = [name for name, shape in boxes.items() if shape is None or shape[1] not in ("FIRM", "LOCKED", "COVER")]
    checks.expect(not misplaced, "every signal port has one fixed pin", ", ".join(misplaced[:5]))

    east, south, elsewhere, bad_layer, in_corner = [], [], [], [], []
    for name, shape in boxes.items():
        if shape is None:
            continue
        box = shape[0]
        layer = box.getTechLayer().getName()
        if box.xMax() == die.xMax():
            east.append((name, box))
            if layer not in settings["pin_east_layers"].split():
                bad_layer.append(f"{name} on {layer}")
            if box.yMin() < die.yMin() + keepout or box.yMax() > die.yMax() - keepout:
                in_corner.append(name)
        elif box.yMin() == die.yMin():
            south.append((name, box))
            if layer not in settings["pin_south_layers"].split():
                bad_layer.append(f"{name} on {layer}")
            if box.xMin() < die.xMin() + keepout or box.xMax() > die.xMax() - keepout:
                in_corner.append(name)
        else:
            elsewhere.append(name)
    checks.expect(not elsewhere, "pins only on the own east and south edges", ", ".join(elsewhere[:5]))
    checks.expect(not bad_layer, "pin layers met3 east, met2 and met4 south", ", ".join(bad_layer[:5]))
    checks.expect(not in_corner, "no pin in the corner keep-outs", ", ".join(in_corner[:5]))

    list_pins = [name for name in boxes if bus_name(name) in LIST_BUSES]
    east_list = [name for name, _ in east if bus_name(name) in LIST_BUSES]
    east_other = [name for name, _ in east if bus_name(name) not in LIST_BUSES + ("dec_data",)]
    share = len(east_list) / max(1, len(list_pins))
    wanted = float(settings["east_list_share"])
    checks.expect(abs(share - wanted) <= 0.02 and 0.30 <= wanted <= 0.45,
                  f"{100 * wanted:.0f}% of the list pins on the east edge, between a third and 45%", f"{100 * share:.1f}%")
    checks.expect(not east_other, "only list and decision pins on the east edge", ", ".join(east_other[:5]))

    # Track use on each edge
    tech = block.getDataBase().getTech()
    for edge, pins, layers, axis in (("east", east, settings["pin_east_layers"], "y"),
                                     ("south", south, settings["pin_south_layers"], "x")):
        low = (die.yMin() if axis == "y" else die.xMin()) + keepout
        high = (die.yMax() if axis == "y" else die.xMax()) - keepout
        tracks = 0
        for layer in layers.split():
            grid = block.findTrackGrid(tech.findLayer(layer))
            positions = grid.getGridY() if axis == "y" else grid.getGridX()
            tracks += sum(1 for position in positions if low <= position <= high)
        use = len(pins) / max(1, tracks)
        checks.expect(0.50 <= use <= 0.85, f"{edge} edge uses 50 to 85% of its tracks",
                      f"{len(pins)} pins on {tracks} tracks, {100 * use:.0f}%")

    # Grouping along the edges
    # Distance along the pin edges, from the north end of the east edge round
    # the south-east corner to the west end of the south edge.
    def along(box):
        if box.xMax() == die.xMax():
            return microns(block, die.yMax() - (box.yMin() + box.yMax()) // 2)
        return microns(block, die.dy() + die.xMax() - (box.xMin() + box.xMax()) // 2)

    corner = microns(block, die.dy())
    clock = boxes.get("clk")
    if clock:
        distance = abs(along(clock[0]) - corner)
        checks.expect(distance <= 60.0, "clock pin at the south-east corner", f"{distance:.1f} um away")

    width = len([name for name in boxes if bus_name(name) == "list_out"]) // 16
    depth = len([name for name in boxes if bus_name(name) == "dec_data"]) // 16
    spread = []
    for state in range(16):
        bus = "list_lo" if state < 8 else "list_hi"
        first = (2 * state) % 16
        names = [f"list_out[{width * state + bit}]" for bit in range(width)]
        names += [f"dec_data[{depth * state + bit}]" for bit in range(depth)]
        names += [f"{bus}[{width * first + bit}]" for bit in range(2 * width)]
        positions = [along(boxes[name][0]) for name in names if boxes.get(name)]
        if len(positions) != len(names) or max(positions) - min(positions) > 150.0:
            spread.append(f"state {state}")
    checks.expect(not spread, "each state's lists and decision bits grouped within 150 um", ", ".join(spread))


def check_grid(checks, block, settings):
    strap_layer = settings["strap_layer"]
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            checks.expect(False, f"supply net {name} exists")
            continue
        # Stripes are the long shapes; the short ones land the via stacks.
        layers = set()
        straps = 0
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or microns(block, max(box.getDX(), box.getDY())) < 10.0:
                    continue
                layer = box.getTechLayer().getName()
                layers.add(layer)
                if layer == strap_layer and box.getDY() > box.getDX():
                    straps += 1
        checks.expect(layers == {"met1", strap_layer}, f"{name}: stripes only on met1 and {strap_layer}",
                      ", ".join(sorted(layers)))
        checks.expect(straps >= 4, f"{name}: vertical {strap_layer} straps", f"{straps}")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        checks.expect(pin_layers == {strap_layer}, f"{name}: supply pins on {strap_layer}", ", ".join(sorted(pin_layers)))


def check_layers(checks, block):
    above = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > 4:
                    above.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_number(layer.getName()) > 4:
                    above.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            shapes = odb.dbWireShapeItr()
            shapes.begin(wire)
            shape = odb.dbShape()
            while shapes.next(shape):
                if not shape.isVia() and layer_number(shape.getTechLayer().getName()) > 4:
                    above.add(net.getName())
                    break
    checks.expect(not above, "no pin, strap or wire above met4", ", ".join(sorted(above)[:5]))


def check_keepouts(checks, floorplan, placed, settings):
    core = floorplan.getCoreArea()
    dbu = floorplan.getDbUnitsPerMicron()
    east_depth, east_density = (float(value) for value in settings["edge_keepout_east"].split())
    south_depth, south_density = (float(value) for value in settings["edge_keepout_south"].split())
    east = round(east_depth * dbu)
    south = round(south_depth * dbu)
    strips = {
        "east": ((core.xMax() - east, core.yMin(), core.xMax(), core.yMax()), east_depth, east_density),
        "south": ((core.xMin(), core.yMin(), core.xMax() - east, core.yMin() + south), south_depth, south_density),
    }
    found = []
    for blockage in floorplan.getBlockages():
        box = blockage.getBBox()
        found.append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), blockage.getMaxDensity()))
    for edge, (strip, depth, density) in strips.items():
        checks.expect((strip, density) in found, f"{edge} edge keep-out of {depth:g} um at {density:.0f}%",
                      f"blockages {found}")

    if placed is None:
        return
    for edge, ((x0, y0, x1, y1), depth, density) in strips.items():
        area = 0
        for inst in placed.getInsts():
            if inst.getMaster().getType() != "CORE":
                continue
            box = inst.getBBox()
            dx = min(x1, box.xMax()) - max(x0, box.xMin())
            dy = min(y1, box.yMax()) - max(y0, box.yMin())
            if dx > 0 and dy > 0:
                area += dx * dy
        use = 100.0 * area / ((x1 - x0) * (y1 - y0))
        checks.expect(use <= density + 10.0, f"{edge} edge keep-out holds its density after global placement",
                      f"{use:.0f}%")


def followers(net):
    """Scan inputs and ports that a net reaches directly or through buffers."""
    reached = []
    pending = [net]
    while pending:
        current = pending.pop()
        reached += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                reached.append(("flop", inst))
            elif BUFFER.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return reached


def driven_by_port(net, port):
    while net is not None:
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(checks, block, settings, label):
    flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("CLK") is not None
             and inst.getMaster().findMTerm("GCLK") is None]
    plain = [inst.getName() for inst in flops if inst.getMaster().findMTerm("SCD") is None]
    checks.expect(not plain, f"{label}: every flop is a scan flop", ", ".join(plain[:5]))

    loose = [inst.getName() for inst in flops if inst.getMaster().findMTerm("SCE") is not None
             and not driven_by_port(inst.findITerm("SCE").getNet(), "scan_en")]
    checks.expect(not loose, f"{label}: every scan enable on scan_en", ", ".join(loose[:5]))

    chains = int(settings["scan_chains"])
    limit = min(1100, int(settings["scan_max_length"]))
    seen = set()
    for chain in range(chains):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        problem = ""
        while net is not None:
            reached = followers(net)
            flops_next = [item for kind, item in reached if kind == "flop"]
            ports = [item for kind, item in reached if kind == "port" and item.startswith("scan_out")]
            if ports and not flops_next:
                if ports != [f"scan_out[{chain}]"]:
                    problem = f"ends at {ports}"
                break
            if len(flops_next) != 1:
                problem = f"{len(flops_next)} scan inputs after {length} flops"
                break
            flop = flops_next[0]
            if flop.getName() in seen:
                problem = f"{flop.getName()} met twice"
                break
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("Q").getNet()
        else:
            problem = f"open after {length} flops"
        checks.expect(not problem and 0 < length <= limit,
                      f"{label}: chain {chain} from scan_in[{chain}] to scan_out[{chain}], at most {limit} flops",
                      problem or f"{length} flops")
    missing = len(flops) - len(seen)
    checks.expect(missing == 0, f"{label}: every flop on one of {chains} chains", f"{missing} flops off the chains")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    build = pathlib.Path(sys.argv[1])
    checks = Checks()
    settings = read_settings()
    check_settings(checks, settings)

    databases = {}
    for stage in ("floorplan", "pdn", "global_place", "place"):
        path = build / f"{stage}.odb"
        if path.is_file():
            databases[stage] = open_block(path)[1]
    for stage in ("floorplan", "pdn", "global_place"):
        checks.expect(stage in databases, f"{stage}.odb present in {build}")

    if "pdn" in databases:
        check_die(checks, databases["pdn"])
        check_pins(checks, databases["pdn"], settings)
        check_grid(checks, databases["pdn"], settings)
    if "floorplan" in databases:
        check_keepouts(checks, databases["floorplan"], databases.get("global_place"), settings)
    for stage in ("global_place", "place"):
        if stage in databases:
            check_layers(checks, databases[stage])
            check_scan(checks, databases[stage], settings, stage)

    print(f"check_floorplan_acs: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
