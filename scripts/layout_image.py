import klayout.lay as lay

# klayout -zz -rd gds=GDS -rd out=PNG [-rd width=PIXELS]
gds = globals()["gds"]
out = globals()["out"]
width = int(globals().get("width", "400"))

# metals only, the kit's GDS numbers, lower layers drawn first
metals = [
    ("M1", 19, "#404040"), ("M2", 20, "#2060ff"), ("M3", 30, "#ff3060"), ("M4", 40, "#30c030"),
    ("M5", 50, "#d0a020"), ("M6", 60, "#c040c0"), ("M7", 70, "#30d0d0"), ("M8", 80, "#a0a0a0"), ("M9", 90, "#e0e0e0"),
]

view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, number, color in metals:
    layer = lay.LayerPropertiesNode()
    layer.source = f"{number}/0"
    layer.name = name
    layer.fill_color = int(color[1:], 16)
    layer.frame_color = int(color[1:], 16)
    layer.dither_pattern = 5
    view.insert_layer(view.end_layers(), layer)

box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(out, width, height)
print(f"wrote {out}, {width} x {height} pixels")
