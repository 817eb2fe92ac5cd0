#!/usr/bin/env python3
# ==============================================================================
# xcheck_netlist.py : file list for the four-state run of netlists
# ==============================================================================

import argparse
import os
import re
import sys

from physical import ParseError
from scan_shift import write_cells

PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+")
MODULE        = re.compile(r"^\s*(?:module|primitive)\s+(\\\S+|\w+)", re.M)
INSTANCE      = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", re.M)
KEYWORDS      = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}


def modules_of(path):
    with open(path, errors="replace") as handle:
        return set(MODULE.findall(handle.read()))


def instances_of(path):
    """Count of every module type instantiated in a netlist."""
    counts = {}
    with open(path, errors="replace") as handle:
        text = handle.read()
    for cell, _ in INSTANCE.findall(text):
        if cell not in KEYWORDS:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cell models and file list of a four-state netlist run")
    parser.add_argument("--top", required=True, help="module that the netlists must define")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    arguments.netlist = [os.path.abspath(path) for path in arguments.netlist]
    arguments.macro_models = [os.path.abspath(path) for path in arguments.macro_models]
    arguments.work = os.path.abspath(arguments.work)

    try:
        for path in arguments.netlist + arguments.macro_models:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ParseError(f"cannot read {path}")
        os.makedirs(arguments.work, exist_ok=True)

        # Netlist modules and the cells they use
        defined = set()
        used = {}
        for path in arguments.netlist:
            modules = modules_of(path)
            if not modules:
                raise ParseError(f"{path}: no module")
            defined |= modules
            for cell, count in instances_of(path).items():
                used[cell] = used.get(cell, 0) + count
        if arguments.top not in defined:
            raise ParseError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

        # Cell and macro models
        libraries = write_cells(arguments.work, arguments.models) + arguments.macro_models
        modelled = set()
        for path in libraries:
            modelled |= modules_of(path)

        # Taps, fill and decaps carry no logic, so they get empty modules.
        missing = sorted(cell for cell in used if cell not in defined and cell not in modelled)
        physical = [cell for cell in missing if PHYSICAL_ONLY.fullmatch(cell)]
        missing = [cell for cell in missing if cell not in physical]
        if missing:
            raise ParseError(f"no model for {len(missing)} cell types: {' '.join(missing[:10])}")
        if physical:
            path = os.path.join(arguments.work, "physical_cells.v")
            with open(path, "w") as handle:
                handle.write("".join(f"module {cell};\nendmodule\n" for cell in physical))
            libraries.append(path)

        with open(os.path.join(arguments.work, "files.f"), "w") as handle:
            handle.write("".join(f"-v {path}\n" for path in libraries))
            handle.write("".join(f"{path}\n" for path in arguments.netlist))
    except (ParseError, OSError) as error:
        print(f"error: {error}")
        return 2

    flavours = {}
    for cell, count in used.items():
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        key = match.group(1) if match else cell
        flavours[key] = flavours.get(key, 0) + count
    print("instances: " + ", ".join(f"{key} {count}" for key, count in sorted(flavours.items())))
    print(f"physical-only cell types: {len(physical)}")
    print(f"file list written to {arguments.work}/files.f")
    return 0


if __name__ == "__main__":
    sys.exit(main())
