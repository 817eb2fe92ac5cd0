#!/usr/bin/env python3
# ==============================================================================
# break_chain.py : copy a netlist with one scan input tied low
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie the SI pin of one scan flop low in a netlist copy")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # The flop halfway through the file breaks whichever chain holds it.
    flops = list(re.finditer(r"\n\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
    if not flops:
        print(f"error: no scan flop in {arguments.netlist}")
        return 2
    flop = flops[len(flops) // 2]
    body, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group(2))
    if count != 1:
        print(f"error: {flop.group(1)} has no single SI connection")
        return 2
    text = text[:flop.start(2)] + body + text[flop.end(2):]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"SI of {flop.group(1)} tied low in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
