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
    """The ECO'd netlist with the data inputs of two hit counter bits swapped"""
    text = open(source).read()
    inputs = []
    for bit in (0, 1):
        match = re.search(r"\\u_control\.hit_count_q\[" + str(bit) + r"\]\S*\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"error: no register hit_count_q[{bit}] in {source}")
        data = re.search(r"\.D\(([^)]*)\)", match.group(1))
        inputs.append((match.start(1) + data.start(1), match.start(1) + data.end(1), data.group(1)))
    (start0, end0, net0), (start1, end1, net1) = inputs
    first, second = sorted([(start0, end0, net1), (start1, end1, net0)])
    text = text[:first[0]] + first[2] + text[first[1]:second[0]] + second[2] + text[second[1]:]
    open(out, "w").write(text)
    print(f"data inputs of hit_count_q[0] and [1] swapped in {out}: {net0}, {net1}")


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of one input of an ECO check")
    parser.add_argument("kind", choices=["moved_def", "changed_report", "short_list", "changed_gate"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    globals()[args.kind](args.source, args.out)


if __name__ == "__main__":
    main()
