#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : netlist change of a functional ECO, as layout edits
# ==============================================================================
"""Compare the synthesized netlist that a layout was made from with the
netlist of the changed RTL, and write the layout edits that give the layout
the new function.

Every input pin of a register, clock gate or macro, and every output port,
is a point. A point whose fan-in cone differs in structure, or that belongs
to a register that is new, is changed. Each changed point is driven by a
copy of its new cone, built back to the cone's leaves: register outputs,
macro outputs and input ports, which the layout already holds under the same
names. Cells are compared by function, without drive strength or Vt, so a
cone that synthesis only sized differently is not changed.

The edits are calls of the procedures in the layout's ECO script, which
find every object of the layout by name or by connection.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
STATE_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK"}
FUNCTION = re.compile(r"^(.*?)x\d+p?\d*f?_ASAP7_75t_(?:SL|L|R)$")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$")


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, macro_pins):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.macro_pins = macro_pins
        self.read(path)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.drivers:
                        raise SystemExit(f"net {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_macro(self, master):
        return master in self.macro_pins

    def is_state(self, master):
        return bool(STATE_MASTER.match(master))

    def is_output(self, master, pin):
        if self.is_macro(master):
            directions = self.macro_pins[master]
            direction = directions.get(pin, directions.get(pin.split("[")[0]))
            if direction is None:
                raise SystemExit(f"pin {pin} of {master} has no direction in the LEF")
            return direction == "OUTPUT"
        return pin in OUTPUT_PINS

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = [s.strip() for s in text.split(";")]
        widths = {}
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                rest = statement[len(words[0]):].strip()
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                names = match.group(3) if match else rest
                bits = range(min(int(match.group(1)), int(match.group(2))),
                              max(int(match.group(1)), int(match.group(2))) + 1) if match else None
                for name in [n.strip() for n in names.split(",") if n.strip()]:
                    members = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    (self.inputs if words[0] == "input" else self.outputs).update(members)
                continue
            if words[0] in ("module", "endmodule", "wire", "assign"):
                if words[0] == "assign":
                    raise SystemExit(f"assign statements are not read: {statement[:80]}")
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                if statement.startswith("endmodule"):
                    continue
                raise SystemExit(f"unread statement: {statement[:120]}")
            master, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", body, flags=re.S):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    members = [m.strip() for m in expression[1:-1].split(",")]
                    for index, member in enumerate(reversed(members)):
                        pins[f"{pin}[{index}]"] = self.net_name(member)
                else:
                    pins[pin] = self.net_name(expression)
            self.cells[name] = (master, pins)

    @staticmethod
    def net_name(expression):
        expression = expression.strip()
        if expression.startswith("\\"):
            expression = expression[1:]
        return re.sub(r"\s+\[", "[", expression)

    # A leaf is a net that no combinational cell drives
    def leaf(self, net):
        if net in self.inputs:
            return ("port", net)
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.cells[name][0]
        if self.is_macro(master):
            return ("macro", name, pin)
        if self.is_state(master):
            return ("register", name, pin)
        return None


# ------------------------------------------------------------------------------
# Cone structure
# ------------------------------------------------------------------------------
# Cones of the same cells, by function, on the same leaves are equal. Only
# the other points are simulated.
def structures(netlist):
    memo = {}

    def structure(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                memo[current] = hash(leaf)
                stack.pop()
                continue
            name, pin = netlist.drivers[current]
            master, pins = netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if not netlist.is_output(master, p))
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = hash((function_of(master), pin, tuple((p, memo[n]) for p, n in inputs)))
            stack.pop()
        return memo[net]

    return structure


def support(netlist, net):
    """Leaves of the cone of net"""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            if leaf[0] != "const":
                leaves.add(leaf)
            continue
        name, _ = netlist.drivers[current]
        master, pins = netlist.cells[name]
        stack.extend(n for p, n in pins.items() if not netlist.is_output(master, p))
    return leaves


# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------
def read_functions(paths):
    """Output pin functions of every cell, as Python expressions"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(function_of(cell), {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    """Liberty function to a Python expression over v[pin] and the mask m"""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(m & ~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise SystemExit(f"unread function {text}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "m"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(m & ~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise SystemExit(f"unread function {text}")
    return eval("lambda v, m: " + expression)


# ------------------------------------------------------------------------------
# Cone values by random simulation
# ------------------------------------------------------------------------------
# A cone of up to EXACT_LEAVES leaves is compared on every value of its
# leaves. Larger ones get random patterns, the same for each leaf in both
# netlists, and a point is unchanged when both cones agree on all of them.
# The ECO's equivalence proof stands behind that choice.
EXACT_LEAVES = 24
PATTERNS = 16384


def truth_columns(leaves):
    """Leaf values that together run through every combination"""
    count = len(leaves)
    size = 1 << count
    columns = {}
    for index, leaf in enumerate(sorted(leaves)):
        half = 1 << index
        pattern = ((1 << half) - 1) << half
        length = 2 * half
        while length < size:
            pattern |= pattern << length
            length *= 2
        columns[leaf] = pattern
    return size, columns


def simulator(netlist, functions, patterns=PATTERNS, columns=None):
    memo = {}
    mask = (1 << patterns) - 1

    def leaf_value(leaf):
        if leaf[0] == "const":
            return mask if leaf[1] == "1" else 0
        if columns is not None:
            return columns[leaf]
        return random.Random("/".join(leaf)).getrandbits(patterns)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                memo[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = netlist.drivers[current]
            master, pins = netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if not netlist.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get(function_of(master), {}).get(pin)
            if function is None:
                raise SystemExit(f"no function for {master} pin {pin}")
            memo[current] = function({p: memo[n] for p, n in inputs.items()}, mask)
            stack.pop()
        return memo[net]

    return value


def points(netlist):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_state(master) or netlist.is_macro(master):
            for pin, net in pins.items():
                if not netlist.is_output(master, pin):
                    result[(name, pin)] = net
    for port in netlist.outputs:
        result[("port", port)] = port
    return result


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def sibling_of(new, old, name, beside):
    """The existing register on the same clock net that a rule names, or else
    the one whose name is nearest"""
    clock = new.cells[name][1].get("CLK")
    for pattern, template in beside:
        match = re.fullmatch(pattern, name)
        if match:
            chosen = match.expand(template)
            if chosen not in old.cells or new.cells[chosen][1].get("CLK") != clock:
                raise SystemExit(f"{chosen}, named beside {name}, is no register of its clock net")
            return chosen
    candidates = [load for load, pin in new.loads.get(clock, []) if pin == "CLK" and load in old.cells
                  and FLOP.match(new.cells[load][0])]
    if not candidates:
        raise SystemExit(f"new register {name} has no existing register on its clock net {clock}")
    index = re.findall(r"\[(\d+)\]", name)
    def score(candidate):
        same_index = re.findall(r"\[(\d+)\]", candidate) == index
        return (common_prefix(name, candidate), same_index, -abs(len(candidate) - len(name)), candidate)
    return max(candidates, key=score)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--old", required=True, help="netlist that the layout was made from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of each macro, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the cells' functions")
    parser.add_argument("--allowed", nargs="*", default=[], help="name prefixes that changed points may have")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets")
    parser.add_argument("--beside", nargs="*", default=[],
                        help="PATTERN=REGISTER: new registers that match stand beside that register")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--report", required=True, help="list of changed points to write")
    args = parser.parse_args()

    macro_pins = {}
    for lef in args.macro_lef:
        macro = None
        pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macro_pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1].replace("\\", "")
            elif words[0] == "DIRECTION" and macro and pin:
                macro_pins[macro][pin] = words[1]
    old = Netlist(args.old, macro_pins)
    new = Netlist(args.new, macro_pins)

    # Registers and macros must keep their names, and none may go
    gone = [name for name, (master, _) in old.cells.items()
            if (old.is_state(master) or old.is_macro(master)) and name not in new.cells]
    if gone:
        raise SystemExit(f"{len(gone)} registers or macros are not in the new netlist, such as {gone[:5]}")
    added = sorted(name for name, (master, _) in new.cells.items()
                   if (new.is_state(master) or new.is_macro(master)) and name not in old.cells)
    for name in added:
        if not FLOP.match(new.cells[name][0]):
            raise SystemExit(f"new cell {name} ({new.cells[name][0]}) is not a plain flip-flop")

    functions = read_functions(args.liberty)
    old_structure = structures(old)
    new_structure = structures(new)
    old_random = simulator(old, functions)
    new_random = simulator(new, functions)

    def differs(old_net, new_net):
        if old_structure(old_net) == new_structure(new_net):
            return False
        leaves = support(old, old_net) | support(new, new_net)
        if len(leaves) <= EXACT_LEAVES:
            size, columns = truth_columns(leaves)
            return (simulator(old, functions, size, columns)(old_net)
                    != simulator(new, functions, size, columns)(new_net))
        return old_random(old_net) != new_random(new_net)

    old_points = points(old)
    changed = []
    for point, net in sorted(points(new).items()):
        if point[1] in CLOCK_PINS and point[0] in added:
            continue
        if point not in old_points or point[0] in added:
            changed.append(point)
        elif differs(old_points[point], net):
            changed.append(point)
    clock_changes = [p for p in changed if p[1] in CLOCK_PINS or p[0] == "port"]
    if clock_changes:
        raise SystemExit(f"clock pins or output ports changed, which the ECO does not handle: {clock_changes[:5]}")
    if args.allowed:
        outside = [p for p in changed if not any(p[0].startswith(a) for a in args.allowed)]
        if outside:
            raise SystemExit(f"{len(outside)} changed points lie outside {args.allowed}, such as {outside[:5]}")

    # Cone copies
    lines = []
    made_cells = {}
    made_nets = {}

    def leaf_reference(leaf):
        kind = leaf[0]
        if kind == "register":
            return f"[eco_pin_net {tcl_word(leaf[1])} {leaf[2]}]"
        if kind == "macro":
            return f"[eco_pin_net {tcl_word(leaf[1])} {tcl_word(leaf[2])}]"
        if kind == "port":
            return f"[eco_port_net {tcl_word(leaf[1])}]"
        raise SystemExit(f"cone reaches {leaf}, which the ECO does not handle")

    def build(net):
        """Tcl expression of the layout net that carries the new netlist's net"""
        if net in made_nets:
            return made_nets[net]
        leaf = new.leaf(net)
        if leaf is not None:
            reference = leaf_reference(leaf)
            made_nets[net] = reference
            return reference
        cell, out_pin = new.drivers[net]
        master, pins = new.cells[cell]
        cell_name = args.prefix + cell.strip("_").replace(".", "_").replace("$", "_")
        net_name = args.prefix + "net_" + net.strip("_").replace(".", "_").replace("$", "_")
        made_nets[net] = f"[eco_net {tcl_word(net_name)}]"
        if cell not in made_cells:
            made_cells[cell] = cell_name
            connections = []
            for pin, pin_net in sorted(pins.items()):
                if new.is_output(master, pin):
                    out = args.prefix + "net_" + pin_net.strip("_").replace(".", "_").replace("$", "_")
                    made_nets.setdefault(pin_net, f"[eco_net {tcl_word(out)}]")
                    connections.append((pin, f"[eco_net {tcl_word(out)}]"))
            lines.append(f"eco_cell {tcl_word(cell_name)} {master}")
            for pin, reference in connections:
                lines.append(f"eco_connect {tcl_word(cell_name)} {pin} {reference}")
            for pin, pin_net in sorted(pins.items()):
                if not new.is_output(master, pin):
                    lines.append(f"eco_connect {tcl_word(cell_name)} {pin} {build(pin_net)}")
        return made_nets[net]

    # New registers first, so that cones can reach their outputs
    lines.append("# new registers, beside a register of the same clock branch")
    for name in added:
        master = new.cells[name][0]
        drive, vt = FLOP.match(master).groups()
        sibling = sibling_of(new, old, name, [rule.split("=", 1) for rule in args.beside])
        lines.append(f"eco_register {tcl_word(name)} SDFHx{drive}_ASAP7_75t_{vt} {tcl_word(sibling)}")
    lines.append("")
    lines.append("# changed points, each driven by a copy of its new cone")
    for name, pin in changed:
        reference = build(new.cells[name][1][pin])
        lines.append(f"eco_drive {tcl_word(name)} {pin} {reference}")
    lines.append("")
    lines.append("eco_sweep")

    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the netlists\n")
        out.write(f"#   {args.old}\n#   {args.new}\n\n")
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as out:
        out.write(f"registers added\t{len(added)}\n")
        out.write(f"points changed\t{len(changed)}\n")
        out.write(f"cells copied\t{len(made_cells)}\n")
        for name, pin in changed:
            out.write(f"point\t{name}\t{pin}\n")
        for name in added:
            out.write(f"added\t{name}\t{new.cells[name][0]}\n")
    print(f"eco cones: {len(added)} registers added, {len(changed)} points changed, "
          f"{len(made_cells)} cells copied")


if __name__ == "__main__":
    main()
