# ============================================================================
# picture.py : small layout picture from a GDS
# ============================================================================
# Run as: klayout -zz -r flow/picture.py -rd gds_file=G -rd png_file=P
#         -rd lyp=L [-rd width=800]

import pya

size = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(lyp)
view.max_hier()

# Signal metal only: M8 and M9 carry the supply mesh, and the outline and
# well layers would hide the rest
colours = {
    (20, 0): 0x3050ff,
    (30, 0): 0x20c040,
    (40, 0): 0xe03030,
    (50, 0): 0xe0c020,
    (60, 0): 0x20c0e0,
    (70, 0): 0xc040c0,
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1
    layers.next()

view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")

view.zoom_fit()
box = view.active_cellview().cell.bbox()
height = int(size * box.height() / box.width())
view.save_image(png_file, size, height)
print(f"picture: wrote {png_file}")
