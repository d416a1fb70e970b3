"""Flat gate netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def tokens(text):
    text = COMMENT.sub(" ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cell_directions(paths):
    """Map each module of the model files to the set of its output pins."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = COMMENT.sub(" ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for decl in re.finditer(r"\boutput\b([^;]*?)(?=;|\binput\b|\binout\b|\)\s*;)", match.group(2), flags=re.S):
                body = re.sub(r"\[[^\]]*\]", " ", decl.group(1))
                for word in re.findall(r"[A-Za-z_]\w*", body):
                    if word not in KEYWORDS:
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


class Netlist:
    """Instances, ports and net connectivity of one flat module."""

    def __init__(self, path, outputs):
        with open(path) as handle:
            self.words = tokens(handle.read())
        self.position = 0
        self.outputs = outputs
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.parse()
        self.connect()

    # Read the module
    def parse(self):
        words = self.words
        while self.position < len(words) and words[self.position] != "module":
            self.position += 1
        if self.position >= len(words):
            raise NetlistError("no module in the netlist")
        self.position += 1
        self.name = plain(words[self.position])
        self.skip_to(";")
        while self.position < len(words):
            word = words[self.position]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.position += 1
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance()
        raise NetlistError("netlist ends inside its module")

    def skip_to(self, stop):
        while self.words[self.position] != stop:
            self.position += 1
        self.position += 1

    def expect(self, word):
        if self.words[self.position] != word:
            raise NetlistError(f"expected '{word}' near token {self.position}, found '{self.words[self.position]}'")
        self.position += 1

    def declaration(self, kind):
        self.position += 1
        high = low = None
        if self.words[self.position] == "[":
            high = int(self.words[self.position + 1])
            low = int(self.words[self.position + 3])
            self.position += 5
        while True:
            name = plain(self.words[self.position])
            self.position += 1
            self.widths[name] = (high, low)
            if kind != "wire":
                self.ports[name] = kind
            if self.words[self.position] == ",":
                self.position += 1
                continue
            self.expect(";")
            return

    def bits(self, name):
        high, low = self.widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        word = self.words[self.position]
        if word == "{":
            self.position += 1
            parts = []
            while True:
                parts.extend(self.expression())
                if self.words[self.position] == ",":
                    self.position += 1
                    continue
                self.expect("}")
                return parts
        if re.match(r"\d+'", word):
            self.position += 1
            width, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(width), "0")
            else:
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                text = format(number, "b").rjust(int(width), "0")
            return [f"1'b{bit}" for bit in text[-int(width):]]
        self.position += 1
        name = plain(word)
        if self.words[self.position] == "[" and not word.startswith("\\"):
            high = int(self.words[self.position + 1])
            if self.words[self.position + 2] == ":":
                low = int(self.words[self.position + 3])
                self.position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.position += 3
            return [f"{name}[{high}]"]
        return self.bits(name)

    def instance(self):
        cell = plain(self.words[self.position])
        name = plain(self.words[self.position + 1])
        self.position += 2
        self.expect("(")
        pins = {}
        while self.words[self.position] != ")":
            self.expect(".")
            pin = self.words[self.position]
            self.position += 1
            self.expect("(")
            pins[pin] = self.expression() if self.words[self.position] != ")" else []
            self.expect(")")
            if self.words[self.position] == ",":
                self.position += 1
        self.position += 1
        self.expect(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    # Index drivers and loads by net
    def connect(self):
        self.driver = {}
        self.loads = {}
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            if cell not in self.outputs:
                raise NetlistError(f"no model gives the pins of {cell} ({name})")
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if pin in self.outputs[cell]:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
        for left, right in self.assigns:
            if left in self.driver:
                raise NetlistError(f"net {left} has two drivers")
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))

    def net(self, instance, pin):
        cell, pins = self.instances[instance]
        nets = pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def cell(self, instance):
        return self.instances[instance][0]
