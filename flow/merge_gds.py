import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# the technology file names its lefs relative to the def, so give them by path
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)

# keep the cell names and vias from the def, and take the cell layouts from the kit
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

stream.write(out)
print(f"wrote {out} with {stream.cells()} cells")
