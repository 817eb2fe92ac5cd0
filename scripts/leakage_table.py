#!/usr/bin/env python3
# ==============================================================================
# leakage_table.py : leakage of every cell from Liberty
# ==============================================================================

import argparse
import sys

import physical
from physical import ParseError


def main():
    parser = argparse.ArgumentParser(description="Leakage of every cell of one corner, in nW")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells = physical.read_liberty(arguments.liberty)
    except ParseError as error:
        print(f"error: {error}")
        return 2

    rows = []
    for name, cell in sorted(cells.items()):
        if cell.leakage is None and not cell.state_leakage:
            print(f"error: {name} has no leakage")
            return 2
        rows.append(f"{name} {1e9 * cell.leakage_watts(cell.unit):.6f}")
    if not rows:
        print("error: no cells in the Liberty files")
        return 2

    with open(arguments.out, "w") as table:
        table.write("\n".join(rows) + "\n")
    print(f"leakage of {len(rows)} cells written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
