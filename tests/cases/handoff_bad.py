#!/usr/bin/env python3
"""Bad case for the hand-off check"""

# A copy of the real views with one fault in each: a LEF pin taken out, the
# keep-out closed on Metal2 and an obstruction on TopMetal2, a Liberty port
# turned round and a port's arcs dropped, a port left out of the slow model,
# the slow model standing in for the fast one, one setup arc of the slow
# model 30 ps longer, the late clock-to-output tables of one output of the
# slow model 8 ps later, a supply pin misnamed and a supply port added in the
# netlist with supply pins, metal in the GDS inside the keep-out and on
# TopMetal2, a pin moved along its side, a spare cell moved, a flop left out
# of the spare map, a constraint view pasted together with the sign-off's
# arrival procedure as before, a view naming a port that does not exist, a view with a
# clock arrival 50 ps late, and a stale digest. planted.txt lists the misses
# that the check must report.

import argparse
import csv
import hashlib
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]


def replace_once(text, old, new, label):
    if text.count(old) != 1:
        sys.exit(f"handoff bad case: cannot plant {label}")
    return text.replace(old, new)


def drop_group(text, start, label):
    """Text without the brace group that begins at start"""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[position + 1:]
    sys.exit(f"handoff bad case: cannot plant {label}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    bad = Path(args.output)
    shutil.rmtree(bad, ignore_errors=True)
    bad.mkdir(parents=True)
    names = [line.split("  ", 1)[1] for line in (views / "manifest.sha256").read_text().splitlines()]
    for name in names:
        if name.endswith((".gds", ".spef")):
            (bad / name).symlink_to((views / name).resolve())
        else:
            shutil.copy(views / name, bad / name)
    planted = []

    # Take dma_in_ready out of the abstract and close the keep-out on Metal2
    lef = (bad / "vmem.lef").read_text()
    pin = re.search(r"^  PIN dma_in_ready\n.*?^  END dma_in_ready\n", lef, re.M | re.S)
    if not pin:
        sys.exit("handoff bad case: cannot plant lef/ports")
    lef = lef[:pin.start()] + lef[pin.end():]
    metal2 = re.search(r"^    LAYER Metal2 ;\n(     RECT .*\n)+", lef, re.M)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
    lef = lef[:metal2.start()] + f"    LAYER Metal2 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n" + lef[metal2.end():]
    lef = replace_once(lef, "    LAYER OVERLAP ;\n", "    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n    LAYER OVERLAP ;\n", "lef/TopMetal2")
    (bad / "vmem.lef").write_text(lef)
    planted += ["lef/ports", "lef/obstruction/Metal2", "lef/TopMetal2"]

    # Turn vec_req_valid round and drop the arcs of ring_out_valid in the typical model
    typical = (bad / "vmem_typ_1p20V_25C.lib").read_text()
    start = typical.index('pin("vec_req_valid") {')
    typical = typical[:start] + replace_once(typical[start:start + 200], "direction : input;", "direction : output;", "a direction") + typical[start + 200:]
    start = typical.index('pin("ring_out_valid") {')
    end = typical.index("\n    }", start)
    while (timing := typical.find("timing()", start, end)) >= 0:
        typical = drop_group(typical, timing, "lib arcs")
        end = typical.index("\n    }", start)
    (bad / "vmem_typ_1p20V_25C.lib").write_text(typical)
    planted += ["lib/typ_1p20V_25C/directions", "lib/typ_1p20V_25C/arcs", "model/typ_1p20V_25C/ports"]

    # Lengthen the setup arc of dma_in_valid in the slow model by 30 ps
    slow = (bad / "vmem_slow_1p08V_125C.lib").read_text()
    start = slow.index('pin("dma_in_valid") {')
    setup = slow.index("timing_type : setup_rising;", start)
    end = slow.index("\n      }\n", setup)
    values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.030:.5f}", slow[setup:end])
    if values == slow[setup:end] or 0 <= slow.find("pin(", start + 1) < end:
        sys.exit("handoff bad case: cannot plant the setup arc")
    slow = slow[:setup] + values + slow[end:]
    planted.append("model/slow_1p08V_125C/dma_in_valid/setup")

    # Make the late clock-to-output tables of vec_rsp_valid in the slow model 8 ps later
    start = slow.index('    pin("vec_rsp_valid") {')
    end = slow.index("\n    }\n", start)
    groups = re.split(r"(?=\n      timing\(\) \{)", slow[start:end])
    late = [index for index, group in enumerate(groups) if group.startswith("\n      timing()") and "sdf_cond" not in group]
    if len(late) != 1:
        sys.exit("handoff bad case: cannot plant model/slow_1p08V_125C/vec_rsp_valid/setup")
    lifted, tables = re.subn(
        r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)",
        lambda table: table.group(1) + re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.008:.5f}", table.group(2)),
        groups[late[0]])
    if tables != 2:
        sys.exit("handoff bad case: cannot plant model/slow_1p08V_125C/vec_rsp_valid/setup")
    groups[late[0]] = lifted
    slow = slow[:start] + "".join(groups) + slow[end:]
    planted.append("model/slow_1p08V_125C/vec_rsp_valid/setup")

    # Leave ring_in_first out of the slow model
    start = slow.find('    pin("ring_in_first") {')
    if start < 0:
        sys.exit("handoff bad case: cannot plant model/slow_1p08V_125C/ports")
    slow = drop_group(slow, start, "model/slow_1p08V_125C/ports")
    (bad / "vmem_slow_1p08V_125C.lib").write_text(slow)
    planted += ["lib/slow_1p08V_125C/ports", "model/slow_1p08V_125C/ports"]

    # Give the fast corner the slow model, with its longer arc
    shutil.copy(bad / "vmem_slow_1p08V_125C.lib", bad / "vmem_fast_1p32V_m40C.lib")
    planted += ["lib/fast_1p32V_m40C/corner", "lib/differ", "lib/clock_to_output"]

    # Misname one supply pin and add a supply port in the netlist with supply pins
    supply = (bad / "vmem_supply.v").read_text()
    cell = re.search(r"^ sg13g2_buf_1 \S+ \(", supply, re.M)
    pin = supply.index(".VDD(VDD)", cell.end())
    supply = supply[:pin] + ".VPWR(VDD)" + supply[pin + len(".VDD(VDD)"):]
    supply = replace_once(supply, "    VSS,\n", "    VSS,\n    VDDA,\n", "a supply port")
    supply = replace_once(supply, " inout VSS;\n", " inout VSS;\n inout VDDA;\n", "a supply port")
    (bad / "vmem_supply.v").write_text(supply)
    planted += ["supply/instances", "supply/simulation", "supply/ports", "gds/labels"]

    # Draw Metal2 inside the keep-out and a square of TopMetal2
    layout = db.Layout()
    layout.read(str(views / "vmem.gds"))
    top = layout.top_cell()
    box = top.dbbox()
    top.shapes(layout.layer(10, 0)).insert(db.DBox(box.left + 50, box.top - 50, box.left + 60, box.top - 40))
    top.shapes(layout.layer(134, 0)).insert(db.DBox(box.left + 500, box.top - 500, box.left + 520, box.top - 480))
    (bad / "vmem.gds").unlink()
    layout.write(str(bad / "vmem.gds"))
    planted += ["gds/keepout/Metal2", "gds/TopMetal2"]

    # Leave one flop out of the spare map
    with open(bad / "spare_flops.csv") as handle:
        rows = list(csv.reader(handle))
    rows = [row for row in rows if row[0] != rows[1][0]]
    with open(bad / "spare_flops.csv", "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    planted.append("spares/flops")

    # Move core_clk along its side and one spare cell
    rows = (bad / "pin_order.csv").read_text()
    line = re.search(r"^core_clk,.*,(\d+\.\d+)$", rows, re.M)
    rows = rows.replace(line.group(0), line.group(0)[: -len(line.group(1))] + f"{float(line.group(1)) + 0.48:.3f}")
    (bad / "pin_order.csv").write_text(rows)
    spares = (bad / "spare_cells.csv").read_text()
    line = re.search(r"^\d+,cell,spare_\d+_0,\S+?,(\d+\.\d+),", spares, re.M)
    spares = spares.replace(line.group(0), line.group(0).replace(line.group(1), f"{float(line.group(1)) + 1.92:.3f}"))
    (bad / "spare_cells.csv").write_text(spares)
    planted += ["pin_order/rows", "spares/places"]

    # Paste the common constraints into the typical shift view, arrival procedure and all
    constraints = ROOT / "constraints"
    pasted = replace_once((constraints / "vmem_shift.sdc").read_text(),
                          "source [file join [file dirname [info script]] vmem_common.tcl]\n",
                          (constraints / "vmem_common.tcl").read_text(), "sdc/shift_typ_1p20V_25C")
    (bad / "vmem_shift_typ_1p20V_25C.sdc").write_text(pasted)
    planted.append("sdc/shift_typ_1p20V_25C")

    # Name the write strobes wrongly in the fast functional view
    view = (bad / "vmem_func_fast_1p32V_m40C.sdc").read_text()
    (bad / "vmem_func_fast_1p32V_m40C.sdc").write_text(replace_once(view, " vec_req_wstrb*}", " vec_req_strobe*}", "sdc/func_fast_1p32V_m40C"))
    planted += ["sdc/func_fast_1p32V_m40C", "sdc/timing/func_fast_1p32V_m40C"]

    # Make core_clk's late arrival 50 ps later in the slow functional view
    view = (bad / "vmem_func_slow_1p08V_125C.sdc").read_text()
    late = re.search(r"^set core_clk_late (\d+\.\d+)$", view, re.M)
    if not late:
        sys.exit("handoff bad case: cannot plant sdc/timing/func_slow_1p08V_125C")
    view = view.replace(late.group(0), f"set core_clk_late {float(late.group(1)) + 0.050:.3f}")
    (bad / "vmem_func_slow_1p08V_125C.sdc").write_text(view)
    planted.append("sdc/timing/func_slow_1p08V_125C")

    # Write the manifest again, with the netlist's digest left stale
    lines = []
    for name in names:
        digest = hashlib.sha256((bad / name).read_bytes()).hexdigest()
        if name == "vmem.v":
            digest = "0" * 64
        lines.append(f"{digest}  {name}")
    (bad / "manifest.sha256").write_text("\n".join(lines) + "\n")
    planted.append("manifest/digests")

    (bad / "planted.txt").write_text("\n".join(planted) + "\n")
    print(f"handoff bad case: {len(planted)} faults planted in {bad}")


if __name__ == "__main__":
    main()
