# =============================================================================
# layout_picture.py : PNG of a placed or routed level, from its DEF
# =============================================================================
# klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png -rd lefs=a.lef,b.lef

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True
config.produce_blockages = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()

# cell outlines and blockages only, the wiring layers hidden
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    source = properties.source
    properties.visible = False
    if "OUTLINE" in source:
        properties.frame_color = 0x404040
        properties.fill_color = 0xc8d4e8
        properties.dither_pattern = 1
        properties.visible = True
    if "BLK" in source:
        properties.frame_color = 0xd00000
        properties.fill_color = 0xff8080
        properties.dither_pattern = 5
        properties.visible = True
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
width = int(globals().get("width", "1400"))
view.save_image(png, width, int(width * box.height() / box.width()))
print("wrote", png)
