#!/usr/bin/env python3
# ==============================================================================
# added_cells.py : cells the layout adds to synthesis, by class
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import physical
from physical import ParseError

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
PHYSICAL = [("tap", re.compile(r"TAP_.*")), ("endcap", re.compile(r"PHY_EDGE_.*"))]
PHYSICAL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")
MASTER = re.compile(r"(\w+?)x(\d+p\d+|p\d+|\d+)(f?)_ASAP7_75t_(L|R|SL)")

# The layout tool names each new cell after the step that made it.
ADDED_NAMES = [
    ("input port buffer",   re.compile(r"input\d+")),
    ("output port buffer",  re.compile(r"output\d+")),
    ("held input buffer",   re.compile(r"port_buffer\d*")),
    ("scan output buffer",  re.compile(r"scan_out_buffer_\d+")),
    ("SRAM clock buffer",   re.compile(r"g_bank_\d+_u_ram_(low|high)_u_ram_(clock|delay_\d+)\d*")),
    ("clock tree buffer",   re.compile(r"clkbuf_.*|clkload\d+|clkinv.*")),
    ("hold buffer",         re.compile(r"hold\d+")),
    ("rebuilt logic",       re.compile(r"remap\d+")),
    ("repeater",            re.compile(r"(rebuffer|split|wire|load_slew|place|max_cap|max_length"
                                       r"|fanout|buffer|clone)\d+")),
]

PIN_GROUPS = [
    (re.compile(r"tri_(p\d|valid)"), "tile vertex input"),
    (re.compile(r"ray_\w+"), "tile ray input"),
    (re.compile(r"hit_\w+"), "tile hit output"),
    (re.compile(r"(scan_\w+|rst_n|clk)"), "tile scan, reset or clock"),
]
SRAM_PINS = {"rd_out": "SRAM read data", "wd_in": "SRAM write data", "addr_in": "SRAM address",
             "we_in": "SRAM write control", "ce_in": "SRAM write control", "clk": "SRAM clock"}
PORT_GROUPS = [
    (re.compile(r"job_\w+"), "job port"),
    (re.compile(r"res_\w+"), "result port"),
    (re.compile(r"fill_data"), "fill data port"),
    (re.compile(r"fill_addr"), "fill address port"),
    (re.compile(r"fill_\w+"), "fill control port"),
    (re.compile(r"apb_\w+|pclk|presetn"), "APB port"),
    (re.compile(r"scan_in|scan_out"), "scan data port"),
    (re.compile(r"scan_en|test_mode"), "test control port"),
    (re.compile(r"rst_n|clk"), "reset or clock port"),
    (re.compile(r"tri_\w+"), "vertex port"),
    (re.compile(r"ray_\w+"), "ray port"),
    (re.compile(r"hit_\w+"), "hit port"),
]
REGISTER_GROUPS = [
    (re.compile(r"u_block_buffer\.fill_data_q.*"), "fill data register"),
    (re.compile(r"u_block_buffer\.fill_addr_q.*"), "fill address register"),
    (re.compile(r"u_block_buffer\..*"), "fill control register"),
    (re.compile(r"u_ray_broadcast\.g_bank\[\d+\]\.constants_q.*"), "broadcast constants register"),
    (re.compile(r"u_ray_broadcast\..*"), "broadcast vertex control register"),
    (re.compile(r"u_hit_reduction\.g_bank\[\d+\]\.u_node\..*"), "bank node register"),
    (re.compile(r"u_hit_reduction\.u_store\..*"), "any-hit store register"),
    (re.compile(r"u_hit_reduction\..*"), "reduction chain register"),
    (re.compile(r"u_job_intake\..*"), "job intake register"),
    (re.compile(r"u_result_queue\..*"), "result queue register"),
    (re.compile(r"u_(reset_sync|apb_reset_sync)\..*"), "reset synchronizer"),
    (re.compile(r"u_(control|apb_regs)\..*"), "control or APB register"),
]
FILL_SINKS = {"SRAM write data": "fill write data", "SRAM address": "fill address",
              "SRAM write control": "fill controls"}
FILL_SOURCES = {"fill data register": "fill write data", "fill data port": "fill write data",
                "fill address register": "fill address", "fill address port": "fill address",
                "fill control register": "fill controls", "fill control port": "fill controls"}
REDUCTION = {"tile hit output", "bank node register", "any-hit store register", "reduction chain register"}
JOB_RESULT = {"job intake register", "job port", "result queue register", "result port"}

DEPTH = 8
VISITS = 400


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_synthesis(path):
    """Instance name to master of a flat synthesized netlist."""
    cells = {}
    module = None
    pattern = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with physical.open_text(path) as handle:
        for line in handle:
            if line.startswith("module "):
                if module is not None:
                    raise ParseError(f"{path}: holds more than one module")
                module = line.split()[1].split("(")[0]
                continue
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                cells[physical.unescape(match.group(2))] = match.group(1)
    if module is None or not cells:
        raise ParseError(f"{path}: no module with instances")
    return module, cells


class Layout:
    def __init__(self, def_path, lef, liberty):
        self.design = physical.read_def(def_path)
        if not self.design.components:
            raise ParseError(f"{def_path}: no COMPONENTS")
        self.netlist = physical.Netlist(self.design, liberty, lef)
        self.lef = lef

    def master(self, instance):
        return self.design.components[instance].master


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def physical_kind(name, master):
    if not PHYSICAL_MASTER.fullmatch(master):
        return None
    if master.startswith("TAPCELL"):
        for kind, pattern in PHYSICAL:
            if pattern.fullmatch(name):
                return kind
        raise ParseError(f"tap cell {name} is neither a tap nor an end cap by its name")
    return "decap" if master.startswith("DECAP") else "filler"


def split_master(master):
    match = MASTER.fullmatch(master)
    if not match:
        if re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", master):
            return master.rsplit("_ASAP7", 1)[0], "", master.rsplit("_", 1)[1]
        raise ParseError(f"master {master} is not a cell of the kit")
    return match.group(1), match.group(2) + match.group(3), match.group(4)


def change_of(before, after):
    if before == after:
        return "unchanged"
    function_before, drive_before, vt_before = split_master(before)
    function_after, drive_after, vt_after = split_master(after)
    if function_before.startswith("DFFHQN") and function_after.startswith("SDFH"):
        return "scan swap"
    if function_before != function_after:
        return "function changed"
    if drive_before == drive_after:
        return "Vt only"
    return "drive" if vt_before == vt_after else "drive and Vt"


def added_kind(name):
    for kind, pattern in ADDED_NAMES:
        if pattern.fullmatch(name):
            return kind
    return None


def pin_group(layout, instance, pin):
    """Group of a pin that starts or ends a path, None for plain logic."""
    if instance == "PIN":
        base = re.sub(r"\[\d+\]$", "", pin)
        for pattern, group in PORT_GROUPS:
            if pattern.fullmatch(base):
                return group
        return "other port"
    master = layout.master(instance)
    kind = layout.netlist.kind(instance)
    base = re.sub(r"\[\d+\]$", "", physical.unescape(pin))
    if kind == "macro":
        if master.startswith("fakeram"):
            if base not in SRAM_PINS:
                raise ParseError(f"SRAM pin {base} of {instance} has no group")
            return SRAM_PINS[base]
        for pattern, group in PIN_GROUPS:
            if pattern.fullmatch(base):
                return group
        raise ParseError(f"pin {base} of {instance} ({master}) has no group")
    if kind in ("flop", "latch", "clock_gate"):
        name = physical.unescape(instance)
        for pattern, group in REGISTER_GROUPS:
            if pattern.fullmatch(name):
                return group
        # Registers of a level without these units go by their first name.
        return "register " + re.split(r"[.\[$]", name)[0]
    if master.startswith("TIE"):
        return "tie"
    return None


# Sources and sinks of a net pass through the buffers and inverters that the
# layout added, and where they end on plain logic, through that logic to the
# nearest registers, macros or ports.
class Tracer:

    def __init__(self, layout, added):
        self.layout = layout
        self.netlist = layout.netlist
        self.added = added
        self.through = {}

    def transparent(self, instance):
        if instance not in self.through:
            self.through[instance] = (physical.unescape(instance) in self.added
                                      and self.netlist.single_input(instance) is not None)
        return self.through[instance]

    def output_nets(self, instance):
        cell = self.netlist.cells[self.layout.master(instance)]
        return [self.netlist.net(instance, pin) for pin, direction in cell.pins.items()
                if direction == "output" and self.netlist.net(instance, pin)]

    def input_nets(self, instance):
        return [net for net in (self.netlist.net(instance, pin) for pin in self.netlist.inputs(instance)) if net]

    def sinks(self, net, seen=None):
        """Loads past the added buffers, as (instance, pin) pairs."""
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        for instance, pin in self.netlist.loads.get(net, []):
            if instance != "PIN" and self.transparent(instance):
                for output in self.output_nets(instance):
                    found.extend(self.sinks(output, seen))
            else:
                found.append((instance, pin))
        return found

    def source(self, net):
        """Driver before the added buffers, as an (instance, pin) pair."""
        for _ in range(1000):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN" or not self.transparent(instance):
                return driver
            net = self.netlist.net(instance, self.netlist.single_input(instance)[0])
        raise ParseError(f"net {net} loops through added buffers")

    def groups_forward(self, endpoints):
        groups = Counter()
        front, visits = list(endpoints), 0
        for _ in range(DEPTH):
            following = []
            for instance, pin in front:
                group = pin_group(self.layout, instance, pin)
                if group:
                    groups[(group, "" if instance == "PIN" else re.sub(r"\[\d+\]$", "", physical.unescape(pin)))] += 1
                    continue
                visits += 1
                if visits > VISITS:
                    break
                for output in self.output_nets(instance):
                    following.extend(self.sinks(output))
            front = following
            if not front:
                break
        return groups

    def groups_backward(self, endpoints):
        groups = Counter()
        front, visits = list(endpoints), 0
        for _ in range(DEPTH):
            following = []
            for endpoint in front:
                if endpoint is None:
                    continue
                instance, pin = endpoint
                group = pin_group(self.layout, instance, pin)
                if group:
                    groups[group] += 1
                    continue
                visits += 1
                if visits > VISITS:
                    break
                following.extend(self.source(net) for net in self.input_nets(instance))
            front = following
            if not front:
                break
        return groups


def net_group(sources, sinks):
    """Group of a buffered net, from the groups at its two ends."""
    sink_groups = {group for group, _ in sinks}
    sink_pins = {pin for _, pin in sinks}
    if "SRAM read data" in sources and "tile vertex input" in sink_groups:
        return "vertex data"
    for group in sorted(sink_groups):
        if group in FILL_SINKS:
            return FILL_SINKS[group]
    for group in sorted(sources):
        if group in FILL_SOURCES:
            return FILL_SOURCES[group]
    if sources & {"broadcast constants register", "broadcast vertex control register"} \
            or sink_groups & {"tile ray input", "tile vertex input"}:
        return "ray constants"
    if "SRAM read data" in sources or (sources | sink_groups) & REDUCTION:
        return "reduction chain and bank-node links"
    if (sources | sink_groups) & JOB_RESULT:
        return "job and result paths"
    if sources & {"vertex port", "ray port"}:
        return "input paths"
    if "hit port" in sink_groups:
        return "output paths"
    if "test control port" in sources:
        return "scan enable and test"
    if sink_pins and sink_pins <= {"SI"}:
        return "scan shift"
    if sources & {"reset synchronizer", "reset or clock port"}:
        return "resets"
    return "others"


def hold_group(sinks):
    """Endpoint group of a hold buffer: register group and pin."""
    if not sinks:
        return "no endpoint"
    (group, pin), _ = sinks.most_common(1)[0]
    return f"{group} {pin}".strip()


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
def clock_cells(layout, roots):
    """Buffers, inverters and clock gates on the nets of each clock port."""
    netlist = layout.netlist
    tracer = Tracer(layout, set())
    found = {}
    for root in roots:
        port = layout.design.pins.get(root)
        if port is None or not port.net:
            raise ParseError(f"{layout.design.path}: no clock port {root}")
        front = [port.net]
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                if instance == "PIN":
                    continue
                kind = netlist.kind(instance)
                if kind == "clock_gate" and physical.unescape(pin) == "CLK":
                    found.setdefault(instance, root)
                    front.extend(tracer.output_nets(instance))
                elif kind == "logic" and netlist.single_input(instance):
                    found.setdefault(instance, root)
                    front.extend(tracer.output_nets(instance))
    return found


# ------------------------------------------------------------------------------
# Breakdown of one layout
# ------------------------------------------------------------------------------
class Breakdown:
    def __init__(self, layout, synthesis, clocks):
        self.layout = layout
        self.cells = {}
        self.physical = Counter()
        self.macros = 0
        for name, component in layout.design.components.items():
            plain = physical.unescape(name)
            kind = physical_kind(plain, component.master)
            if kind:
                self.physical[kind] += 1
            elif layout.netlist.kind(name) == "macro":
                self.macros += 1
            else:
                self.cells[plain] = (name, component.master)

        synthesis_cells = {name: master for name, master in synthesis.items()
                           if not (master in layout.lef.macros
                                   and layout.lef.macros[master].kind.startswith("BLOCK"))}
        self.synthesis = synthesis_cells
        kept = [name for name in self.cells if name in synthesis_cells]
        if len(kept) < 0.5 * len(synthesis_cells):
            raise ParseError(f"only {len(kept)} of {len(synthesis_cells)} synthesized cells are in the layout: "
                             "it does not come from this netlist")
        self.added = {name for name in self.cells if name not in synthesis_cells}
        self.removed = {name: master for name, master in synthesis_cells.items() if name not in self.cells}

        self.changes = Counter()
        self.resized = Counter()
        for name in kept:
            change = change_of(synthesis_cells[name], self.cells[name][1])
            self.changes[change] += 1
            if change in ("drive", "drive and Vt"):
                self.resized[split_master(self.cells[name][1])[0]] += 1

        self.removed_kinds = Counter()
        for name, master in self.removed.items():
            function = split_master(master)[0]
            if function.startswith(("BUF", "HB")):
                self.removed_kinds["buffer"] += 1
            elif function.startswith("INV"):
                self.removed_kinds["inverter"] += 1
            elif function.startswith("TIE"):
                self.removed_kinds["tie"] += 1
            else:
                self.removed_kinds["logic"] += 1

        on_clock = clock_cells(layout, clocks)
        tracer = Tracer(layout, self.added)
        self.classes = {}
        self.detail = defaultdict(Counter)
        self.nets = defaultdict(set)
        self.pairs = defaultdict(Counter)
        self.spans = defaultdict(list)
        self.group_of = {}
        for name in sorted(self.added):
            instance, master = self.cells[name]
            kind = added_kind(name)
            if master.startswith("TIE"):
                kind = "tie"
            elif instance in on_clock and kind != "SRAM clock buffer":
                kind = "clock tree buffer" if on_clock[instance] == clocks[0] else "APB clock tree buffer"
            elif kind is None:
                kind = "other"
            self.classes[name] = kind
            if kind in ("repeater", "hold buffer", "other"):
                self._trace(tracer, name, instance, kind)
            elif kind in ("input port buffer", "held input buffer", "output port buffer"):
                self._port(name, instance, kind)

    def _trace(self, tracer, name, instance, kind):
        netlist = self.layout.netlist
        if netlist.single_input(instance) is None:
            self.detail[kind]["not a buffer or inverter"] += 1
            return
        input_net = netlist.net(instance, netlist.single_input(instance)[0])
        source = tracer.source(input_net)
        sinks = []
        for output in tracer.output_nets(instance):
            sinks.extend(tracer.sinks(output))
        source_groups = set(tracer.groups_backward([source]))
        sink_groups = tracer.groups_forward(sinks)
        if kind == "hold buffer":
            group = hold_group(sink_groups)
        else:
            group = net_group(source_groups, sink_groups)
        self.detail[kind][group] += 1
        self.group_of[name] = group
        self.nets[(kind, group)].add(source)
        ends = " + ".join(sorted(source_groups)) or "logic"
        targets = " + ".join(sorted({g for g, _ in sink_groups})) or "logic"
        self.pairs[(kind, group)][f"{ends} -> {targets}"] += 1
        self.spans[(kind, group)].append(self._span(source, sinks))

    def _location(self, endpoint):
        design = self.layout.design
        instance, pin = endpoint
        if instance == "PIN":
            shapes = design.pins[pin].shapes
            if not shapes:
                return None
            _, x0, y0, x1, y1 = shapes[0]
            return (x0 + x1) / 2 / design.units, (y0 + y1) / 2 / design.units
        component = design.components[instance]
        macro = self.layout.lef.macros.get(component.master)
        x, y = component.x / design.units, component.y / design.units
        if macro is None or not macro.kind.startswith("BLOCK"):
            return x, y
        lef_pin = macro.pins.get(physical.unescape(pin))
        if lef_pin is None or not lef_pin.shapes:
            return x + macro.width / 2, y + macro.height / 2
        _, x0, y0, x1, y1 = lef_pin.shapes[0]
        px, py = (x0 + x1) / 2, (y0 + y1) / 2
        flip_x = component.orient in ("FN", "S")
        flip_y = component.orient in ("FS", "S")
        return (x + (macro.width - px if flip_x else px), y + (macro.height - py if flip_y else py))

    def _span(self, source, sinks):
        """Longest Manhattan distance from the net's source to a sink, in um."""
        if source is None:
            return 0.0
        start = self._location(source)
        longest = 0.0
        for sink in sinks:
            end = self._location(sink)
            if start and end:
                longest = max(longest, abs(start[0] - end[0]) + abs(start[1] - end[1]))
        return longest

    def _port(self, name, instance, kind):
        netlist = self.layout.netlist
        for pin in netlist.inputs(instance) if kind != "output port buffer" else []:
            driver = netlist.driver.get(netlist.net(instance, pin))
            group = pin_group(self.layout, *driver) if driver and driver[0] == "PIN" else "not on a port"
            self.detail[kind][group] += 1
        if kind == "output port buffer":
            groups = Counter()
            for net in Tracer(self.layout, set()).output_nets(instance):
                for load in netlist.loads.get(net, []):
                    if load[0] == "PIN":
                        groups[pin_group(self.layout, *load)] += 1
            self.detail[kind][groups.most_common(1)[0][0] if groups else "not on a port"] += 1

    def own_cells(self):
        return len(self.cells)

    def class_counts(self):
        return Counter(self.classes.values())


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
CLASS_ORDER = ["input port buffer", "held input buffer", "output port buffer", "repeater",
               "hold buffer", "clock tree buffer", "APB clock tree buffer", "SRAM clock buffer",
               "tie", "scan output buffer", "rebuilt logic", "other"]


def print_table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    line = "  ".join(f"{{:<{widths[0]}}}" if index == 0 else f"{{:>{width}}}"
                     for index, width in enumerate(widths))
    print(line.format(*header))
    for row in rows:
        print(line.format(*row))


def report(breakdown, first_seen, stage_names, top_pairs):
    counts = breakdown.class_counts()
    print(f"Layout {breakdown.layout.design.path}")
    print(f"synthesis cells {len(breakdown.synthesis)}  layout cells {breakdown.own_cells()}  "
          f"macros {breakdown.macros}  kept {len(breakdown.synthesis) - len(breakdown.removed)}  "
          f"added {len(breakdown.added)}  removed {len(breakdown.removed)}")
    print()

    print("== Added cells by class")
    header = ["class", "cells"] + stage_names
    rows = []
    for kind in CLASS_ORDER:
        if not counts.get(kind):
            continue
        row = [kind, counts[kind]]
        for stage in stage_names:
            row.append(sum(1 for name, cls in breakdown.classes.items() if cls == kind and first_seen.get(name) == stage))
        rows.append(row)
    unknown = set(counts) - set(CLASS_ORDER)
    if unknown:
        raise ParseError(f"classes without a row: {sorted(unknown)}")
    rows.append(["all added", len(breakdown.added)] +
                [sum(1 for name in breakdown.added if first_seen.get(name) == stage) for stage in stage_names])
    print_table(rows, header)
    print()

    print("== Synthesized cells kept, removed and changed")
    rows = [[f"kept, {change}", count] for change, count in sorted(breakdown.changes.items())]
    rows += [[f"removed {kind}", count] for kind, count in sorted(breakdown.removed_kinds.items())]
    print_table(rows, ["change", "cells"])
    print()
    print("resized by function: " + ", ".join(f"{function} {count}" for function, count
                                              in breakdown.resized.most_common(8)))
    print()

    for kind in ("input port buffer", "held input buffer", "output port buffer"):
        if breakdown.detail.get(kind):
            print(f"== {kind} by port group")
            print_table([[group, count] for group, count in breakdown.detail[kind].most_common()],
                        ["port group", "cells"])
            print()

    for kind in ("repeater", "hold buffer", "other"):
        if not breakdown.detail.get(kind):
            continue
        print(f"== {kind} by {'endpoint' if kind == 'hold buffer' else 'net'} group")
        rows = []
        for group, count in breakdown.detail[kind].most_common():
            nets = len(breakdown.nets[(kind, group)])
            spans = sorted(breakdown.spans[(kind, group)])
            median = spans[len(spans) // 2] if spans else 0.0
            stages = [sum(1 for name, cell_group in breakdown.group_of.items()
                          if cell_group == group and breakdown.classes[name] == kind and first_seen.get(name) == stage)
                      for stage in stage_names]
            rows.append([group, count, nets, f"{count / nets:.1f}" if nets else "-", f"{median:.0f}"] + stages)
        print_table(rows, ["group", "cells", "source nets", "per net", "median span um"] + stage_names)
        print()
        for group, _ in breakdown.detail[kind].most_common():
            for pair, count in breakdown.pairs[(kind, group)].most_common(top_pairs):
                print(f"  {kind} | {group} | {pair} | {count}")
        print()

    others = [name for name, cls in breakdown.classes.items() if cls == "other"]
    if others:
        print("other cells: " + " ".join(sorted(others)[:20]))
        print()

    print("== Physical cells, left out of the comparison")
    print_table([[kind, count] for kind, count in sorted(breakdown.physical.items())], ["kind", "cells"])


def main():
    parser = argparse.ArgumentParser(description="cells that layout adds to a synthesized netlist, by class")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="layout to break down")
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="earlier stage, oldest first, counted apart")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock ports, main clock first")
    parser.add_argument("--pairs", type=int, default=4, help="source and sink pairs shown a group")
    arguments = parser.parse_args()

    try:
        lef = physical.read_lef(arguments.lef)
        liberty = physical.read_liberty(arguments.liberty)
        module, synthesis = read_synthesis(arguments.netlist)

        stages = []
        for name, path in arguments.stage + [["final", arguments.def_path]]:
            layout = Layout(path, lef, liberty)
            if layout.design.name != module:
                raise ParseError(f"{path} holds {layout.design.name}, the netlist {module}")
            stages.append((name, Breakdown(layout, synthesis, arguments.clocks)))

        first_seen = {}
        for name, breakdown in stages:
            for cell in breakdown.added:
                first_seen.setdefault(cell, name)

        print("== Stages")
        rows = []
        previous = None
        for name, breakdown in stages:
            counts = breakdown.class_counts()
            new = breakdown.added - (previous.added if previous else set())
            gone = (previous.added - breakdown.added) if previous else set()
            rows.append([name, breakdown.own_cells(), len(breakdown.added), len(new), len(gone),
                         len(breakdown.removed), counts.get("input port buffer", 0) + counts.get("held input buffer", 0)
                         + counts.get("output port buffer", 0), counts.get("repeater", 0),
                         counts.get("hold buffer", 0),
                         counts.get("clock tree buffer", 0) + counts.get("APB clock tree buffer", 0)
                         + counts.get("SRAM clock buffer", 0),
                         counts.get("rebuilt logic", 0), breakdown.changes.get("drive", 0)
                         + breakdown.changes.get("drive and Vt", 0), breakdown.changes.get("Vt only", 0)])
            previous = breakdown
        print_table(rows, ["stage", "cells", "added", "new", "gone", "removed", "ports", "repeaters",
                           "hold", "clock", "rebuilt", "resized", "Vt only"])
        print()
        report(stages[-1][1], first_seen, [name for name, _ in stages], arguments.pairs)
    except ParseError as error:
        print(f"error: {error}")
        print("Added cells FAILED: input could not be read or classified")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
