#!/usr/bin/env python3
"""Netlist copy with one fault"""

import argparse
import json
import re
import sys

from gate_netlist import Netlist, NetlistError, cell_directions
from scan_chains import ChainError, scan_successors, stage

SEQUENTIAL_PINS = ("CLK", "RESET_B")
MACRO_PREFIX = "RM_IHPSG13_"


class PatchError(Exception):
    pass


def chain_flops(netlist, index):
    """Flops of one chain in shift order, following SCD links from scan_in."""
    flops = []
    net = f"scan_in[{index}]"
    inverted = False
    while True:
        successors = scan_successors(netlist, net, inverted, {net})
        if len(successors) != 1 or successors[0][0] == "port":
            return flops
        where, _, inverted = successors[0]
        flops.append(where)
        net = netlist.net(where, "Q")


def register_cone(netlist, port, stages):
    """Flops within a number of register stages behind an output port."""
    found = set()
    frontier = [(port, 0)]
    seen = {port}
    while frontier:
        net, depth = frontier.pop()
        kind, where = netlist.driver.get(net, (None, None))
        if kind in (None, "port"):
            continue
        if kind == "assign":
            inputs = [where]
            next_depth = depth
        else:
            cell, pins = netlist.instances[kind]
            if "CLK" in pins and "D" in pins:
                found.add(kind)
                if depth + 1 >= stages:
                    continue
                inputs = pins["D"]
                next_depth = depth + 1
            else:
                inputs = [net for pin, nets in pins.items()
                          if pin not in netlist.outputs[cell] for net in nets]
                next_depth = depth
        for source in inputs:
            if source not in seen and not source.startswith("1'b"):
                seen.add(source)
                frontier.append((source, next_depth))
    return found


def pin_net(netlist, instance, pin):
    """Net on one pin or one bit of a bus pin, such as A_DIN[40]."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
    nets = netlist.instances[instance][1].get(name, [])
    if index is None:
        return nets[0] if len(nets) == 1 else None
    return nets[len(nets) - 1 - index] if index < len(nets) else None


def fanout_flops(netlist, net, capture_only=False):
    """Scan flops that a net reaches through logic, by instance and pin.

    With capture_only, only D pins count, and macros end the search as
    flops do, so that the result is what one capture cycle can see.
    """
    found = set()
    seen = {net}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for instance, pin in netlist.loads.get(current, []):
            if instance == "assign":
                outputs = [pin]
            elif instance == "port":
                continue
            else:
                cell, pins = netlist.instances[instance]
                if "SCD" in pins and (pin == "D" or not capture_only):
                    found.add((instance, pin))
                if "CLK" in pins or (capture_only and cell.startswith(MACRO_PREFIX)):
                    continue
                outputs = [netlist.net(instance, name) for name in netlist.outputs[cell]]
            for output in outputs:
                if output and output not in seen:
                    seen.add(output)
                    frontier.append(output)
    return found


def written_net(netlist, net):
    """A net name as the netlist text writes it."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and netlist.widths.get(match.group(1), (None, None))[0] is not None:
        base, suffix = match.group(1), f"[{match.group(2)}]"
    else:
        base, suffix = net, ""
    if not re.fullmatch(r"[A-Za-z_]\w*", base):
        base = "\\" + base + " "
    return base + suffix


def stuck_at(netlist, text, case):
    """Hold a net feeding a macro pin at a constant, for every load of the net."""
    macro = case["macro"]
    if macro not in netlist.instances:
        raise PatchError(f"no instance {macro}")
    net = pin_net(netlist, macro, case["pin"])
    if net is None or net.startswith("1'b"):
        raise PatchError(f"{macro} pin {case['pin']} has no driven net")

    # Step back through buffers and inverters
    # "register" steps back through all of them, to the net of the cell that
    # drives the chain, however many hold buffers layout put in between.
    levels = case.get("levels", 0)
    to_register = levels == "register"
    stepped = 0
    while to_register or stepped < levels:
        driver, _ = netlist.driver.get(net, (None, None))
        passing = stage(netlist, driver) if driver not in (None, "port", "assign") else None
        if passing is None:
            if to_register and stepped > 0:
                break
            raise PatchError(f"net {net} is not driven by a buffer or inverter")
        net = netlist.net(driver, passing[0])
        stepped += 1

    driver, output = netlist.driver.get(net, (None, None))
    if driver in (None, "port", "assign"):
        raise PatchError(f"net {net} has no cell driver")
    loads = netlist.loads.get(net, [])
    scan_loads = [(instance, pin) for instance, pin in loads if pin == "SCD"]
    spare_scan = case.get("spare_scan_inputs", False)
    if scan_loads and not spare_scan:
        raise PatchError(f"net {net} feeds a scan input, so the fault would cut a chain")
    if spare_scan and not scan_loads:
        raise PatchError(f"net {net} feeds no scan input, so the case must not spare one")

    # Float the driver's output and drive the net from the constant
    if not spare_scan:
        text = rewire(text, netlist.cell(driver), driver, output, "")
        end = text.rindex("endmodule")
        text = text[:end] + f"  assign {written_net(netlist, net)} = {case['value']};\n" + text[end:]

    # Tie every other load pin to the constant, so the chain still shifts
    # This is a fault on the net's functional branches. A fault on the whole
    # net also stops the shift through the scan input, which the scan shift
    # check finds, and capture could then not run.
    else:
        for instance, pin in loads:
            if pin == "SCD":
                continue
            if instance in ("port", "assign"):
                raise PatchError(f"net {net} has a load that is a port or an assign")
            text = rewire(text, netlist.cell(instance), instance, pin, case["value"])
    flops = sorted(name for name, _ in fanout_flops(netlist, net))
    reached = f"its fan-out reaches {len(flops)} scan flops" + (f", among them {', '.join(flops[:4])}" if flops else "")
    levels = stepped
    branches = f", {len(scan_loads)} scan input{'' if len(scan_loads) == 1 else 's'} spared" if spare_scan else ""
    summary = (f"net {net} ({levels} cell{'' if levels == 1 else 's'} ahead of {macro} pin {case['pin']}, "
               f"driven by {driver}, {len(loads)} loads{branches}) stuck at {case['value']}, {reached}")
    return text, summary


def instance_pattern(cell, name):
    written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    return re.compile(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(written) + r"\s*\(", re.M)


def rewire(text, cell, name, pin, value):
    """Connect one pin of one instance to a constant in the netlist text."""
    matches = list(instance_pattern(cell, name).finditer(text))
    if len(matches) != 1:
        raise PatchError(f"found {len(matches)} texts of instance {name}")
    start = matches[0].end()
    end = text.index(");", start)
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\((?:[^()]|\([^()]*\))*\)", f".{pin}({value})", body)
    if count != 1:
        raise PatchError(f"instance {name} has {count} connections of pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--case", required=True, help="JSON description of the fault")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.case) as handle:
            case = json.load(handle)
        with open(args.netlist) as handle:
            text = handle.read()
        netlist = Netlist(args.netlist, cell_directions(args.models))

        # Break a scan chain by tying one flop's scan input low
        if case["kind"] == "scan_break":
            flops = chain_flops(netlist, case["chain"])
            if case["position"] >= len(flops) - 1:
                raise PatchError(f"chain {case['chain']} has only {len(flops)} flops")
            target = flops[case["position"]]
            text = rewire(text, netlist.cell(target), target, "SCD", "1'b0")
            summary = f"chain {case['chain']} cut at flop {case['position']} ({target}), its SCD tied low"

        # Tie one pin of one flop, optionally one found behind an output
        elif case["kind"] == "pin_tie":
            if "output" in case:
                candidates = register_cone(netlist, case["output"], case["stages"])
                where = f" within {case['stages']} stages of {case['output']}"
            else:
                candidates = netlist.instances.keys()
                where = ""
            if "instance" in case:
                targets = [name for name in candidates if name == case["instance"]]
                prefix = case["instance"]
            else:
                prefix = case["register"]
                targets = [name for name in candidates
                           if name.startswith(prefix + "$") or re.match(re.escape(prefix) + r"\[\d+\]\$", name)]
            if len(targets) != 1:
                raise PatchError(f"{len(targets)} instances of {prefix}{where}")
            target = targets[0]
            if netlist.net(target, case["pin"]) is None:
                raise PatchError(f"{target} has no net on pin {case['pin']}")
            text = rewire(text, netlist.cell(target), target, case["pin"], case["value"])
            summary = f"{target}{where}, pin {case['pin']} tied to {case['value']}"
        # Hold a net ahead of a macro pin at a constant
        elif case["kind"] == "stuck_at":
            text, summary = stuck_at(netlist, text, case)
        else:
            raise PatchError(f"unknown kind {case['kind']}")
    except (KeyError, OSError, ValueError, NetlistError, ChainError, PatchError) as error:
        print(f"netlist_patch: FAIL {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"// {args.netlist} with one fault from {args.case}: {summary}\n")
        handle.write(text)
    print(f"netlist_patch: {summary}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
