# ----------------------------------------------------------------------------
# gds.py    Routed DEF merged with cell and macro layouts
# ----------------------------------------------------------------------------

import re
import sys

import pya

# Set on the command line with -rd
design = globals()["design"]
lef_files = globals()["lef_files"].split(",")
layouts = globals()["layouts"].split(",")

tech = pya.Technology()
tech.load(globals()["tech_file"])
options = tech.load_layout_options
options.lefdef_config.map_file = globals()["map_file"]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def_file"], options)
top = layout.cell(design)

# Cells hold only their LEF abstracts, which the layouts replace. Vias and
# the DEF's metal fill are drawn by the DEF itself.
for cell in layout.each_cell():
    keep = cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL")
    if cell.cell_index() != top.cell_index() and not keep:
        cell.clear()
for path in layouts:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The macro layouts hold empty placeholder cells of their bit-cell kit
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {design}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(globals()["gds_file"])
print(f"written: {globals()['gds_file']}")
