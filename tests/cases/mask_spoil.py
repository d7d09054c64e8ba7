# ==========================================================================
# mask_spoil.py : one box added to a layer of a GDS, for the mask check
# ==========================================================================

# Run as: klayout -zz -r tests/cases/mask_spoil.py -rd gds=IN -rd out=OUT
#         -rd cell=NAME -rd layer=L/D

import klayout.db as db

layout = db.Layout()
layout.read(gds)
target = layout.cell(cell)
number, datatype = (int(value) for value in layer.split("/"))
index = layout.layer(number, datatype)
box = target.bbox()
centre = box.center()
target.shapes(index).insert(db.Box(centre.x, centre.y, centre.x + int(2.0 / layout.dbu), centre.y + int(0.5 / layout.dbu)))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"mask_spoil: a 2 x 0.5 um box on {layer} in {cell}, written to {out}")
