#!/usr/bin/env python3
# ==============================================================================
# floorplan_faults.py : planted faults that the floorplan check must catch
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_floorplan
import physical


# ------------------------------------------------------------------------------
# DEF edits
# ------------------------------------------------------------------------------
class Layout:
    """A DEF as lines, edited one statement at a time."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")

    def section(self, keyword):
        start = next(i for i, line in enumerate(self.lines) if line.startswith(keyword + " "))
        end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith("END " + keyword))
        return start, end

    def statement(self, keyword, name):
        """First and last line of the statement '- name' in a section."""
        start, end = self.section(keyword)
        prefix = f"    - {name} "
        for index in range(start + 1, end):
            if self.lines[index].startswith(prefix):
                last = index
                while not self.lines[last].rstrip().endswith(";"):
                    last += 1
                return index, last
        raise KeyError(f"{keyword} has no {name}")

    def replace(self, keyword, name, pattern, text, count=1):
        first, last = self.statement(keyword, name)
        joined = "\n".join(self.lines[first:last + 1])
        changed, done = re.subn(pattern, text, joined, count=count)
        if not done:
            raise KeyError(f"{name}: '{pattern}' not found")
        self.lines[first:last + 1] = changed.split("\n")

    def connection(self, instance, pin):
        """The net that holds ( instance pin )."""
        start, end = self.section("NETS")
        token = f"( {instance} {pin} )"
        for index in range(start + 1, end):
            if token in self.lines[index]:
                first = index
                while not self.lines[first].lstrip().startswith("- "):
                    first -= 1
                return self.lines[first].split()[1]
        raise KeyError(f"no net holds {token}")

    def move_connection(self, instance, pin, net):
        token = f" ( {instance} {pin} )"
        self.replace("NETS", self.connection(instance, pin), re.escape(token), "")
        if instance == "PIN":
            self.replace("PINS", pin, r"\+ NET \S+", lambda match: f"+ NET {net}")
        if net is not None:
            self.replace("NETS", net, r"( \+ USE| ;$)", lambda match: token + match.group(1))

    def add_components(self, count, master):
        start, end = self.section("COMPONENTS")
        total = int(self.lines[start].split()[1])
        anchor = self.lines[start + 1].split("(")[1].split(")")[0].split()
        new = [f"    - planted_{index} {master} + PLACED ( {anchor[0]} {anchor[1]} ) N ;"
               for index in range(count)]
        self.lines[end:end] = new
        self.lines[start] = f"COMPONENTS {total + count} ;"

    def drop_section(self, keyword):
        start, end = self.section(keyword)
        del self.lines[start:end + 1]

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
def chain_of(design, netlist, chain):
    chains = check_floorplan.Chains(design, netlist)
    flops, _, _ = chains.trace(chains.port_net(f"scan_out[{chain}]"), f"scan_in[{chain}]")
    return list(reversed(flops))


def logic_fed(netlist, flops, start=0):
    """The first flop from start on, then from the chain's head, whose D
    comes from a gate with several inputs."""
    flops = flops[start:] + flops[:start]
    for flop in flops:
        driver = netlist.driver.get(netlist.net(flop, "D"))
        if driver and driver[0] != "PIN" and netlist.kind(driver[0]) == "logic" \
                and netlist.single_input(driver[0]) is None and netlist.inputs(driver[0]):
            return flop
    raise KeyError("no flop on the chain is fed by logic")


def tile_faults(layout_path, design, netlist):
    faults = []

    layout = Layout(layout_path)
    layout.replace("PINS", "hit_valid", r"FIXED \( (\d+) \d+ \)",
                   rf"FIXED ( \1 {design.die[3] - 42} )")
    faults.append(("tile_pin_north", layout, None,
                   r"violation: pin-edge: 1 pins on the north edge, such as hit_valid"))

    layout = Layout(layout_path)
    flop = logic_fed(netlist, chain_of(design, netlist, 1), 400)
    layout.move_connection(flop, "SI", layout.connection(flop, "D"))
    faults.append(("tile_chain_broken", layout, None,
                   r"violation: scan-chains: chain 1 is broken: driven by .*which is no buffer"))

    layout = Layout(layout_path)
    layout.add_components(5000, "BUFx2_ASAP7_75t_R")
    faults.append(("tile_utilization", layout, None,
                   r"violation: utilization: placed 6\d\.\d % is over 63 %"))

    layout = Layout(layout_path)
    rows = [i for i, line in enumerate(layout.lines) if line.startswith("ROW ")]
    del layout.lines[rows[-20]:rows[-1] + 1]
    faults.append(("tile_outline_shrunk", layout, None,
                   r"violation: utilization: outline 6\d\.\d % is outside 58 \+/- 1 %"))

    faults.append(("tile_max_layer", Layout(layout_path), ("MAX_ROUTING_LAYER", "M6"),
                   r"violation: routing-layer: MAX_ROUTING_LAYER is M6, above M5"))

    layout = Layout(layout_path)
    layout.drop_section("SPECIALNETS")
    faults.append(("tile_no_power", layout, None, r"error: .*no SPECIALNETS section"))

    layout = Layout(layout_path)
    start, _ = layout.section("NETS")
    del layout.lines[start + 20:]
    faults.append(("tile_truncated", layout, None, r"error: .*file ends inside a section"))
    return faults


def top_faults(layout_path, design, netlist):
    faults = []
    srams = sorted(c.name for c in design.components.values() if c.master.startswith("fakeram7"))

    layout = Layout(layout_path)
    layout.replace("COMPONENTS", srams[0], r" (N|FN) ;", " W ;")
    faults.append(("top_sram_rotated", layout, None,
                   r"violation: sram-orientation: .*u_ram_\w+\.u_ram is W, only N and FN"))

    layout = Layout(layout_path)
    layout.replace("PINS", "fill_valid", r"FIXED \( (\d+) \d+ \)", r"FIXED ( \1 42 )")
    faults.append(("top_pin_south", layout, None,
                   r"violation: pin-edge: fill_valid is on the south edge, not the north"))

    layout = Layout(layout_path)
    layout.replace("PINS", "res_valid", r"FIXED \( \d+ (\d+) \)", r"FIXED ( 1000 \1 )")
    faults.append(("top_pin_inside", layout, None,
                   r"violation: pin-edge: res_valid is on the inside edge, not the west"))

    layout = Layout(layout_path)
    flop = logic_fed(netlist, chain_of(design, netlist, 66), 600)
    layout.move_connection(flop, "SI", layout.connection(flop, "D"))
    faults.append(("top_chain_broken", layout, None,
                   r"violation: scan-chains: chain 66 is broken: driven by "))

    layout = Layout(layout_path)
    chain = chain_of(design, netlist, 71)
    stage = next(f for f in chain if "u_apb_reset_sync.stage1_q" in f)
    end = layout.connection(stage, "QN")
    layout.move_connection("PIN", "scan_out[71]", end)
    faults.append(("top_chain_sync_end", layout, None,
                   r"violation: scan-sync: chain 71 ends on u_apb_reset_sync\.stage1_q\S*, which samples port presetn"))

    layout = Layout(layout_path)
    flop = chain_of(design, netlist, 68)[10]
    master = design.components[flop].master
    layout.replace("COMPONENTS", flop, re.escape(master), master.replace("SDFHx", "DFFHQNx"))
    layout.move_connection(flop, "SI", None)
    layout.move_connection(flop, "SE", None)
    faults.append(("top_plain_flop", layout, None,
                   r"violation: scan-flop: .* is a DFFHQNx\d_ASAP7_75t_\w+, not a scan flop"))

    layout = Layout(layout_path)
    for tile in ("u_tile_2", "u_tile_3"):
        layout.replace("COMPONENTS", tile, r"FIXED \( (\d+) (\d+) \)",
                       lambda m: f"FIXED ( {int(m.group(1)) + 1000} {m.group(2)} )")
    faults.append(("top_wide_channel", layout, None,
                   r"violation: channel: 1\d\.\d+ um between u_tile_[01] and u_tile_[23], over 10"))

    layout = Layout(layout_path)
    layout.replace("COMPONENTS", "u_tile_2", r" FN ;", " N ;")
    faults.append(("top_tile_turned", layout, None,
                   r"violation: orientation: u_tile_2 is N, north row column 1 needs FN"))

    faults.append(("top_outline_area", Layout(layout_path), ("OUTLINE_TILE_AREA", "5000"),
                   r"violation: utilization: outline 5\d\.\d % is outside 52 \+/- 1 %"))

    layout = Layout(layout_path)
    layout.replace("PINS", "job_valid", r"LAYER M\d", "LAYER M8")
    faults.append(("top_pin_layer", layout, None,
                   r"violation: routing-layer: 1 signal pins above M7, such as job_valid"))

    layout = Layout(layout_path)
    layout.replace("SPECIALNETS", "VDD", r"(NEW|ROUTED) M8 ", r"\1 M7 ", count=0)
    faults.append(("top_no_m8", layout, None, r"violation: power-layer: VDD has no straps on M8"))
    return faults


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def run_fault(work, level, name, layout, setting, expected, arguments):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    layout_path = os.path.join(folder, "placed.def")
    layout.write(layout_path)
    settings = arguments.tile_settings if level == "tile" else arguments.top_settings
    netlist = arguments.tile_netlist if level == "tile" else arguments.top_netlist
    if setting:
        copy = os.path.join(folder, "config.mk")
        with open(settings) as source, open(copy, "w") as target:
            for line in source:
                if line.startswith(f"export {setting[0]} "):
                    line = f"export {setting[0]} = {setting[1]}\n"
                target.write(line)
        settings = copy
    return run_check(folder, level, layout_path, settings, netlist, arguments, expected)


def run_check(folder, level, layout_path, settings, netlist, arguments, expected):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               "--level", level, "--def", layout_path, "--settings", settings, "--netlist", netlist,
               "--lef", *arguments.lef, "--liberty", *arguments.liberty]
    if level == "top":
        command += ["--tile-def", arguments.tile_def]
        if arguments.tile_area is not None:
            command += ["--tile-area", str(arguments.tile_area)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out", -1
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(output)
    if expected is None:
        return code == 0, code, "passes" if code == 0 else "fails on the unchanged copy"
    found = re.search(expected, output, re.MULTILINE)
    if code not in (1, 2) or not found:
        return False, code, "not caught as expected"
    return True, code, found.group(0)


def main():
    parser = argparse.ArgumentParser(description="Plant floorplan faults and run the check on each")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-area", type=float)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    lef = physical.read_lef(arguments.lef)
    cells = physical.read_liberty(arguments.liberty)

    jobs = []
    for level, layout_path in (("tile", arguments.tile_def), ("top", arguments.top_def)):
        design = physical.read_def(layout_path)
        netlist = physical.Netlist(design, cells, lef)
        planted = tile_faults(layout_path, design, netlist) if level == "tile" \
            else top_faults(layout_path, design, netlist)
        jobs.append((level, f"{level}_unchanged", Layout(layout_path), None, None))
        jobs += [(level, *fault) for fault in planted]

    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda job: (job, run_fault(arguments.work, *job, arguments)), jobs))

    missed = 0
    for (level, name, *_), (caught, code, line) in results:
        status = "ok" if caught else "MISSED"
        missed += not caught
        print(f"{name:<22} exit {code:<3} {status:<7} {line}")
    if missed:
        print(f"floorplan faults FAILED: {missed} of {len(results)} runs not as expected")
        return 1
    print(f"floorplan faults passed: {len(results) - 2} faults caught, both unchanged copies pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
