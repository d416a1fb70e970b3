#!/usr/bin/env python3
"""Reset fan-in of the registers and clock gates at the SRAM pins

A register whose output reaches an SRAM input pin through logic alone is a
pin register. The pin path holds the pin registers, the clock gates of pin
registers and macros, and every register or clock gate that reaches them
through logic and registers of its own clock, with the clock gates of those
registers. The check reads a flat gate netlist in the functional mode
(scan_mode and scan_en low, followed through buffers and inverters, scan
flops on their D input) and fails on:

- a pin register with an asynchronous reset;
- a register with an asynchronous reset, or a raw reset port, in the logic
  cone of a pin register's D input or of the enable of a clock gate of a
  pin register or macro;
- such a source that the logic takes to two or more register bits or clock
  gates of the pin path on one clock. Those could take it in different
  cycles when a reset asserts near a clock edge.

A register is asynchronously reset when its RESET_B or SET_B pin is not
tied high. Each bit is judged on its own, so a bus that a reset clears in
one step is not seen as one source.
"""

import argparse
import re
import sys
from collections import defaultdict

from gate_netlist import Netlist, NetlistError, cell_directions

MACRO_PREFIX = "RM_IHPSG13_"
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
TIE_HIGH = "sg13g2_tiehi"
ASYNC_PINS = ("RESET_B", "SET_B")
RESET_PORTS = ("core_rst_n", "dma_rst_n", "ring_rst_n")
FUNCTIONAL_LOW = ("scan_mode", "scan_en")
SCAN_PINS = ("SCD", "SCE")


class CheckError(Exception):
    pass


def register_name(instance):
    """RTL name of a register bit: the instance without bit and cell suffix."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


class ResetFanin:
    def __init__(self, netlist):
        self.netlist = netlist
        self.macros = [name for name, (cell, _) in netlist.instances.items() if cell.startswith(MACRO_PREFIX)]
        self.low_nets = self.buffered([port for port in FUNCTIONAL_LOW if port in netlist.ports])
        self.violations = defaultdict(set)

    # Follow assigns back to the net that a cell or port drives
    def resolve(self, net):
        seen = set()
        while True:
            kind, where = self.netlist.driver.get(net, (None, None))
            if kind != "assign" or net in seen:
                return net
            seen.add(net)
            net = where

    # A net and every copy that buffers, inverters and assigns make of it,
    # with the value each copy has while the net is low
    def buffered(self, nets):
        found = {net: 0 for net in nets}
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for instance, pin in self.netlist.loads.get(net, []):
                value = found[net]
                if instance == "assign":
                    copy = pin
                elif instance == "port":
                    continue
                elif self.netlist.cell(instance).startswith("sg13g2_buf_"):
                    copy = self.netlist.net(instance, "X")
                elif self.netlist.cell(instance).startswith("sg13g2_inv_"):
                    copy = self.netlist.net(instance, "Y")
                    value = 1 - value
                else:
                    continue
                if copy and copy not in found:
                    found[copy] = value
                    frontier.append(copy)
        return found

    def is_high(self, net):
        net = self.resolve(net)
        if net == "1'b1":
            return True
        kind, _ = self.netlist.driver.get(net, (None, None))
        return kind not in (None, "port") and self.netlist.cell(kind) == TIE_HIGH

    def is_register(self, instance):
        cell, pins = self.netlist.instances[instance]
        return "D" in pins and ("CLK" in pins or "GATE" in pins or "GATE_N" in pins)

    def async_reset(self, instance):
        _, pins = self.netlist.instances[instance]
        return any(pin in pins and not self.is_high(pins[pin][0]) for pin in ASYNC_PINS)

    def inputs(self, instance):
        """Input nets of a logic cell that the functional mode can pass."""
        cell, pins = self.netlist.instances[instance]
        if cell.startswith("sg13g2_mux2") and self.resolve(pins["S"][0]) in self.low_nets:
            return pins["A1"] if self.low_nets[self.resolve(pins["S"][0])] else pins["A0"]
        return [net for pin, nets in pins.items() if pin not in self.netlist.outputs[cell] for net in nets]

    def cone(self, net):
        """Registers, clock gates, macros and ports that drive a net through logic."""
        found = set()
        seen = {net}
        frontier = [net]
        while frontier:
            current = self.resolve(frontier.pop())
            if current.startswith("1'b"):
                continue
            kind, where = self.netlist.driver.get(current, (None, None))
            if kind is None:
                raise CheckError(f"net {current} has no driver")
            if kind == "port":
                found.add(("port", where))
                continue
            cell = self.netlist.cell(kind)
            if self.is_register(kind) or cell in CLOCK_GATES or cell.startswith(MACRO_PREFIX):
                found.add(("cell", kind))
                continue
            for source in self.inputs(kind):
                if source not in seen:
                    seen.add(source)
                    frontier.append(source)
        return found

    def clock_gate_of(self, net):
        """The clock gate that drives a clock net through buffers, if any."""
        seen = set()
        while True:
            net = self.resolve(net)
            if net in seen:
                return None
            seen.add(net)
            kind, _ = self.netlist.driver.get(net, (None, None))
            if kind in (None, "port") or net.startswith("1'b"):
                return None
            cell, pins = self.netlist.instances[kind]
            if cell in CLOCK_GATES:
                return kind
            sources = self.inputs(kind)
            if len(sources) != 1:
                return None
            net = sources[0]

    def clock_root(self, net):
        """The clock port behind a clock pin, through clock gates and buffers."""
        seen = set()
        while net is not None:
            net = self.resolve(net)
            if net in seen:
                return None
            seen.add(net)
            kind, where = self.netlist.driver.get(net, (None, None))
            if kind == "port":
                return where
            if kind is None or net.startswith("1'b"):
                return None
            cell, pins = self.netlist.instances[kind]
            if cell in CLOCK_GATES:
                net = pins["CLK"][0]
                continue
            sources = self.inputs(kind)
            net = sources[0] if len(sources) == 1 else None
        return None

    def sampled_nets(self, instance):
        """Nets that a register or clock gate samples in the functional mode."""
        cell, pins = self.netlist.instances[instance]
        if cell in CLOCK_GATES:
            return pins["GATE"]
        return pins["D"]

    def is_source(self, kind, where):
        if kind == "port":
            return re.sub(r"\[\d+\]$", "", where) in RESET_PORTS
        return self.is_register(where) and self.async_reset(where)

    def run(self):
        if len(self.macros) == 0:
            raise CheckError("no SRAM macro in the netlist")

        # Pin registers and the clock gates of pin registers and macros
        pin_registers = set()
        gates = set()
        pin_count = 0
        for macro in sorted(self.macros):
            cell, pins = self.netlist.instances[macro]
            for pin, nets in pins.items():
                if pin in self.netlist.outputs[cell]:
                    continue
                if pin.endswith("CLK"):
                    gates.update(filter(None, (self.clock_gate_of(net) for net in nets)))
                    continue
                for net in nets:
                    pin_count += 1
                    for kind, where in self.cone(net):
                        if kind == "cell" and self.is_register(where):
                            pin_registers.add(where)
        if not pin_registers:
            raise CheckError("no register reaches an SRAM pin")
        for register in pin_registers:
            clock = self.netlist.instances[register][1].get("CLK", [None])[0]
            gate = self.clock_gate_of(clock) if clock else None
            if gate:
                gates.add(gate)
        direct = pin_registers | gates

        # Pin path: every register and gate that reaches those through
        # logic and registers of its own clock
        roots = {}
        for item in direct:
            cell, pins = self.netlist.instances[item]
            roots[item] = self.clock_root(pins["CLK"][0])
        path = set(direct)
        frontier = list(direct)
        samplers = defaultdict(set)
        while frontier:
            item = frontier.pop()
            for net in self.sampled_nets(item):
                for kind, where in self.cone(net):
                    if self.is_source(kind, where):
                        samplers[(kind, where)].add(item)
                    if kind != "cell" or where in path:
                        continue
                    cell, pins = self.netlist.instances[where]
                    if not (self.is_register(where) or cell in CLOCK_GATES) or "CLK" not in pins:
                        continue
                    root = self.clock_root(pins["CLK"][0])
                    if root is None or root != roots[item]:
                        continue
                    roots[where] = root
                    path.add(where)
                    frontier.append(where)

                    # The clock gate of a register on the path joins it too
                    gate = self.clock_gate_of(pins["CLK"][0]) if self.is_register(where) else None
                    if gate and gate not in path:
                        roots[gate] = root
                        path.add(gate)
                        frontier.append(gate)

        # Rules
        for item in sorted(pin_registers):
            if self.async_reset(item):
                self.violations[f"pin register {register_name(item)} has an asynchronous reset"].add(item)
        for (kind, where), loads in sorted(samplers.items()):
            source = where if kind == "port" else register_name(where)
            label = "raw reset port" if kind == "port" else "asynchronously reset"
            for item in sorted(loads & direct):
                role = "enable of clock gate" if item not in pin_registers else "D of pin register"
                self.violations[f"{label} {source} -> {role} {register_name(item)}"].add(where)
            # A register's own loop is not a second sampler, and each clock
            # samples the source through a synchronizer of its own
            by_clock = defaultdict(set)
            for item in loads - {where}:
                by_clock[roots[item]].add(item)
            for clock, items in sorted(by_clock.items(), key=lambda entry: str(entry[0])):
                if len(items) < 2:
                    continue
                names = sorted({register_name(item) for item in items})
                shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
                self.violations[f"{label} {source} sampled by {len(items)} {clock} pin path bits ({shown})"].add(where)
        return len(self.macros), pin_count, len(pin_registers), len(gates), len(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models, for pin directions")
    parser.add_argument("--limit", type=int, default=200, help="violations printed at most")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, cell_directions(args.models))
        check = ResetFanin(netlist)
        macros, pins, registers, gates, path = check.run()
    except (OSError, NetlistError, CheckError, KeyError, IndexError) as error:
        print(f"reset-fanin: FAIL cannot check: {error}")
        return 1

    print(f"reset-fanin: {args.netlist}")
    print(f"reset-fanin: {macros} macros, {pins} input pin bits, {registers} pin register bits, "
          f"{gates} clock gates of pin registers and macros, {path} registers and gates on the pin path")
    for index, (text, bits) in enumerate(sorted(check.violations.items())):
        if index == args.limit:
            print(f"reset-fanin: {len(check.violations) - args.limit} more not printed")
            break
        print(f"violation: {text} ({len(bits)} bit{'s' if len(bits) != 1 else ''})")
    if check.violations:
        print(f"reset-fanin: FAIL {len(check.violations)} violations")
        return 1
    print("reset-fanin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
