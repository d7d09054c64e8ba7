# ==========================================================================
# gds.py : pair GDS from the routed DEF and the kit's cells
# ==========================================================================

# Run in KLayout batch mode:
#   klayout -zz -r flow/pair/gds.py -rd def=DEF -rd gds=GDS -rd lefs="A B C" \
#       -rd layouts="X Y" -rd map=MAP
import sys

import pya

def_path = globals()["def"]
lef_files = lefs.split()
layout_files = layouts.split()

# --------------------------------------------------------------------------
# DEF with the LEF views
# --------------------------------------------------------------------------
# LEF paths are given whole, because paths in a technology file count from
# the DEF's folder, and a DEF read from elsewhere loses its vias with only
# a warning. Cells stay empty here and take their layout from the GDS.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layout_files:
    layout.read(path, merge)

# Every cell that the DEF places must now have a layout.
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used
               if layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell())
if empty:
    print("gds: cells without layout: " + " ".join(empty))
    sys.exit(1)

# Cells of the kit's libraries that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No timestamps, so that the same layout always gives the same file, which
# the sign-off of the level above recognizes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print("gds: %s, top cell %s, %d cells placed, %d kinds" %
      (gds, top.name, sum(1 for _ in top.each_inst()), len(used)))
