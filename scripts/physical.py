# ==============================================================================
# physical.py : DEF, LEF, Liberty and layout settings readers
# ==============================================================================

import gzip
import re
from collections import defaultdict
from dataclasses import dataclass, field


class ParseError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------------------
def read_settings(path):
    """Exported variables of a flow config.mk, continuation lines joined."""
    settings = {}
    with open_text(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line.startswith("export "):
            continue
        match = re.match(r"export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if not match:
            raise ParseError(f"{path}:{number}: cannot read setting: {line}")
        settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
@dataclass
class LefPin:
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class LefMacro:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)


@dataclass
class Lef:
    routing_layers: list = field(default_factory=list)
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)

    def layer_index(self, layer):
        if layer not in self.routing_layers:
            raise ParseError(f"unknown routing layer {layer}")
        return self.routing_layers.index(layer)


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        _read_one_lef(path, lef)
    return lef


def _read_one_lef(path, lef):
    macro = pin = None
    layer = None
    block = None
    site = None
    skip_until = None
    in_port = in_obs = False
    with open_text(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if skip_until:
                if words[0] == "END" and len(words) > 1 and words[1] == skip_until:
                    skip_until = None
                continue
            if site:
                if words[0] == "SIZE":
                    lef.sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue
            if block:
                if words[0] == "TYPE" and words[1] == "ROUTING" and block not in lef.routing_layers:
                    lef.routing_layers.append(block)
                elif words[0] == "END" and len(words) > 1 and words[1] == block:
                    block = None
                continue
            if macro is None:
                if words[0] == "MACRO":
                    macro = LefMacro(words[1])
                elif words[0] == "LAYER":
                    block = words[1]
                elif words[0] == "SITE":
                    site = words[1]
                elif words[0] in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                    skip_until = words[1]
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    skip_until = words[0]
                continue
            if pin is None and not in_obs:
                if words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    lef.macros[macro.name] = macro
                    macro = None
                elif words[0] == "CLASS":
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    try:
                        macro.width, macro.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise ParseError(f"{where}: cannot read SIZE of {macro.name}")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = LefPin()
                elif words[0] == "OBS":
                    in_obs = True
                continue
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                continue
            entry = macro.pins[pin]
            if in_port:
                if words[0] == "END":
                    in_port = False
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    try:
                        values = [float(w) for w in words[1:] if w not in (";", "MASK") and not w.isalpha()]
                    except ValueError:
                        raise ParseError(f"{where}: cannot read {words[0]} of {macro.name}/{pin}")
                    if len(values) < 4 or layer is None:
                        raise ParseError(f"{where}: cannot read {words[0]} of {macro.name}/{pin}")
                    xs, ys = values[0::2], values[1::2]
                    entry.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION":
                entry.direction = words[1]
            elif words[0] == "USE":
                entry.use = words[1]
            elif words[0] == "PORT":
                in_port = True
                layer = None
    if macro is not None or pin is not None:
        raise ParseError(f"{path}: ends inside MACRO {macro.name if macro else ''}")


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class DefPin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    status: str = ""
    shapes: list = field(default_factory=list)


@dataclass
class Design:
    path: str
    name: str = ""
    units: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    sections: set = field(default_factory=set)

    def microns(self, value):
        return value / self.units


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def placed_size(orient, width, height):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def _statements(handle, path, first_line):
    """Statements of a DEF section, from '- name' to ';', with their line."""
    text = []
    start = None
    for number, line in enumerate(handle, first_line):
        stripped = line.strip()
        if not text:
            if not stripped:
                continue
            if stripped.startswith("END "):
                yield number, None
                return
            if not stripped.startswith("- "):
                raise ParseError(f"{path}:{number}: cannot parse: {stripped[:80]}")
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    raise ParseError(f"{path}: file ends inside a section")


def read_def(path):
    design = Design(path)
    with open_text(path) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design.name = words[1]
            elif keyword == "UNITS":
                design.units = int(words[3])
            elif keyword == "DIEAREA":
                values = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(values) != 4:
                    raise ParseError(f"{path}:{number}: only rectangular die areas are read")
                design.die = tuple(values)
            elif keyword == "ROW":
                try:
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = int(words[11]), int(words[12])
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: cannot parse ROW")
                design.rows.append((words[1], words[2], x, y, count_x, count_y, step_x, step_y))
            elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                expected = int(words[1])
                design.sections.add(keyword)
                reader = {
                    "COMPONENTS": _component,
                    "PINS": _pin,
                    "NETS": _net,
                    "SPECIALNETS": _special_net,
                    "BLOCKAGES": None,
                }[keyword]
                count = 0
                for start, statement in _statements(handle, path, number + 1):
                    if statement is None:
                        number = start
                        break
                    count += 1
                    if reader:
                        try:
                            reader(design, statement)
                        except (IndexError, ValueError, KeyError) as error:
                            raise ParseError(f"{path}:{start}: cannot parse {keyword[:-1].lower()}: "
                                             f"{statement[:80]} ({error})")
                if count != expected:
                    raise ParseError(f"{path}: {keyword} declares {expected} entries and holds {count}")
            elif keyword in ("VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                # Sections that no check reads are passed over whole.
                for line in handle:
                    number += 1
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise ParseError(f"{path}: {keyword} has no END line")
            elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID",
                             "END", "HISTORY"):
                continue
            elif keyword.startswith("(") or keyword.startswith(")"):
                continue
            else:
                raise ParseError(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
    if not design.units:
        raise ParseError(f"{path}: no UNITS line")
    if design.die is None:
        raise ParseError(f"{path}: no DIEAREA line")
    return design


def _component(design, statement):
    words = statement.rstrip(";").split()
    component = Component(words[1], words[2])
    index = 3
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            component.status = words[index + 1]
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise ValueError("placement")
            component.x, component.y = int(words[index + 3]), int(words[index + 4])
            component.orient = words[index + 6]
            if component.orient not in ORIENTS:
                raise ValueError(f"orientation {component.orient}")
            index += 7
        elif words[index] == "+" and words[index + 1] == "UNPLACED":
            component.status = "UNPLACED"
            index += 2
        else:
            index += 1
    design.components[component.name] = component


def _pin(design, statement):
    words = statement.rstrip(";").split()
    pin = DefPin(words[1])
    layer = None
    boxes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            index += 1
            continue
        if word == "NET":
            pin.net = words[index + 1]
            index += 2
        elif word == "DIRECTION":
            pin.direction = words[index + 1]
            index += 2
        elif word == "USE":
            pin.use = words[index + 1]
            index += 2
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            if words[index] == "MASK":
                index += 2
            if words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                index += 2
            x0, y0 = int(words[index + 1]), int(words[index + 2])
            x1, y1 = int(words[index + 5]), int(words[index + 6])
            boxes.append((layer, x0, y0, x1, y1))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            pin.status = word
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
            for layer_name, x0, y0, x1, y1 in boxes:
                corners = [_rotate(orient, px, py) for px, py in ((x0, y0), (x1, y1))]
                pin.shapes.append((layer_name,
                                   x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                   x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
            boxes = []
            index += 6
        else:
            index += 1
    if boxes:
        raise ValueError("pin shapes without a placement")
    design.pins[pin.name] = pin


def _rotate(orient, x, y):
    """DEF pin orientation about the pin's own origin."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def _routed_layers(words, start):
    layers = set()
    for index in range(start, len(words) - 1):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW") and re.match(r"[A-Za-z]", words[index + 1]):
            layers.add(words[index + 1])
    return layers


def _net(design, statement):
    words = statement.rstrip(";").split()
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            raise ValueError("connection")
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    design.nets[name] = connections
    if "ROUTED" in words or "FIXED" in words:
        design.net_layers[name] = _routed_layers(words, index)


def _special_net(design, statement):
    words = statement.rstrip(";").split()
    design.special_layers[words[1]] = _routed_layers(words, 2)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
@dataclass
class LibertyCell:
    name: str
    area: float = 0.0
    kind: str = "logic"
    pins: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    leakage: float = None
    state_leakage: list = field(default_factory=list)

    def leakage_watts(self, unit):
        if self.leakage is not None:
            return self.leakage * unit
        if self.state_leakage:
            return sum(self.state_leakage) / len(self.state_leakage) * unit
        return 0.0


UNIT_SCALE = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}


def read_liberty(paths):
    """Cells of the given Liberty files: area, pin directions, kind, leakage (W)."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            _read_one_liberty(path, handle, cells)
    return cells


def _read_one_liberty(path, handle, cells):
    depth = 0
    unit = None
    cell = None
    cell_depth = pin_depth = leakage_depth = None
    pin = None
    leakage_value = leakage_when = None
    leakage_pg = None
    for number, line in enumerate(handle, 1):
        stripped = line.strip()
        if not stripped or stripped[0] == '"' or stripped.startswith("values"):
            continue
        if stripped.startswith("leakage_power_unit"):
            match = re.search(r'"([^"]+)"', stripped)
            if not match or match.group(1) not in UNIT_SCALE:
                raise ParseError(f"{path}:{number}: cannot read leakage_power_unit")
            unit = UNIT_SCALE[match.group(1)]
        elif stripped.startswith("cell (") or stripped.startswith("cell("):
            name = stripped.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
            cell = LibertyCell(name)
            cell_depth = depth + 1
        elif cell is not None:
            if stripped.startswith("area"):
                cell.area = float(stripped.split(":")[1].strip().rstrip(";"))
            elif stripped.startswith(("pin (", "pin(", "bus (", "bus(")):
                pin = stripped.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                pin_depth = depth + 1
            elif stripped.startswith("direction") and pin is not None:
                cell.pins[pin] = stripped.split(":")[1].strip().rstrip(";").strip()
            elif stripped.startswith("function") and pin is not None:
                cell.functions[pin] = stripped.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
            elif stripped.startswith(("ff (", "ff(")):
                cell.kind = "flop"
            elif stripped.startswith(("latch (", "latch(")):
                cell.kind = "latch"
            elif stripped.startswith("clock_gating_integrated_cell"):
                cell.kind = "clock_gate"
            elif stripped.startswith("cell_leakage_power"):
                cell.leakage = float(stripped.split(":")[1].strip().rstrip(";"))
            elif stripped.startswith("leakage_power"):
                leakage_depth = depth + 1
                leakage_value = leakage_when = leakage_pg = None
            elif leakage_depth is not None and stripped.startswith("value"):
                leakage_value = float(stripped.split(":")[1].strip().rstrip(";"))
            elif leakage_depth is not None and stripped.startswith("when"):
                leakage_when = stripped
            elif leakage_depth is not None and stripped.startswith("related_pg_pin"):
                leakage_pg = stripped
        depth += stripped.count("{") - stripped.count("}")
        if leakage_depth is not None and depth < leakage_depth:
            # Each state lists the VDD and VSS parts apart, so they are summed
            # per state before the states are averaged.
            if leakage_value is None:
                raise ParseError(f"{path}:{number}: leakage_power without a value in {cell.name}")
            if leakage_when is None:
                cell.leakage = (cell.leakage or 0.0) + leakage_value
            elif leakage_pg and "VSS" in leakage_pg and cell.state_leakage:
                cell.state_leakage[-1] += leakage_value
            else:
                cell.state_leakage.append(leakage_value)
            leakage_depth = None
        if pin is not None and depth < pin_depth:
            pin = None
        if cell is not None and depth < cell_depth:
            cell.unit = unit
            if unit is None:
                raise ParseError(f"{path}: no leakage_power_unit before cell {cell.name}")
            cells[cell.name] = cell
            cell = None
    if depth != 0:
        raise ParseError(f"{path}: braces do not balance")


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Netlist:
    """Drivers and loads of a placed design, with directions from Liberty and LEF."""

    def __init__(self, design, cells, lef):
        self.design = design
        self.cells = cells
        self.lef = lef
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = design.pins.get(pin)
                    direction = port.direction if port else ""
                    endpoint = ("PIN", pin)
                else:
                    direction = self.direction(instance, pin)
                    endpoint = (instance, pin)
                    self.net_of[endpoint] = net
                driving = direction in ("OUTPUT", "output") if instance != "PIN" else direction == "INPUT"
                if driving:
                    if net in self.driver:
                        raise ParseError(f"net {net} has two drivers: {self.driver[net]} and {endpoint}")
                    self.driver[net] = endpoint
                else:
                    self.loads[net].append(endpoint)

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            raise ParseError(f"net names instance {instance}, which COMPONENTS lacks")
        return component.master

    def direction(self, instance, pin):
        master = self.master(instance)
        pin = unescape(pin)
        if master in self.cells and pin in self.cells[master].pins:
            return self.cells[master].pins[pin]
        if master in self.lef.macros:
            macro = self.lef.macros[master]
            base = re.sub(r"\[\d+\]$", "", pin)
            for name in (pin, base):
                if name in macro.pins and macro.pins[name].direction:
                    return macro.pins[name].direction
        raise ParseError(f"no direction for pin {pin} of {master} ({instance})")

    def kind(self, instance):
        master = self.master(instance)
        if master in self.cells:
            return self.cells[master].kind
        macro = self.lef.macros.get(master)
        if macro and macro.kind.startswith("BLOCK"):
            return "macro"
        if macro and re.match(r"(TAPCELL|FILLER|DECAP)", master):
            return "physical"
        raise ParseError(f"no Liberty or LEF view of {master}")

    def inputs(self, instance):
        cell = self.cells[self.master(instance)]
        return [pin for pin, direction in cell.pins.items() if direction == "input"]

    def single_input(self, instance):
        """(input pin, inverts) for a buffer, delay cell or inverter, else None."""
        master = self.master(instance)
        cell = self.cells.get(master)
        if cell is None or cell.kind != "logic":
            return None
        inputs = self.inputs(instance)
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = cell.functions.get(outputs[0], "").replace(" ", "")
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"({inputs[0]})'", f"{inputs[0]}'", f"!({inputs[0]})"):
            return inputs[0], True
        return None

    def net(self, instance, pin):
        return self.net_of.get((instance, pin))
