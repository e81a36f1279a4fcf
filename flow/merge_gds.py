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

# Abutting standard cells can leave the nitride poly cut (npc, 95/20) of two
# cells closer than the kit's 0.27 um spacing, as a gap or as a notch across
# the cell boundary, which its rule asks to merge. The kit's Magic technology
# writes npc with a bridge of 0.27 um and a grow and shrink of 0.13 um for
# this reason; the DEF stream here takes each cell's npc as drawn, so fill
# each gap under 0.27 um that the npc of two or more cell instances bound.
# Gaps and notches inside one cell are left as drawn, and the SRAMs and
# hardened partitions are not entered.
NPC = stream.layer(95, 20)
top_cell = stream.cell(top)


def npc_shapes(box=None):
    if box is None:
        shapes = top_cell.begin_shapes_rec(NPC)
    else:
        shapes = top_cell.begin_shapes_rec_touching(NPC, box)
    for name in ("xc_slice", "sky130_sram_*"):
        shapes.unselect_cells(name)
    return shapes


npc = pya.Region(npc_shapes())
half = int(round(0.135 / stream.dbu))
bridges = pya.Region()
for gap in (npc.sized(half).sized(-half) - npc).each():
    gap_region = pya.Region(gap)
    owners = set()
    shapes = npc_shapes(gap.bbox())
    while not shapes.at_end():
        polygon = shapes.shape().polygon.transformed(shapes.trans())
        if not pya.Region(polygon).interacting(gap_region).is_empty():
            owners.add((shapes.cell_index(), str(shapes.trans())))
        shapes.next()
    if len(owners) >= 2:
        bridges.insert(gap)
        box = gap.bbox()
        print(f"npc bridge at ({box.left * stream.dbu:.3f}, {box.bottom * stream.dbu:.3f}) "
              f"to ({box.right * stream.dbu:.3f}, {box.top * stream.dbu:.3f})")
top_cell.shapes(NPC).insert(bridges)
print(f"npc bridges: {bridges.count()}")

stream.write(out)
print(f"wrote {out} with {stream.cells()} cells")
