import pya

# Called as: klayout -zz -r layout_picture.py -rd def_file=FILE -rd lefs="LEF ..." -rd out=FILE.png
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Placed (the default): cell outlines show the placement, the SRAMs' M4 obstruction their
# bodies, the M5 and M6 straps the grid, and the M5 pins the ports. Routed (-rd style=routed):
# the signal and supply wires of M2 to M7 in one colour a layer, over the SRAMs' bodies.
# Everything else is hidden.
placed = {
    "OUTLINE": (0x707070, 0x707070, 1),
    "M4.OBS": (0x8b4513, 0xf4a460, 0),
    "M5": (0x9ecae1, 0x9ecae1, 5),
    "M6": (0xa1d99b, 0xa1d99b, 5),
    "M5.PIN": (0xd62728, 0xd62728, 0),
}
routed = {
    "M4.OBS": (0x8b4513, 0xf4a460, 0),
    "M2": (0x1f77b4, 0x1f77b4, 0),
    "M3": (0xff7f0e, 0xff7f0e, 0),
    "M4": (0x2ca02c, 0x2ca02c, 0),
    "M5": (0xd62728, 0xd62728, 0),
    "M6": (0x9467bd, 0x9467bd, 0),
    "M7": (0x17becf, 0x17becf, 0),
}
try:
    styles = routed if style == "routed" else placed
except NameError:
    styles = placed
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    index = node.layer_index()
    style = styles.get(layout.get_info(index).name) if index >= 0 else None
    node.visible = style is not None
    if style:
        node.frame_color, node.fill_color, node.dither_pattern = style
    view.set_layer_properties(layers, node)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(out, 1800, 1250)
