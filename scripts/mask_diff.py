#!/usr/bin/env python3
"""Mask differences of a metal-only change"""

import argparse
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
SHAPE_FLAGS = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
TILE = 200.0
LISTED = 10

started = time.monotonic()


def say(message):
    print(f"mask diff: [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"mask diff: {message}", flush=True)
    sys.exit(1)


def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer names from {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.partition("@")[0].partition("/")
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name.strip()
    if not names:
        fail(f"no layer names in {path}")
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except (OSError, RuntimeError) as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    say(f"read {path}, {layout.cells()} cells, top {top_name}")
    return layout, top


def used_layers(layout, top):
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            used[(info.layer, info.datatype)] = index
    return used


def placement(instance):
    # Drop the cell index, which differs between layouts
    return instance.to_s().partition(" ")[2]


def signatures(layout, top):
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index) for index in layout.layer_indexes())
    found = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        digest = hashlib.sha256()
        for layer, datatype, layer_index in layers:
            shapes = cell.shapes(layer_index)
            if shapes.is_empty():
                continue
            digest.update(f"layer {layer}/{datatype}\n".encode())
            digest.update("\n".join(sorted(str(shape) for shape in shapes.each())).encode())
        children = sorted(f"{found[instance.cell_index]} {placement(instance)}" for instance in cell.each_inst())
        digest.update("\n".join(children).encode())
        found[index] = f"{cell.name} {digest.hexdigest()}"
    return found


def base_cells(layout, metal_numbers):
    base_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metal_numbers]
    base = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in base_layers) or any(child in base for child in cell.each_child_cell()):
            base.add(index)
    return base


def top_instances(top, keys):
    return [((keys[instance.cell_index], placement(instance)), instance) for instance in top.each_inst()]


def split_top(layout, top, instances, common):
    # Move the unshared instances and the shapes to a cell of their own, so
    # that the top keeps only the instances that both layouts share
    own = layout.create_cell(f"{top.name}_MASK_OWN")
    own.copy_shapes(top)
    top.clear_shapes()
    left = Counter(common)
    for key, instance in instances:
        if left[key] > 0:
            left[key] -= 1
        else:
            own.insert(instance.cell_inst)
            instance.delete()
    return own


def placements(own, base):
    return Counter((instance.cell.name, placement(instance)) for instance in own.each_inst() if instance.cell_index in base)


def texts(cell, index):
    found = Counter()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=1)
    default_names = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--layer-names", default=default_names)
    args = parser.parse_args()

    # Find the layer numbers that the change may touch
    names = layer_names(args.layer_names)
    metal_numbers = set()
    for metal in METAL_LAYERS:
        numbers = {layer for (layer, _), name in names.items() if name.split(".")[0] == metal}
        if not numbers:
            fail(f"{args.layer_names} names no {metal} layer")
        metal_numbers |= numbers
    say(f"layers {', '.join(str(number) for number in sorted(metal_numbers))} may differ, all datatypes")

    # Read both layouts
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, args.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ, {before.dbu} against {after.dbu}")
    before_used = used_layers(before, before_top)
    after_used = used_layers(after, after_top)
    layers = sorted(set(before_used) | set(after_used))
    say(f"{len(layers)} layers in use, {len(before_used)} before and {len(after_used)} after")

    # Set aside the top's instances that are the same in both layouts
    # A flat XOR of the whole die takes about 4 minutes on 8 threads, and its
    # texts 6 more. The instances that both layouts place alike (same cell
    # contents, same placement) cover the same ground in both, so the XOR of
    # the rest, less what the shared instances cover, is the whole XOR.
    before_keys = signatures(before, before_top)
    after_keys = signatures(after, after_top)
    say(f"cell contents hashed, {len(before_keys)} cells before and {len(after_keys)} after")
    before_instances = top_instances(before_top, before_keys)
    after_instances = top_instances(after_top, after_keys)
    common = Counter(key for key, _ in before_instances) & Counter(key for key, _ in after_instances)
    before_own = split_top(before, before_top, before_instances, common)
    after_own = split_top(after, after_top, after_instances, common)
    say(f"{sum(common.values())} top instances shared, {before_own.child_instances()} before only, "
        f"{after_own.child_instances()} after only")

    # XOR the unshared parts of every layer over tiles, texts left out
    # An empty layer is made in the layout that lacks it, so that the tiles
    # still see the other side's shapes.
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = max(1, args.threads)
    processor.tile_size(TILE, TILE)
    results = {}
    for number, key in enumerate(layers):
        for name, layout, own in (("a", before, before_own), ("b", after, after_own)):
            shapes = own.begin_shapes_rec(layout.layer(db.LayerInfo(*key)))
            shapes.shape_flags = SHAPE_FLAGS
            processor.input(f"{name}{number}", shapes)
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    say(f"XOR of {len(layers)} layers, tiles of {TILE:g} um, {processor.threads} threads")
    processor.execute("mask XOR")
    say(f"{sum(1 for region in results.values() if not region.is_empty())} layers differ in the unshared parts")

    # Remove what the shared instances cover
    for key, region in results.items():
        if region.is_empty():
            continue
        shapes = db.RecursiveShapeIterator(before, before_top, before.layer(db.LayerInfo(*key)), region, True)
        shapes.shape_flags = SHAPE_FLAGS
        results[key] = region - db.Region(shapes)
    say("XOR done")

    # Compare the texts of the unshared parts
    text_changes = {}
    for key in layers:
        before_texts = texts(before_own, before.layer(db.LayerInfo(*key)))
        after_texts = texts(after_own, after.layer(db.LayerInfo(*key)))
        if before_texts or after_texts:
            text_changes[key] = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
    say(f"texts compared on {len(text_changes)} layers")

    # Compare the top's placements of cells that draw any base layer
    before_placed = placements(before_own, base_cells(before, metal_numbers))
    after_placed = placements(after_own, base_cells(after, metal_numbers))
    removed = before_placed - after_placed
    added = after_placed - before_placed
    say(f"{sum(removed.values())} placements of cells with base layers missing after, {sum(added.values())} new after")

    # Tabulate every layer
    errors = []
    masks = []
    rows = []
    for key in layers:
        name = names.get(key, "unnamed")
        kind = "metal" if key[0] in metal_numbers else "base"
        region = results[key]
        region.merge()
        polygons = region.count()
        area = region.area() * before.dbu * before.dbu
        changed_texts = text_changes.get(key, 0)
        if key not in after_used:
            result = "before only"
        elif key not in before_used:
            result = "after only"
        elif polygons or changed_texts:
            result = "differs"
        else:
            result = "same"
        rows.append((name, f"{key[0]}/{key[1]}", kind, polygons, area, changed_texts, result))
        if result == "same":
            continue
        label = f"{kind} layer {name} {key[0]}/{key[1]}"
        if result != "differs":
            errors.append(f"{label} is in the {result.split()[0]} layout only")
        elif kind == "base":
            errors.append(f"{label} differs, {polygons} polygons, {area:.3f} um2, {changed_texts} texts")
        mask = name.split(".")[0]
        if mask not in masks:
            masks.append(mask)
        say(f"{label} {result}, {polygons} polygons, {area:.3f} um2, {changed_texts} texts")

    # Name the moved, added and removed placements
    for label, changes in (("missing after", removed), ("new after", added)):
        for (cell, trans), count in sorted(changes.items())[:LISTED]:
            errors.append(f"placement {label}: {cell} at {trans}{f' ({count} times)' if count > 1 else ''}")
        if len(changes) > LISTED:
            errors.append(f"placement {label}: {len(changes) - LISTED} more")

    # Write the report
    width = max(len(row[0]) for row in rows) if rows else 5
    lines = [
        f"Mask differences of {args.top}",
        "",
        f"Before: {args.before}",
        f"After:  {args.after}",
        f"Layers that may differ: {', '.join(METAL_LAYERS)}, all datatypes",
        "",
        f"{'Layer':<{width}}  {'GDS':>7}  {'Class':<5}  {'XOR polygons':>12}  {'XOR area (um2)':>14}  {'Texts':>6}  Result",
    ]
    for name, number, kind, polygons, area, changed_texts, result in rows:
        lines.append(f"{name:<{width}}  {number:>7}  {kind:<5}  {polygons:>12}  {area:>14.3f}  {changed_texts:>6}  {result}")
    lines += [
        "",
        f"Top instances: {sum(common.values())} the same in both, {before_own.child_instances()} before only, "
        f"{after_own.child_instances()} after only",
        f"Placements of cells with base layers: {sum(removed.values())} missing after, {sum(added.values())} new after",
        "",
        f"Mask list: {', '.join(masks) if masks else 'none'}",
    ]
    lines += [f"Error: {error}" for error in errors]
    lines.append(f"Result: {'fail' if errors else 'pass'}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.output}")

    print(f"mask diff: mask list {', '.join(masks) if masks else 'empty'}")
    for error in errors:
        print(f"mask diff: FAIL {error}")
    if errors:
        fail(f"{len(errors)} errors, so the change is not metal-only")
    print("mask diff: pass, only metal layers differ")


if __name__ == "__main__":
    main()
