# Floorplan picture: standard cells coloured by band, spare modules marked, macros outlined and named
# Run as: $PYTHON_EXE flow/band_image.py BOXES PNG WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
colours = {"north": 0x2e7d32, "lanes": 0x1565c0, "central": 0xc62828, "south": 0x6a1b9a, "spare": 0xff8f00}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cfe")
layers = {band: layout.layer(index + 1, 0) for index, band in enumerate(colours)}
macro_layer = layout.layer(20, 0)
text_layer = layout.layer(21, 0)
die_layer = layout.layer(22, 0)

with open(boxes_file) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = map(int, fields[1:5])
            top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
        elif fields[0] == "macro":
            name = fields[1]
            x0, y0, x1, y1 = map(int, fields[2:6])
            top.shapes(macro_layer).insert(db.Box(x0, y0, x1, y1))
            text = db.Text(name, db.Trans(db.Vector((x0 + x1) // 2, (y0 + y1) // 2)))
            text.size = (y1 - y0) // 3
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
        else:
            x0, y0, x1, y1 = map(int, fields[1:5])
            top.shapes(layers[fields[0]]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "24")
view.set_config("text-color", "#000000")
view.set_config("text-font", "1")
view.max_hier()


def add_layer(layer, colour, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
for band, colour in colours.items():
    add_layer(layers[band], colour, 0)
add_layer(macro_layer, 0x404040, 1, 2)
add_layer(text_layer, 0x000000, 1)
add_layer(die_layer, 0x000000, 1, 2)

box = top.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_file, width, height)
