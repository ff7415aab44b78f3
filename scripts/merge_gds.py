"""Merge a DEF with the GDS of its cells into one GDS, run as klayout -zz -r with -rd arguments

Arguments: tech (KLayout technology file), lefs and gds (lists separated by spaces), def_file, top, allow_empty
(a regular expression of cells that may have no GDS) and out.
"""
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Read the DEF, then replace every cell but the top and the vias with its GDS.
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    print(f"merge: reading {path}")
    layout.read(path)

# Copy the top cell's tree alone into the result, which drops the unused cells of the libraries.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

faults = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} has no GDS and is left empty")
        else:
            print(f"merge: {cell.name} has no GDS")
            faults += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"merge: {cell.name} is placed nowhere")
        faults += 1
if faults:
    print(f"merge: {faults} faults, no GDS written")
    sys.exit(1)
merged.write(out)
print(f"merge: wrote {out} with {merged.cells()} cells")
