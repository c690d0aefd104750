# GDS of a routed level: the DEF streamed with the kit's layer map, every cell
# replaced by its drawn layout from the kit's and the blocks' GDS files
#
# klayout -zz -r flow/gds.py -rd design=IN.def -rd out=OUT.gds -rd lyt=TECH.lyt
#   -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd empty="REGEX"

import os
import re
import sys

import pya

# The reader looks for relative LEF paths in the DEF's folder. A block whose LEF
# it cannot find becomes an empty macro, and a mirrored copy of it lands one
# block width off, so every path is made absolute.
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = gds.split()
allowed_empty = re.compile(empty) if empty else None

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cells of LEF macros hold their pins only. Empty them, then read each GDS over
# them, so that every master takes its drawn layout. The DEF's own vias stay.
macro_names = set()
for path in lef_files:
    with open(path) as lef:
        macro_names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macro_names:
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

# A GDS may bring a top cell of its own beside the cells we asked for
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.is_empty()
                 and cell.child_instances() == 0)
unexpected = [name for name in missing if not (allowed_empty and allowed_empty.match(name))]
for name in missing:
    print("gds: no layout for %s%s" % (name, "" if name in unexpected else " (allowed)"))
if unexpected:
    sys.exit("gds: %d cells have no layout" % len(unexpected))

# No time stamps, so that the same DEF always streams to the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("gds: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
