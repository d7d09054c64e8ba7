# ==========================================================================
# picture.py : layout picture of the pair GDS
# ==========================================================================

# Run in KLayout batch mode:
#   klayout -zz -r flow/pair/picture.py -rd gds=GDS -rd png=PNG -rd lyp=LYP
import pya

view = pya.LayoutView()
view.load_layout(gds, lyp, False)
view.max_hier_levels = 1

# Signal metal of the top cell and the outline only: the grid, the wells
# and the cells would cover the wires.
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (189, 4)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.zoom_fit()
view.save_image(png, 560, 840)
