# GDS merge
#
# Run as: klayout -zz -r scripts/gds_merge.py -rd def_file=F -rd gds_file=G
#   -rd lef_files="A B" -rd cell_gds="C D" -rd map_file=M

import sys

import klayout.db as db


def fail(message):
    print(f"gds merge: {message}")
    sys.exit(1)


# Read the routed DEF with the LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_fills = True
config.produce_pins = True
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.dbu = 0.001
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds merge: read {def_file}, top cell {top.name}")

# Replace the cells' LEF views by their layouts
library = db.Layout()
for path in cell_gds.split():
    library.read(path)
    print(f"gds merge: read {path}")
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        # The DEF reader's own cells hold vias and fill
        if cell.is_empty() or cell.name.endswith("_DEF_FILL") or "via" in cell.name.lower():
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    fail(f"no layout for {len(missing)} cells, for example {', '.join(sorted(missing)[:5])}")

# Check that every placed cell has a layout
# Only the cells that the DEF places count, because the SRAM layouts hold
# empty bit-cell frames of their own.
placed = {layout.cell(index) for index in top.each_child_cell()}
empty = [cell.name for cell in placed if cell.is_empty() and cell.name.startswith(("sg13g2_", "RM_IHPSG13"))]
if empty:
    fail(f"{len(empty)} cells stayed empty, for example {', '.join(sorted(empty)[:5])}")

layout.write(gds_file)
print(f"gds merge: wrote {gds_file}")
