import pya

# Set by klayout -rd: gds_file, png_file, area (x0 y0 x1 y1 in um), layer
# (GDS layer number).
x0, y0, x1, y1 = (float(value) for value in area.split())
number = int(layer)

view = pya.LayoutView()
view.load_layout(gds_file)
view.max_hier()
view.clear_layers()

# DRAWN METAL AND FILL
# The drawn layer in grey, its fill (datatype 22) in green, and the cell
# outlines, so that the fill shows between the wires.
for datatype, colour in ((0, 0x909090), (22, 0x20c040)):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (number, datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png_file, 800, int(800 * (y1 - y0) / (x1 - x0)))
print("wrote %s" % png_file)
