#!/usr/bin/env python3
# ==============================================================================
# mutant_cone.py : where a changed gate alters a register's next state
# ==============================================================================
"""Evaluate one register's next-state cone of a netlist on random states,
once as built and once with one gate given another cell's function, and
report the states where the two differ, with the next value of a second
register (the observer) in each of them.

This is an analysis, not a pass/fail check. It explains an equivalence
result: where every differing state has the observer's next value at a
level that hides the register (a valid flag at 0 beside its data, for
example), the change cannot reach an output and a sequential equivalence
proof is right to accept it. The script stops with an error on any cell
whose function it cannot read, on a missing register or gate, and when no
state differs, since then nothing was shown.
"""

import argparse
import collections
import gzip
import random
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "CON", "SN")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return instances, drivers


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = base_name(re.match(r'\s*"?(\w+)"?', cell).group(1))
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', cell, re.S):
                functions.setdefault(name, {})[pin] = function
    if not functions:
        sys.exit("error: no cell functions read from the Liberty files")
    return functions


def compile_function(function):
    expression = function
    for old, new in (("!", " not "), ("&", " and "), ("*", " and "), ("|", " or "), ("+", " or "), ("^", " != ")):
        expression = expression.replace(old, new)
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda match: f"pins['{match.group(1)}']", expression)
    return compile(expression.strip(), function, "eval")


class Cone:
    """The combinational cone behind one net, cut at registers and ports"""

    def __init__(self, instances, drivers, net):
        self.gates = []
        self.leaves = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                self.gates.append(drivers[current])
                continue
            if current in seen:
                continue
            seen.add(current)
            if current not in drivers:
                self.leaves.add(current)
                continue
            name, _ = drivers[current]
            master, pins = instances[name]
            if re.match(r"(S?DFF|SDF|TIE|ASYNC)", master) or name.startswith("u_tile") or "fakeram" in master:
                self.leaves.add(current)
                continue
            stack.append((current, True))
            for pin, input_net in pins.items():
                if pin not in OUTPUTS:
                    stack.append((input_net, False))
        self.net = net


def evaluate(cone, instances, functions, state, mutant=None, mutant_cell=None):
    values = dict(state)
    for name, pin in cone.gates:
        master, pins = instances[name]
        cell = mutant_cell if name == mutant else base_name(master)
        if cell not in functions or pin not in functions[cell]:
            sys.exit(f"error: no function for {cell} pin {pin}")
        inputs = {p: bool(values[n]) for p, n in pins.items() if p not in OUTPUTS}
        code = functions[cell][pin]
        if isinstance(code, str):
            code = functions[cell][pin] = compile_function(code)
        values[pins[pin]] = eval(code, {}, {"pins": inputs})
    return values[cone.net]


def data_net(instances, register):
    if register not in instances:
        sys.exit(f"error: no register {register}")
    return instances[register][1]["D"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", required=True, help="register whose next state is compared")
    parser.add_argument("--gate", required=True, help="gate given another function")
    parser.add_argument("--as-cell", required=True, help="cell whose function the gate takes, such as OR2x2")
    parser.add_argument("--observer", required=True, help="register whose next value is read in each differing state")
    parser.add_argument("--states", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    if args.gate not in instances:
        sys.exit(f"error: no gate {args.gate}")
    cone = Cone(instances, drivers, data_net(instances, args.register))
    if args.gate not in {name for name, _ in cone.gates}:
        sys.exit(f"error: {args.gate} is not in the cone of {args.register}")
    observer = Cone(instances, drivers, data_net(instances, args.observer))
    leaves = sorted(cone.leaves | observer.leaves)

    rng = random.Random(args.seed)
    differing = collections.Counter()
    for _ in range(args.states):
        state = {leaf: rng.random() < 0.5 for leaf in leaves}
        built = evaluate(cone, instances, functions, state)
        changed = evaluate(cone, instances, functions, state, args.gate, args.as_cell)
        if built != changed:
            differing[int(evaluate(observer, instances, functions, state))] += 1
    total = sum(differing.values())
    print(f"cone of {args.register}: {len(cone.gates)} gates, {len(cone.leaves)} leaves")
    print(f"{args.gate} as {args.as_cell}: {total} of {args.states} random states differ")
    for value in (0, 1):
        print(f"  {args.observer} next = {value}: {differing[value]}")
    if total == 0:
        sys.exit("error: no state differs, so nothing was shown")


if __name__ == "__main__":
    main()
