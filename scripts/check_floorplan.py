#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import os
import re
import sys

# Targets of the specification
UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.01
KEEPOUT = 200.0
VEC_SPAN = 1200.0
SPARE_SHARE = 0.01
SPARE_RADIUS = 150.0
CHAINS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk", 4: "core_clk",
          5: "core_clk", 6: "core_clk", 7: "core_clk", 8: "dma_clk", 9: "ring_clk"}
TOP_SIGNAL_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3")
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


class CheckError(Exception):
    pass


misses = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'MISS'} {item}: {detail}")
    if not ok:
        misses.append(item)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """Split a DEF section into statements ending in ';'."""
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return None
    return match.group(1)


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu,
                              (y + max(count_y, 1) * max(step_y, 0)) / self.dbu if count_y > 1 else None))
        self.components = {}
        body = section(text, "COMPONENTS")
        if body is None:
            raise CheckError(f"{path}: no COMPONENTS section")
        for stmt in statements(body):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", stmt, re.S)
            if not match:
                raise CheckError(f"{path}: unreadable component '{stmt[:60]}'")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[unescape(name)] = (master, location)
        self.pins = {}
        body = section(text, "PINS") or ""
        for stmt in statements(body):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", stmt, re.S)
            if not match:
                raise CheckError(f"{path}: unreadable pin '{stmt[:60]}'")
            name, net, rest = match.groups()
            ports = []
            for port in re.split(r"\+\s+PORT", rest):
                layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if layer and place:
                    x0, y0, x1, y1 = (int(v) / self.dbu for v in layer.groups()[1:])
                    px, py = (int(v) / self.dbu for v in place.groups())
                    ports.append((layer.group(1), px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1)))
            self.pins.setdefault(unescape(name), []).extend(ports)
            self.pin_net = getattr(self, "pin_net", {})
            self.pin_net[unescape(name)] = unescape(net)
        self.blockages = []
        body = section(text, "BLOCKAGES") or ""
        for stmt in statements(body):
            kind = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", stmt)
            rects = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stmt)
            if kind:
                layer = kind.group(2) or "PLACEMENT"
                partial = "PARTIAL" in stmt
                for rect in rects:
                    self.blockages.append((layer, partial, tuple(int(v) / self.dbu for v in rect)))
        self.nets = {}
        self.net_layers = {}
        self.wires = []
        body = section(text, "NETS")
        if body is None:
            raise CheckError(f"{path}: no NETS section")
        for stmt in statements(body):
            match = re.match(r"-\s+(\S+)(.*)", stmt, re.S)
            if not match:
                raise CheckError(f"{path}: unreadable net '{stmt[:60]}'")
            name, rest = match.groups()
            head = rest.split("+")[0]
            self.nets[unescape(name)] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.net_layers[unescape(name)] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
            self.wires.extend(self.route_points(rest, "signal"))
        self.special = []
        body = section(text, "SPECIALNETS") or ""
        for stmt in statements(body):
            self.special.extend(self.route_points(stmt, "supply"))

    def route_points(self, text, kind):
        found = []
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s+(\d+)?([^N+]*)", text):
            layer = match.group(1)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", match.group(3))
            xs, ys = [], []
            last_x = last_y = None
            for px, py in points:
                last_x = last_x if px == "*" else int(px)
                last_y = last_y if py == "*" else int(py)
                xs.append(last_x)
                ys.append(last_y)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
            if rect and xs:
                x0, y0, x1, y1 = (int(v) for v in rect.groups())
                xs = [xs[0] + x0, xs[0] + x1]
                ys = [ys[0] + y0, ys[0] + y1]
            if xs:
                width = int(match.group(2) or 0) / 2.0
                found.append((layer, kind, min(xs) / self.dbu - width / self.dbu, min(ys) / self.dbu - width / self.dbu,
                              max(xs) / self.dbu + width / self.dbu, max(ys) / self.dbu + width / self.dbu))
        return found


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def box_of(master, location, sizes):
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"),
                            os.path.join(sram, BANK + ".lef"), os.path.join(sram, FIFO + ".lef")])
    print(f"check: reading {args.floorplan}, {args.placed} and {args.settings}")
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    settings = read_settings(args.settings)

    # Flow settings
    report(abs(float(settings.get("core_utilization", "nan")) - UTILIZATION) < 1e-6, "settings/utilization",
           f"core_utilization {settings.get('core_utilization')} against {UTILIZATION}")
    report(float(settings.get("keepout_size", "0")) >= KEEPOUT, "settings/keepout",
           f"keepout_size {settings.get('keepout_size')} against {KEEPOUT}")
    report(settings.get("scan_chains") == str(len(CHAINS)), "settings/chains",
           f"scan_chains {settings.get('scan_chains')} against {len(CHAINS)}")
    top_layer = settings.get("signal_layers", "").split("-")[-1]
    report(top_layer == TOP_SIGNAL_LAYER, "settings/layers", f"signal layers end on {top_layer or 'nothing'}")

    # Utilization at the floorplan
    if not floorplan.rows:
        raise CheckError(f"{args.floorplan}: no rows")
    core = (min(r[0] for r in floorplan.rows), min(r[1] for r in floorplan.rows),
            max(r[2] for r in floorplan.rows), max(r[1] for r in floorplan.rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, location in floorplan.components.values():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        used += sizes[master][0] * sizes[master][1]
    utilization = used / core_area
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{100 * utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core at the floorplan")
    die = placed.die
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    report(1.2 <= aspect <= 1.4, "aspect", f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, height over width {aspect:.2f}")

    # Keep-out at the north-west corner
    keepout = (die[0], die[3] - KEEPOUT, die[0] + KEEPOUT, die[3])
    inside = [name for name, (master, location) in placed.components.items()
              if location and overlaps(box_of(master, location, sizes), keepout)]
    report(not inside, "keepout/instances", f"{len(inside)} inside" + (f", such as {inside[0]}" if inside else ""))
    rows_inside = [row for row in placed.rows if overlaps((row[0], row[1], row[2], row[1] + 3.78), keepout)]
    report(not rows_inside, "keepout/rows", f"{len(rows_inside)} rows inside")
    wires_inside = [w for w in placed.wires + placed.special if w[0] in KEEPOUT_LAYERS and overlaps(w[2:], keepout)]
    report(not wires_inside, "keepout/wires", f"{len(wires_inside)} Metal1 to Metal3 wires inside")
    for layer in ("PLACEMENT",) + KEEPOUT_LAYERS:
        covered = any(b[0] == layer and not b[1] and b[2][0] <= keepout[0] + 0.01 and b[2][1] <= keepout[1] + 0.01
                      and b[2][2] >= keepout[2] - 0.01 and b[2][3] >= keepout[3] - 0.01 for b in placed.blockages)
        report(covered, f"keepout/blockage/{layer}", "covers the keep-out" if covered else "missing")

    # Pin sides
    middle = (die[1] + die[3]) / 2.0
    side_misses = []
    for name, ports in placed.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if not ports:
            side_misses.append(f"{name} unplaced")
            continue
        layer, x0, y0, x1, y1 = ports[0]
        side = "west" if x0 <= die[0] + 0.01 else "east" if x1 >= die[2] - 0.01 else \
            "south" if y0 <= die[1] + 0.01 else "north" if y1 >= die[3] - 0.01 else "inside"
        if name.startswith("vec_"):
            wanted = "west"
            if side == wanted and not (middle - VEC_SPAN / 2 <= y0 and y1 <= middle + VEC_SPAN / 2 and y1 <= keepout[1]):
                side_misses.append(f"{name} outside the middle {VEC_SPAN:.0f} um")
        elif name.startswith("dma_") and name not in ("dma_clk", "dma_rst_n"):
            wanted = "east"
        elif name.startswith(("ring_", "scan_")) or name.endswith(("_clk", "_rst_n")):
            wanted = "south"
        else:
            wanted = side
        if side != wanted:
            side_misses.append(f"{name} on the {side} edge")
    report(not side_misses, "pins", f"{len(placed.pins)} pins, {len(side_misses)} misplaced"
           + (f", such as {side_misses[0]}" if side_misses else ""))
    supply = [name for name in ("VDD", "VSS") if not placed.pins.get(name)
              or any(port[0] != TOP_SIGNAL_LAYER for port in placed.pins[name])]
    report(not supply, "pins/supply", "VDD and VSS pins on TopMetal1" if not supply else f"{supply} missing or off TopMetal1")

    # Macro orientations
    banks = {}
    fifos = {}
    for name, (master, location) in placed.components.items():
        match = re.match(r"g_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$", name)
        if master == BANK and match:
            banks[int(match.group(1))] = location
        elif master == FIFO:
            fifos[name] = location
    report(sorted(banks) == list(range(9)), "macros/banks", f"{len(banks)} banks found")
    wrong = [f"bank {b} {loc[2] if loc else 'unplaced'}" for b, loc in sorted(banks.items())
             if not loc or loc[2] != ("N" if b % 2 == 0 else "FS")]
    report(not wrong, "macros/bank_orientation", "even banks R0, odd banks MX" if not wrong else ", ".join(wrong))
    order = [banks[b][1] for b in sorted(banks) if banks[b]]
    column = len({round(banks[b][0], 3) for b in banks if banks[b]}) == 1
    report(column and order == sorted(order), "macros/bank_column", "one column, bank 0 at the south" if column and order == sorted(order) else "banks out of column or order")
    wrong = [f"{name} {loc[2] if loc else 'unplaced'}" for name, loc in fifos.items() if not loc or loc[2] != "E"]
    report(len(fifos) == 2 and not wrong, "macros/fifo_orientation",
           "both FIFO macros turned by 90 degrees, pins west" if len(fifos) == 2 and not wrong else f"{len(fifos)} found; {', '.join(wrong)}")

    # Scan chains
    pins_of = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net
    drivers = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            if instance == "PIN" or (placed.components.get(instance, ("",))[0].startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp")) and pin in ("X", "Y", "GCLK")) \
                    or pin == "Q":
                drivers[net] = (instance, pin)

    def clock_of(instance):
        net = pins_of.get((instance, "CLK"))
        for _ in range(32):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = placed.components[source][0]
            net = pins_of.get((source, "CLK" if master.startswith("sg13g2_slgcp") else "A"))
        return None

    def next_in_chain(net):
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in placed.nets.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out["):
                    return ("PIN", pin)
                if pin == "SCD":
                    return (instance, pin)
                master = placed.components.get(instance, ("",))[0]
                # Follow buffers, and on a routed design also the delay cells of
                # hold repair and the inverter pairs of timing repair. The scan
                # shift check on the netlist holds each chain's polarity.
                if master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                    frontier.append(pins_of.get((instance, "X")))
                if master.startswith("sg13g2_inv") and pin == "A":
                    frontier.append(pins_of.get((instance, "Y")))
        return None

    in_chain = set()
    lengths = {}
    for chain, clock in CHAINS.items():
        net = placed.pin_net.get(f"scan_in[{chain}]")
        flops = []
        end = None
        while net is not None:
            step = next_in_chain(net)
            if step is None or step[0] == "PIN":
                end = step
                break
            flops.append(step[0])
            if step[0] in in_chain or len(flops) > 100000:
                break
            in_chain.add(step[0])
            net = pins_of.get((step[0], "Q"))
        clocks = {clock_of(flop) for flop in flops}
        closed = end == ("PIN", f"scan_out[{chain}]")
        last = flops[-1] if flops else ""
        ok = closed and flops and clocks == {clock} and "first_stage" not in last
        lengths.setdefault(clock, []).append(len(flops))
        report(ok, f"chain/{chain}", f"{len(flops)} flops on {', '.join(sorted(str(c) for c in clocks)) or 'no clock'}"
               + ("" if closed else ", does not reach its scan_out") + (f", ends on a synchronizer's first stage" if "first_stage" in last else ""))
    for clock, counts in lengths.items():
        report(max(counts) - min(counts) <= 1, f"chain/balance/{clock}", f"lengths {min(counts)} to {max(counts)}")
    scan_flops = [name for name, (master, _) in placed.components.items() if master == SCAN_FLOP]
    loose = [name for name in scan_flops if name not in in_chain]
    report(scan_flops and not loose, "chain/coverage", f"{len(in_chain)} of {len(scan_flops)} scan flops in chains"
           + (f", such as {loose[0]} outside" if loose else ""))

    # Spare cell groups
    groups = {}
    logic = 0
    for name, (master, location) in placed.components.items():
        if master in (BANK, FIFO) or master.startswith(NOT_LOGIC):
            continue
        logic += 1
        match = re.match(r"spare_(\d+)_\d+$", name)
        if match and location:
            box = box_of(master, location, sizes)
            groups.setdefault(match.group(1), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    spares = sum(len(cells) for cells in groups.values())
    report(spares >= SPARE_SHARE * logic, "spares/count", f"{spares} spare cells in {len(groups)} groups, {100.0 * spares / max(logic, 1):.2f}% of {logic} logic instances")
    centres = [(sum(c[0] for c in cells) / len(cells), sum(c[1] for c in cells) / len(cells)) for cells in groups.values()]
    worst = 0.0
    for name, (master, location) in placed.components.items():
        if "dfrbp" in master and location and not name.startswith("spare_"):
            box = box_of(master, location, sizes)
            point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            worst = max(worst, min((math.hypot(point[0] - c[0], point[1] - c[1]) for c in centres), default=math.inf))
    report(worst <= SPARE_RADIUS, "spares/reach", f"every flop within {worst:.1f} um of a group centre")

    # Routing layers
    high = [w for w in placed.wires if w[0] == FORBIDDEN_LAYER]
    high += [w for w in placed.special if w[0] == FORBIDDEN_LAYER]
    high_pins = [name for name, ports in placed.pins.items() if any(port[0] == FORBIDDEN_LAYER for port in ports)]
    report(not high and not high_pins, "layers", f"{len(high)} wires and {len(high_pins)} pins on {FORBIDDEN_LAYER}")

    print(f"check: {len(misses)} misses" if misses else "check: all items pass")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"MISS check could not run: {error}")
        sys.exit(2)
