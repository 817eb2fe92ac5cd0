#!/usr/bin/env python3
# ==============================================================================
# eco_faults.py : bad inputs for the ECO's own checks
# ==============================================================================

import argparse
import hashlib
import json
import re
import sys


def moved_def(source, out):
    """One base cell of the middle of the file one site to the east"""
    lines = open(source).readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS"))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    candidates = [i for i in range(start, end)
                  if " + PLACED ( " in lines[i] and re.search(r"- (_\d+_|rebuffer\d+) ", lines[i])]
    index = candidates[len(candidates) // 2]
    lines[index] = re.sub(r"\+ PLACED \( (\d+) ", lambda m: f"+ PLACED ( {int(m.group(1)) + 54} ", lines[index])
    open(out, "w").writelines(lines)
    print(f"moved in {out}: {lines[index].split()[1]}")


def changed_report(source, out):
    """A sign-off report whose tile abstract reads another checksum"""
    with open(source) as text:
        report = json.load(text)
    keys = [k for k in report["inputs"] if k.endswith("triangle_tile.lef")]
    if not keys:
        sys.exit(f"error: {source} lists no tile abstract")
    report["inputs"][keys[0]] = hashlib.sha256(b"another abstract").hexdigest()
    with open(out, "w") as copy:
        json.dump(report, copy)
    print(f"{keys[0]} changed in {out}")


def short_list(source, out):
    """A frozen list without its last removed cell"""
    lines = open(source).read().splitlines(keepends=True)
    last = max(i for i, line in enumerate(lines) if line.strip().startswith('"'))
    del lines[last]
    open(out, "w").writelines(lines)
    print(f"one name dropped in {out}")


def changed_gate(source, out):
    """The ECO'd netlist with one copied AND gate turned into an OR gate"""
    text = open(source).read()
    match = re.search(r"\n( *)AND2x2_ASAP7_75t_(\w+) (eco_\w+) ", text)
    if not match:
        sys.exit(f"error: no copied AND2 gate in {source}")
    text = text[:match.start()] + f"\n{match.group(1)}OR2x2_ASAP7_75t_{match.group(2)} {match.group(3)} " + text[match.end():]
    open(out, "w").write(text)
    print(f"{match.group(3)} made an OR gate in {out}")


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of one input of an ECO check")
    parser.add_argument("kind", choices=["moved_def", "changed_report", "short_list", "changed_gate"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    globals()[args.kind](args.source, args.out)


if __name__ == "__main__":
    main()
