import ast
import os
import re
import pya

# GROUPS BY INSTANCE PATH
# The unit table is parsed out of the placement picture's script rather than
# imported. That script draws as soon as it is loaded, and it is an input of
# the placement stage, so moving the table would rerun placement.
placement_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "placement_picture.py")
with open(placement_script) as handle:
    tree = ast.parse(handle.read(), placement_script)
GROUPS = None
for node in tree.body:
    if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == "GROUPS" for target in node.targets):
        GROUPS = ast.literal_eval(node.value)
if not GROUPS:
    raise RuntimeError(f"no GROUPS table in {placement_script}")

# The clk_scan nets are drawn with the clk_ring tree.
TREES = [
    ("clk_rx", 0xd0006f, "clk_rx tree"),
    ("clk_sys", 0x0030d0, "clk_sys tree"),
    ("clk_ring", 0x000000, "clk_ring and clk_scan trees"),
]
LEVELS = ("leaf", "trunk")

# Cells and leaf nets are washed out towards white, so that the trunks of
# the trees stay readable over them.
CELL_WASH = 0.55
LEAF_WASH = 0.45
WIDTH = 1000


def washed(colour, amount):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (0xff - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# SHAPES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}
for index, (name, _, _) in enumerate(GROUPS):
    layers[name] = layout.layer(index + 10, 0)
tree_layers = {}
for index, (name, _, _) in enumerate(TREES):
    for level_index, level in enumerate(LEVELS):
        tree_layers[name, level] = layout.layer(index + 50, level_index)
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
keep_out_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)


def box(values):
    x0, y0, x1, y1 = (float(v) for v in values)
    return pya.DBox(x0, y0, x1, y1)


def group_of(name):
    first = re.split(r"[/.\\\[]", name, maxsplit=1)[0]
    for prefix, _, _ in GROUPS:
        if first.startswith(prefix):
            return prefix
    return "other"


found = {"die": 0, "macro": 0, "cell": 0, "wire": 0}
with open(boxes) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "die":
            points = [pya.DPoint(float(x), float(y)) for x, y in zip(words[1::2], words[2::2])]
            top.shapes(die_layer).insert(pya.DPath(points + points[:1], 0.4))
        elif kind == "blockage":
            top.shapes(keep_out_layer).insert(box(words[1:5]))
        elif kind == "macro":
            top.shapes(macro_layer).insert(box(words[2:6]))
        elif kind == "cell":
            top.shapes(layers[group_of(words[1])]).insert(box(words[2:6]))
        elif kind == "wire":
            x0, y0, x1, y1 = (float(v) for v in words[3:7])
            top.shapes(tree_layers[words[1], words[2]]).insert(pya.DEdge(x0, y0, x1, y1))
        else:
            raise RuntimeError(f"unknown record {kind} in {boxes}")
        if kind in found:
            found[kind] += 1
missing = [kind for kind, count in found.items() if count == 0]
if missing:
    raise RuntimeError(f"{boxes} has no {', '.join(missing)} records")

# LEGEND
outline = top.dbbox()
right = outline.right + 6
line = outline.top - 4


def legend(layer_index, label):
    global line
    top.shapes(layer_index).insert(pya.DBox(right, line, right + 5, line + 3))
    top.shapes(text_layer).insert(pya.DText(label, right + 7, line + 0.5))
    line -= 6


for name, _, label in GROUPS:
    if label is not None:
        legend(layers[name], label)
legend(macro_layer, "RAMs")
legend(keep_out_layer, "notch and keep-outs")
line -= 3
for name, _, label in TREES:
    top.shapes(tree_layers[name, "trunk"]).insert(pya.DEdge(right, line + 2.2, right + 5, line + 2.2))
    top.shapes(tree_layers[name, "leaf"]).insert(pya.DEdge(right, line + 0.8, right + 5, line + 0.8))
    top.shapes(text_layer).insert(pya.DText(label, right + 7, line + 0.5))
    line -= 6
top.shapes(text_layer).insert(pya.DText("dark trunks, light leaf nets", right, line + 0.5))

# PICTURE
view = pya.LayoutView()
cellview = view.cellview(view.create_layout(True))
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("text-font", "0")
view.clear_layers()


def show(layer_index, colour, dither, frame=None, width=1):
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for name, colour, _ in GROUPS:
    show(layers[name], washed(colour, CELL_WASH), 0)
show(macro_layer, 0x9a9a9a, 0, 0x000000)
show(keep_out_layer, 0xff0000, 5)
for name, colour, _ in TREES:
    show(tree_layers[name, "leaf"], washed(colour, LEAF_WASH), 1)
for name, colour, _ in TREES:
    show(tree_layers[name, "trunk"], colour, 1, width=2)
show(die_layer, 0x000000, 0)
show(text_layer, 0x000000, 0)
view.max_hier()

# The frame leaves 3 um round the die and room for the legend on the right.
frame = pya.DBox(outline.left - 3, outline.bottom - 3, right + 60, outline.top + 3)
height = round(WIDTH * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(image, WIDTH, height)
if not os.path.isfile(image) or os.path.getsize(image) == 0:
    raise RuntimeError(f"{image} was not written")
