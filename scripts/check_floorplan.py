#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

import physical
from physical import ParseError, unescape

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
TILE_UTILIZATION     = 0.58
TOP_UTILIZATION      = 0.52
OUTLINE_BAND         = 0.01
PLACED_GROWTH        = 0.05
TILE_ASPECT          = 1.5
TILE_ASPECT_BAND     = 0.03
TOP_ASPECT           = 2.4
TOP_ASPECT_BAND      = 0.1
CHANNEL_LIMIT        = 10.0
TILE_MAX_LAYER       = "M5"
TOP_MAX_LAYER        = "M7"
TOP_POWER_LAYERS     = ("M8", "M9")
TILE_CHAINS          = 4
CHAIN_BALANCE        = 2
CHAIN_LIMIT          = 2000
TOP_CLOCK_CHAINS     = {"clk": range(64, 71), "pclk": range(71, 72)}
ASYNC_INPUTS         = ("rst_n", "presetn")
PIN_CENTRING         = 0.05
TILE_COUNT           = 16
SRAM_COUNT           = 8

TOP_PIN_EDGES = [
    ("west",  r"(job|res)_.*"),
    ("north", r"fill_.*"),
    ("south", r"(clk|rst_n|pclk|presetn|test_mode|apb_.*|scan_.*)"),
]

TILE_MASTER = "triangle_tile"
SRAM_MASTER = re.compile(r"fakeram7_\w+")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")


class Report:
    def __init__(self):
        self.violations = []

    def figure(self, name, value, target=""):
        print(f"{name:<28} {value:<22} {target}")

    def violation(self, rule, text):
        self.violations.append(f"violation: {rule}: {text}")


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def core_box(design, lef):
    """The rows span the core, since the DEF carries no core box of its own."""
    if not design.rows:
        raise ParseError(f"{design.path}: no ROW lines")
    boxes = []
    for name, site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in lef.sites:
            raise ParseError(f"{design.path}: row {name} names site {site}, which no LEF defines")
        width, height = (round(size * design.units) for size in lef.sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def instance_box(design, lef, component):
    macro = lef.macros[component.master]
    width, height = physical.placed_size(component.orient, macro.width, macro.height)
    units = design.units
    return (component.x, component.y,
            component.x + round(width * units), component.y + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def edge_of(box, area):
    """The die edge that a pin shape touches, or None."""
    touches = []
    if box[0] <= area[0]:
        touches.append("west")
    if box[2] >= area[2]:
        touches.append("east")
    if box[1] <= area[1]:
        touches.append("south")
    if box[3] >= area[3]:
        touches.append("north")
    return touches[0] if len(touches) == 1 else None


def pin_edge_of_macro(macro):
    """The edge of a macro's drawing that holds most of its signal pins."""
    votes = defaultdict(int)
    area = (0.0, 0.0, macro.width, macro.height)
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin.shapes:
            edge = edge_of((x0, y0, x1, y1), area)
            if edge:
                votes[edge] += 1
    if not votes:
        raise ParseError(f"LEF of {macro.name} has no signal pin on its edge")
    return max(votes, key=votes.get)


def turned_edge(edge, orient):
    mirror_x = {"west": "east", "east": "west"}
    mirror_y = {"south": "north", "north": "south"}
    if orient == "N":
        return edge
    if orient == "FN":
        return mirror_x.get(edge, edge)
    if orient == "FS":
        return mirror_y.get(edge, edge)
    if orient == "S":
        return mirror_x.get(edge, mirror_y.get(edge, edge))
    return None


# ------------------------------------------------------------------------------
# Areas and outline
# ------------------------------------------------------------------------------
def cell_area(design, lef):
    area = 0.0
    count = 0
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            raise ParseError(f"{design.path}: no LEF for {component.master} ({component.name})")
        if macro.kind.startswith("BLOCK") or PHYSICAL_ONLY.fullmatch(component.master):
            continue
        area += macro.width * macro.height
        count += 1
    return area, count


def synthesized_area(netlist_path, lef):
    """Cell area of a synthesized netlist, each DFFHQN at the size of its SDFH twin."""
    area = 0.0
    count = 0
    with physical.open_text(netlist_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 3 or words[-1] != "(" or words[0] not in lef.macros:
                continue
            macro = lef.macros[words[0]]
            if macro.kind.startswith("BLOCK"):
                continue
            twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", words[0])
            macro = lef.macros.get(twin, macro)
            area += macro.width * macro.height
            count += 1
    if not count:
        raise ParseError(f"{netlist_path}: no standard cells found")
    return area, count


def check_outline(report, design, lef, settings, level, tile_design, netlist_path, tile_area=None):
    core = core_box(design, lef)
    width = design.microns(core[2] - core[0])
    height = design.microns(core[3] - core[1])
    core_area = width * height
    placed_area, placed_cells = cell_area(design, lef)
    synthesized, synthesized_cells = synthesized_area(netlist_path, lef)
    report.figure("core", f"{width:.2f} x {height:.2f} um")
    report.figure("synthesized cells", f"{synthesized_cells} cells, {synthesized:.0f} um2", "flops at scan size")
    report.figure("placed cells", f"{placed_cells} cells, {placed_area:.0f} um2", "taps and fill excluded")

    # Tiles count at their own placed cell area, and SRAMs at their outline.
    inner = 0.0
    outline_inner = None
    if level == "top":
        tiles = [c for c in design.components.values() if c.master == TILE_MASTER]
        srams = [c for c in design.components.values() if SRAM_MASTER.fullmatch(c.master)]
        source = "given"
        if tile_area is None:
            tile_area, _ = cell_area(tile_design, lef)
            source = f"from {tile_design.path}"
        sram_area = sum(lef.macros[c.master].width * lef.macros[c.master].height for c in srams)
        inner = len(tiles) * tile_area + sram_area
        report.figure("tile cells", f"{len(tiles)} x {tile_area:.0f} um2", source)
        report.figure("SRAMs", f"{len(srams)}, {sram_area:.0f} um2")

        # The outline was sized once, with the tile area that the settings
        # keep, so later savings in the tile leave it as it was.
        frozen = settings.get("OUTLINE_TILE_AREA")
        if frozen is not None:
            try:
                frozen = float(frozen)
            except ValueError:
                raise ParseError(f"OUTLINE_TILE_AREA is '{frozen}', not a number")
            outline_inner = len(tiles) * frozen + sram_area
            report.figure("outline tile cells", f"{len(tiles)} x {frozen:.0f} um2", "OUTLINE_TILE_AREA")
        target, aspect, aspect_target, band = TOP_UTILIZATION, width / height, TOP_ASPECT, TOP_ASPECT_BAND
    else:
        target, aspect, aspect_target, band = TILE_UTILIZATION, max(width, height) / min(width, height), \
            TILE_ASPECT, TILE_ASPECT_BAND

    outline = (synthesized + (inner if outline_inner is None else outline_inner)) / core_area
    placed = (placed_area + inner) / core_area
    report.figure("outline utilization", f"{100 * outline:.1f} %",
                  f"target {100 * target:.0f} % +/- {100 * OUTLINE_BAND:.0f}")
    report.figure("placed utilization", f"{100 * placed:.1f} %",
                  f"at most {100 * (target + PLACED_GROWTH):.0f} %")
    if abs(outline - target) > OUTLINE_BAND:
        report.violation("utilization", f"outline {100 * outline:.1f} % is outside {100 * target:.0f} "
                                        f"+/- {100 * OUTLINE_BAND:.0f} %")
    if placed > target + PLACED_GROWTH:
        report.violation("utilization", f"placed {100 * placed:.1f} % is over {100 * (target + PLACED_GROWTH):.0f} %")
    report.figure("aspect ratio", f"{aspect:.3f} : 1", f"target {aspect_target} +/- {band}")
    if abs(aspect - aspect_target) > band:
        report.violation("aspect", f"core {width:.2f} x {height:.2f} um is {aspect:.3f}:1, "
                                   f"outside {aspect_target} +/- {band}")
    if level == "top" and height > width:
        report.violation("aspect", "the top's long edge must run east and west")
    if level == "tile" and width > height:
        report.violation("aspect", "the tile's short edge must be horizontal")
    if not inside(core, design.die):
        report.violation("outline", "the rows reach outside the die")
    return core


# ------------------------------------------------------------------------------
# Macros, channels and keep-outs
# ------------------------------------------------------------------------------
def check_macros(report, design, lef, settings, core):
    macros = [c for c in design.components.values()
              if lef.macros[c.master].kind.startswith("BLOCK")]
    tiles = sorted((c for c in macros if c.master == TILE_MASTER),
                   key=lambda c: int(re.search(r"(\d+)$", c.name).group(1)))
    srams = [c for c in macros if SRAM_MASTER.fullmatch(c.master)]
    boxes = {c.name: instance_box(design, lef, c) for c in macros}

    if len(tiles) != TILE_COUNT:
        report.violation("macros", f"{len(tiles)} tiles placed, {TILE_COUNT} expected")
    if len(srams) != SRAM_COUNT:
        report.violation("macros", f"{len(srams)} SRAMs placed, {SRAM_COUNT} expected")
    for component in macros:
        if component.status not in ("FIXED", "PLACED", "COVER"):
            report.violation("macros", f"{unescape(component.name)} is not placed")
        if not inside(boxes[component.name], core):
            report.violation("keep-out", f"{unescape(component.name)} lies outside the core")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(boxes[first.name], boxes[second.name]):
                report.violation("keep-out", f"{unescape(first.name)} overlaps {unescape(second.name)}")

    # Rows and cells keep the halo that the rows were cut with.
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * design.units
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * design.units
    keep_outs = [(b[0] - halo_x + 1, b[1] - halo_y + 1, b[2] + halo_x - 1, b[3] + halo_y - 1)
                 for b in boxes.values()]
    intruders = 0
    for component in design.components.values():
        if component.name in boxes or component.status not in ("FIXED", "PLACED"):
            continue
        box = instance_box(design, lef, component)
        for keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 5:
                    report.violation("keep-out", f"{unescape(component.name)} lies within a macro halo")
                break
    if intruders > 5:
        report.violation("keep-out", f"{intruders} cells in all lie within macro halos")
    report.figure("macro halo", f"{halo_x / design.units:.1f} x {halo_y / design.units:.1f} um",
                  f"{intruders} cells inside")

    if len(tiles) != TILE_COUNT:
        return
    check_tile_rows(report, design, lef, tiles, boxes)
    check_srams(report, design, lef, tiles, srams, boxes)


def check_tile_rows(report, design, lef, tiles, boxes):
    # Tile i sits in column i/2, north for even i and south for odd i.
    north = [t for t in tiles if int(re.search(r"(\d+)$", t.name).group(1)) % 2 == 0]
    south = [t for t in tiles if int(re.search(r"(\d+)$", t.name).group(1)) % 2 == 1]
    south_top = max(boxes[t.name][3] for t in south)
    north_bottom = min(boxes[t.name][1] for t in north)
    if north_bottom <= south_top:
        report.violation("keep-out", "the north and south tile rows leave no spine")
    for tile in north:
        if boxes[tile.name][1] < south_top:
            report.violation("orientation", f"{tile.name} (even) is not in the north row")
    for tile in south:
        if boxes[tile.name][3] > north_bottom:
            report.violation("orientation", f"{tile.name} (odd) is not in the south row")

    widest = 0.0
    for row_name, row in (("north", north), ("south", south)):
        ordered = sorted(row, key=lambda t: boxes[t.name][0])
        for index, tile in enumerate(ordered):
            column = int(re.search(r"(\d+)$", tile.name).group(1)) // 2
            if index != column:
                report.violation("orientation", f"{tile.name} is in column {index}, not {column}")
        for left, right in zip(ordered, ordered[1:]):
            gap = design.microns(boxes[right.name][0] - boxes[left.name][2])
            widest = max(widest, gap)
            if gap > CHANNEL_LIMIT:
                report.violation("channel", f"{gap:.3f} um between {left.name} and {right.name}, "
                                            f"over {CHANNEL_LIMIT} um")
    report.figure("tile channels", f"widest {widest:.3f} um", f"limit {CHANNEL_LIMIT} um")

    # Even columns keep the pin end east, odd ones turn it west, so both
    # columns of a bank meet at its logic strip.
    allowed = {("north", 0): "N", ("north", 1): "FN", ("south", 0): "FS", ("south", 1): "S"}
    pin_edge = pin_edge_of_macro(lef.macros[TILE_MASTER])
    for row_name, row in (("north", north), ("south", south)):
        facing = "south" if row_name == "north" else "north"
        for tile in row:
            column = int(re.search(r"(\d+)$", tile.name).group(1)) // 2
            expected = allowed[(row_name, column % 2)]
            if tile.orient != expected:
                report.violation("orientation", f"{tile.name} is {tile.orient}, {row_name} row column "
                                                f"{column} needs {expected}")
            elif turned_edge(pin_edge, tile.orient) != facing:
                report.violation("orientation", f"{tile.name} pins face {turned_edge(pin_edge, tile.orient)}, "
                                                f"not the spine")
    report.figure("spine", f"{design.microns(north_bottom - south_top):.2f} um")


def check_srams(report, design, lef, tiles, srams, boxes):
    south_top = max(boxes[t.name][3] for t in tiles if int(re.search(r"(\d+)$", t.name).group(1)) % 2)
    north_bottom = min(boxes[t.name][1] for t in tiles if not int(re.search(r"(\d+)$", t.name).group(1)) % 2)
    banks = defaultdict(dict)
    for sram in srams:
        name = unescape(sram.name)
        box = boxes[sram.name]
        if sram.orient not in ("N", "FN"):
            report.violation("sram-orientation", f"{name} is {sram.orient}, only N and FN are allowed")
            continue
        if box[1] < south_top or box[3] > north_bottom:
            report.violation("keep-out", f"{name} leaves the spine")
        match = re.search(r"g_bank\D*(\d+).*u_ram_(low|high)", name)
        if not match:
            report.violation("sram-orientation", f"{name} names no bank and half")
            continue
        banks[int(match.group(1))][match.group(2)] = sram

    # The two SRAMs of a bank turn their pin edges to the strip between them.
    for bank, halves in sorted(banks.items()):
        if set(halves) != {"low", "high"}:
            report.violation("sram-orientation", f"bank {bank} lacks an SRAM half")
            continue
        low, high = halves["low"], halves["high"]
        edge = pin_edge_of_macro(lef.macros[low.master])
        if boxes[low.name][2] > boxes[high.name][0]:
            report.violation("sram-orientation", f"bank {bank}: the low SRAM is not west of the high one")
        if turned_edge(edge, low.orient) != "east" or turned_edge(edge, high.orient) != "west":
            report.violation("sram-orientation", f"bank {bank}: pin edges do not face the logic strip "
                                                 f"({low.orient}, {high.orient})")


# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------
def signal_pins(design):
    return [p for p in design.pins.values() if p.use not in ("POWER", "GROUND")]


def check_pins_tile(report, design):
    die = design.die
    edges = defaultdict(list)
    for pin in signal_pins(design):
        if not pin.shapes:
            report.violation("pin-edge", f"{pin.name} has no placed shape")
            continue
        edge = edge_of(pin.shapes[0][1:], die)
        edges[edge].append(pin.name)
    width, height = die[2] - die[0], die[3] - die[1]
    report.figure("pin edges", ", ".join(f"{e or 'none'} {len(p)}" for e, p in sorted(edges.items(), key=str)))
    for edge, names in edges.items():
        # The south edge faces the spine in the north-row copies (N, FN).
        if edge != "south":
            report.violation("pin-edge", f"{len(names)} pins on the {edge or 'inside'} edge, "
                                         f"such as {names[0]}; all belong on the south edge")
    if width > height:
        report.violation("pin-edge", "the south edge is the long edge")


def check_pins_top(report, design, lef):
    die = design.die
    tiles = [c for c in design.components.values() if c.master == TILE_MASTER]
    boxes = [instance_box(design, lef, c) for c in tiles]
    south_row = [b for c, b in zip(tiles, boxes) if int(re.search(r"(\d+)$", c.name).group(1)) % 2]
    north_row = [b for c, b in zip(tiles, boxes) if not int(re.search(r"(\d+)$", c.name).group(1)) % 2]
    spine = (max(b[3] for b in south_row), min(b[1] for b in north_row)) if south_row and north_row else None
    groups = defaultdict(list)
    for pin in signal_pins(design):
        if not pin.shapes:
            report.violation("pin-edge", f"{pin.name} has no placed shape")
            continue
        for edge, pattern in TOP_PIN_EDGES:
            if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", pin.name)):
                break
        else:
            report.violation("pin-edge", f"{pin.name} belongs to no edge of the pin plan")
            continue
        box = pin.shapes[0][1:]
        actual = edge_of(box, die)
        if actual != edge:
            report.violation("pin-edge", f"{pin.name} is on the {actual or 'inside'} edge, not the {edge}")
            continue
        groups[edge].append(box)
        if edge == "west" and spine and not (spine[0] <= box[1] and box[3] <= spine[1]):
            report.violation("pin-edge", f"{pin.name} lies outside the spine's height on the west edge")

    for edge in ("north", "south"):
        if not groups[edge]:
            report.violation("pin-edge", f"no pins on the {edge} edge")
            continue
        low = min(b[0] for b in groups[edge])
        high = max(b[2] for b in groups[edge])
        offset = ((low + high) / 2 - (die[0] + die[2]) / 2) / (die[2] - die[0])
        report.figure(f"{edge} pins", f"{len(groups[edge])}, centre {100 * offset:+.1f} %",
                      f"of the die width, limit {100 * PIN_CENTRING:.0f} %")
        if abs(offset) > PIN_CENTRING:
            report.violation("pin-edge", f"the {edge} pins are off centre by {100 * offset:.1f} % of the width")
    report.figure("west pins", f"{len(groups['west'])}",
                  f"spine {design.microns(spine[0]):.2f} to {design.microns(spine[1]):.2f} um" if spine else "")


def check_layers(report, design, lef, settings, level):
    limit = TILE_MAX_LAYER if level == "tile" else TOP_MAX_LAYER
    top = lef.layer_index(limit)
    configured = settings.get("MAX_ROUTING_LAYER")
    if configured is None:
        report.violation("routing-layer", "MAX_ROUTING_LAYER is not set")
    elif lef.layer_index(configured) > top:
        report.violation("routing-layer", f"MAX_ROUTING_LAYER is {configured}, above {limit}")

    high_pins = [p.name for p in signal_pins(design) for s in p.shapes if lef.layer_index(s[0]) > top]
    if high_pins:
        report.violation("routing-layer", f"{len(high_pins)} signal pins above {limit}, such as {high_pins[0]}")
    high_nets = [n for n, layers in design.net_layers.items() if any(lef.layer_index(l) > top for l in layers)]
    if high_nets:
        report.violation("routing-layer", f"{len(high_nets)} signal nets routed above {limit}, "
                                          f"such as {unescape(high_nets[0])}")

    supplies = [p for p in design.pins.values() if p.use in ("POWER", "GROUND")]
    if not supplies or not design.special_layers:
        report.violation("power-layer", "no supply pins or special nets")
    if level == "tile":
        for pin in supplies:
            layers = {s[0] for s in pin.shapes}
            if layers != {limit}:
                report.violation("power-layer", f"supply pin {pin.name} on {sorted(layers)}, not {limit}")
        for net, layers in design.special_layers.items():
            if any(lef.layer_index(l) > top for l in layers):
                report.violation("power-layer", f"{net} uses {sorted(layers)}, above {limit}")
    else:
        for net, layers in design.special_layers.items():
            missing = [l for l in TOP_POWER_LAYERS if l not in layers]
            if missing:
                report.violation("power-layer", f"{net} has no straps on {', '.join(missing)}")
        for pin in supplies:
            if not {s[0] for s in pin.shapes} <= set(TOP_POWER_LAYERS):
                report.violation("power-layer", f"supply pin {pin.name} is not on {'/'.join(TOP_POWER_LAYERS)}")
    report.figure("layers", f"signal pins up to {max((s[0] for p in signal_pins(design) for s in p.shapes), key=lef.layer_index, default='-')}",
                  f"limit {limit}, MAX_ROUTING_LAYER {configured}")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
class Chains:
    def __init__(self, design, netlist):
        self.design = design
        self.netlist = netlist
        self.domains = {}

    def port_net(self, name):
        pin = self.design.pins.get(name)
        if pin is None:
            raise ParseError(f"{self.design.path}: no port {name}")
        return pin.net

    def clock_of(self, instance, pin="CLK"):
        net = self.netlist.net(instance, pin)
        seen = []
        while net is not None:
            if net in self.domains:
                domain = self.domains[net]
                break
            seen.append(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                domain = None
                break
            if driver[0] == "PIN":
                domain = driver[1]
                break
            kind = self.netlist.kind(driver[0])
            if kind == "clock_gate":
                net = self.netlist.net(driver[0], "CLK")
                continue
            hop = self.netlist.single_input(driver[0])
            if hop is None:
                domain = None
                break
            net = self.netlist.net(driver[0], hop[0])
        else:
            domain = None
        for visited in seen:
            self.domains[visited] = domain
        return domain

    def trace(self, end_net, start_port):
        """Flops from scan_out back to scan_in, with the parity of the path."""
        flops = []
        seen = set()
        inverting = False
        net = end_net
        while True:
            if net in seen:
                return flops, inverting, f"loops back to net {unescape(net)}"
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                return flops, inverting, f"net {unescape(net)} has no driver"
            instance, pin = driver
            if instance == "PIN":
                if pin != start_port:
                    return flops, inverting, f"reaches port {pin}, not {start_port}"
                return flops, inverting, None
            master = self.netlist.master(instance)
            kind = self.netlist.kind(instance)
            if kind == "macro":
                # A hardened tile's own chains are checked at its own level.
                return flops, inverting, ("boundary", (instance, unescape(pin)))
            if kind == "flop":
                if not master.startswith("SDFH") or pin != "QN":
                    return flops, inverting, f"driven by {unescape(instance)}/{pin} ({master})"
                flops.append(instance)
                inverting = not inverting
                net = self.netlist.net(instance, "SI")
                if net is None:
                    return flops, inverting, f"{unescape(instance)}/SI is unconnected"
                continue
            hop = self.netlist.single_input(instance)
            if hop is None:
                return flops, inverting, f"driven by {unescape(instance)} ({master}), which is no buffer"
            inverting ^= hop[1]
            net = self.netlist.net(instance, hop[0])
            if net is None:
                return flops, inverting, f"{unescape(instance)}/{hop[0]} is unconnected"

    def samples_other_domain(self, flop, domain, asynchronous):
        """True where a flop's D sees another clock or a raw reset."""
        stack = [self.netlist.net(flop, "D")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if len(seen) > 50000:
                raise ParseError(f"fan-in of {unescape(flop)} is too large to follow")
            driver = self.netlist.driver.get(net)
            if driver is None:
                continue
            instance, pin = driver
            if instance == "PIN":
                if pin in asynchronous:
                    return f"port {pin}"
                continue
            kind = self.netlist.kind(instance)
            if kind in ("flop", "latch"):
                source = self.clock_of(instance)
                if source != domain:
                    return f"{unescape(instance)} on {source}"
                continue
            if kind in ("macro", "clock_gate"):
                continue
            for input_pin in self.netlist.inputs(instance):
                stack.append(self.netlist.net(instance, input_pin))
        return None


def check_flop_kinds(report, design, netlist):
    scan = []
    for component in design.components.values():
        kind = netlist.kind(component.name)
        if kind in ("flop", "latch"):
            if component.master.startswith("SDFH"):
                scan.append(component.name)
            else:
                report.violation("scan-flop", f"{unescape(component.name)} is a {component.master}, not a scan flop")
    return scan


def parse_chain_setting(settings):
    words = settings.get("SCAN_CHAINS", "").split()
    if not words or len(words) % 3:
        raise ParseError("SCAN_CHAINS is missing or is not clock, first chain and count triples")
    return [(words[i], int(words[i + 1]), int(words[i + 2])) for i in range(0, len(words), 3)]


def check_scan_tile(report, design, netlist, settings):
    scan = check_flop_kinds(report, design, netlist)
    plan = parse_chain_setting(settings)
    if plan != [("clk", 0, TILE_CHAINS)]:
        report.violation("scan-chains", f"SCAN_CHAINS is '{settings['SCAN_CHAINS']}', "
                                        f"not clk 0 {TILE_CHAINS}")
    chains = Chains(design, netlist)
    ports = sorted(int(m.group(1)) for name in design.pins for m in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if m)
    if ports != list(range(TILE_CHAINS)):
        report.violation("scan-chains", f"scan_in ports {ports}, {TILE_CHAINS} chains expected")
    lengths = []
    on_chain = set()
    for chain in range(TILE_CHAINS):
        flops, inverting, fault = chains.trace(chains.port_net(f"scan_out[{chain}]"), f"scan_in[{chain}]")
        if fault:
            report.violation("scan-chains", f"chain {chain} is broken: {fault[1] if isinstance(fault, tuple) else fault}")
        lengths.append(len(flops))
        on_chain.update(flops)
        for flop in flops:
            if chains.clock_of(flop) != "clk":
                report.violation("scan-domain", f"chain {chain}: {unescape(flop)} is clocked by "
                                                f"{chains.clock_of(flop)}, not clk")
                break
        report.figure(f"chain {chain}", f"{len(flops)} flops", "inverting" if inverting else "non-inverting")
    if lengths and max(lengths) - min(lengths) > CHAIN_BALANCE:
        report.violation("scan-balance", f"chain lengths {lengths} differ by more than {CHAIN_BALANCE}")
    loose = [f for f in scan if f not in on_chain]
    if loose:
        report.violation("scan-chains", f"{len(loose)} scan flops are on no chain, such as {unescape(loose[0])}")
    report.figure("scan flops", f"{len(scan)}, {len(on_chain)} on chains")


def check_scan_top(report, design, netlist, settings):
    scan = check_flop_kinds(report, design, netlist)
    plan = parse_chain_setting(settings)
    expected = [(clock, chains[0], len(chains)) for clock, chains in TOP_CLOCK_CHAINS.items()]
    if plan != expected:
        report.violation("scan-chains", f"SCAN_CHAINS is '{settings['SCAN_CHAINS']}', not "
                                        f"'{' '.join(' '.join(map(str, e)) for e in expected)}'")
    if int(settings.get("SCAN_MAX_LENGTH", CHAIN_LIMIT + 1)) > CHAIN_LIMIT:
        report.violation("scan-length", f"SCAN_MAX_LENGTH is not set at or below {CHAIN_LIMIT}")
    chains = Chains(design, netlist)
    on_chain = set()

    # Chains 0 to 63 run through the tiles.
    tiles = sorted((c.name for c in design.components.values() if c.master == TILE_MASTER),
                   key=lambda n: int(re.search(r"(\d+)$", n).group(1)))
    for tile in tiles:
        index = int(re.search(r"(\d+)$", tile).group(1))
        for local in range(TILE_CHAINS):
            chain = TILE_CHAINS * index + local
            flops, _, fault = chains.trace(chains.port_net(f"scan_out[{chain}]"), f"scan_in[{chain}]")
            if flops or not isinstance(fault, tuple) or fault[1] != (tile, f"scan_out[{local}]"):
                report.violation("scan-chains", f"chain {chain} does not leave {tile}/scan_out[{local}] "
                                                f"straight to its port ({fault})")
                continue
            net = netlist.net(tile, f"scan_in[{local}]")
            flops, _, fault = chains.trace(net, f"scan_in[{chain}]")
            if flops or fault:
                report.violation("scan-chains", f"chain {chain} does not enter {tile}/scan_in[{local}] "
                                                f"straight from its port ({fault})")
    report.figure("tile chains", f"{TILE_CHAINS * len(tiles)}", "port to tile pins")

    for clock, numbers in TOP_CLOCK_CHAINS.items():
        for chain in numbers:
            flops, inverting, fault = chains.trace(chains.port_net(f"scan_out[{chain}]"), f"scan_in[{chain}]")
            if fault:
                report.violation("scan-chains", f"chain {chain} is broken: {fault}")
            on_chain.update(flops)
            if len(flops) > CHAIN_LIMIT:
                report.violation("scan-length", f"chain {chain} holds {len(flops)} flops, over {CHAIN_LIMIT}")
            strays = [f for f in flops if chains.clock_of(f) != clock]
            if strays:
                report.violation("scan-domain", f"chain {chain} ({clock}) holds {len(strays)} flops of another "
                                                f"clock, such as {unescape(strays[0])} on {chains.clock_of(strays[0])}")
            last = None
            if flops:
                source = chains.samples_other_domain(flops[0], clock, ASYNC_INPUTS)
                if source:
                    report.violation("scan-sync", f"chain {chain} ends on {unescape(flops[0])}, "
                                                  f"which samples {source}")
                last = "" if source else "clean end"
            report.figure(f"chain {chain}", f"{len(flops)} flops, {clock}", last or "")
    loose = [f for f in scan if f not in on_chain]
    if loose:
        report.violation("scan-chains", f"{len(loose)} scan flops are on no chain, such as {unescape(loose[0])}")
    report.figure("scan flops", f"{len(scan)}, {len(on_chain)} on chains")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tile-def")
    parser.add_argument("--tile-area", type=float, help="cell area of one tile in um2, taps and fill excluded")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = physical.read_settings(arguments.settings)
        lef = physical.read_lef(arguments.lef)
        cells = physical.read_liberty(arguments.liberty)
        design = physical.read_def(arguments.def_path)
        for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if section not in design.sections:
                raise ParseError(f"{arguments.def_path}: no {section} section")
        tile_design = None
        if arguments.level == "top" and arguments.tile_area is None:
            if not arguments.tile_def:
                raise ParseError("the top needs --tile-def or --tile-area for the tiles' cell area")
            tile_design = physical.read_def(arguments.tile_def)
        print(f"Floorplan check of {design.name} ({arguments.level}) from {arguments.def_path}")

        core = check_outline(report, design, lef, settings, arguments.level, tile_design, arguments.netlist,
                             arguments.tile_area)
        if arguments.level == "top":
            check_macros(report, design, lef, settings, core)
            check_pins_top(report, design, lef)
        else:
            check_pins_tile(report, design)
        check_layers(report, design, lef, settings, arguments.level)
        netlist = physical.Netlist(design, cells, lef)
        if arguments.level == "top":
            check_scan_top(report, design, netlist, settings)
        else:
            check_scan_tile(report, design, netlist, settings)
    except ParseError as error:
        print(f"error: {error}")
        print("floorplan check FAILED: input could not be read")
        return 2

    for line in report.violations:
        print(line)
    if report.violations:
        print(f"floorplan check FAILED: {len(report.violations)} violations")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
