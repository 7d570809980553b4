#!/usr/bin/env python3
"""The block's hand-off GDS as a chip top merges it: nothing in the notch, the tile inside."""

import argparse
import re
import runpy
import sys

import klayout.db as db


def fail(message):
    print(f"check_integration_gds: FAIL, {message}")
    sys.exit(1)


def mask_layers(path):
    # (layer, datatype) pairs that the PDK's layer map names
    layers = set()
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            layers.add((int(fields[2]), int(fields[3])))
    if not layers:
        fail(f"no layers in {path}")
    return layers


def lef_size(path):
    match = re.search(r"MACRO\s+ofw_top\b.*?\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(path).read(), re.S)
    if not match:
        fail(f"no SIZE of ofw_top in {path}")
    return float(match.group(1)), float(match.group(2))


def own_content(layout, cell):
    # shapes of the cell itself and its placements, in micrometres
    shapes = {}
    for index in layout.layer_indexes():
        items = sorted(str(shape.dpolygon if shape.is_polygon() or shape.is_box() else shape.to_s())
                       for shape in cell.shapes(index).each())
        if items:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = items
    placements = sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in cell.each_inst())
    return shapes, placements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--tile-gds", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--layer-map", required=True, help="the PDK's GDS layer map")
    parser.add_argument("--case", help="a bad input under tests/cases, which changes the block's layout")
    arguments = parser.parse_args()

    problems = []
    masks = mask_layers(arguments.layer_map)
    width, height = lef_size(arguments.block_lef)

    block = db.Layout()
    block.read(arguments.block_gds)
    tops = block.top_cells()
    if len(tops) != 1 or tops[0].name != "ofw_top":
        fail(f"{arguments.block_gds} has the top cells {[cell.name for cell in tops]}, not ofw_top alone")
    top = tops[0]
    if arguments.case:
        runpy.run_path(arguments.case, {"layout": block, "top": top})

    # The layout lies within the LEF's box, and its mask layers leave the
    # upper right quarter empty.
    bounds = top.dbbox()
    if bounds.left < 0 or bounds.bottom < 0 or bounds.right > width + 1e-3 or bounds.top > height + 1e-3:
        problems.append(f"ofw_top spans {bounds}, beyond the LEF's {width} x {height} um")
    quarter = db.DBox(width / 2, height / 2, width, height).to_itype(block.dbu)
    others = {}
    for index in block.layer_indexes():
        info = block.get_info(index)
        found = 0
        first = None
        shapes = top.begin_shapes_rec_overlapping(index, quarter)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.overlaps(quarter):
                found += 1
                first = first or box.to_dtype(block.dbu)
            shapes.next()
        if found and (info.layer, info.datatype) in masks:
            problems.append(f"{found} {'shape' if found == 1 else 'shapes'} of layer {info.layer}/{info.datatype} "
                            f"in the notch, the first at {first}")
        elif found:
            others[f"{info.layer}/{info.datatype}"] = found
    for name, count in sorted(others.items()):
        print(f"check_integration_gds: note: {count} {'shape' if count == 1 else 'shapes'} of layer {name}, "
              f"which the PDK's layer map does not name, in the notch")

    # ofw_tile eight times, with the cell itself equal to the tile's hand-off GDS
    tile_cell = block.cell("ofw_tile")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "ofw_tile")
    if tile_cell is None or placed != 8:
        problems.append(f"ofw_top places ofw_tile {placed} times, not 8")
    else:
        tile = db.Layout()
        tile.read(arguments.tile_gds)
        if [cell.name for cell in tile.top_cells()] != ["ofw_tile"]:
            problems.append(f"{arguments.tile_gds} has no single top cell ofw_tile")
        elif own_content(block, tile_cell) != own_content(tile, tile.top_cells()[0]):
            problems.append("the ofw_tile inside ofw_top differs from the tile's GDS in its own shapes or placements")

    for problem in problems:
        print(f"check_integration_gds: FAIL {problem}")
    if problems:
        fail(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
    print(f"check_integration_gds: PASS, ofw_top within {width} x {height} um, no mask shape in the upper right quarter, "
          f"ofw_tile placed 8 times and equal to the tile's GDS")


if __name__ == "__main__":
    main()
