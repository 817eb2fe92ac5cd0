#!/usr/bin/env python3
# ==============================================================================
# drop_shape.py : copy a stream with one shape of its top cell removed
# ==============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS and remove one shape of its top cell")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()[0]
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        if shapes.is_empty():
            continue
        shape = next(iter(shapes.each()))
        print(f"removed {shape} on {layout.get_info(layer)} of {top.name}")
        shapes.erase(shape)
        layout.write(arguments.out)
        return 0
    print(f"{arguments.gds}: the top cell has no shapes")
    return 1


if __name__ == "__main__":
    sys.exit(main())
