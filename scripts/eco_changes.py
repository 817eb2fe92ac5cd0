#!/usr/bin/env python3
# ==============================================================================
# eco_changes.py : instances and nets that an ECO changed
# ==============================================================================
"""Compare the layout after an ECO with its start, both as DEF.

Counts the instances added, removed, moved and changed in master, and the
nets whose connections or wires differ. The change's fan-in and fan-out are
the drivers of every net that an added or rewired cell reads and the loads
of every net that it drives, in either layout. Of the top's own instances
outside them (fill, taps and macros aside), at least --keep percent (all,
by default) must keep their place and master, and every net that joins
unchanged base cells alone must keep its pins. The wires of such nets may
move, since the router reroutes neighbours, and are counted.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1].replace("\\", "")
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def statements(lines):
    """DEF statements of a section, each from '-' to ';'"""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = [stripped]
        elif current:
            current.append(stripped)
        if current and stripped.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    components = {}
    nets = {}
    section = None
    lines = {"COMPONENTS": [], "NETS": []}
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "COMPONENTS"
            continue
        if line.startswith("NETS"):
            section = "NETS"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section:
            lines[section].append(line)
    for text in statements(lines["COMPONENTS"]):
        words = text.split()
        name = words[1].replace("\\", "")
        master = words[2]
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        components[name] = (master, match.groups() if match else None)
    for text in statements(lines["NETS"]):
        words = text.split()
        name = words[1].replace("\\", "")
        head = text.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = (pins, text)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--changes", required=True, help="the ECO stage's list of added cells and rewired pins")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--keep", type=float, default=100.0, help="percent of own instances outside the change that must stay")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    start_cells, start_nets = read_def(args.start)
    eco_cells, eco_nets = read_def(args.eco)

    rewired = set()
    for line in open(args.changes):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "rewired":
            rewired.add(fields[1].rsplit("/", 1)[0])
    if not rewired:
        sys.exit("error: the ECO's list of changes names no rewired pin")

    def own(name, cells):
        master = cells[name][0]
        return not PHYSICAL.match(master) and master in directions and not master.startswith(("triangle_tile", "fakeram"))

    added = sorted(n for n in eco_cells if n not in start_cells and own(n, eco_cells))
    removed = sorted(n for n in start_cells if n not in eco_cells and own(n, start_cells))
    kept = [n for n in start_cells if n in eco_cells and own(n, start_cells)]
    moved = [n for n in kept if start_cells[n][1] != eco_cells[n][1]]
    resized = [n for n in kept if start_cells[n][0] != eco_cells[n][0]]

    # Fan-in and fan-out of every changed cell, in both layouts
    changed = set(added) | set(removed) | rewired
    neighbours = set()
    for cells, nets in ((start_cells, start_nets), (eco_cells, eco_nets)):
        for pins, _ in nets.values():
            members = [(inst, pin) for inst, pin in pins if inst != "PIN" and inst in cells]
            if not any(inst in changed for inst, _ in members):
                continue
            drivers = [inst for inst, pin in members if directions.get(cells[inst][0], {}).get(pin) == "OUTPUT"]
            loads = [inst for inst, pin in members if directions.get(cells[inst][0], {}).get(pin) != "OUTPUT"]
            if any(inst in changed for inst in loads):
                neighbours.update(drivers)
            if any(inst in changed for inst in drivers):
                neighbours.update(loads)
    neighbours -= changed

    outside = [n for n in kept if n not in neighbours and n not in changed]
    outside_changed = [n for n in outside if start_cells[n] != eco_cells[n]]
    share = 100.0 * (len(outside) - len(outside_changed)) / len(outside)

    # A net of the base whose pins are all unchanged base cells keeps them
    rewired_nets = []
    for name, (pins, _) in start_nets.items():
        if name not in eco_nets:
            continue
        members = [inst for inst, _ in pins if inst != "PIN"]
        if any(inst in changed or inst in neighbours or inst not in start_cells for inst in members):
            continue
        if sorted(pins) != sorted(eco_nets[name][0]):
            rewired_nets.append(name)

    new_nets = [n for n in eco_nets if n not in start_nets]
    gone_nets = [n for n in start_nets if n not in eco_nets]
    rerouted = [n for n in eco_nets if n in start_nets and eco_nets[n][1] != start_nets[n][1]]

    lines = [
        f"own instances at the start\t{sum(1 for n in start_cells if own(n, start_cells))}",
        f"own instances after the ECO\t{sum(1 for n in eco_cells if own(n, eco_cells))}",
        f"instances added\t{len(added)}",
        f"instances removed\t{len(removed)}",
        f"instances moved\t{len(moved)}",
        f"instances changed in master\t{len(resized)}",
        f"instances in the change's fan-in and fan-out\t{len(neighbours)}",
        f"own instances outside it\t{len(outside)}",
        f"of those moved or changed in master\t{len(outside_changed)}",
        f"share kept outside the change\t{share:.3f} %",
        f"nets added\t{len(new_nets)}",
        f"nets removed\t{len(gone_nets)}",
        f"nets routed again or reconnected\t{len(rerouted)}",
        f"base nets of unchanged cells with other pins\t{len(rewired_nets)}",
    ]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
        for name in outside_changed:
            out.write(f"outside changed\t{name}\t{start_cells[name]}\t{eco_cells[name]}\n")
        for name in rewired_nets:
            out.write(f"net with other pins\t{name}\n")
    print("\n".join(lines))
    failed = False
    if share < args.keep:
        print(f"violation: {len(outside) - len(outside_changed)} of {len(outside)} own instances outside the change "
              f"kept ({share:.3f} %), under {args.keep} %")
        failed = True
    if rewired_nets:
        print(f"violation: {len(rewired_nets)} nets of unchanged base cells have other pins, such as {rewired_nets[:3]}")
        failed = True
    if failed:
        sys.exit(1)
    print("eco changes passed")


if __name__ == "__main__":
    main()
