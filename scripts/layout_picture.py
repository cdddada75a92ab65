# ============================================================================
# layout_picture.py : renders a placed or routed DEF to PNG
# ============================================================================

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Cells, macros and upper metal only, so the floorplan reads at small size
keep = ("M1", "M4", "M5", "M6", "M7")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(key in properties.name or key in properties.source for key in keep) or "OUTLINE" in properties.source.upper()
    view.set_layer_properties(layer, properties)
    layer.next()

picture_width = int(width)
view.save_image(out, picture_width, max(200, picture_width // 7))
