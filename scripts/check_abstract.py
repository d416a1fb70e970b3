#!/usr/bin/env python3
"""Abstract routing check"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_handoff import read_netlist_ports

from check_items import listing, misses, report

SESSIONS = ("pins", "low")
KEEPOUT_NET = re.compile(r"keepout_\d+$")
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# Technology LEF: default wire widths and via shapes, in um
def read_tech(path):
    text = Path(path).read_text()
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            widths[name] = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1))
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(map(float, words[1:5]))))
        vias[name] = shapes
    if not widths or not vias:
        raise ValueError(f"no routing layers or vias in {path}")
    return widths, vias


# Abstract: size and pin shapes of macro vmem, in um
def read_abstract(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO vmem\n(.*?)^END vmem", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no macro vmem in {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    pins = {}
    supplies = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(map(float, words[1:5]))))
        pins[name] = shapes
    return (float(size.group(1)), float(size.group(2))), pins, supplies


# DEF of one session
def read_def(path, widths, vias):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    place = re.search(r"^\s*-\s+u_vmem\s+vmem\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section, re.M)
    if not place:
        raise ValueError("no placed instance u_vmem of vmem")
    if place.group(4) != "N":
        raise ValueError(f"u_vmem is turned ({place.group(4)}), which this check does not read")
    origin = (int(place.group(2)) / units, int(place.group(3)) / units)
    fixed = place.group(1) == "FIXED"

    ports = defaultdict(list)
    port_nets = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            raise ValueError(f"unread pin entry: {entry.strip()[:80]}")
        name = head.group(1).replace("\\", "")
        port_nets[name] = head.group(2).replace("\\", "")
        for layer, x0, y0, x1, y1, x, y, orient in re.findall(
            r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry
        ):
            if orient != "N":
                raise ValueError(f"port {name} is turned ({orient}), which this check does not read")
            ports[name].append((layer, ((int(x0) + int(x)) / units, (int(y0) + int(y)) / units,
                                        (int(x1) + int(x)) / units, (int(y1) + int(y)) / units)))
        if name not in ports:
            raise ValueError(f"port {name} has no placed shape")

    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*\n", section):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)", entry)
        name = head.group(1).replace("\\", "")
        body = entry[head.end():]
        routing = re.search(r"\+\s+(ROUTED|FIXED|COVER)\s", body)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[:routing.start()] if routing else body)
        terminals = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in connections]
        wires, via_shapes = read_routing(body[routing.start():] if routing else "", units, widths, vias, name)
        nets[name] = {"terminals": terminals, "wires": wires, "vias": via_shapes}
    return origin, fixed, ports, port_nets, nets


def read_routing(text, units, widths, vias, net):
    """Wire shapes as layer, rectangle and centre-line length, and via shapes"""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    wires = []
    via_shapes = []
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+"):
            if token == "+":
                if index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                    index += 1
                else:
                    break
            layer = tokens[index + 1]
            if layer not in widths:
                raise ValueError(f"net {net}: unknown routing layer {layer}")
            last = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"net {net}: unread point ( {' '.join(values)} )")
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None:
                half = widths[layer] / 2
                rect = (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
                wires.append((layer, rect, abs(x - last[0]) + abs(y - last[1])))
            last = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) / units for value in tokens[index + 2:close])
            wires.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), 0.0))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]) / units,
                    last[1] if values[1] == "*" else int(values[1]) / units)
            index = close + 1
            continue
        if token == "MASK":
            index += 2
            continue
        if token in vias and last is not None:
            shapes = [(via_layer, (last[0] + r[0], last[1] + r[1], last[0] + r[2], last[1] + r[3]))
                      for via_layer, r in vias[token]]
            via_shapes.append(shapes)
            others = [via_layer for via_layer, _ in shapes if via_layer in widths and via_layer != layer]
            if others:
                layer = others[-1]
            index += 1
            continue
        raise ValueError(f"net {net}: unread routing word {token}")
    return wires, via_shapes


def joined(terminals, wires, via_shapes):
    """Whether the terminal shapes are connected through the net's wires and vias"""
    nodes = [[shape] for shape in terminals] + [[(layer, rect)] for layer, rect, _ in wires] + via_shapes
    parent = list(range(len(nodes)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if find(first) == find(second):
                continue
            if any(layer_a == layer_b and touches(rect_a, rect_b)
                   for layer_a, rect_a in nodes[first] for layer_b, rect_b in nodes[second]):
                parent[find(first)] = find(second)
    return len({find(node) for node in range(len(terminals))}) == 1


# Violation report of the router or of the rule check
def read_violations(path):
    text = Path(path).read_text()
    blocks = [block for block in re.split(r"^(?=violation type:)", text, flags=re.M) if block.strip()]
    nets = defaultdict(int)
    for block in blocks:
        if not re.match(r"violation type: \S", block) or "srcs:" not in block or "bbox" not in block:
            raise ValueError(f"unread lines in {path}: {block.strip()[:80]}")
        for name in re.findall(r"net:(\S+)", block):
            nets[name.replace("\\", "")] += 1
    return len(blocks), nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="abstract under test")
    parser.add_argument("--netlist", required=True, help="block netlist whose ports the abstract must carry")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True, help="flow settings, for the keep-out size")
    parser.add_argument("--run", required=True, help="folder of the routed tops and their violation reports")
    args = parser.parse_args()
    run = Path(args.run)
    print(f"abstract check: {args.abstract}, routed tops in {run}")

    settings = Path(args.settings).read_text()
    keepout_size = float(re.search(r"^set keepout_size ([\d.]+)", settings, re.M).group(1))
    widths, vias = read_tech(args.tech_lef)
    (width, height), pins, supplies = read_abstract(args.abstract)
    ports = read_netlist_ports(args.netlist)
    only_abstract = set(pins) - set(ports)
    only_netlist = set(ports) - set(pins)
    report("pins/ports", pins and not only_abstract and not only_netlist,
           f"{len(pins)} signal pins in the abstract, {len(ports)} ports in the netlist; supply pins left out: {listing(supplies)}"
           + (f"; only in the abstract: {listing(only_abstract)}" if only_abstract else "")
           + (f"; only in the netlist: {listing(only_netlist)}" if only_netlist else ""))

    keepout_layers = defaultdict(float)
    for session in SESSIONS:
        files = [run / f"{session}.def", run / f"{session}_route_drc.rpt", run / f"{session}_drc.rpt"]
        absent = [path.name for path in files if not path.is_file()]
        problem = f"no {listing(absent)}, the routing session did not finish" if absent else None
        if not problem:
            try:
                origin, fixed, port_shapes, port_nets, nets = read_def(files[0], widths, vias)
                routed, routed_nets = read_violations(files[1])
                checked, checked_nets = read_violations(files[2])
            except (AttributeError, ValueError) as error:
                problem = f"cannot read the results: {error or 'a section is missing'}"
        if problem:
            report(f"route/{session}", False, problem)
            if session == "pins":
                report("pins/reached", False, "not routed")
            report(f"keepout/{session}", False, "not routed")
            continue
        report(f"route/{session}", routed == 0 and checked == 0 and fixed,
               f"{routed} violations left by the router, {checked} found by the rule check, "
               f"{len(nets)} nets, {len(port_shapes)} ports, block {'fixed' if fixed else 'not fixed'} at {origin[0]:g} {origin[1]:g}")
        failing = set(routed_nets) | set(checked_nets)

        # Block pins
        if session == "pins":
            reached = []
            unreached = []
            for name, shapes in pins.items():
                net = nets.get(port_nets.get(name))
                pin_shapes = [(layer, (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1]))
                              for layer, rect in shapes]
                good = (net is not None
                        and sorted(net["terminals"]) == sorted([("PIN", name), ("u_vmem", name)])
                        and port_nets[name] not in failing
                        and any(wire_layer == layer and touches(wire, rect)
                                for layer, rect in pin_shapes for wire_layer, wire, _ in net["wires"])
                        and joined(port_shapes[name] + pin_shapes, net["wires"], net["vias"]))
                (reached if good else unreached).append(name)
            report("pins/reached", pins and not unreached,
                   f"{len(reached)} of {len(pins)} signal pins reached by a wire that joins them to their port without a violation"
                   + (f"; not reached: {listing(unreached)}" if unreached else ""))

        # Keep-out nets
        x0 = origin[0]
        y0 = origin[1] + height - keepout_size
        box = (x0, y0, x0 + keepout_size, origin[1] + height)
        names = sorted((name for name in nets if KEEPOUT_NET.match(name)), key=lambda name: int(name.split("_")[1]))
        bad = []
        lengths = defaultdict(float)
        for name in names:
            net = nets[name]
            terminals = [shape for owner, port in net["terminals"] if owner == "PIN" for shape in port_shapes.get(port, [])]
            inside = all(box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]
                         for layer, rect, _ in net["wires"])
            if (len(net["terminals"]) != 2 or name in failing or not net["wires"] or not inside
                    or not joined(terminals, net["wires"], net["vias"])):
                bad.append(name)
                continue
            for layer, _, length in net["wires"]:
                lengths[layer] += length
        for layer, length in lengths.items():
            keepout_layers[layer] += length
        wire = ", ".join(f"{layer} {lengths[layer]:.0f} um" for layer in sorted(lengths))
        report(f"keepout/{session}", names and not bad,
               f"{len(names) - len(bad)} of {len(names)} nets routed across the keep-out ({box[0]:g} {box[1]:g} to {box[2]:g} {box[3]:g}) "
               f"without a violation and without leaving it" + (f", wire {wire}" if wire else "")
               + (f"; not: {listing(bad)}" if bad else ""))

    unused = [layer for layer in KEEPOUT_LAYERS if keepout_layers[layer] <= 0]
    report("keepout/layers", not unused,
           "keep-out wire on " + ", ".join(f"{layer} {keepout_layers[layer]:.0f} um" for layer in KEEPOUT_LAYERS)
           + (f"; none on {listing(unused)}" if unused else ""))

    if misses:
        print(f"abstract check: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("abstract check: PASS")


if __name__ == "__main__":
    main()
