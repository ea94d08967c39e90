import os
import re
import sys

import pya

# Set by klayout -rd: def_file, gds_file, tech_file, lef_files, cell_gds,
# allow_empty (a regular expression for cells that may have no layout).
lef_list = lef_files.split()
gds_list = cell_gds.split()
allowed_empty = re.compile(allow_empty) if allow_empty else None

# READ DEF
# The technology file is read in place. Its LEF list counts paths from the
# DEF's folder, so the LEF files are given here with full paths instead.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_list
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(tech_file), config.map_file)
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each macro of the DEF is an empty cell until its GDS is read. Subcells that
# two SRAM files share are taken from the first file only.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_list:
    layout.read(gds, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# CHECK
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed_empty and allowed_empty.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))
    sys.exit(1)

# WRITE
layout.write(gds_file)
print("wrote %s: top %s, %d cells" % (gds_file, top.name, len(top.called_cells())))
