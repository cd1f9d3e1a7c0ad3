# =============================================================================
# drc_bad_gds.py    A small GDS that breaks a strap spacing rule
# =============================================================================
# Runs inside KLayout:
#   klayout -zz -r tests/top/drc_bad_gds.py -rd out=G -rd layer=M8|M9

import pya

layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("rlm_top_trial")

# Two 1.6 um straps 0.5 um apart, where the rule asks for 1.0 um. M9 straps
# run north to south and M8 straps west to east, as in the grid.
if layer == "M9":
    shapes = top.shapes(layout.layer(90, 0))
    for x in (0.0, 2.1):
        shapes.insert(pya.DBox(x, 0.0, x + 1.6, 10.0))
elif layer == "M8":
    shapes = top.shapes(layout.layer(80, 0))
    for y in (0.0, 2.1):
        shapes.insert(pya.DBox(0.0, y, 10.0, y + 1.6))
else:
    raise RuntimeError(f"drc_bad_gds.py: no straps are drawn on {layer}")

layout.write(out)
print(f"drc_bad_gds.py: wrote {out}")
