import json

import klayout.db as db
import klayout.lay as lay

# klayout -zz -rd map=JSON -rd out=PNG [-rd width=PIXELS]; JSON from scripts/clock_map.py
source = globals()["map"]
out = globals()["out"]
width = int(globals().get("width", "500"))
with open(source) as stream:
    picture = json.load(stream)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")

# drawn in this order, each kind on a layer of its own; line widths in um
kinds = [
    ("outline", "#606060", 0.0), ("macro", "#808080", 0.0), ("tree", "#3050a0", 0.25), ("gate", "#30c030", 0.4),
    ("clkpad", "#e0c020", 0.6), ("clktap", "#ff8000", 0.9), ("clktrunk", "#ff2020", 1.6), ("port", "#ff2020", 1.6),
]
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(kinds)}
widths = {name: width_um for name, _, width_um in kinds}


def frame(layer, rect, thickness):
    x0, y0, x1, y1 = rect
    outer = db.DBox(x0, y0, x1, y1)
    inner = db.DBox(x0 + thickness, y0 + thickness, x1 - thickness, y1 - thickness)
    region = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
    top.shapes(layer).insert(region)


frame(layers["outline"], picture["core"], 0.6)
for macro in picture["macros"]:
    frame(layers["macro"], macro["box"], 0.5)

for wire in picture["wires"]:
    path = db.DPath([db.DPoint(*wire["from"]), db.DPoint(*wire["to"])], widths[wire["kind"]])
    top.shapes(layers[wire["kind"]]).insert(path)

# cells as squares: trunk and tap drivers large, so that they read as the trunk's nodes
for cell in picture["cells"]:
    size = {"clktrunk": 4.0, "clktap": 3.0, "clkpad": 1.5, "gate": 1.5}.get(cell["kind"], 0.8)
    x, y = cell["at"]
    top.shapes(layers[cell["kind"]]).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.max_hier()
view.clear_layers()
for name, color, _ in kinds:
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(name) + 1}/0"
    node.name = name
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(out, width, height)
print(f"wrote {out}, {width} x {height} pixels")
