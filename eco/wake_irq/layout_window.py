import klayout.db as db
import klayout.lay as lay

# klayout -zz -rd gds=GDS -rd out=PNG -rd box="X0 Y0 X1 Y1" (um) [-rd marks=FILE] [-rd width=PIXELS]
# FILE holds the ECO stage's record, whose "add" lines give each new cell's name, master and place
gds = globals()["gds"]
out = globals()["out"]
x0, y0, x1, y1 = (float(value) for value in globals()["box"].split())
width = int(globals().get("width", "700"))

# the cells' outlines and the lower metals, where the ECO's wires run
layers = [("M1", 19, "#303030"), ("M2", 20, "#203080"), ("M3", 30, "#802030")]

view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()

# the new cells' outlines on a layer of their own, drawn last
marks = globals().get("marks", "")
if marks:
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    marked = layout.layer(999, 0)
    for line in open(marks):
        words = line.split()
        if len(words) < 6 or words[0] != "add":
            continue
        master = layout.cell(words[2])
        x, y = float(words[4]), float(words[5])
        width_um = master.dbbox().width() if master is not None else 0.27
        top.shapes(marked).insert(db.DBox(x, y, x + width_um, y + 0.27))
    layers.append(("new cells", 999, "#ffffff"))
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, number, color in layers:
    layer = lay.LayerPropertiesNode()
    layer.source = f"{number}/0"
    layer.name = name
    layer.fill_color = int(color[1:], 16)
    layer.frame_color = int(color[1:], 16)
    layer.dither_pattern = 0 if number == 999 else 5
    view.insert_layer(view.end_layers(), layer)

box = db.DBox(x0, y0, x1, y1)
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(out, width, height)
print(f"wrote {out}, {width} x {height} pixels")
