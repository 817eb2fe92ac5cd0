#!/usr/bin/env python3
# ==============================================================================
# vt_report.py : Vt mix and leakage of one partition
# ==============================================================================

import argparse
import re
import sys

import physical
from physical import ParseError

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
SLVT_LIMIT  = 0.25
RVT_FLOOR   = 0.35

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")


def main():
    parser = argparse.ArgumentParser(description="Vt mix and leakage of a placed partition")
    parser.add_argument("--partition", required=True, help="name printed in the table")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-liberty", nargs="+", required=True)
    parser.add_argument("--typical-liberty", nargs="+", required=True)
    parser.add_argument("--recovered", action="store_true",
                        help="also hold RVT to its floor, as after recovery")
    arguments = parser.parse_args()

    try:
        lef = physical.read_lef(arguments.lef)
        corners = {"SS": physical.read_liberty(arguments.slow_liberty),
                   "TT": physical.read_liberty(arguments.typical_liberty)}
        design = physical.read_def(arguments.def_path)
        if "COMPONENTS" not in design.sections or not design.components:
            raise ParseError(f"{arguments.def_path}: no COMPONENTS")

        counts = {flavour: 0 for flavour in FLAVOURS.values()}
        leakage = {corner: {flavour: 0.0 for flavour in FLAVOURS.values()} for corner in corners}
        macros = 0
        for component in design.components.values():
            master = component.master
            macro = lef.macros.get(master)
            if macro is None:
                raise ParseError(f"{arguments.def_path}: no LEF for {master} ({component.name})")
            if macro.kind.startswith("BLOCK"):
                macros += 1
                continue
            if PHYSICAL_ONLY.fullmatch(master):
                continue
            match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", master)
            if not match:
                raise ParseError(f"{master} ({component.name}) has no known Vt flavour")
            flavour = FLAVOURS[match.group(1)]
            counts[flavour] += 1
            for corner, cells in corners.items():
                cell = cells.get(master)
                if cell is None:
                    raise ParseError(f"{master} is missing from the {corner} Liberty")
                leakage[corner][flavour] += cell.leakage_watts(cell.unit)
    except ParseError as error:
        print(f"error: {error}")
        print("Vt report FAILED: input could not be read")
        return 2

    total = sum(counts.values())
    if total == 0:
        print("error: the partition holds no standard cells")
        return 2
    shares = {flavour: count / total for flavour, count in counts.items()}

    print(f"Vt mix and leakage of {arguments.partition} ({design.name}), from {arguments.def_path}")
    print(f"{total} standard cells, taps and fill excluded, {macros} macros left out")
    print()
    print(f"{'Flavour':<8} {'Cells':>8} {'Share':>8} {'Leakage SS (uW)':>16} {'Leakage TT (uW)':>16}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<8} {counts[flavour]:>8} {100 * shares[flavour]:>7.1f}% "
              f"{1e6 * leakage['SS'][flavour]:>16.2f} {1e6 * leakage['TT'][flavour]:>16.2f}")
    print(f"{'Total':<8} {total:>8} {100.0:>7.1f}% "
          f"{1e6 * sum(leakage['SS'].values()):>16.2f} {1e6 * sum(leakage['TT'].values()):>16.2f}")
    print()

    failures = []
    if shares["SLVT"] > SLVT_LIMIT:
        failures.append(f"violation: slvt: {100 * shares['SLVT']:.1f} % of cells, over {100 * SLVT_LIMIT:.0f} %")
    if arguments.recovered and shares["RVT"] < RVT_FLOOR:
        failures.append(f"violation: rvt: {100 * shares['RVT']:.1f} % of cells, under {100 * RVT_FLOOR:.0f} %")
    print(f"SLVT {100 * shares['SLVT']:.1f} % against at most {100 * SLVT_LIMIT:.0f} %")
    print(f"RVT  {100 * shares['RVT']:.1f} % against at least {100 * RVT_FLOOR:.0f} %"
          + ("" if arguments.recovered else " (applies after recovery, not held here)"))
    for line in failures:
        print(line)
    if failures:
        print(f"Vt report FAILED: {len(failures)} violations")
        return 1
    print("Vt report passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
