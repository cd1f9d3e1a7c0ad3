# =============================================================================
# gds_clip.py    Strips of the merged top across the block's edges
# =============================================================================
# Runs inside KLayout:
#   klayout -zz -r tests/top/gds_clip.py -rd gds=G -rd out=O -rd boxes="x0,y0,x1,y1 ..."
#           [-rd layers="L/D ..."]

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Each strip becomes an instance of its own clipped cell, so that the deck
# sees the hierarchy of the top inside every strip.
clipped = pya.Layout()
clipped.dbu = layout.dbu
clip_top = clipped.create_cell(top.name)
if not boxes.split():
    raise RuntimeError("gds_clip.py: no strip is given")
for text in boxes.split():
    x0, y0, x1, y1 = (float(value) for value in text.split(","))
    box = pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    cell_index = layout.clip(top.cell_index(), box)
    target = clipped.create_cell(f"{top.name}_strip")
    target.copy_tree(layout.cell(cell_index))
    clip_top.insert(pya.CellInstArray(target.cell_index(), pya.Trans()))

# With layers named, every other layer is left out of the strips.
options = pya.SaveLayoutOptions()
if "layers" in globals() and layers:
    options.deselect_all_layers()
    for text in layers.split():
        layer, datatype = (int(value) for value in text.split("/"))
        options.add_layer(clipped.layer(layer, datatype), pya.LayerInfo(layer, datatype))

clipped.write(out, options)
print(f"gds_clip.py: wrote {out} with {len(boxes.split())} strips")
