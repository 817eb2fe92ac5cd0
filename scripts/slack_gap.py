#!/usr/bin/env python3
# ==============================================================================
# slack_gap.py : slack of a wire estimate against extracted wires
# ==============================================================================

import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: not an endpoint and a slack")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: slack '{fields[1]}' is not a number")
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--extracted", required=True, help="slacks on extracted wires")
parser.add_argument("--estimate", required=True, nargs=2, action="append", metavar=("NAME", "FILE"),
                    help="slacks of an estimate")
parser.add_argument("--below", type=float, default=40.0, help="endpoints whose extracted slack is below, in ps")
arguments = parser.parse_args()

extracted = read_slacks(arguments.extracted)
print(f"{'estimate':<16} {'endpoints':>9} {'median':>7} {'p10':>7} {'p90':>7}   gap = estimate - extracted, ps")
for name, path in arguments.estimate:
    estimate = read_slacks(path)
    gaps = [estimate[end] - extracted[end] for end in extracted
            if end in estimate and extracted[end] < arguments.below]
    if len(gaps) < 20:
        sys.exit(f"{name}: only {len(gaps)} endpoints in common below {arguments.below} ps")
    print(f"{name:<16} {len(gaps):>9} {statistics.median(gaps):>7.1f} {percentile(gaps, 0.1):>7.1f} "
          f"{percentile(gaps, 0.9):>7.1f}")
