# ==========================================================================
# gds.py : top GDS from the routed DEF and cell layouts
# ==========================================================================

# Run as: klayout -zz -r flow/top/gds.py -rd routed=D -rd gds=G -rd lefs="..."
#         -rd layouts="..." -rd blocks="..." -rd block_layouts="..." -rd map=M

import sys

import klayout.db as db

lefs = lefs.split()
layouts = layouts.split()
blocks = blocks.split()

# --------------------------------------------------------------------------
# Routed design with the kit's cells
# --------------------------------------------------------------------------
# Cells come from their own layouts alone, never from LEF geometry, so
# that a missing layout shows up as an empty cell below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = layouts
config.produce_lef_pins = True
config.produce_pins = True

layout = db.Layout()
layout.read(routed, options)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Hardened blocks
# --------------------------------------------------------------------------
# A block's GDS holds its own copies of the kit's cells. Its top cell and
# any cell that the design lacks are copied in, and its instances of the
# kit's cells are pointed at the design's copies, so that no cell is drawn
# twice.
def import_cell(source_layout, source_index, done):
    if source_index in done:
        return done[source_index]
    source = source_layout.cell(source_index)
    target = layout.cell(source.name)
    if target is not None and not target.is_empty():
        done[source_index] = target.cell_index()
        return done[source_index]
    if target is None:
        target = layout.create_cell(source.name)
    for layer_index in source_layout.layer_indexes():
        shapes = source.shapes(layer_index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source_layout.get_info(layer_index))).insert(shapes)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = import_cell(source_layout, instance.cell_index, done)
        target.insert(array)
    done[source_index] = target.cell_index()
    return done[source_index]

for name, block_gds in zip(blocks, block_layouts.split()):
    block_layout = db.Layout()
    block_layout.read(block_gds)
    if block_layout.cell(name) is None:
        print(f"gds: {block_gds} has no cell {name}")
        sys.exit(1)
    if layout.cell(name) is None:
        print(f"gds: block {name} is not placed")
        sys.exit(1)
    import_cell(block_layout, block_layout.cell(name).cell_index(), {})

# The DEF reader placed each block while its cell was still empty, so an
# instance that is mirrored or rotated stands off by its own size: DEF
# gives the lower-left corner of the turned outline, not the origin. Each
# such instance is moved by the corner of its LEF outline turned the same
# way. Upright instances are exact already.
def lef_size(name):
    for path in lefs:
        with open(path) as text:
            inside = False
            for line in text:
                words = line.split()
                if words[:2] == ["MACRO", name]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
                elif inside and words[:2] == ["END", name]:
                    break
    print(f"gds: no LEF size of block {name}")
    sys.exit(1)


for name in blocks:
    width, height = lef_size(name)
    outline = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    for instance in top.each_inst():
        if instance.cell.name != name or (instance.trans.rot == 0 and not instance.trans.is_mirror()):
            continue
        turned = outline.transformed(db.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0))
        instance.trans = db.Trans(instance.trans.rot, instance.trans.is_mirror(),
                                  instance.trans.disp.x - turned.left, instance.trans.disp.y - turned.bottom)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# Every placed cell has a layout of its own.
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    print(f"gds: cells without layout: {' '.join(empty[:10])}")
    sys.exit(1)

# No timestamps, so that the same layout always gives the same file, which
# the sign-off of the level above recognizes.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print(f"gds: {top.name} with {len(used)} kinds of cell, {top.bbox().width() * layout.dbu:.2f} "
      f"x {top.bbox().height() * layout.dbu:.2f} um, written to {gds}")
