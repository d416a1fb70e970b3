#!/usr/bin/env python3
"""Register cone comparison of two flat netlists"""

import argparse
import fnmatch
import json
import random
import re
import sys

# Patterns in segments, with each bus given its own one-probability in each
# segment, so that wide decodes such as an 8-bit address compare are hit
# together with the single control bits around them
SEGMENT = 256
SEGMENTS = 256
BIASES = (1, 3, 5, -3, -5)
WIDTH = SEGMENT * SEGMENTS
ALL = (1 << WIDTH) - 1

# Registers and clock gates, by cell name prefix
FLOPS = ("sg13g2_dfrbpq_", "sg13g2_sdfrbpq_", "sg13g2_dfrbp_", "sg13g2_sdfrbp_")
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")


def group_body(text, start):
    """The text of a Liberty group from just after its opening brace."""
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(paths):
    """Output functions of each cell, as Python expressions over its input pins."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if pin.group(2) not in pins:
                    pins[pin.group(2)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = pins
    return cells


def python_expression(function):
    """Liberty function syntax to a Python expression on integers."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return expression.strip()


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Ports, instances and their pin connections of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"cone-diff: no module in {path}")
    body = module.group(3)
    ports = {"input": [], "output": []}
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]
    instances = {}
    assigns = []
    for statement in statements:
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            bus = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            for name in bus.group(5).split(","):
                name = unescape(name)
                if bus.group(2):
                    high, low = int(bus.group(3)), int(bus.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.setdefault(bus.group(1), []).append(f"{name}[{bit}]")
                else:
                    ports.setdefault(bus.group(1), []).append(name)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            assigns.append((unescape(match.group(1)), unescape(match.group(2))))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"cone-diff: unparsed statement in {path}: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(match.group(2))] = (match.group(1), pins)
    return ports, instances, assigns


def stem(instance):
    """A register's name without the suffix that synthesis gives its cell."""
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, cells, holds):
        self.path = path
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.holds = holds
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.drivers = {}
        self.order = []
        for name, (cell, pins) in self.instances.items():
            if cell.startswith(FLOPS):
                self.flops[stem(name)] = name
            elif cell.startswith(CLOCK_GATES):
                self.gates[stem(name)] = name
            elif cell not in cells:
                sys.exit(f"cone-diff: no Liberty for {cell} ({name})")
            elif cell.startswith("RM_"):
                self.macros[name] = name
            for pin, net in pins.items():
                direction, function = cells.get(cell, {}).get(pin.split("[")[0], ("", None))
                if direction == "output":
                    self.drivers[net] = (name, pin)
        self.levelize()

    def levelize(self):
        """Order the combinational cells so that each comes after its drivers."""
        pending = {}
        for name, (cell, pins) in self.instances.items():
            if cell.startswith(FLOPS) or cell.startswith(CLOCK_GATES) or name in self.macros:
                continue
            inputs = [net for pin, net in pins.items() if self.cells[cell].get(pin, ("", None))[0] == "input"]
            pending[name] = inputs
        combinational = set(pending)
        done = set()
        order = []
        stack = []
        for start in pending:
            if start in done:
                continue
            stack.append((start, 0))
            visiting = set()
            while stack:
                name, state = stack.pop()
                if state == 0:
                    if name in done:
                        continue
                    if name in visiting:
                        sys.exit(f"cone-diff: combinational loop through {name} in {self.path}")
                    visiting.add(name)
                    stack.append((name, 1))
                    for net in pending[name]:
                        driver = self.drivers.get(net)
                        if driver and driver[0] in combinational and driver[0] not in done:
                            stack.append((driver[0], 0))
                else:
                    visiting.discard(name)
                    if name not in done:
                        done.add(name)
                        order.append(name)
        self.order = order

    def evaluate(self, free, inverted):
        """Values of every net, from register, port and macro values by name."""
        values = {}
        for port in self.ports.get("input", []):
            if port in self.holds:
                values[port] = ALL if self.holds[port] else 0
            else:
                values[port] = free(f"port:{port}")
        for key, name in self.flops.items():
            cell, pins = self.instances[name]
            value = free(f"reg:{key}")
            if key in inverted:
                value ^= ALL
            if "Q" in pins:
                values[pins["Q"]] = value
            if "Q_N" in pins:
                values[pins["Q_N"]] = value ^ ALL
        for key, name in self.gates.items():
            cell, pins = self.instances[name]
            values[pins["GCLK"]] = free(f"gclk:{key}")
        for name in self.macros:
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if self.cells[cell].get(pin.split("[")[0], ("", None))[0] == "output":
                    values[net] = free(f"macro:{name}/{pin}")
        for target, source in self.assigns:
            values[target] = values.get(source, 0)
        environment = {"ZERO": 0, "ONE": ALL}
        compiled = {}
        for name in self.order:
            cell, pins = self.instances[name]
            for pin, (direction, function) in self.cells[cell].items():
                if direction != "output" or pin not in pins:
                    continue
                if function is None:
                    values[pins[pin]] = free(f"out:{name}/{pin}")
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile(python_expression(function), key[0], "eval")
                scope = dict(environment)
                for input_pin, (input_direction, unused) in self.cells[cell].items():
                    if input_direction == "input":
                        net = pins.get(input_pin)
                        if net is None:
                            sys.exit(f"cone-diff: {name} pin {input_pin} unconnected in {self.path}")
                        if net not in values:
                            if net in ("1'b0", "1'h0"):
                                values[net] = 0
                            elif net in ("1'b1", "1'h1"):
                                values[net] = ALL
                            else:
                                sys.exit(f"cone-diff: net {net} at {name}/{input_pin} has no driver in {self.path}")
                        scope[input_pin] = values[net]
                values[pins[pin]] = eval(compiled[key], scope) & ALL
        return values

    def points(self, values):
        """Compare points: register inputs, clock gate enables, outputs."""
        found = {}
        for key, name in self.flops.items():
            cell, pins = self.instances[name]
            data = values[pins["D"]]
            if "SCE" in pins:
                enable = values[pins["SCE"]]
                data = (data & ~enable | values[pins["SCD"]] & enable) & ALL
            found[f"reg:{key}/D"] = data
            found[f"reg:{key}/RESET_B"] = values[pins["RESET_B"]]
        for key, name in self.gates.items():
            cell, pins = self.instances[name]
            found[f"gate:{key}/GATE"] = values[pins["GATE"]]
        for name in self.macros:
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if self.cells[cell].get(pin.split("[")[0], ("", None))[0] == "input":
                    found[f"macro:{name}/{pin}"] = values.get(net, 0)
        for port in self.ports.get("output", []):
            if port not in values:
                sys.exit(f"cone-diff: output {port} has no driver in {self.path}")
            found[f"port:{port}"] = values[port]
        return found


def support(netlist, net, limit=200000):
    """Registers and ports in the fan-in cone of a net, and the cone's cell count."""
    seen = set()
    leaves = set()
    stack = [net]
    cells = 0
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if not driver:
            leaves.add(f"port:{current}")
            continue
        name, pin = driver
        cell, pins = netlist.instances[name]
        if cell.startswith(FLOPS) or cell.startswith(CLOCK_GATES) or name in netlist.macros:
            leaves.add(stem(name))
            continue
        cells += 1
        for input_pin, input_net in pins.items():
            if netlist.cells[cell].get(input_pin, ("", None))[0] == "input":
                stack.append(input_net)
    return leaves, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="released netlist")
    parser.add_argument("--after", required=True, help="changed netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1, held in both")
    parser.add_argument("--json", help="write the differences here")
    parser.add_argument("--expect-same", action="store_true", help="fail on any difference")
    parser.add_argument("--ignore", action="append", default=[], help="compare points to leave out, with * allowed")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    holds = {}
    for hold in args.hold:
        port, value = hold.split("=")
        holds[port] = int(value)
    cells = read_liberty(args.liberty)
    print(f"cone-diff: {len(cells)} cells read from Liberty")
    before = Netlist(args.before, cells, holds)
    print(f"cone-diff: before {args.before}: {len(before.flops)} registers, {len(before.order)} gates")
    after = Netlist(args.after, cells, holds)
    print(f"cone-diff: after {args.after}: {len(after.flops)} registers, {len(after.order)} gates")

    generator = random.Random(args.seed)
    cache = {}

    # A bias of n gives ones with probability 2**-n, and -n zeros so
    bus_masks = {}

    def masks(bus):
        if bus not in bus_masks:
            chosen = [0] * len(BIASES)
            for segment in range(SEGMENTS):
                chosen[generator.randrange(len(BIASES))] |= ((1 << SEGMENT) - 1) << (segment * SEGMENT)
            bus_masks[bus] = chosen
        return bus_masks[bus]

    def free(name):
        if name not in cache:
            value = 0
            for mask, bias in zip(masks(re.sub(r"\[\d+\]", "", name)), BIASES):
                word = ALL
                for unused in range(abs(bias)):
                    word &= generator.getrandbits(WIDTH)
                if bias < 0:
                    word ^= ALL
                value |= word & mask
            cache[name] = value
        return cache[name]

    only_before = sorted(set(before.flops) - set(after.flops))
    only_after = sorted(set(after.flops) - set(before.flops))

    # Compare, then store inverted the registers whose input is then complemented
    inverted = set()
    before_points = before.points(before.evaluate(free, set()))
    while True:
        after_values = after.evaluate(free, inverted)
        after_points = after.points(after_values)
        differing = sorted(point for point in before_points
                           if point in after_points and before_points[point] != after_points[point]
                           and not any(fnmatch.fnmatchcase(point, pattern) for pattern in args.ignore))
        changed = False
        for point in differing:
            if not point.endswith("/D"):
                continue
            key = point[4:-2]
            if key in inverted:
                continue
            trial = after.points(after.evaluate(free, inverted | {key}))
            if trial[point] == before_points[point] ^ ALL:
                inverted.add(key)
                print(f"cone-diff: {key} is stored inverted in the changed netlist")
                changed = True
                break
        if not changed:
            break

    # Report each difference with its cone
    report = {"inverted": sorted(inverted), "changed": [], "only_before": only_before, "only_after": only_after}
    for point in differing:
        if point.endswith("/D") and point[4:-2] in inverted:
            if after_points[point] == before_points[point] ^ ALL:
                continue
        entry = {"point": point}
        if point.startswith("reg:"):
            key, pin = point[4:].rsplit("/", 1)
            for side, netlist in (("before", before), ("after", after)):
                cell, pins = netlist.instances[netlist.flops[key]]
                leaves, count = support(netlist, pins[pin])
                entry[side] = {"cells": count, "inputs": sorted(leaves)}
        ones = bin(before_points[point] ^ after_points[point]).count("1")
        entry["patterns_differing"] = ones
        report["changed"].append(entry)
    for key in sorted(inverted):
        cell, pins = after.instances[after.flops[key]]
        print(f"cone-diff: INVERTED {key}: stored complemented, so its reset value is 1")
    for entry in report["changed"]:
        line = f"cone-diff: CHANGED {entry['point']} in {entry['patterns_differing']} of {WIDTH} patterns"
        if "before" in entry:
            added = sorted(set(entry["after"]["inputs"]) - set(entry["before"]["inputs"]))
            removed = sorted(set(entry["before"]["inputs"]) - set(entry["after"]["inputs"]))
            line += (f"; cone {entry['before']['cells']} cells before, {entry['after']['cells']} after"
                     f"; inputs added {added or 'none'}, removed {removed or 'none'}")
        print(line)
    print(f"cone-diff: {len(only_before)} registers only in {args.before}, {len(only_after)} only in {args.after}"
          " (not compared; listed in the JSON file)")
    compared = len([point for point in before_points if point in after_points
                    and not any(fnmatch.fnmatchcase(point, pattern) for pattern in args.ignore)])
    print(f"cone-diff: {compared} points compared, {len(report['changed'])} changed, {len(inverted)} stored inverted")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)
    if args.expect_same:
        if report["changed"] or inverted:
            print("cone-diff: FAIL, the netlists differ")
            sys.exit(1)
        print("cone-diff: PASS, no difference")


if __name__ == "__main__":
    main()
