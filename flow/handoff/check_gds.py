#!/usr/bin/env python3
# The top's GDS places the partition's own GDS, one structure four times

import argparse
import sys

import klayout.db as db


def layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("partition_gds")
    parser.add_argument("--top", default="lvd")
    parser.add_argument("--partition", default="lvd_acs")
    parser.add_argument("--copies", type=int, default=4)
    options = parser.parse_args()

    problems = []
    top = db.Layout()
    top.read(options.top_gds)
    part = db.Layout()
    part.read(options.partition_gds)

    # Top cells of both files
    top_names = [cell.name for cell in top.top_cells()]
    part_names = [cell.name for cell in part.top_cells()]
    if top_names != [options.top]:
        problems.append(f"{options.top_gds}: top cells {top_names}, expected [{options.top}]")
    if part_names != [options.partition]:
        problems.append(f"{options.partition_gds}: top cells {part_names}, expected [{options.partition}]")
    if top.dbu != part.dbu:
        problems.append(f"database units differ: {top.dbu} and {part.dbu}")
    if problems:
        report(problems)

    # One partition structure, placed only by the top
    # Every structure whose name starts with the partition's counts, so that
    # a renamed second copy (lvd_acs$1) is caught as well.
    alike = [cell.name for cell in top.each_cell() if cell.name.startswith(options.partition)]
    if alike != [options.partition]:
        problems.append(f"{options.top_gds}: partition structures {alike}, expected exactly one")
    copy = top.cell(options.partition)
    top_cell = top.cell(options.top)
    if copy is None or top_cell is None:
        report(problems + [f"{options.top_gds}: no structure {options.partition} or {options.top}"])
    parents = [top.cell(index).name for index in copy.each_parent_cell()]
    if parents != [options.top]:
        problems.append(f"{options.partition} is placed by {parents}, expected by {options.top} alone")
    placements = []
    for inst in top_cell.each_inst():
        if inst.cell_index == copy.cell_index():
            placements.append((str(inst.trans), inst.size()))
    count = sum(size for _, size in placements)
    print(f"{options.partition} placed {count} times in {options.top}:")
    for trans, size in placements:
        print(f"  {trans}" + (f" (array of {size})" if size > 1 else ""))
    if count != options.copies:
        problems.append(f"{options.partition} is placed {count} times, expected {options.copies}")

    # Shapes and labels of the placed structure against the partition's GDS,
    # layer by layer and flattened
    own = part.top_cell()
    top_layers = layers(top)
    part_layers = layers(part)
    compared = 0
    for key in sorted(set(top_layers) | set(part_layers)):
        if key in top_layers:
            placed = db.Region(copy.begin_shapes_rec(top_layers[key]))
            placed_texts = db.Texts(copy.begin_shapes_rec(top_layers[key]))
        else:
            placed, placed_texts = db.Region(), db.Texts()
        if key in part_layers:
            drawn = db.Region(own.begin_shapes_rec(part_layers[key]))
            drawn_texts = db.Texts(own.begin_shapes_rec(part_layers[key]))
        else:
            drawn, drawn_texts = db.Region(), db.Texts()
        if placed.is_empty() and drawn.is_empty() and placed_texts.is_empty() and drawn_texts.is_empty():
            continue
        compared += 1
        difference = placed ^ drawn
        placed_labels = {str(text) for text in placed_texts.each()}
        drawn_labels = {str(text) for text in drawn_texts.each()}
        area = difference.area() * top.dbu ** 2
        print(f"  layer {key[0]}/{key[1]}: {placed.count()} and {drawn.count()} polygons, "
              f"XOR {difference.count()} polygons ({area:.6g} um2), labels {placed_texts.count()} and {drawn_texts.count()}")
        if not difference.is_empty():
            problems.append(f"layer {key[0]}/{key[1]}: the placed {options.partition} differs from its own GDS "
                            f"in {difference.count()} polygons ({area:.6g} um2)")
        if placed_labels != drawn_labels:
            problems.append(f"layer {key[0]}/{key[1]}: {len(placed_labels ^ drawn_labels)} labels of the placed "
                            f"{options.partition} differ from its own GDS")

    # Structures that the top's file holds with another number of shapes than
    # the partition's, such as cells that the stream merged twice. The XOR
    # above judges their geometry, so they are only listed.
    differing = []
    for cell in part.each_cell():
        other = top.cell(cell.name)
        if other is None:
            problems.append(f"{options.top_gds}: no structure {cell.name}")
            continue
        own_count = sum(cell.shapes(index).size() for index in part.layer_indexes())
        top_count = sum(other.shapes(index).size() for index in top.layer_indexes())
        if top_count != own_count:
            differing.append(f"{cell.name} ({top_count} against {own_count})")
    if differing:
        print(f"note: {len(differing)} of {part.cells()} structures hold another number of shapes in the top's file: "
              f"{', '.join(differing[:5])}" + (", ..." if len(differing) > 5 else ""))

    if not compared:
        problems.append(f"{options.partition}: no layer holds a shape")
    report(problems)


def report(problems):
    for problem in problems:
        print(f"gds: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print("gds: the top places one partition structure, equal to the partition's own GDS")
    sys.exit(0)


if __name__ == "__main__":
    main()
