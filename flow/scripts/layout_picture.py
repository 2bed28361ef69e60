# draws the boxes from layout_boxes.tcl into a small PNG for the README and run records
# klayout -zz -r flow/scripts/layout_picture.py -rd boxes=FILE -rd png=FILE [-rd width=900]
import klayout.db as db
import klayout.lay as lay

colours = {"die": 0x303030, "block": 0x4a78c2, "macro": 0xc24a4a, "cell": 0x9a9a9a, "flop": 0x3c9a5a}
order = ["die", "block", "cell", "flop", "macro"]

layout = db.Layout()
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}

with open(boxes) as text:
    for line in text:
        words = line.split()
        kind = words[0]
        x0, y0, x1, y1 = (int(word) for word in words[1:5])
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], (x1 - x0) // 400))
        else:
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for kind in order:
    node = lay.LayerPropertiesNode()
    node.source = f"{order.index(kind) + 1}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", "900"))
die = [line.split() for line in open(boxes) if line.startswith("die")][0]
height = int(width * (int(die[4]) - int(die[2])) / (int(die[3]) - int(die[1]))) + 10
view.save_image(png, width, height)
