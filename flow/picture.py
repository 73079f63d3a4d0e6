import sys

import pya

dump, image = sys.argv[1:3] if len(sys.argv) > 2 else (dump_file, image_file)  # noqa: F821

colours = {
    "macro": 0x9a9a9a, "fence": 0x202020, "tap": 0xdddddd, "lane": 0xd7301f, "estim": 0xfc8d59, "replica": 0xfdcc8a,
    "spine": 0x2171b5, "bank": 0x41ab5d, "sched": 0x807dba, "symq": 0x6a51a3, "intake": 0x9e9ac8,
    "readout": 0xe7298a, "ring": 0x1b9e77, "other": 0x636363,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sic")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours, start=1)}
die = None
with open(dump) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            die = box
            continue
        if kind == "fence":
            for edge in (pya.Box(box.left, box.bottom, box.right, box.bottom + 800),
                         pya.Box(box.left, box.top - 800, box.right, box.top),
                         pya.Box(box.left, box.bottom, box.left + 800, box.top),
                         pya.Box(box.right - 800, box.bottom, box.right, box.top)):
                top.shapes(layers["fence"]).insert(edge)
            continue
        top.shapes(layers.get(kind, layers["other"])).insert(box)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if die is not None:
    view.zoom_box(pya.DBox(die.left * 0.001, die.bottom * 0.001, die.right * 0.001, die.top * 0.001))
width = 1000
height = int(width * die.height() / die.width()) if die is not None else 250
view.save_image(image, width, height)
