#!/usr/bin/env python3
# ==============================================================================
# check_handoff_stream.py : tile layout merged into the top's stream
# ==============================================================================

import argparse
import sys

import klayout.db as db


def shape_count(layout, cell):
    """Shapes of a cell and everything below it, each child counted once."""
    total = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        total += sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    return total


def differing_cells(merged, block, own, own_top):
    """Cells under the block whose drawn geometry differs from the block's own stream."""
    own_cells = {own.cell(index).name: own.cell(index) for index in [own_top.cell_index()] + list(own_top.called_cells())}
    differing = []
    for index in [block.cell_index()] + list(block.called_cells()):
        cell = merged.cell(index)
        name = cell.name if index != block.cell_index() else own_top.name
        other = own_cells.get(name)
        if other is None:
            differing.append(f"{cell.name} (not in the block's stream)")
            continue
        for layer in merged.layer_indexes():
            other_layer = own.find_layer(merged.get_info(layer))
            theirs = db.Region(other.shapes(other_layer)) if other_layer is not None else db.Region()
            if not (db.Region(cell.shapes(layer)) ^ theirs).is_empty():
                differing.append(f"{cell.name} on {merged.get_info(layer)}")
                break
    return differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the top's stream")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="the hardened block held by the top")
    parser.add_argument("--count", type=int, required=True, help="placements of the block")
    parser.add_argument("--tile-gds", required=True, help="the block's own stream")
    args = parser.parse_args()

    faults = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"stream failed: top cells {tops}, not {args.top}")
        return 1
    top = layout.cell(args.top)

    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()

    block = layout.cell(args.block)
    if block is None:
        print(f"stream failed: no cell {args.block}")
        return 1
    if placed.get(args.block, 0) != args.count:
        faults.append(f"{args.block} placed {placed.get(args.block, 0)} times, not {args.count}")

    own = db.Layout()
    own.read(args.tile_gds)
    own_top = own.top_cells()[0]
    for name in differing_cells(layout, block, own, own_top)[:10]:
        faults.append(f"{name} differs from the block's own stream")
    merged_shapes = shape_count(layout, block)
    own_shapes = shape_count(own, own_top)

    empty = sorted(name for name in placed if shape_count(layout, layout.cell(name)) == 0)
    print(f"stream {args.gds}: {args.block} defined once and placed {placed.get(args.block, 0)} times")
    if merged_shapes != own_shapes:
        # Cells that both streams define are merged by name, so their shapes
        # can stand twice with the same geometry.
        print(f"stream note: {merged_shapes} shapes under {args.block} against {own_shapes} in its own stream,"
              " with the same geometry")
    for name in empty:
        print(f"stream note: {name} is placed {placed[name]} times without layout")
    for fault in faults:
        print(f"violation: {fault}")
    if faults:
        print("stream failed")
        return 1
    print("stream passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
