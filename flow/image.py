# -----------------------------------------------------------------------------
# image.py
# Placement picture from a DEF, drawn by KLayout
# -----------------------------------------------------------------------------
import pya

# Inputs from -rd: def_file, png, lefs (space separated), map_file, lyp,
# and optionally width in pixels
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = map_file
# The kit LEFs name a FOREIGN cell, so their own geometry is asked for
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Cell outlines and blockages on top of the kit's colours
layout = view.active_cellview().layout()
for name, colour in (("OUTLINE", 0x2060c0), ("PLACEMENT_BLK", 0xd04040)):
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

box = view.active_cellview().cell.dbbox().enlarged(5.0, 5.0)
width = int(globals().get("width", 2000))
height = max(200, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
