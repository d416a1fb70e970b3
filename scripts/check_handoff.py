#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import csv
import hashlib
import math
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

from supply_models import read_supplies
from pathlib import Path

from check_items import listing, misses, report

CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0, 1.12),
    "typ_1p20V_25C": (1.20, 25.0, 1.0),
    "fast_1p32V_m40C": (1.32, -40.0, 0.88),
}
CLOCKS = ("core_clk", "dma_clk", "ring_clk")

# Clock of each synchronous port, as the interface assigns them
# Resets and scan_mode are static or asynchronous, and scan_en reaches
# registers of every clock.
PORT_CLOCKS = [
    (re.compile(r"vec_\w+(\[\d+\])?$"), "core_clk"),
    (re.compile(r"dma_(in|out)_\w+(\[\d+\])?$"), "dma_clk"),
    (re.compile(r"ring_(in|out)_\w+(\[\d+\])?$"), "ring_clk"),
    (re.compile(r"scan_(in|out)\[[0-7]\]$"), "core_clk"),
    (re.compile(r"scan_(in|out)\[8\]$"), "dma_clk"),
    (re.compile(r"scan_(in|out)\[9\]$"), "ring_clk"),
]
UNCLOCKED = {"core_rst_n", "dma_rst_n", "ring_rst_n", "scan_en", "scan_mode"}
SUPPLIES = {"VDD": "inout", "VSS": "inout"}
MODES = ("func", "shift")
VIEWS = ["vmem.gds", "vmem.lef", "vmem.v", "vmem_supply.v", "pin_order.csv", "spare_cells.csv", "spare_flops.csv", "spare_groups.csv"]
VIEWS += [f"vmem_{corner}.lib" for corner in CORNERS] + [f"vmem_{corner}.spef" for corner in CORNERS]
VIEWS += [f"vmem_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
KEEPOUT_LAYERS = {"Metal1", "Metal2", "Metal3"}
FLOP = re.compile(r"sg13g2_s?df\w+$")
DECAP = re.compile(r"sg13g2_decap_\d+$")

# GDS layer numbers of the kit's device layers and metals
GDS_LAYERS = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
              126: "TopMetal1", 134: "TopMetal2"}
KEEPOUT_DEVICES = {"Activ", "GatPoly"}

# Largest difference between the model's slack and the block's own, in ns
# On run 012 the input arcs agreed within 1.3 ps, and the output arcs,
# interpolated in load between 3.3 and 23.4 fF for the 20 fF set here,
# within 2.0 ps. A slow model written from the typical parasitics moved 35
# of the 38 arcs by more than 5 ps and up to 267 ps, and the block's hold
# margin at sign-off is 54 ps.
MODEL_TOLERANCE = 0.005

# Largest difference between a view's port slack and the block's own, in ns
# The block's own constraints refer each clock's ports to the one register
# nearest the mean arrival, which lay up to 4.9 ps from it on run 016.
VIEW_TOLERANCE = 0.010

# Ports compared between the model and the block
# Each signal port is timed to its clock, and scan_en and scan_mode to each
# clock, at the limits' driver and load and at a weak driver and a larger
# load. Clocks and resets are not timed.
INTERFACES = ("vec", "dma", "ring", "scan")
POINTS = ("limits", "weak")
CHECKS = ("setup", "hold")
EVERY_CLOCK = {"scan_en", "scan_mode"}
RESETS = {"core_rst_n", "dma_rst_n", "ring_rst_n"}

# Output columns of the timing tables: the arrival at the point's load on
# the edge that sets the slack, late and early, the early one without a
# load, and on the block's side the clock's arrival at the launching
# register, the time from there to the port's driver, the driver's delay,
# the port wire's and the driver's input slew
OUTPUT_FIELDS = ("late_ns", "early_ns", "unloaded_ns", "latency_ns", "register_ns", "stage_ns", "wire_ns", "slew_ns")

# Commands that a constraint view must not need
# A view is read with only the netlist and the Liberty files of its corner
# beside it, so it may name no file and start no program.
VIEW_WORDS = re.compile(r"\b(source|load|exec|open|glob|cd|package|file|info|at_mean_arrival|mean_clock_arrival)\b")
VIEW_PATHS = re.compile(r"(?:^|[\s{\"\[])((?:/|~|\.\./|\./)[^\s}\]\"]*)", re.M)
REFUSED = ("source", "load", "exec", "cd", "package")


def compare_sets(key, left_name, left, right_name, right):
    only_left = set(left) - set(right)
    only_right = set(right) - set(left)
    line = f"{len(left)} in the {left_name}, {len(right)} in the {right_name}"
    if only_left:
        line += f"; only in the {left_name}: {listing(only_left)}"
    if only_right:
        line += f"; only in the {right_name}: {listing(only_right)}"
    return report(key, not only_left and not only_right and left, line)


# Netlist
def read_netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module vmem\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return {}
    ports = {}
    for direction, high, low, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M
    ):
        for name in (word.strip() for word in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    pins = {}
    shapes = []
    rects = []
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s.*?DIRECTION\s+(\w+)", entry, re.S)
        name = head.group(1).replace("\\", "")
        pins[name] = head.group(2).lower()
        for layer, x0, y0, x1, y1, x, y, orient in re.findall(
            r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry
        ):
            if orient != "N":
                raise ValueError(f"pin {name} is turned ({orient}), which this check does not read")
            centre = ((int(x0) + int(x1)) / 2 + int(x), (int(y0) + int(y1)) / 2 + int(y))
            shapes.append((name, layer, round(centre[0] / units, 3), round(centre[1] / units, 3)))
            rects.append((name, layer, (int(x0) + int(x)) / units, (int(y0) + int(y)) / units,
                          (int(x1) + int(x)) / units, (int(y1) + int(y)) / units))
    components = {}
    flops = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;", section, re.M):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if name.startswith("spare_"):
            components[name] = (master, int(x) / units, int(y) / units, orient)
        elif FLOP.match(master):
            flops[name] = (master, int(x) / units, int(y) / units, orient)
    return die, pins, shapes, rects, components, flops


# Verilog netlist instances
def read_instances(path):
    """Instances of module vmem, each as master and pin connections"""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module vmem\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", module.group(1), re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[name.strip().lstrip("\\")] = (master, {pin.lstrip("\\"): net.strip() for pin, net in pins.items()})
    return instances


# LEF
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO vmem\n(.*?)^END vmem", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    shapes = []
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        pins[name] = direction.group(1).lower() if direction else "none"
        for port in re.findall(r"PORT\n(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    shapes.append((name, layer, round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)))
    obstructions = defaultdict(list)
    blocked = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    layer = None
    for line in blocked.group(1).splitlines() if blocked else []:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions[layer].append(tuple(map(float, words[1:5])))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, shapes, obstructions


# Liberty
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def parse_liberty(path):
    """Groups as dicts of kind, name, attributes and groups"""
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if token.strip() and token != "\\\n" and not token.startswith("/*")]
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    position += 1
                    groups.append({"kind": name, "name": arguments[0] if arguments else "", "attributes": inner_attributes, "groups": inner_groups, "values": None})
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
        return attributes, groups

    attributes, groups = group_body()
    return groups[0] if groups else None


def liberty_pins(library):
    cell = next((group for group in library["groups"] if group["kind"] == "cell" and group["name"] == "vmem"), None)
    if not cell:
        return None
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    member["attributes"].setdefault("direction", group["attributes"].get("direction", ""))
                    pins[member["name"]] = member
    return pins


def first_values(timing, kinds):
    """Each table's entry at its least slew and load"""
    values = []
    for table in timing["groups"]:
        if table["kind"] in kinds and table["attributes"].get("values"):
            values.append(float(table["attributes"]["values"][0].split(",")[0]))
    return values


def check_liberty(corner, path, ports):
    library = parse_liberty(path)
    if not library:
        report(f"lib/{corner}", False, f"{path} holds no library")
        return {}
    voltage, temperature, _ = CORNERS[corner]
    nominal = (float(library["attributes"].get("nom_voltage", "nan")), float(library["attributes"].get("nom_temperature", "nan")))
    report(f"lib/{corner}/corner", math.isclose(nominal[0], voltage) and math.isclose(nominal[1], temperature),
           f"nominal {nominal[0]:g} V and {nominal[1]:g} C, against {voltage:g} V and {temperature:g} C")
    pins = liberty_pins(library)
    if pins is None:
        report(f"lib/{corner}", False, "no cell vmem")
        return {}
    compare_sets(f"lib/{corner}/ports", "Liberty", pins, "netlist", ports)
    wrong = [name for name, pin in pins.items() if name in ports and pin["attributes"].get("direction") != ports[name]]
    report(f"lib/{corner}/directions", not wrong, f"{len(wrong)} ports with another direction than the netlist's" + (f": {listing(wrong)}" if wrong else ""))

    # Clock ports and the arcs of every synchronous port
    not_clocks = [name for name in CLOCKS if name in pins and pins[name]["attributes"].get("clock") != "true"]
    report(f"lib/{corner}/clocks", not not_clocks and all(name in pins for name in CLOCKS),
           f"{len(CLOCKS) - len(not_clocks)} of {len(CLOCKS)} clock ports marked as clocks")
    missing = []
    clock_to_output = {}
    for name, direction in ports.items():
        clock = next((clock for pattern, clock in PORT_CLOCKS if pattern.match(name)), None)
        if clock is None or name not in pins:
            continue
        timings = [group for group in pins[name]["groups"] if group["kind"] == "timing" and group["attributes"].get("related_pin") == clock]
        types = {timing["attributes"].get("timing_type") for timing in timings}
        needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
        if not needed <= types:
            missing.append(f"{name} ({', '.join(sorted(needed - types))})")
        if direction == "output":
            delays = [value for timing in timings if timing["attributes"].get("timing_type") == "rising_edge"
                      for value in first_values(timing, ("cell_rise", "cell_fall"))]
            if delays:
                clock_to_output[name] = max(delays)
    report(f"lib/{corner}/arcs", not missing, f"{len(missing)} synchronous ports without their arcs" + (f": {listing(missing)}" if missing else ""))
    return clock_to_output


def read_slacks(path, nets=None, times=None):
    """Port slack rows of one timing session, keyed by port, clock, check and point

    With nets, also keep each row's driver delay and port net wire and loads,
    and with times each output's late, early and unloaded arrival and the
    parts of its path, none where the session gives none.
    """
    rows = {}
    if path.is_file():
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["port"], row["clock"], row["check"], row["point"])
                try:
                    slack = float(row["slack_ns"])
                    if nets is not None:
                        figures = tuple(None if row[field] == "none" else float(row[field])
                                        for field in ("drive_ns", "wire_pf", "loads"))
                    if times is not None:
                        arrivals = tuple(None if row[field] == "none" else float(row[field]) for field in OUTPUT_FIELDS)
                except (KeyError, ValueError, TypeError):
                    continue
                rows[key] = slack
                if nets is not None:
                    nets[key] = figures
                if times is not None:
                    times[key] = arrivals
    return rows


def output_shares(block, model, check, difference):
    """Shares of an output's slack difference, model less block, in ns

    The late share is the model's late arrival over its early one beyond the
    block's, which only setup sees. The unloaded share is the difference at
    the port's own net, and the load share what the load adds to it. The
    rest is what these leave, where the two sides' slack comes from
    different edges or paths.
    """
    if block is None or model is None or None in block[:3] + model[:3]:
        return None
    sign = -1 if check == "setup" else 1
    late = -((model[0] - model[1]) - (block[0] - block[1])) if check == "setup" else 0.0
    unloaded = sign * (model[2] - block[2])
    load = sign * ((model[1] - model[2]) - (block[1] - block[2]))
    return late, unloaded, load, difference - late - unloaded - load


def port_clocks(name):
    if name in EVERY_CLOCK:
        return list(CLOCKS)
    return [clock for pattern, clock in PORT_CLOCKS if pattern.match(name)][:1]


def interface(name):
    return name.split("_", 1)[0]


def read_view(path, scratch, netlist, libraries):
    """Problems found reading one constraint view in a timer of its own"""
    text = path.read_text()
    commands = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    problems = ["names /opt/signoff"] if "/opt/signoff" in text else []
    problems += [f"calls {word}" for word in sorted(set(VIEW_WORDS.findall(commands)))]
    problems += [f"names {name}" for name in sorted(set(VIEW_PATHS.findall(commands)))]
    if not shutil.which("sta"):
        return problems + ["sta is not on the path"]
    for source in [netlist, path] + libraries:
        if not source.is_file():
            return problems + [f"no {source}"]
        shutil.copy(source, scratch / source.name)
    lines = [f"read_liberty {library.name}" for library in libraries]
    lines += [f"read_verilog {netlist.name}", "link_design vmem"]
    lines += [f'rename {command} ""\nproc {command} {{args}} {{error "{command} is refused"}}' for command in REFUSED]
    lines += ['puts "view read: start"', f"read_sdc {path.name}",
              'puts "view read: [llength [all_clocks]] clocks"']
    (scratch / "read.tcl").write_text("\n".join(lines) + "\n")
    result = subprocess.run(["sta", "-no_init", "-exit", "read.tcl"], cwd=scratch, capture_output=True, text=True,
                            timeout=600, env={"PATH": str(Path(shutil.which("sta")).parent), "HOME": str(scratch)})
    output = (result.stdout + result.stderr).splitlines()
    if "view read: start" not in output:
        return problems + [f"the netlist and Liberty files were not read, exit {result.returncode}"]
    after = output[output.index("view read: start") + 1:]
    problems += [line.strip() for line in after if re.search(r"warning|error", line, re.I)]
    finished = [line for line in after if re.match(r"view read: \d+ clocks", line)]
    if not finished:
        problems.append("the view was not read to its end")
    elif finished[0] != f"view read: {len(CLOCKS)} clocks":
        problems.append(finished[0].replace("view read: ", ""))
    return problems


def covered(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the views were made from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, help="standard-cell LEF, for the cells' sizes and supply pins")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="SRAM LEF files, for their supply pins")
    parser.add_argument("--timing", required=True, help="folder of the port slack tables of the block and the models")
    parser.add_argument("--supply-sim", required=True, help="folder of the simulation of the netlist with supply pins")
    parser.add_argument("--cell-lib", required=True, help="folder of the standard cells' Liberty files")
    parser.add_argument("--sram-lib", required=True, help="folder of the SRAMs' Liberty files")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM cell names")
    parser.add_argument("--keepout", type=float, default=200.0)
    parser.add_argument("--spare-radius", type=float, default=150.0)
    args = parser.parse_args()
    views = Path(args.views)
    print(f"handoff check: views in {views}, layout {args.def_file}")

    # Files and manifest
    absent = [name for name in VIEWS if not (views / name).is_file() or (views / name).stat().st_size == 0]
    report("files", not absent, f"{len(VIEWS) - len(absent)} of {len(VIEWS)} views present" + (f", missing or empty: {listing(absent)}" if absent else ""))
    manifest = views / "manifest.sha256"
    listed = {}
    if manifest.is_file():
        for line in manifest.read_text().splitlines():
            digest, _, name = line.partition("  ")
            listed[name] = digest
    wrong = []
    for name in VIEWS:
        if name in listed and (views / name).is_file():
            digest = hashlib.sha256()
            with open(views / name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            if digest.hexdigest() != listed[name]:
                wrong.append(name)
    compare_sets("manifest/files", "manifest", listed, "view list", VIEWS)
    report("manifest/digests", listed and not wrong, f"{len(listed) - len(wrong)} of {len(listed)} digests match" + (f", not: {listing(wrong)}" if wrong else ""))
    if absent:
        print(f"handoff check: FAIL, {len(misses)} misses")
        sys.exit(1)

    try:
        die, def_pins, def_shapes, def_rects, components, flops = read_def(args.def_file)
    except (AttributeError, ValueError) as error:
        report("def", False, f"cannot read {args.def_file}: {error or 'a section is missing'}")
        print(f"handoff check: FAIL, {len(misses)} misses")
        sys.exit(1)
    ports = read_netlist_ports(views / "vmem.v")
    report("netlist", bool(ports), f"{len(ports)} port bits in module vmem of vmem.v")
    unassigned = [name for name in ports if name not in CLOCKS and name not in UNCLOCKED
                  and not any(pattern.match(name) for pattern, _ in PORT_CLOCKS)]
    report("netlist/clocks", not unassigned, f"{len(unassigned)} ports that are neither clocks, static nor on a clock"
           + (f": {listing(unassigned)}" if unassigned else ""))

    # Netlist with supply pins against the plain one
    supply_ports = read_netlist_ports(views / "vmem_supply.v")
    compare_sets("supply/ports", "supply netlist", supply_ports, "netlist and supply list", {**ports, **SUPPLIES})
    supplies = read_supplies([args.cell_lef] + args.macro_lef)
    plain = read_instances(views / "vmem.v") or {}
    powered = read_instances(views / "vmem_supply.v") or {}
    compare_sets("supply/cells", "supply netlist without decap", {name for name, (master, _) in powered.items() if not DECAP.match(master)},
                 "netlist", plain)
    unpowered = []
    for name, (master, pins) in powered.items():
        entry = supplies.get(master, {"power": [], "ground": []})
        power, ground = entry["power"], entry["ground"]
        if not power or not ground or any(pins.get(pin) != "VDD" for pin in power) or any(pins.get(pin) != "VSS" for pin in ground):
            unpowered.append(name)
    report("supply/instances", powered and not unpowered, f"{len(powered)} instances, {len(unpowered)} without every supply pin of their LEF on VDD or VSS"
           + (f": {listing(unpowered)}" if unpowered else ""))
    log = Path(args.supply_sim) / "simulation.log"
    status = Path(args.supply_sim) / "status"
    lines = log.read_text().splitlines() if log.is_file() else []
    code = status.read_text().strip() if status.is_file() else "none"
    progress = [line for line in lines if re.match(r"[\d.]+ ns supply:", line)]
    report("supply/simulation", code == "0" and lines[-1:] == ["SUPPLY PASS"],
           f"exit {code}, " + (f"last line {lines[-1]!r}" if lines else f"no log in {args.supply_sim}")
           + (f", {progress[-1]}" if progress else ""))

    # Abstract against netlist and layout
    lef = read_lef(views / "vmem.lef")
    if not lef:
        report("lef", False, "no MACRO vmem in vmem.lef")
        size, lef_pins, lef_shapes, obstructions = None, {}, [], {}
    else:
        size, lef_pins, lef_shapes, obstructions = lef
    report("lef/size", size is not None and math.isclose(size[0], die[2] - die[0]) and math.isclose(size[1], die[3] - die[1]),
           f"abstract {size[0] if size else '?'} x {size[1] if size else '?'} um, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")
    signal_pins = {name: direction for name, direction in lef_pins.items() if name not in SUPPLIES}
    compare_sets("lef/ports", "LEF", signal_pins, "netlist", ports)
    compare_sets("def/ports", "DEF", {name for name in def_pins if name not in SUPPLIES}, "netlist", ports)
    compare_sets("lef/supplies", "LEF", {name for name in lef_pins if name in SUPPLIES}, "supply list", SUPPLIES)
    top_layer = [layer for layer in obstructions if layer == "TopMetal2"] + [shape[0] for shape in lef_shapes if shape[1] == "TopMetal2"]
    report("lef/TopMetal2", not top_layer, f"{len(top_layer)} obstructions and pin shapes on TopMetal2")
    wrong = [name for name, direction in lef_pins.items() if def_pins.get(name) != direction]
    report("lef/directions", not wrong, f"{len(wrong)} pins with another direction than the DEF's" + (f": {listing(wrong)}" if wrong else ""))
    lef_places = Counter(lef_shapes)
    def_places = Counter(def_shapes)
    moved = (lef_places - def_places) + (def_places - lef_places)
    report("lef/shapes", not moved and lef_places, f"{sum(lef_places.values())} pin shapes in the LEF, {sum(def_places.values())} in the DEF"
           + (f", {len(moved)} apart: {listing(shape[0] for shape in moved)}" if moved else ""))

    # Obstructions, sampled on a 5 um grid
    for layer in ROUTING:
        rectangles = obstructions.get(layer, [])
        open_points = 0
        blocked_keepout = 0
        for step_x in range(int((die[2] - die[0]) / 5) + 1):
            for step_y in range(int((die[3] - die[1]) / 5) + 1):
                x = die[0] + 2.5 + 5 * step_x
                y = die[1] + 2.5 + 5 * step_y
                if x > die[2] or y > die[3]:
                    continue
                inside = layer in KEEPOUT_LAYERS and x < die[0] + args.keepout and y > die[3] - args.keepout
                if inside and covered(rectangles, x, y):
                    blocked_keepout += 1
                elif not inside and not covered(rectangles, x, y):
                    open_points += 1
        line = f"{len(rectangles)} obstructions, {open_points} open points outside the keep-out"
        if layer in KEEPOUT_LAYERS:
            line += f", {blocked_keepout} blocked points inside it"
        report(f"lef/obstruction/{layer}", rectangles and not open_points and not blocked_keepout, line)

    # Timing models of every corner
    clock_to_output = {}
    for corner in CORNERS:
        try:
            clock_to_output[corner] = check_liberty(corner, views / f"vmem_{corner}.lib", ports)
        except (ValueError, IndexError) as error:
            report(f"lib/{corner}", False, f"cannot read vmem_{corner}.lib: {error}")
            clock_to_output[corner] = {}
    digests = {hashlib.sha256((views / f"vmem_{corner}.lib").read_bytes()).hexdigest() for corner in CORNERS}
    report("lib/differ", len(digests) == len(CORNERS), f"{len(digests)} different files for {len(CORNERS)} corners")
    outputs = set.intersection(*(set(delays) for delays in clock_to_output.values()))
    out_of_order = [name for name in outputs
                    if not clock_to_output["fast_1p32V_m40C"][name] < clock_to_output["typ_1p20V_25C"][name] < clock_to_output["slow_1p08V_125C"][name]]
    worst = {corner: max(delays.values(), default=float("nan")) for corner, delays in clock_to_output.items()}
    report("lib/clock_to_output", outputs and not out_of_order,
           f"{len(outputs)} clocked outputs, longest clock to output at least slew and load " + ", ".join(f"{worst[corner]:.3f} ns {corner}" for corner in CORNERS)
           + (f"; not faster at the fast corner: {listing(out_of_order)}" if out_of_order else ""))

    # Model slack against the block's own, port by port
    expected = {}
    for name in ports:
        if name in CLOCKS or name in RESETS:
            continue
        for clock in port_clocks(name):
            for check in CHECKS:
                for point in POINTS:
                    expected[(name, clock, check, point)] = interface(name)
    signal_ports = {name for name, _, _, _ in expected}
    worst = {}
    causes = []
    output_causes = []
    for corner in CORNERS:
        nets = {"block": {}, "model": {}}
        times = {"block": {}, "model": {}}
        tables = {side: read_slacks(Path(args.timing) / f"{side}_{corner}.tsv", nets[side], times[side])
                  for side in ("block", "model")}
        compared = {row for row in expected if row in tables["block"] and row in tables["model"]}
        uncompared = {row[0] for row in expected if row not in compared}
        extra = (set(tables["block"]) | set(tables["model"])) - set(expected)
        undriven = {row[0] for row in compared if ports.get(row[0]) == "input"
                    and None in nets["block"][row] + nets["model"][row][:1]}
        untimed = {row[0] for row in compared if ports.get(row[0]) == "output"
                   and None in times["block"][row][:3] + times["model"][row][:3]}
        report(f"model/{corner}/ports", expected and not uncompared and not extra and not undriven and not untimed,
               f"{len(signal_ports) - len(uncompared)} of {len(signal_ports)} signal ports compared, "
               f"{len(compared)} of {len(expected)} slacks on both sides"
               + (f"; not compared: {listing(uncompared)}" if uncompared else "")
               + (f"; not signal ports: {listing(row[0] for row in extra)}" if extra else "")
               + (f"; inputs without their driver delay or port net: {listing(undriven)}" if undriven else "")
               + (f"; outputs without their arrivals: {listing(untimed)}" if untimed else ""))
        apart = defaultdict(list)
        for row in sorted(compared):
            difference = tables["model"][row] - tables["block"][row]
            name, clock, check, point = row
            key = (expected[row], corner, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name, clock, point)
            if abs(difference) > MODEL_TOLERANCE:
                apart[(name, check)].append((difference, clock, point))
        for (name, check), found in sorted(apart.items()):
            difference, clock, point = max(found, key=lambda item: abs(item[0]))
            row = (name, clock, check, point)
            drive, wire, loads = nets["block"][row]
            model_drive = nets["model"][row][0]
            if ports.get(name) == "output":
                shares = output_shares(times["block"][row], times["model"][row], check, difference)
                if shares is None:
                    cause = "output without its arrivals"
                else:
                    cause = (f"late over early {1000 * shares[0]:+.2f} ps, at the port's own net {1000 * shares[1]:+.2f} ps, "
                             f"against the load {1000 * shares[2]:+.2f} ps, rest {1000 * shares[3]:+.2f} ps")
                    output_causes.append((name, corner, check, clock, point, difference, shares, times["block"][row][3:]))
            elif drive is None or model_drive is None:
                cause = "an input without its driver delay"
                driver = math.nan
            else:
                # A later driver costs setup slack and gives hold slack
                driver = (model_drive - drive) * (-1 if check == "setup" else 1)
                cause = (f"driver {1000 * (model_drive - drive):+.2f} ps into the model pin, "
                         f"port net {1000 * wire:.1f} fF of wire on {loads:g} loads")
            if ports.get(name) == "input":
                causes.append((name, corner, check, clock, point, difference, driver, wire, loads))
            report(f"model/{corner}/{name}/{check}", False,
                   f"{', '.join(f'{c} {p} {1000 * d:+.2f} ps' for d, c, p in found)} (at most {1000 * MODEL_TOLERANCE:g}); "
                   f"largest {cause}")
        for part in INTERFACES:
            for check in CHECKS:
                if (part, corner, check) not in worst:
                    report(f"model/{corner}/{part}/{check}", False, "no slack compared")
                    continue
                difference, name, clock, point = worst[(part, corner, check)]
                count = len({row[0] for row in compared if expected[row] == part and row[2] == check})
                report(f"model/{corner}/{part}/{check}", abs(difference) <= MODEL_TOLERANCE,
                       f"{count} ports, largest difference {1000 * difference:+.2f} ps at {name} on {clock}, {point} point "
                       f"(at most {1000 * MODEL_TOLERANCE:g})")

    # Worst difference of each interface, model slack less block slack
    print("model differences in ps, model slack less block slack, largest of both points")
    print("interface  " + "  ".join(f"{corner.split('_')[0] + ' ' + check:>10}" for corner in CORNERS for check in CHECKS))
    for part in INTERFACES:
        cells = []
        for corner in CORNERS:
            for check in CHECKS:
                difference = worst.get((part, corner, check), (math.nan,))[0]
                cells.append(f"{1000 * difference:>+10.2f}")
        print(f"{part:<9}  " + "  ".join(cells))

    # Split each input beyond the tolerance into its driver and the rest
    # The driver share is the slack that the port's driver loses or gains
    # into the model's lumped pin against the block's port net.
    print(f"inputs beyond {1000 * MODEL_TOLERANCE:g} ps, largest clock and point, in ps and fF")
    print(f"{'port':<20} {'corner':<16} {'check':<6} {'clock':<9} {'point':<7} {'total':>8} {'driver':>8} {'rest':>8} {'wire':>7} {'loads':>5}")
    for name, corner, check, clock, point, difference, driver, wire, loads in causes:
        figures = f"{'--':>8} {'--':>8} {'--':>7} {'--':>5}" if math.isnan(driver) else \
            f"{1000 * driver:>+8.2f} {1000 * (difference - driver):>+8.2f} {1000 * wire:>7.1f} {loads:>5g}"
        print(f"{name:<20} {corner:<16} {check:<6} {clock:<9} {point:<7} {1000 * difference:>+8.2f} {figures}")
    if not causes:
        print("none")

    # Split each output beyond the tolerance into its shares
    # The model holds an output as one arc from the clock pin, so its
    # difference is split by load and by late against early time. The
    # block's own path follows: the clock's arrival at the launching
    # register, the time from there to the port's driver, the driver, the
    # port wire and the driver's input slew.
    print(f"outputs beyond {1000 * MODEL_TOLERANCE:g} ps, largest clock and point, in ps: "
          "shares of the slack difference, then the block's path")
    print(f"{'port':<20} {'corner':<16} {'check':<6} {'clock':<9} {'point':<7} {'total':>8} {'late':>8} {'own net':>8} "
          f"{'load':>8} {'rest':>8} {'clock':>8} {'register':>8} {'driver':>8} {'wire':>7} {'slew':>7}")
    for name, corner, check, clock, point, difference, shares, parts in output_causes:
        path = " ".join(f"{'--':>{width}}" if value is None else f"{1000 * value:>{width}.1f}"
                        for value, width in zip(parts, (8, 8, 8, 7, 7)))
        print(f"{name:<20} {corner:<16} {check:<6} {clock:<9} {point:<7} {1000 * difference:>+8.2f} "
              + " ".join(f"{1000 * share:>+8.2f}" for share in shares) + f" {path}")
    if not output_causes:
        print("none")

    # Parasitics of every corner
    nets = {}
    for corner, (_, _, capacitance) in CORNERS.items():
        unit = None
        count = 0
        with open(views / f"vmem_{corner}.spef") as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    unit = float(line.split()[1])
                elif line.startswith("*D_NET"):
                    count += 1
        nets[corner] = count
        report(f"spef/{corner}", unit is not None and math.isclose(unit, capacitance) and count > 0,
               f"{count} nets, capacitance unit {unit} pF against {capacitance:g}")
    report("spef/nets", len(set(nets.values())) == 1, "the same nets at every corner" if len(set(nets.values())) == 1 else f"net counts differ: {nets}")

    # Pin order against the DEF
    with open(views / "pin_order.csv") as handle:
        rows = list(csv.DictReader(handle))
    expected = []
    for name, layer, x, y in def_shapes:
        distances = {"west": x - die[0], "north": die[3] - y, "east": die[2] - x, "south": y - die[1]}
        side = min(distances, key=distances.get)
        position = y - die[1] if side in ("west", "east") else x - die[0]
        expected.append((name, def_pins[name], side, layer, f"{position:.3f}"))
    written = [(row["name"], row["direction"], row["side"], row["layer"], row["position_um"]) for row in rows]
    apart = (Counter(written) - Counter(expected)) + (Counter(expected) - Counter(written))
    report("pin_order/rows", not apart and written, f"{len(written)} rows, {len(expected)} pin shapes in the DEF"
           + (f", {len(apart)} apart: {listing(row[0] for row in apart)}" if apart else ""))
    unordered = [current[0] for previous, current in zip(written, written[1:])
                 if previous[2] == current[2] and float(previous[4]) > float(current[4])]
    report("pin_order/order", not unordered, "positions rise along each side" if not unordered else f"out of order: {listing(unordered)}")

    # Spare-cell map against the DEF
    sizes = {}
    macro = None
    with open(args.cell_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    with open(views / "spare_cells.csv") as handle:
        spare_rows = list(csv.DictReader(handle))
    spares = {name: value for name, value in components.items() if re.fullmatch(r"spare_\d+_(\d+|tie)", name)}
    mapped = {row["instance"]: row for row in spare_rows if row["kind"] in ("cell", "tie")}
    compare_sets("spares/cells", "map", mapped, "DEF", spares)
    misplaced = []
    for name, (master, x, y, orient) in spares.items():
        row = mapped.get(name)
        width, height = sizes.get(master, (math.nan, math.nan))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if row and (row["master"] != master or abs(float(row["x_um"]) - x - width / 2) > 0.001 or abs(float(row["y_um"]) - y - height / 2) > 0.001):
            misplaced.append(name)
    report("spares/places", not misplaced, f"{len(misplaced)} cells with another master or place than in the DEF" + (f": {listing(misplaced)}" if misplaced else ""))
    off_centre = []
    for row in spare_rows:
        if row["kind"] != "centre":
            continue
        cells = [other for other in spare_rows if other["group"] == row["group"] and other["kind"] == "cell"]
        mean_x = sum(float(cell["x_um"]) for cell in cells) / len(cells) if cells else math.nan
        mean_y = sum(float(cell["y_um"]) for cell in cells) / len(cells) if cells else math.nan
        if not (abs(mean_x - float(row["x_um"])) <= 0.001 and abs(mean_y - float(row["y_um"])) <= 0.001):
            off_centre.append(row["instance"])
    groups = {row["group"] for row in spare_rows}
    report("spares/centres", not off_centre and len([row for row in spare_rows if row["kind"] == "centre"]) == len(groups),
           f"{len(groups)} groups" + (f", centres not at their cells' mean: {listing(off_centre)}" if off_centre else ""))

    # Flops served by each group
    centres = {row["group"]: (float(row["x_um"]), float(row["y_um"])) for row in spare_rows if row["kind"] == "centre"}
    reach = {}
    for name, (master, x, y, orient) in flops.items():
        width, height = sizes.get(master, (math.nan, math.nan))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for group, (centre_x, centre_y) in centres.items():
            distance = math.hypot(x + width / 2 - centre_x, y + height / 2 - centre_y)
            if distance <= args.spare_radius:
                reach[(name, group)] = distance
    with open(views / "spare_flops.csv") as handle:
        served = {(row["flop"], row["group"]): float(row["distance_um"]) for row in csv.DictReader(handle)}
    apart = set(reach) ^ set(served)
    apart |= {pair for pair in set(reach) & set(served) if abs(reach[pair] - served[pair]) > 0.001}
    alone = set(flops) - {name for name, _ in reach}
    nearest = {}
    for (name, _), distance in reach.items():
        nearest[name] = min(distance, nearest.get(name, math.inf))
    report("spares/flops", flops and not apart and not alone,
           f"{len(flops)} flops, {len(served)} flop and group pairs within {args.spare_radius:g} um, farthest flop "
           f"{max(nearest.values(), default=math.nan):.1f} um from its nearest group"
           + (f", {len(apart)} pairs apart from the DEF: {listing(name for name, _ in apart)}" if apart else "")
           + (f", {len(alone)} flops out of reach: {listing(alone)}" if alone else ""))

    # Constraint views stand alone
    for corner in CORNERS:
        libraries = [Path(args.cell_lib) / f"sg13g2_stdcell_{corner}.lib"]
        libraries += [Path(args.sram_lib) / f"{macro}_{corner.replace('m40C', 'm55C')}.lib" for macro in args.macros]
        for mode in MODES:
            view = views / f"vmem_{mode}_{corner}.sdc"
            with tempfile.TemporaryDirectory() as scratch:
                problems = read_view(view, Path(scratch), views / "vmem.v", libraries)
            report(f"sdc/{mode}_{corner}", not problems,
                   f"read alone with the netlist and {len(libraries)} Liberty files"
                   + (f": {'; '.join(problems[:4])}" + (f" and {len(problems) - 4} more" if len(problems) > 4 else "") if problems else ""))

    # View timing against the block's own constraints
    # The block's own timing counts an output's budget from a reference
    # register and credits the clock path that this register shares with
    # the launching one, which the chip's register does not share. At
    # outputs the view may therefore be more pessimistic, never less.
    for mode in MODES:
        for corner in CORNERS:
            tables = {side: read_slacks(Path(args.timing) / f"{side}_{mode}_{corner}.tsv") for side in ("own", "view")}
            timed = {row for row in tables["own"] if row in tables["view"]}
            names = {row[0] for row in timed}
            wanted = {row[0] for row in tables["own"]} | {row[0] for row in tables["view"]}
            if mode == "func":
                wanted |= {name for name in signal_ports if name not in EVERY_CLOCK}
            optimistic = []
            largest = {"input": (0.0, ""), "output": (0.0, "")}
            for row in timed:
                difference = tables["view"][row] - tables["own"][row]
                side = ports.get(row[0], "input")
                if abs(difference) > abs(largest[side][0]):
                    largest[side] = (difference, f"{row[0]} {row[2]}")
                if difference > VIEW_TOLERANCE or (side == "input" and difference < -VIEW_TOLERANCE):
                    optimistic.append(row[0])
            one_side = {row[0] for row in set(tables["own"]) ^ set(tables["view"])}
            report(f"sdc/timing/{mode}_{corner}", wanted and names == wanted and not one_side and not optimistic,
                   f"{len(names)} of {len(wanted)} signal ports timed with the view and the block's own constraints, "
                   + ", ".join(f"{side}s {1000 * difference:+.2f} ps at most ({where or 'none'})" for side, (difference, where) in largest.items())
                   + (f"; apart by more than {1000 * VIEW_TOLERANCE:g} ps: {listing(set(optimistic))}" if optimistic else "")
                   + (f"; not timed: {listing(wanted - names)}" if wanted - names else "")
                   + (f"; timed on one side only: {listing(one_side)}" if one_side else ""))

    # Views read by the open timer and database
    scripts = {
        "sta": [f"read_liberty {(views / f'vmem_{corner}.lib').resolve()}" for corner in CORNERS]
        + ['puts "views read: [llength [get_lib_cells */vmem]] models"'],
        "openroad": [f"read_lef {Path(args.tech_lef).resolve()}", f"read_lef {(views / 'vmem.lef').resolve()}",
                     'puts "views read: [llength [[[ord::get_db] findMaster vmem] getMTerms]] pins"'],
    }
    expected = {"sta": f"views read: {len(CORNERS)} models", "openroad": f"views read: {len(lef_pins)} pins"}
    for tool, lines in scripts.items():
        if not shutil.which(tool):
            report(f"read/{tool}", False, f"{tool} is not on the path")
            continue
        with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
            script.write("\n".join(lines) + "\n")
            script.flush()
            result = subprocess.run([tool, "-no_init", "-exit", script.name], capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        errors = [line for line in output.splitlines() if re.match(r"(\[ERROR|Error)", line)]
        report(f"read/{tool}", result.returncode == 0 and expected[tool] in output and not errors,
               (errors[0] if errors else next((line for line in output.splitlines() if line.startswith("views read")), f"exit {result.returncode}, nothing read")))

    # GDS top cell and extent
    try:
        import klayout.db as db
    except ImportError as error:
        report("gds", False, f"cannot read the GDS: {error}")
    else:
        layout = db.Layout()
        layout.read(str(views / "vmem.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cell().dbbox() if len(tops) == 1 else None
        inside = box is not None and box.left >= die[0] - 0.001 and box.bottom >= die[1] - 0.001 and box.right <= die[2] + 0.001 and box.top <= die[3] + 0.001
        report("gds", tops == ["vmem"] and inside, f"top cells {', '.join(tops)}, extent {box}")

        # Pin labels of the top cell against the supply netlist and the DEF
        top = layout.top_cell()
        labels = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.dtext
                labels.append((text.string, GDS_LAYERS.get(info.layer, f"{info.layer}/{info.datatype}"), text.x, text.y))
        compare_sets("gds/labels", "GDS labels", {label[0] for label in labels}, "supply netlist", supply_ports)
        astray = [name for name, layer, x, y in labels
                  if not any(pin == name and shape_layer == layer and x0 <= x <= x1 and y0 <= y <= y1
                             for pin, shape_layer, x0, y0, x1, y1 in def_rects)]
        report("gds/label_places", labels and not astray, f"{len(labels)} labels, {len(def_rects)} pin shapes in the DEF, "
               f"{len(astray)} labels off a DEF pin shape of their name and layer" + (f": {listing(astray)}" if astray else ""))

        # Nothing of the block in the keep-out on Metal1 to Metal3 or the device layers, and nothing on TopMetal2
        keepout = db.DBox(die[0], die[3] - args.keepout, die[0] + args.keepout, die[3]).to_itype(layout.dbu)
        found = Counter()
        for index in layout.layer_indexes():
            layer = GDS_LAYERS.get(layout.get_info(index).layer)
            if layer in KEEPOUT_LAYERS | KEEPOUT_DEVICES:
                region = db.Region(top.begin_shapes_rec_touching(index, keepout)) & db.Region(keepout)
                found[layer] += region.count()
            elif layer == "TopMetal2" and not top.bbox(index).empty():
                found[layer] += db.Region(top.begin_shapes_rec(index)).count()
        for layer in sorted(KEEPOUT_LAYERS | KEEPOUT_DEVICES):
            report(f"gds/keepout/{layer}", found[layer] == 0, f"{found[layer]} shapes inside the {args.keepout:g} um keep-out")
        report("gds/TopMetal2", found["TopMetal2"] == 0, f"{found['TopMetal2']} shapes on TopMetal2")

    if misses:
        print(f"handoff check: FAIL, {len(misses)} misses: {listing(misses, 30)}")
        sys.exit(1)
    print("handoff check: PASS")


if __name__ == "__main__":
    main()
