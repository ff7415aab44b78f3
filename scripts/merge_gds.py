"""Merge a DEF with the GDS of its cells into one GDS, run as klayout -zz -r with -rd arguments

Arguments: tech (KLayout technology file), lefs and gds (lists separated by spaces), def_file, top, allow_empty
(a regular expression of cells that may have no GDS), out, and blocks (hardened blocks placed in the DEF, optional).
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

# Put each hardened block where the DEF places it. The DEF gives the lower-left corner of the placed block, but
# the reader mirrors a block whose cell is still empty about that point, which puts a block in FS below it.
blocks = set(globals().get("blocks", "").split())
placed = []
if blocks:
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if master in blocks:
            placed.append((master, int(x) / units, int(y) / units))
    if not placed:
        print(f"merge: no instance of {' '.join(sorted(blocks))} in {def_file}")
        sys.exit(1)
    for inst in list(top_cell.each_inst()):
        if inst.cell.name in blocks:
            box = inst.dbbox()
            shift = pya.DTrans(inst.dcplx_trans.disp.x - box.left, inst.dcplx_trans.disp.y - box.bottom)
            inst.transform(shift)
    corners = sorted((inst.cell.name, round(inst.dbbox().left, 3), round(inst.dbbox().bottom, 3))
                     for inst in top_cell.each_inst() if inst.cell.name in blocks)
    wanted = sorted((master, round(x, 3), round(y, 3)) for master, x, y in placed)
    if corners != wanted:
        print(f"merge: the blocks in the GDS {corners} differ from the DEF {wanted}")
        sys.exit(1)
    print(f"merge: {len(placed)} blocks at their DEF places")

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

# Write zero time stamps, so that two builds of one layout give the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
merged.write(out, save_options)
print(f"merge: wrote {out} with {merged.cells()} cells")
