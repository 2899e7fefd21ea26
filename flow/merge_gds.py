# GDS of tufa_crt: the routed DEF with the cells' own layouts, run as klayout -zz -r with -rd options
# in_def, out, tech, lefs (space-separated), cells (GDS files, space-separated), allow_empty (regex)

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology names its LEF relative to the DEF's folder, so every LEF is given here in full.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()
design = top.name

# cells from their own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

# Macros without a layout (the register file) stay as black boxes when allow_empty names them.
pattern = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if pattern is not None and pattern.match(cell.name):
            print(f"merge: {cell.name} has no layout and stays a black box")
        else:
            print(f"merge: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"merge: ERROR {cell.name} is not placed in {design}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out)
print(f"merge: wrote {out} ({merged.cells()} cells)")
