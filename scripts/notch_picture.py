import pya

# SETTINGS
# gds, image, x0, y0, x1 and y1 (um) come from klayout -rd.
LAYERS = [  # GDS layer, colour, legend
    ((50, 0), 0x00b0b0, "M5"),
    ((60, 0), 0xc000c0, "M6"),
    ((70, 0), 0x808000, "M7"),
    ((80, 0), 0x00a000, "M8"),
    ((90, 0), 0xff4000, "M9"),
    ((235, 0), 0x000000, "outline"),
]
SIZE = 1200

# VIEW
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for (layer, datatype), colour, name in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "outline" else 2
    node.width = 2 if name == "outline" else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "true")
view.zoom_box(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
view.save_image(image, SIZE, SIZE)
print(f"Picture written to {image}")
