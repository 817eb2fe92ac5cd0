#!/usr/bin/env python3
# ==============================================================================
# eco_tile_views.py : the ECO'd top read the tile that was signed off
# ==============================================================================
"""Hold the tile views that the ECO'd top's sign-off read to those that the
recovered top's sign-off read in the same run, to the files on disk, and
the views' stream to the layout that the recovered tile's sign-off judged.
Each figure is the SHA-256 that the sign-off reports list as inputs."""

import argparse
import hashlib
import json
import os
import sys


def inputs(path):
    with open(path) as report:
        return json.load(report)["inputs"]


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--tile", required=True, help="report of the recovered tile's sign-off")
    parser.add_argument("--top", required=True, help="report of the recovered top's sign-off")
    parser.add_argument("--eco", required=True, help="report of the ECO'd top's sign-off")
    parser.add_argument("--views", nargs="+", required=True, help="the recovered tile's views")
    args = parser.parse_args()

    tile, top, eco = inputs(args.tile), inputs(args.top), inputs(args.eco)
    failures = 0
    for view in args.views:
        key = os.path.relpath(view)
        if key.endswith(".v"):
            continue
        on_disk = digest(view)
        for name, read in (("recovered top", top), ("ECO'd top", eco)):
            if key not in read:
                print(f"violation: the {name}'s sign-off lists no {key}")
                failures += 1
            elif read[key] != on_disk:
                print(f"violation: the {name}'s sign-off read {key} as {read[key][:16]}, on disk {on_disk[:16]}")
                failures += 1
        print(f"{key}\t{on_disk}")
    stream = [k for k in tile if k.endswith("recovered/6_final.gds")]
    gds = [os.path.relpath(v) for v in args.views if v.endswith(".gds")]
    if len(stream) != 1 or not gds:
        print("violation: no recovered tile stream in the tile's report, or no stream among the views")
        failures += 1
    elif tile[stream[0]] != digest(gds[0]):
        print(f"violation: the tile's sign-off judged {stream[0]} as {tile[stream[0]][:16]}, the views hold {digest(gds[0])[:16]}")
        failures += 1
    report = [k for k in eco if k.endswith("triangle_tile_recovered/report.json")]
    if len(report) != 1 or eco[report[0]] != digest(args.tile):
        print("violation: the ECO'd top's sign-off did not read this run's verdict of the recovered tile")
        failures += 1
    if failures:
        print(f"tile views FAILED: {failures} violations")
        sys.exit(1)
    print("tile views passed")


if __name__ == "__main__":
    main()
