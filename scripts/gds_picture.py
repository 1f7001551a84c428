# =============================================================================
# gds_picture.py : PNG of a level's merged GDS, cells and wiring
# =============================================================================
# klayout -zz -r scripts/gds_picture.py -rd gds=X.gds -rd png=X.png [-rd width=1200]

import pya

# layer: (fill colour, dither pattern), drawn bottom first
SHOWN = {
    (11, 0): (0x9aa4b4, 1),
    (40, 0): (0x4a7fc0, 2),
    (50, 0): (0xd08a30, 2),
    (60, 0): (0x50a050, 3),
    (70, 0): (0xc03060, 3),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()

found = set()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in SHOWN
    if key in SHOWN:
        colour, pattern = SHOWN[key]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        found.add(key)
    view.set_layer_properties(layers, properties)
    layers.next()

# A partition has no M7, so only a layout without any of the layers fails.
# KLayout ends quietly with status 0 on SystemExit, so the error is raised.
if not found:
    raise RuntimeError(f"none of the layers {sorted(SHOWN)} is in {gds}")

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
width = int(globals().get("width", "1200"))
view.save_image(png, width, int(width * box.height() / box.width()))
print("wrote", png)
