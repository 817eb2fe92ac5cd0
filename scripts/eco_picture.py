#!/usr/bin/env python3
# ==============================================================================
# eco_picture.py : layout picture with the ECO's cells marked
# ==============================================================================
"""Draw the placed cells of the ECO'd layout, with the cells that the ECO
added in red and the places of the cells that it removed in yellow, over
the macros' outlines. Writes a binary PPM, which make turns into a PNG."""

import argparse
import re

WIDTH = 1800
BACKGROUND = (16, 16, 24)
MACRO = (70, 90, 140)
BASE = (120, 120, 120)
ADDED = (240, 40, 40)
REMOVED = (250, 220, 40)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = {}
    section = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section and line.strip().startswith("- "):
            match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                cells[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for sizes")
    parser.add_argument("--out", required=True, help="PPM file to write")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, start = read_def(args.start)
    _, eco = read_def(args.eco)
    scale = WIDTH / die[0]
    height = int(die[1] * scale) + 1
    pixels = bytearray(bytes(BACKGROUND) * (WIDTH * height))

    def paint(x, y, w, h, colour):
        x0, y0 = int(x * scale), int((die[1] - y - h) * scale)
        x1, y1 = max(x0 + 1, int((x + w) * scale)), max(y0 + 1, int((die[1] - y) * scale))
        for row in range(max(0, y0), min(height, y1)):
            for column in range(max(0, x0), min(WIDTH, x1)):
                offset = 3 * (row * WIDTH + column)
                pixels[offset:offset + 3] = bytes(colour)

    def outline(x, y, w, h, colour):
        paint(x, y, w, 0.6 / scale, colour)
        paint(x, y + h - 0.6 / scale, w, 0.6 / scale, colour)
        paint(x, y, 0.6 / scale, h, colour)
        paint(x + w - 0.6 / scale, y, 0.6 / scale, h, colour)

    marked = []
    for name, (master, x, y) in eco.items():
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        if w > 20:
            outline(x, y, w, h, MACRO)
        elif name in start:
            paint(x, y, w, h, BASE)
        else:
            marked.append((x, y, w, h, ADDED))
    for name, (master, x, y) in start.items():
        if name not in eco and not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            w, h = sizes.get(master, (0.0, 0.0))
            marked.append((x, y, w, h, REMOVED))
    # Marked cells are drawn three pixels wide, so that single cells show
    for x, y, w, h, colour in marked:
        paint(x - 1 / scale, y - 1 / scale, w + 2 / scale, h + 2 / scale, colour)

    with open(args.out, "wb") as out:
        out.write(f"P6 {WIDTH} {height} 255\n".encode())
        out.write(pixels)
    print(f"{args.out}: {sum(1 for m in marked if m[4] == ADDED)} added and "
          f"{sum(1 for m in marked if m[4] == REMOVED)} removed cells marked")


if __name__ == "__main__":
    main()
