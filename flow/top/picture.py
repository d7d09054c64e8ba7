# ==========================================================================
# picture.py : small PNG of the routed top from its GDS
# ==========================================================================

# Run as: klayout -zz -r flow/top/picture.py -rd gds=G -rd png=P -rd lyp=L

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image_with_options(png, 960, 410, 0, 0, 0, db.DBox(), False)
