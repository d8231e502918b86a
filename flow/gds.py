import os
import sys

import pya

technology = pya.Technology()
technology.load(f"{kit}/KLayout/asap7.lyt")
options = technology.load_layout_options
# the reader looks for a relative LEF path in the DEF's folder, and places a block whose LEF it misses by an empty
# outline, which puts a flipped block one height off; so every LEF is given with its full path
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)

# the DEF's cells are LEF outlines; their layouts come from the blocks' and the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# a block brings its whole tree; the kit's cells that it holds are filled once, from it
for path in blocks.split():
    layout.read(path)

for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in layout.each_cell():
        if cell.is_empty() and library.has_cell(cell.name):
            cell.copy_shapes(library.cell(cell.name))

# only the memories have no layout: their LEF stands for a macro that the foundry delivers
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    print(f"cells without a layout: {' '.join(sorted(empty))}")
    sys.exit(1)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
# no time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)
print(f"wrote {out}")
