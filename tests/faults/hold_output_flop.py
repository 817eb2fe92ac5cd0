#!/usr/bin/env python3
# ==============================================================================
# hold_output_flop.py : copy a netlist with one output flop unreset
# ==============================================================================

import argparse
import re
import sys

STATEMENT = re.compile(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
PIN       = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS   = ("Y", "QN", "GCLK", "CON", "SN")
PASSING   = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+")
FLOP      = re.compile(r"SDFH\w*_ASAP7_75t_\w+")


def main():
    parser = argparse.ArgumentParser(description="Feed the flop behind an output port from its own state")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output port driven by the flop")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"error: {error}")
        return 2

    drivers = {}
    for statement in STATEMENT.finditer(text):
        for pin, net in PIN.findall(statement.group(3)):
            if pin in OUTPUTS:
                drivers[net] = statement

    # Back from the port through buffers and inverters to the flop
    net = arguments.port
    while True:
        statement = drivers.get(net)
        if statement is None:
            print(f"error: nothing drives {net} in {arguments.netlist}")
            return 2
        cell = statement.group(1)
        pins = dict(PIN.findall(statement.group(3)))
        if FLOP.fullmatch(cell):
            break
        if not PASSING.fullmatch(cell) or "A" not in pins:
            print(f"error: {arguments.port} is driven through {cell}, not a flop")
            return 2
        net = pins["A"]

    # D takes the flop's own state through an inverter from QN, so neither
    # the reset nor the next value ever reaches it.
    name = statement.group(2).strip()
    body, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D(xcheck_fault_hold)", statement.group(3))
    if count != 1 or "QN" not in pins:
        print(f"error: {name} has no single D and QN connection")
        return 2
    loop = (f"\n wire xcheck_fault_hold;"
            f"\n INVx1_ASAP7_75t_R xcheck_fault_inverter (.A({pins['QN']} ),"
            f"\n    .Y(xcheck_fault_hold));")
    text = text[:statement.start()] + loop + text[statement.start():statement.start(3)] + body + \
        text[statement.end(3):]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"D of {name} ({cell}) fed from its own QN in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
