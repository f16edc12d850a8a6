# KLayout script: DEF to GDS with the cells' and blocks' layouts merged in
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(design)

# Cells
# The DEF reader builds every cell from its LEF view. Those views are
# emptied and the kit's layouts read in their place. The vias that the
# reader made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# Hardened blocks
# A block's GDS carries its own copies of the kit's cells, which are
# skipped. The block's own cell is marked as a ghost, which KLayout always
# fills from the file.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    if layout.has_cell(name):
        layout.cell(name).ghost_cell = True
    layout.read(path, block_options)

# Checks
# The SRAMs have no layout in the kit and stay empty, as black boxes.
errors = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not re.match(r"fakeram", child.name):
        print(f"stream: cell {child.name} has no layout")
        errors += 1
if layout.cell(design).is_empty():
    print(f"stream: top cell {design} is empty")
    errors += 1

# Output
# Only the top cell's tree is written, so no orphan cell goes with it. The
# stream carries no date stamps, so that two builds of one commit give the
# same bytes.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(out_file, options)
print(f"stream: {out_file} written, {errors} errors")
sys.exit(1 if errors else 0)
