"""Merge the routed DEF with the kit's cell layouts into one GDS, cells kept as instances.

Run as: klayout -zz -r flow/gds.py -rd layout_def=DEF -rd out=GDS -rd lyt=LYT -rd lefs="TECH CELLS..." -rd gds="CELLS.gds..."
        -rd allow_empty=REGEX
"""
import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()
empty_allowed = re.compile(allow_empty)

# layer map and reader settings from the platform's technology, with absolute LEF paths
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
design = layout.top_cell()

for name in gds_files:
    layout.read(name)

# drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# every used cell has a layout, except the memories that have none
missing = []
for index in design.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("cells without a layout: " + " ".join(sorted(missing)))

# The DEF's port shapes land on the pin datatype alone, so they are copied to the drawn metal, where the wires
# that end on them are.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in design.shapes(index).each(pya.Shapes.SAll - pya.Shapes.STexts):
        design.shapes(metal).insert(shape)

# a DEF read without its LEF vias loses them with a warning only
via2 = layout.find_layer(25, 0)
if via2 is None or design.begin_shapes_rec(via2).at_end():
    sys.exit("the DEF's vias were not read")

layout.write(out)
print(f"wrote {out}: {sum(1 for _ in design.each_inst())} instances, top {design.name}")
