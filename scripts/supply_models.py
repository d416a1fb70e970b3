#!/usr/bin/env python3
"""Cell and macro models with supply pins"""

import argparse
import re
import sys
from collections import defaultdict

PORT = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*([^;]*)")


def fail(message):
    sys.exit(f"supply models: {message}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def read_supplies(paths):
    """Power and ground pins of every LEF macro"""
    supplies = defaultdict(lambda: {"power": [], "ground": []})
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                    supplies[macro]["power" if words[1] == "POWER" else "ground"].append(pin)
                elif macro and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return supplies


def module_ports(name, header, body):
    """Ports of a module in header order, each with its direction and range"""
    declared = {}
    ansi = re.search(r"\b(input|output|inout)\b", header)
    text = header if ansi else body
    for statement in re.split(r"[;,]\s*(?=(?:input|output|inout)\b)|;", text):
        match = PORT.search(statement)
        if not match:
            continue
        direction, width, names = match.groups()
        for port in re.split(r"\s*,\s*", names.strip()):
            if re.fullmatch(r"\w+", port):
                declared[port] = (direction, width or "")
    order = re.findall(r"\b(\w+)\s*(?:,|$)", header.strip()) if not ansi else list(declared)
    missing = [port for port in order if port not in declared]
    if missing:
        fail(f"module {name} declares no direction for {', '.join(missing)}")
    return [(port, *declared[port]) for port in order]


# Wrap a model that now runs as NAME_unpowered
# The wrapper's outputs are unknown unless every power pin is 1 and every
# ground pin 0, so a cell on the wrong supply net shows in simulation.
def wrapper(name, ports, power, ground):
    lines = ["`timescale 1ns/10ps", f"module {name} ({', '.join([port for port, _, _ in ports] + [escaped(pin) for pin in power + ground])});"]
    for port, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    for pin in power + ground:
        lines.append(f"  inout {escaped(pin)};")
    checks = [f"{escaped(pin)} === 1'b1" for pin in power] + [f"{escaped(pin)} === 1'b0" for pin in ground]
    lines.append(f"  wire powered = {' && '.join(checks)};")
    connections = []
    for port, direction, width in ports:
        if direction == "output":
            lines.append(f"  wire {width + ' ' if width else ''}{port}_unpowered;")
            lines.append(f"  assign {port} = powered ? {port}_unpowered : 'x;")
            connections.append(f".{port}({port}_unpowered)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {name}_unpowered logic_core ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that name each model's supply pins")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    supplies = read_supplies(args.lef)
    texts = []
    wrappers = []
    for path in args.models:
        with open(path) as handle:
            text = handle.read()

        # Rename each model that has supply pins, and wrap it
        for match in list(re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)):
            name, header, body = match.groups()
            if name not in supplies:
                continue
            power, ground = supplies[name]["power"], supplies[name]["ground"]
            if not power or not ground:
                fail(f"{name} has no power or no ground pin in its LEF")
            wrappers.append(wrapper(name, module_ports(name, header, body), power, ground))
        renamed = re.sub(r"^(\s*module\s+)(\w+)\b", lambda found: found.group(1) + found.group(2) + ("_unpowered" if found.group(2) in supplies else ""), text, flags=re.M)
        texts.append(f"// {path}\n{renamed}")

    if not wrappers:
        fail("no model has supply pins in the LEF files")
    with open(args.output, "w") as handle:
        handle.write("\n".join(texts) + "\n\n" + "\n\n".join(wrappers) + "\n")
    print(f"supply models: {len(wrappers)} models with supply pins written to {args.output}")


if __name__ == "__main__":
    main()
