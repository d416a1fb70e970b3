#!/usr/bin/env python3
"""Abstract and pin order against a reference release"""

import argparse
import csv
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

from check_items import listing, misses, report


def statements(text):
    """Words of a LEF body split into statements, with PORT and END standing alone"""
    words = text.replace(";", " ; ").split()
    statement = []
    for word in words:
        if not statement and word in ("PORT", "END"):
            yield [word]
        elif word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise ValueError(f"statement without an end: {' '.join(statement)[:80]}")


def numbers(words, where):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise ValueError(f"unread numbers in {where}: {' '.join(words)}") from None


def read_shapes(body, where):
    """Shapes of a port or obstruction body as sorted layer, kind and coordinates"""
    shapes = []
    layer = None
    for statement in statements(body):
        keyword = statement[0]
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword in ("RECT", "POLYGON", "VIA"):
            rest = statement[1:]
            mask = ()
            if rest[:1] == ["MASK"]:
                mask, rest = tuple(rest[:2]), rest[2:]
            if keyword == "VIA":
                shapes.append(("VIA", keyword, mask + numbers(rest[:2], where) + tuple(rest[2:])))
            else:
                if layer is None:
                    raise ValueError(f"{keyword} before any LAYER in {where}")
                shapes.append((layer, keyword, mask + numbers(rest, where)))
        elif keyword not in ("PORT", "END", "CLASS"):
            raise ValueError(f"unread statement in {where}: {' '.join(statement)[:80]}")
    return tuple(sorted(shapes))


def read_lef(path):
    """Outline, obstructions and pins of the one macro in an abstract"""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"no {path}")
    text = path.read_text()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]

    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        if pin in pins:
            raise ValueError(f"pin {pin} appears twice in {path}")
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.M | re.S)
        if not ports:
            raise ValueError(f"pin {pin} has no port in {path}")
        antenna = tuple(line.strip() for line in pin_body.splitlines() if line.strip().startswith("ANTENNA"))

        # Count a pin without USE as a signal pin, the LEF default
        pins[pin] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": tuple(sorted(read_shapes(port, f"pin {pin}") for port in ports)),
            "antenna": antenna,
        }
    if not pins:
        raise ValueError(f"no pins in {path}")

    # Take the outline from the macro's own statements before its first pin
    head = body[:body.find("\n  PIN ")] if "\n  PIN " in body else body
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", head, re.M)
    if not size:
        raise ValueError(f"no SIZE in {path}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", head, re.M)
    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.M | re.S)
    obstructions = read_shapes(obstruction.group(1), "the obstructions") if obstruction else ()
    outline = {
        "macro": name,
        "SIZE": numbers(size.groups(), "SIZE"),
        "ORIGIN": numbers(origin.groups(), "ORIGIN") if origin else (Decimal(0), Decimal(0)),
        "OVERLAP": tuple(shape for shape in obstructions if shape[0] == "OVERLAP"),
    }
    return outline, tuple(shape for shape in obstructions if shape[0] != "OVERLAP"), pins


def read_pin_order(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"no {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][:1] != ["name"]:
        raise ValueError(f"{path} does not begin with its header")
    return rows


def shown(value):
    if isinstance(value, tuple):
        return " ".join(shown(part) for part in value)
    return f"{value:f}".rstrip("0").rstrip(".") if isinstance(value, Decimal) and "." in f"{value:f}" else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="views of the release whose pins, pin order and outline must be kept")
    parser.add_argument("--views", required=True, help="views held to them")
    args = parser.parse_args()
    base = Path(args.base)
    views = Path(args.views)
    print(f"lef match: {views} against {base}")

    try:
        base_outline, base_obstructions, base_pins = read_lef(base / "vmem.lef")
        outline, obstructions, pins = read_lef(views / "vmem.lef")
        base_order = read_pin_order(base / "pin_order.csv")
        order = read_pin_order(views / "pin_order.csv")
    except (OSError, ValueError) as error:
        print(f"MISS read: {error}")
        print("lef match: FAIL, the views could not be read")
        sys.exit(1)

    # Outline
    apart = [key for key in base_outline if base_outline[key] != outline[key]]
    line = (f"macro {outline['macro']}, SIZE {shown(outline['SIZE'][0])} BY {shown(outline['SIZE'][1])}, "
            f"ORIGIN {shown(outline['ORIGIN'])}, {len(outline['OVERLAP'])} OVERLAP shapes")
    if apart:
        line += "; apart from the base in " + ", ".join(
            f"{key} ({shown(outline[key]) or 'none'} against {shown(base_outline[key]) or 'none'})" for key in apart)
    report("lef/outline", not apart, line)

    # Pin names, directions, uses and shapes
    only_base = set(base_pins) - set(pins)
    only_views = set(pins) - set(base_pins)
    line = f"{len(pins)} pins, {len(base_pins)} in the base"
    if only_base:
        line += f"; only in the base: {listing(only_base)}"
    if only_views:
        line += f"; only in the views: {listing(only_views)}"
    report("lef/pins", not only_base and not only_views, line)
    common = set(pins) & set(base_pins)
    for key, label in (("direction", "directions"), ("use", "uses")):
        turned = [pin for pin in common if pins[pin][key] != base_pins[pin][key]]
        report(f"lef/{label}", not turned, f"{len(common) - len(turned)} of {len(common)} pins keep their {key}"
               + ("; not: " + ", ".join(f"{pin} {pins[pin][key]} against {base_pins[pin][key]}" for pin in sorted(turned)[:5]) if turned else ""))
    moved = [pin for pin in common if pins[pin]["shapes"] != base_pins[pin]["shapes"]]
    shapes = sum(len(port) for pin in common for port in pins[pin]["shapes"])
    report("lef/shapes", not moved, f"{len(common) - len(moved)} of {len(common)} pins keep their layers and shapes, {shapes} shapes"
           + (f"; not: {listing(moved)}" if moved else ""))

    # Pin order
    differing = [index for index in range(max(len(order), len(base_order)))
                 if index >= len(order) or index >= len(base_order) or order[index] != base_order[index]]
    names = {(order[index] if index < len(order) else base_order[index])[0] for index in differing}
    report("pin_order/rows", not differing, f"{len(order) - 1} rows, {len(base_order) - 1} in the base"
           + (f"; {len(differing)} rows differ, at {listing(names)}" if differing else ""))

    # Note what may change without a miss
    if obstructions != base_obstructions:
        print(f"NOTE lef/obstructions: {len(obstructions)} obstruction shapes, {len(base_obstructions)} in the base, not the same")
    figures = [pin for pin in common if pins[pin]["antenna"] != base_pins[pin]["antenna"]]
    if figures:
        print(f"NOTE lef/antenna: {len(figures)} pins carry other antenna figures than in the base: {listing(figures)}")

    if misses:
        print(f"lef match: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("lef match: PASS")


if __name__ == "__main__":
    main()
