# Picture of the change around the east gap of the small SRAM row, rendered by KLayout
# Run as: $PYTHON_EXE eco/beat_number/picture.py BOXES PNG WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
colours = {"macro": 0x808080, "module": 0xff8f00, "pin": 0x000000,
           "Metal1": 0x6a1b9a, "Metal2": 0x1565c0, "Metal3": 0x2e7d32, "Metal4": 0xc62828, "Metal5": 0x795548}
window = db.Box(1100000, 1040000, 1720000, 1436120)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cfe")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
text_layer = layout.layer(30, 0)

with open(boxes_file) as file:
    for line in file:
        fields = line.split()
        kind = fields[0]
        if kind == "die":
            continue
        if kind == "macro":
            name = fields[1]
            box = db.Box(*map(int, fields[2:6]))
            top.shapes(layers["macro"]).insert(box)
            clipped = box & window
            if not clipped.empty():
                text = db.Text(name.split(".")[0], db.Trans(clipped.center()))
                text.size = 12000
                text.halign = db.HAlign.HAlignCenter
                text.valign = db.VAlign.VAlignCenter
                top.shapes(text_layer).insert(text)
        elif kind in layers:
            top.shapes(layers[kind]).insert(db.Box(*map(int, fields[1:5])))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.max_hier()
view.clear_layers()
for name, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "macro" else 0
    node.width = 2 if name in ("macro", "pin") else 1
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "30/0@1"
view.insert_layer(view.end_layers(), node)

height = int(width * window.height() / window.width())
view.resize(width, height)
view.zoom_box(db.DBox(window.left / 1000, window.bottom / 1000, window.right / 1000, window.top / 1000))
view.save_image(png_file, width, height)
