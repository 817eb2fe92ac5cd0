#!/usr/bin/env python3
# ==============================================================================
# check_timing_model.py : arcs of the top's timing view at its ports
# ==============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
# Budgets of the parent in ps, each counted from the mean clock arrival at
# the block's registers
GROUPS = [
    # name, clock, period, budget, inputs, outputs
    ("job",    "clk",  909,  590,  ["job_valid", "job_data[*]"], ["job_ready"]),
    ("fill",   "clk",  909,  410,  ["fill_valid", "fill_addr[*]", "fill_data[*]"], ["fill_ready"]),
    ("result", "clk",  909,  455,  ["res_ready"], ["res_valid", "res_data[*]"]),
    ("apb",    "pclk", 5000, 2000, ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr[*]", "apb_pwdata[*]",
                                    "apb_pstrb[*]", "apb_pprot[*]"],
                                   ["apb_prdata[*]", "apb_pready", "apb_pslverr"]),
]
SETUP_UNCERTAINTY = 27
HOLD_UNCERTAINTY = 8
OUTPUT_LOAD = 5.0


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+', re.S)


def groups(text):
    """Nested groups as (kind, argument, attributes, children)."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group_body(outermost=False):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ";":
                position += 1
                continue
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    children.append((name, ",".join(arguments), inner_attributes, inner_children))
                else:
                    attributes.setdefault(name, arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ModelError(f"unexpected token {tokens[position]!r} after {name!r}")
        if outermost:
            return attributes, children
        raise ModelError("the file ends inside a group")

    _, top = group_body(outermost=True)
    return top


def numbers(values):
    rows = []
    for row in values:
        rows.append([float(item) for item in row.replace("\\", "").split(",") if item.strip()])
    return rows


def templates(library):
    found = {}
    for kind, argument, attributes, _ in library[3]:
        if kind == "lu_table_template":
            found[argument] = {key: numbers(value)[0] for key, value in attributes.items()
                               if key.startswith("index_")}
    return found


def pins_of(cell):
    for kind, argument, attributes, children in cell[3]:
        if kind == "pin":
            yield argument, attributes, children
        elif kind == "bus":
            for inner_kind, inner_argument, inner_attributes, inner_children in children:
                if inner_kind == "pin":
                    yield inner_argument, inner_attributes, inner_children


def first_row_at(table, template, load):
    """The table's first row (least slew), at the given load where it has one."""
    rows = numbers(table[2]["values"])
    if not rows or not rows[0]:
        raise ModelError("a table without values")
    row = rows[0]
    index = template.get("index_2") if len(rows) > 1 else template.get("index_1")
    if load is None or index is None or len(index) != len(row):
        return row[0]
    if load <= index[0]:
        return row[0]
    for low, high, low_value, high_value in zip(index, index[1:], row, row[1:]):
        if load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    return row[-1]


def arc_values(timing, tables, kinds, load):
    values = []
    for kind, argument, attributes, children in timing:
        if kind in kinds:
            template = tables.get(argument, {}) if argument != "scalar" else {}
            values.append(first_row_at((kind, argument, attributes, children), template, load))
    return values


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def check(path, cell_name, means, unread, tolerance):
    text = open(path).read()
    top = groups(text)
    libraries = [group for group in top if group[0] == "library"]
    if len(libraries) != 1:
        raise ModelError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    tables = templates(library)
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ModelError(f"{path} has no cell {cell_name}")
    pins = {name: (attributes, children) for name, attributes, children in pins_of(cells[0])}

    faults = []
    print(f"{'group':8} {'clock':5} {'ports':>5} {'arcs':>5} {'setup (ps)':>11} {'hold (ps)':>10} {'output (ps)':>12}")
    for name, clock, period, budget, inputs, outputs in GROUPS:
        mean = means[clock]
        worst = {"setup": None, "hold": None, "output": None}
        ports = arcs = 0
        for direction, patterns in (("input", inputs), ("output", outputs)):
            matched = sorted(pin for pin in pins if any(fnmatch.fnmatchcase(pin, pattern.replace("[*]", "[[]*[]]"))
                                                      for pattern in patterns))
            if not matched:
                faults.append(f"{name}: no {direction} port matches {' '.join(patterns)}")
            for pattern in patterns:
                if "*" not in pattern and pattern not in pins:
                    faults.append(f"{pattern}: not in the model")
            for pin in matched:
                attributes, children = pins[pin]
                ports += 1
                if attributes.get("direction") != direction:
                    faults.append(f"{pin}: direction {attributes.get('direction')}, not {direction}")
                    continue
                timings = [(attributes_of_arc, arc_children) for kind, _, attributes_of_arc, arc_children in children
                           if kind == "timing"]
                related = [arc for arc in timings if arc[0].get("related_pin") == clock]
                if any(arc[0].get("related_pin") not in (clock,) for arc in timings):
                    others = sorted({arc[0].get("related_pin") for arc in timings} - {clock})
                    faults.append(f"{pin}: arcs to {' '.join(others)}, not only to {clock}")
                kinds = {arc[0].get("timing_type") for arc in related}
                wanted = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
                if (pin in unread or pin.split("[")[0] in unread) and not related:
                    continue
                if not wanted <= kinds:
                    faults.append(f"{pin}: no {' or '.join(sorted(wanted - kinds))} arc to {clock}")
                    continue
                arcs += len(related)
                for arc_attributes, arc_children in related:
                    kind = arc_attributes.get("timing_type")
                    if kind == "setup_rising":
                        values = arc_values(arc_children, tables, ("rise_constraint", "fall_constraint"), None)
                        slack = period - SETUP_UNCERTAINTY - (budget + mean + max(values))
                        key = "setup"
                    elif kind == "hold_rising":
                        values = arc_values(arc_children, tables, ("rise_constraint", "fall_constraint"), None)
                        slack = mean - max(values) - HOLD_UNCERTAINTY
                        key = "hold"
                    elif kind == "rising_edge":
                        values = arc_values(arc_children, tables, ("cell_rise", "cell_fall"), OUTPUT_LOAD)
                        # The group with an sdf_cond holds the early times.
                        if "sdf_cond" in arc_attributes:
                            slack = min(values) - HOLD_UNCERTAINTY - mean
                            key = "hold"
                        else:
                            slack = period + mean - budget - SETUP_UNCERTAINTY - max(values)
                            key = "output"
                    else:
                        continue
                    if not values or any(abs(value) >= period for value in values):
                        faults.append(f"{pin}: {kind} values {values} outside one {clock} period")
                        continue
                    if worst[key] is None or slack < worst[key][0]:
                        worst[key] = (slack, pin)
        cells = []
        for key in ("setup", "hold", "output"):
            cells.append("-" if worst[key] is None else f"{worst[key][0]:.1f}")
            if worst[key] is not None and worst[key][0] < -tolerance:
                faults.append(f"{name}: {key} slack {worst[key][0]:.1f} ps at {worst[key][1]} from the model")
        print(f"{name:8} {clock:5} {ports:5d} {arcs:5d} {cells[0]:>11} {cells[1]:>10} {cells[2]:>12}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", default="curve_intersector")
    parser.add_argument("--mean", action="append", required=True, metavar="CLOCK=PS",
                        help="mean clock arrival at the registers, from the view's session")
    parser.add_argument("--allowed", help="sign-off configuration whose unread inputs may have no arc")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps of negative slack let pass")
    args = parser.parse_args()

    means = {}
    for item in args.mean:
        clock, _, value = item.partition("=")
        means[clock] = float(value)
    unread = set()
    if args.allowed:
        with open(args.allowed, "rb") as handle:
            for entry in tomllib.load(handle).get("allow", []):
                if entry.get("what") == "unread_input":
                    unread.update(entry.get("names", []))
    for clock in ("clk", "pclk"):
        if clock not in means:
            print(f"timing model failed: no mean arrival of {clock}")
            return 1
    print(f"timing model {args.liberty}: mean arrival clk {means['clk']:.1f} ps, pclk {means['pclk']:.1f} ps,"
          f" {len(unread)} unread inputs allowed")
    try:
        faults = check(args.liberty, args.cell, means, unread, args.tolerance)
    except (OSError, ModelError, ValueError, IndexError, KeyError) as error:
        print(f"timing model failed: cannot read {args.liberty}: {error}")
        return 1
    for fault in faults[:40]:
        print(f"violation: {fault}")
    if faults:
        print(f"timing model failed: {len(faults)} faults")
        return 1
    print("timing model passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
