#!/usr/bin/env python3
"""Power of the sign-off's workload by clock, clock gate, unit and net kind.

Run inside openroad's Python (openroad -python -exit), with the layout, the
sign-off's per-instance power table and its activity annotation:

  POWER_ODB=final.odb POWER_TABLE=instances.tsv POWER_ACTIVITY=activity.tcl \
  POWER_OUT=breakdown.txt openroad -python -exit scripts/power_breakdown.py

It walks each clock from its port through buffers, inverters and clock gates
to the sinks, gives every instance of a tree the clock and the nearest clock
gate above it, and adds up the table's power by clock, by gate branch, by
unit (the first two levels of the instance name), for registers with their
clock and data rates, for macros with their pin duties, and for repair
buffers by the kind of net that their tree starts from.
"""

import collections
import csv
import os
import re
import sys

import odb

CLOCKS = ("core_clk", "dma_clk", "ring_clk")
PERIOD_NS = {"core_clk": 8.333, "dma_clk": 10.0, "ring_clk": 40.0}
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|max_cap|hold|wire|split|buffer)\d")


def fail(message):
    print(f"power breakdown: {message}")
    sys.exit(1)


def env(name):
    value = os.environ.get(name, "")
    if not value or not os.path.exists(value):
        fail(f"{name} names no file ({value!r})")
    return value


def load_power(path):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = (row["cell"], float(row["internal_w"]),
                                                       float(row["switching_w"]), float(row["total_w"]))
    if not power:
        fail(f"no rows in {path}")
    return power


def load_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for line in source:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity lines in {path}")
    return activity


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "(top level)"
    unit = parts[0]
    if len(parts) > 2 and not parts[1].startswith(("_", "u_cell")) and parts[1].startswith(("u_", "g_")):
        unit += "." + parts[1]
    return re.sub(r"\[\d+\]", "[*]", unit)


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def main():
    odb_path = env("POWER_ODB")
    power = load_power(env("POWER_TABLE"))
    activity = load_activity(env("POWER_ACTIVITY"))
    out = open(os.environ.get("POWER_OUT", "/dev/stdout"), "w")

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

    def pin_name(iterm):
        return (iterm.getInst().getName() + "." + iterm.getMTerm().getName()).replace("\\", "").replace("/", ".")

    def rate(iterm, clock):
        toggles, _duty = activity.get(pin_name(iterm), (None, None))
        if toggles is None:
            return None
        return toggles / 2 * PERIOD_NS[clock] * 1e-9   # rising edges a clock period

    # Walk each clock tree
    tree = {}        # instance -> (clock, gate, role)
    sinks = {}       # sink instance -> (clock, gate, edges a period at the clock pin)
    for clock in CLOCKS:
        bterm = block.findBTerm(clock)
        if bterm is None or bterm.getNet() is None:
            fail(f"no net on clock port {clock}")
        todo = [(bterm.getNet(), "(ungated)")]
        seen = set()
        while todo:
            net, gate = todo.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                name = inst.getName().replace("\\", "")
                if re.match(r"sg13g2_(s?lgcp)_", master) and iterm.getMTerm().getName() == "CLK":
                    tree[name] = (clock, name, "gate")
                    out_net = inst.findITerm("GCLK").getNet()
                    if out_net is not None:
                        todo.append((out_net, name))
                elif is_buffer(master) and not inst.getMaster().isBlock():
                    tree[name] = (clock, gate, "buffer")
                    for pin_out in inst.getITerms():
                        if pin_out.isOutputSignal() and pin_out.getNet() is not None:
                            todo.append((pin_out.getNet(), gate))
                else:
                    sinks[name] = (clock, gate, rate(iterm, clock), iterm.getMTerm().getName())

    # Drivers, to trace repair buffers to the root of their tree
    def driver_of(inst):
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                for other in iterm.getNet().getITerms():
                    if other.isOutputSignal():
                        return other
                return None
        return None

    def root_kind(inst):
        steps = 0
        while steps < 200:
            steps += 1
            drv = driver_of(inst)
            if drv is None:
                # Port or constant
                for iterm in inst.getITerms():
                    if iterm.isInputSignal() and iterm.getNet() is not None:
                        bterms = list(iterm.getNet().getBTerms())
                        if bterms:
                            return "input port", bterms[0].getName()
                return "undriven", ""
            src = drv.getInst()
            master = src.getMaster().getName()
            if src.getMaster().isBlock():
                return "macro output", src.getName() + "." + drv.getMTerm().getName()
            if REPAIR.match(src.getName()) or (is_buffer(master) and src.getName().replace("\\", "") not in sinks):
                inst = src
                continue
            if re.match(r"sg13g2_s?dfr", master):
                return "register output", src.getName()
            if re.match(r"sg13g2_tie", master):
                return "tie", src.getName()
            return "logic output", src.getName()
        return "chain", ""

    # Groups of every instance
    by_clock = collections.defaultdict(lambda: [0, 0.0])
    by_gate = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, None])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    repair = collections.defaultdict(lambda: [0, 0.0])
    repair_roots = collections.defaultdict(lambda: [0, 0.0, ""])
    noclock = []
    total = 0.0
    for name, (cell, internal, switching, watts) in power.items():
        total += watts
        unit = unit_of(name)
        if name in tree:
            clock, gate, _role = tree[name]
            by_clock[clock][0] += 1
            by_clock[clock][1] += watts
            by_gate[(clock, gate)][0] += 1
            by_gate[(clock, gate)][1] += watts
            by_unit[unit]["clock tree"] += watts
            continue
        if cell.startswith("RM_IHPSG13_"):
            by_unit[unit]["macros"] += watts
            if name in sinks:
                clock, gate, _rate, _pin = sinks[name]
                by_gate[(clock, gate)][2] += 1
                by_gate[(clock, gate)][3] += watts
            continue
        if re.match(r"sg13g2_s?dfrbpq?_|sg13g2_dl[hl]", cell):
            by_unit[unit]["registers"] += watts
            if name in sinks:
                clock, gate, edges, _pin = sinks[name]
                by_gate[(clock, gate)][2] += 1
                by_gate[(clock, gate)][3] += watts
                inst = instances.get(name)
                q_rate = None
                if inst is not None:
                    q = inst.findITerm("Q")
                    if q is not None:
                        toggles = activity.get(pin_name(q), (None, None))[0]
                        if toggles is not None:
                            q_rate = toggles / 2 * PERIOD_NS[clock] * 1e-9
                group = registers[(unit, clock, gate)]
                group[0] += 1
                group[1] += watts
                group[2] += edges if edges is not None else float("nan")
                group[3] += q_rate if q_rate is not None else float("nan")
                group[4] += internal
            else:
                noclock.append(name)
                registers[(unit, "(no clock)", "")][0] += 1
                registers[(unit, "(no clock)", "")][1] += watts
            continue
        if is_buffer(cell) and REPAIR.match(name.split(".")[-1]):
            by_unit[unit]["repair buffers"] += watts
            inst = instances.get(name)
            kind, root = root_kind(inst) if inst is not None else ("not found", "")
            repair[kind][0] += 1
            repair[kind][1] += watts
            root_unit = unit_of(root) if kind not in ("input port",) else root
            repair_roots[(kind, root_unit)][0] += 1
            repair_roots[(kind, root_unit)][1] += watts
            continue
        if is_buffer(cell):
            by_unit[unit]["other buffers"] += watts
        elif re.match(r"sg13g2_(fill|decap|tie|antenna)", cell):
            by_unit[unit]["fill, decap, ties"] += watts
        else:
            by_unit[unit]["logic"] += watts

    mw = lambda w: f"{1e3 * w:8.3f}"
    print(f"Power breakdown of {odb_path}: {1e3 * total:.3f} mW in {len(power)} instances\n", file=out)

    print("Clock trees (buffers, inverters and gates; sinks not included)", file=out)
    print(f"{'clock':10s} {'cells':>6s} {'mW':>8s}", file=out)
    for clock in CLOCKS:
        print(f"{clock:10s} {by_clock[clock][0]:6d} {mw(by_clock[clock][1])}", file=out)

    print("\nTree below each clock gate: gate duty (GATE pin high), tree cells and power, sinks and their power", file=out)
    print(f"{'clock':9s} {'gate':60s} {'duty':>5s} {'cells':>5s} {'tree mW':>8s} {'sinks':>5s} {'sinks mW':>8s}", file=out)
    for (clock, gate), (cells, watts, nsinks, swatts, _x) in sorted(by_gate.items(), key=lambda kv: (kv[0][0], -kv[1][1] - kv[1][3])):
        duty = ""
        if gate != "(ungated)":
            gate_pin = activity.get(gate + ".GATE")
            duty = f"{gate_pin[1]:.3f}" if gate_pin else "?"
        print(f"{clock:9s} {gate:60s} {duty:>5s} {cells:5d} {mw(watts)} {nsinks:5d} {mw(swatts)}", file=out)

    print("\nPower by unit (mW)", file=out)
    kinds = ("macros", "clock tree", "registers", "repair buffers", "other buffers", "logic")
    print(f"{'unit':36s} " + " ".join(f"{k[:10]:>10s}" for k in kinds) + f" {'total':>9s}", file=out)
    for unit, values in sorted(by_unit.items(), key=lambda kv: -sum(kv[1].values())):
        print(f"{unit:36s} " + " ".join(f"{1e3 * values[k]:10.3f}" for k in kinds) + f" {1e3 * sum(values.values()):9.3f}", file=out)

    print("\nRegisters by unit and clock branch: clock edges a period at CLK (mean), Q changes a period (mean; a lower bound of the enable duty that the data needs)", file=out)
    print(f"{'unit':36s} {'clock':9s} {'gate':52s} {'regs':>5s} {'mW':>8s} {'clk':>5s} {'Q':>6s}", file=out)
    for (unit, clock, gate), (count, watts, edges, qrate, _internal) in sorted(registers.items(), key=lambda kv: -kv[1][1]):
        print(f"{unit:36s} {clock:9s} {gate[-52:]:52s} {count:5d} {mw(watts)} {edges / count:5.3f} {qrate / count:6.4f}", file=out)

    if noclock:
        print(f"\nRegisters that no clock tree reaches: {len(noclock)}, such as " + ", ".join(sorted(noclock)[:8]), file=out)

    print("\nMacros: clock edges a period at CLK, and the duty of each enable pin", file=out)
    for name, (cell, _i, _s, watts) in sorted(power.items()):
        if not cell.startswith("RM_IHPSG13_"):
            continue
        inst = instances.get(name)
        pins = []
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if re.match(r"[AB]_(CLK|MEN|WEN|REN)$", pin):
                toggles, duty = activity.get(pin_name(iterm), (float("nan"), float("nan")))
                pins.append(f"{pin} {toggles / 1e6:6.1f}M/s {duty:.3f}")
        print(f"{name:48s} {mw(watts)} mW  " + "  ".join(pins), file=out)

    print("\nRepair buffers by the kind of net at the root of their tree", file=out)
    for kind, (count, watts) in sorted(repair.items(), key=lambda kv: -kv[1][1]):
        print(f"{kind:20s} {count:6d} {mw(watts)} mW", file=out)
    print("\nRepair buffers by root kind and root unit (top 30)", file=out)
    for (kind, root), (count, watts, _x) in sorted(repair_roots.items(), key=lambda kv: -kv[1][1])[:30]:
        print(f"{kind:20s} {root:44s} {count:6d} {mw(watts)} mW", file=out)
    out.close()


main()
