import pya

# Drawn first to last, so that registers lie over logic and buffers.
KINDS = [
    ("die", "#ffffff", "#404040"),
    ("partition", "#e8e8e8", "#606060"),
    ("logic", "#b0b0b0", "#b0b0b0"),
    ("buffer", "#d8c070", "#d8c070"),
    ("ingress", "#2060c0", "#2060c0"),
    ("steer", "#00a0a0", "#00a0a0"),
    ("egress", "#c03030", "#c03030"),
    ("dispatch", "#e07000", "#e07000"),
    ("config", "#8040a0", "#8040a0"),
    ("passthrough", "#20a020", "#20a020"),
    ("pin", "#000000", "#000000"),
]

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wgs_top")
layers = {kind: layout.layer(index, 0, kind) for index, (kind, fill, frame) in enumerate(KINDS, 1)}
labels = layout.layer(100, 0, "labels")

with open(boxes) as lines:
    for line in lines:
        kind, name, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            die_width, die_height = int(x1) / 1000, int(y1) / 1000
        if kind == "pin":
            box = box.enlarged(1500, 1500)
        top.shapes(layers[kind]).insert(box)
        if kind == "partition":
            text = pya.Text(name, pya.Trans(box.center()))
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignCenter
            top.shapes(labels).insert(text)

# LEGEND
for index, (kind, fill, frame) in enumerate(KINDS[2:-1]):
    x = 10000 + index * 90000
    top.shapes(layers[kind]).insert(pya.Box(x, -17000, x + 5000, -12000))
    top.shapes(layers[kind]).insert(pya.Text(kind, pya.Trans(pya.Point(x + 8000, -14500))))

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, fill, frame) in enumerate(KINDS, 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0 if kind not in ("die", "partition") else 1
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0@1"
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "8")
view.max_hier()
# A strip below the die holds the legend.
frame = pya.DBox(-5, -22, die_width + 5, die_height + 5)
view.zoom_box(frame)
view.save_image_with_options(out, 3100, int(3100 * frame.height() / frame.width()), 0, 0, 0, frame, False)
