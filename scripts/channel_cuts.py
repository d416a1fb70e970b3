#!/usr/bin/env python3
"""Nets across each bank channel at a vertical cut, routed or placed"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\( ([-\d*]+) ([-\d*]+)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) ", re.M)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dll|dlh|sdl|slgcp|lgcp)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
OUTPUT_PORTS = ("vec_rsp", "vec_req_ready", "dma_out_valid", "dma_out_data", "dma_out_last",
                "dma_in_ready", "ring_out", "scan_out")

# Logic units by instance name, first match wins
UNITS = [
    (r"g_bank\\\[(\d)\\\]\.u_bank\.u_sram\.", "bank macro"),
    (r"g_bank\\\[(\d)\\\]\.u_bank\.dout_q", "bank DOUT register"),
    (r"g_bank\\\[(\d)\\\]\.u_bank\.observe", "bank observation"),
    (r"g_bank\\\[(\d)\\\]\.u_bank\.in_", "bank input register"),
    (r"g_bank\\\[(\d)\\\]\.u_bank\.", "bank channel logic"),
    (r"u_write_xbar\.", "write crossbar"),
    (r"u_read_xbar\.", "read crossbar"),
    (r"u_reorder\.", "reorder"),
    (r"u_dma_bridge\.u_window\.", "DMA window"),
    (r"u_dma_bridge\.u_dma_fifo\.", "DMA FIFO"),
    (r"u_dma_bridge\.u_observe", "DMA observation"),
    (r"u_dma_bridge\.", "DMA bridge"),
    (r"u_mbist\.", "BIST"),
    (r"u_ring\.", "ring"),
    (r"(u_request|u_steer|g_lane)", "request and steering"),
    (r"(u_\w*reset\w*|\w*rst\w*)", "reset"),
    (r"clk|clock", "clock"),
]


def channels(text, macro_height):
    """Gaps between the bank macros of the column, and the one under bank 0."""
    banks = sorted(int(y) for y in re.findall(
        r"- g_bank\\\[\d\\\]\.u_bank\.u_sram\.u_macro \S+ \+ (?:FIXED|PLACED|FIRM) \( \d+ (\d+) \)", text))
    if len(banks) != 9:
        raise ValueError(f"found {len(banks)} bank macros, expected 9")
    rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+)", text, flags=re.M)]
    if not rows:
        raise ValueError("no rows")
    gaps = [(min(rows), banks[0])]
    for lower, upper in zip(banks, banks[1:]):
        if upper - lower > macro_height:
            gaps.append((lower + macro_height, upper))
    return gaps


def cell_places(text):
    """Place of every cell and port, by its origin, for a design without wires."""
    places = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body, re.M):
        places[name] = (int(x), int(y))
    if "\nPINS" in text:
        pins = text[text.index("\nPINS"):text.index("END PINS")]
        for block in pins.split(";\n"):
            match = re.search(r"- (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block, re.S)
            if match:
                places[("PIN", match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return places


def placed_hits(block, places, cut, gaps, west):
    """Channels that a net must enter across the cut: a pin outside it and one in the channel inside it."""
    head = block.split("+", 1)[0]
    points = []
    for instance, pin in CONNECTION.findall(head):
        point = places.get(("PIN", pin)) if instance == "PIN" else places.get(instance)
        if point is not None:
            points.append(point)
    sign = 1 if west else -1
    if not any(sign * (cut - x) > 0 for x, _ in points):
        return set()
    return {index for index, (low, high) in enumerate(gaps)
            for x, y in points if sign * (x - cut) > 0 and low <= y <= high}


def unit_of(instance):
    """Logic unit of one instance, with the bank number left out."""
    if instance == "PIN":
        return "port"
    for pattern, unit in UNITS:
        if re.match(pattern, instance):
            return unit
    return "other logic"


class Netlist:
    """Connections of the DEF, traced through combinational cells to registers, macros and ports."""

    def __init__(self, text):
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.master = dict(COMPONENT.findall(body))
        self.pins = {}
        self.net_of = {}
        self.cell_nets = collections.defaultdict(list)
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        for block in nets.split(";\n"):
            head = block.split("+", 1)[0]
            match = re.match(r"\s*- (\S+)", head)
            if not match:
                continue
            name = match.group(1)
            self.pins[name] = CONNECTION.findall(head)
            for instance, pin in self.pins[name]:
                self.net_of[(instance, pin)] = name
                self.cell_nets[instance].append((pin, name))

    def combinational(self, instance):
        master = self.master.get(instance, "")
        return master.startswith("sg13g2_") and SEQUENTIAL.search(master) is None

    def is_driver(self, instance, pin):
        if instance == "PIN":
            return not pin.startswith(OUTPUT_PORTS)
        return pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin) is not None

    def cone(self, net, forward, limit=4000):
        """Registers, macros and ports in the fan-out cone of a net, or in its fan-in cone."""
        found, seen, todo = set(), set(), [net]
        while todo and len(seen) < limit:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.pins.get(current, []):
                if self.is_driver(instance, pin) == forward:
                    continue
                if self.combinational(instance):
                    todo += [name for cell_pin, name in self.cell_nets[instance]
                             if (cell_pin in OUTPUT_PINS) == forward]
                else:
                    found.add((instance, pin))
        return found

    def sources(self, net):
        return self.cone(net, forward=False)

    def sinks(self, net):
        return self.cone(net, forward=True)


def label(instance, pin):
    unit = unit_of(instance)
    if unit == "bank macro":
        unit += " " + re.sub(r"\[\d+\]", "", pin)
    return unit


def group_of(netlist, net):
    """Group of one net: the units at the ends of its cones, registers, macros and ports."""
    loads = netlist.sinks(net)
    if loads and all(pin in ("SCD", "SCE") for _, pin in loads):
        return "scan chain and enable"
    if any(pin in ("CLK", "A_CLK", "B_CLK", "GATE") for _, pin in loads):
        return "clock"
    if loads and all(pin in ("RESET_B", "SET_B") for _, pin in loads):
        return "reset"
    sources = sorted({label(instance, pin) for instance, pin in netlist.sources(net)})
    sinks = sorted({label(instance, pin) for instance, pin in loads if pin not in ("SCD", "SCE")})
    return f"{', '.join(sources) or 'none'} -> {', '.join(sinks) or 'none'}"


def category(group):
    """Signal class of a group, as the floorplan counts wires."""
    if " -> " not in group:
        return group
    sources, sinks = group.split(" -> ")
    if "bank input register" in sinks and "DMA window" in sources:
        return "bank input slot term"
    if "bank input register" in sinks:
        return "bank input lane term"
    if re.search(r"A_(DIN|BM)\b", sinks):
        return "bank write data and mask"
    if re.search(r"A_(ADDR|MEN|WEN|REN)\b", sinks):
        return "bank address and controls"
    if "bank DOUT register" in sources:
        return "bank read data"
    if "DMA FIFO" in sources and "DMA window" in sinks:
        return "DMA fill bus"
    if "DMA FIFO" in sinks and "DMA FIFO" not in sources:
        return "DMA drain bus"
    if "BIST" in sources or "BIST" in sinks:
        return "BIST"
    if "observation" in sinks and sinks.count(",") == 0:
        return "observation"
    if "DMA" in sources or "DMA" in sinks:
        return "DMA control"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-height", type=float, required=True, help="bank macro height in um")
    parser.add_argument("--cut", type=float, nargs="+", required=True, help="x of each cut in um")
    parser.add_argument("--groups", type=int, nargs="*", default=[],
                        help="channels whose crossing nets are traced and grouped by unit")
    parser.add_argument("--macro-width", type=float, default=784.48, help="bank macro width in um")
    parser.add_argument("--placed", action="store_true",
                        help="count by cell places instead of wires, for a placed design")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    try:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        gaps = channels(text, round(args.macro_height * units))
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        netlist = Netlist(text) if args.groups else None
    except (AttributeError, ValueError) as error:
        print(f"channel_cuts: FAIL {error}")
        return 1

    places = cell_places(text) if args.placed else None
    if args.placed and not places:
        print("channel_cuts: FAIL no placed cells")
        return 1
    if places is not None:
        macros = [point for name, point in places.items() if isinstance(name, str) and name.endswith("u_sram.u_macro")]
        if not macros:
            print("channel_cuts: FAIL no bank macros placed")
            return 1
        column_middle = min(x for x, _ in macros) + args.macro_width * units / 2

    # Count each net once per channel where a horizontal wire spans the cut
    for cut_um in args.cut:
        cut = cut_um * units
        counts = [0] * len(gaps)
        crossing = collections.defaultdict(list)
        for block in nets.split(";\n"):
            hit = set()
            if places is not None:
                hit = placed_hits(block, places, cut, gaps, cut < column_middle)
            for segment in SEGMENT.finditer(block) if places is None else ():
                last_x = last_y = None
                for x, y in POINT.findall(segment.group(2)):
                    x = last_x if x == "*" else int(x)
                    y = last_y if y == "*" else int(y)
                    if last_x is not None and y == last_y and min(x, last_x) < cut < max(x, last_x):
                        hit.update(index for index, (low, high) in enumerate(gaps) if low <= y <= high)
                    last_x, last_y = x, y
            if hit:
                name = re.match(r"\s*- (\S+)", block).group(1)
            for index in hit:
                counts[index] += 1
                crossing[index].append(name)
        line = ", ".join(f"channel {index} ({(high - low) / units:.1f} um) {count}"
                         for index, ((low, high), count) in enumerate(zip(gaps, counts)))
        print(f"channel_cuts: x {cut_um:.1f} um: {line}")

        # Group the crossing nets of the chosen channels
        for index in args.groups:
            groups = collections.Counter(group_of(netlist, net) for net in crossing[index])
            classes = collections.Counter()
            for group, count in groups.items():
                classes[category(group)] += count
            for name, count in classes.most_common():
                print(f"channel_cuts: x {cut_um:.1f} um: channel {index}: class {count:4d}  {name}")
            for group, count in groups.most_common():
                print(f"channel_cuts: x {cut_um:.1f} um: channel {index}: group {count:4d}  {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
