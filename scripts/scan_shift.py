#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : chain lengths and testbench files for the shift run
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import physical
from physical import ParseError
from check_floorplan import Chains, TILE_CHAINS, TILE_MASTER

# ------------------------------------------------------------------------------
# Run settings
# ------------------------------------------------------------------------------
MARGIN_CYCLES = 300
FLAVOURS      = ("L", "SL")


def trace_level(design_path, lef, cells):
    design = physical.read_def(design_path)
    netlist = physical.Netlist(design, cells, lef)
    return design, netlist, Chains(design, netlist)


def tile_chains(chains, count):
    expected = []
    for chain in range(count):
        flops, inverting, fault = chains.trace(chains.port_net(f"scan_out[{chain}]"), f"scan_in[{chain}]")
        if fault:
            raise ParseError(f"tile chain {chain} cannot be traced: {fault}")
        expected.append((len(flops), inverting))
    return expected


def top_chains(design, netlist, chains, tile_expected):
    ports = sorted(int(m.group(1)) for name in design.pins
                   for m in [re.fullmatch(r"scan_out\[(\d+)\]", name)] if m)
    expected = []
    for chain in ports:
        flops, inverting, fault = chains.trace(chains.port_net(f"scan_out[{chain}]"), f"scan_in[{chain}]")
        if fault is None:
            expected.append((len(flops), inverting))
            continue
        if not isinstance(fault, tuple):
            raise ParseError(f"top chain {chain} cannot be traced: {fault}")
        tile, pin = fault[1]
        local = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
        if flops or netlist.master(tile) != TILE_MASTER:
            raise ParseError(f"top chain {chain} mixes top flops and tile {tile}")
        entry, entering, fault = chains.trace(netlist.net(tile, f"scan_in[{local}]"), f"scan_in[{chain}]")
        if fault or entry:
            raise ParseError(f"top chain {chain} does not reach {tile}/scan_in[{local}] from its port: {fault}")
        length, tile_inverting = tile_expected[local]
        expected.append((length, inverting ^ entering ^ tile_inverting))
    return expected


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
def ports_of(netlist_path, module):
    """Directions and widths of a module's ports in a flat Verilog netlist."""
    ports = []
    inside = False
    with open(netlist_path) as handle:
        for line in handle:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                ports.append((match.group(1), match.group(5), width))
            elif re.match(r"\s*(wire|\w+_ASAP7|endmodule|assign)", line):
                break
    if not ports:
        raise ParseError(f"{netlist_path}: no port list for module {module}")
    return ports


def write_instance(path, module, ports):
    driven = {"clk": "clk", "pclk": "pclk", "scan_en": "scan_en", "test_mode": "test_mode",
              "rst_n": "reset_n", "presetn": "reset_n", "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = [f"  {module} dut ("]
    for index, (direction, name, width) in enumerate(ports):
        if name in driven:
            signal = driven[name]
        elif direction == "input":
            signal = f"{width}'d0"
        else:
            signal = ""
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"    .{name}({signal}){comma}")
    lines.append("  );")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_expected(path, expected):
    lengths = ", ".join(str(length) for length, _ in expected)
    inversions = ", ".join(str(int(inverting)) for _, inverting in expected)
    longest = max(length for length, _ in expected)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(expected)};\n")
        handle.write(f"localparam int CYCLES = {longest + MARGIN_CYCLES};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTS [CHAINS] = '{{{inversions}}};\n")


def write_cells(work, models):
    """Cell models of every flavour, renamed from the kit's RVT models."""
    sources = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise ParseError(f"no RVT cell models in {models}")
    files = list(sources)
    for flavour in FLAVOURS:
        for source in sources:
            target = os.path.join(work, os.path.basename(source).replace("_RVT_", f"_{flavour}VT_"))
            with open(source) as handle:
                text = handle.read()
            # The RVT files define the primitives once, so the copies keep
            # only the renamed cell modules.
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"(?ms)^primitive .*?^endprimitive\s*", "", text)
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
    return files


def main():
    parser = argparse.ArgumentParser(description="Expected chains and testbench files of the shift run")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-def")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    try:
        for path in arguments.netlist + arguments.macro_models:
            if not os.path.isfile(path):
                raise ParseError(f"cannot read {path}")
        os.makedirs(arguments.work, exist_ok=True)
        lef = physical.read_lef(arguments.lef)
        cells = physical.read_liberty(arguments.liberty)
        design, netlist, chains = trace_level(arguments.def_path, lef, cells)
        if arguments.level == "tile":
            expected = tile_chains(chains, TILE_CHAINS)
        else:
            if not arguments.tile_def:
                raise ParseError("the top needs --tile-def for the tiles' chains")
            _, _, inner = trace_level(arguments.tile_def, lef, cells)
            expected = top_chains(design, netlist, chains, tile_chains(inner, TILE_CHAINS))

        write_expected(os.path.join(arguments.work, "expected.svh"), expected)
        write_instance(os.path.join(arguments.work, "instance.svh"), design.name,
                       ports_of(arguments.netlist[0], design.name))
        # Cell and macro models go in as libraries, so that only the
        # netlist's own modules can become tops.
        libraries = write_cells(arguments.work, arguments.models) + arguments.macro_models
        with open(os.path.join(arguments.work, "files.f"), "w") as handle:
            handle.write(f"+incdir+{arguments.work}\n")
            handle.write("".join(f"-v {path}\n" for path in libraries))
            handle.write("".join(f"{path}\n" for path in arguments.netlist))
    except ParseError as error:
        print(f"error: {error}")
        return 2

    for chain, (length, inverting) in enumerate(expected):
        print(f"chain {chain:>2}: {length:>5} flops, {'inverting' if inverting else 'non-inverting'}")
    print(f"{len(expected)} chains written to {arguments.work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
