# Picture of the boxes that scripts/layout_boxes.tcl writes.
# Usage: klayout -zz -r scripts/layout_png.py -rd boxes=X.txt -rd png=X.png
import klayout.db as db
import klayout.lay as lay

styles = {  # fill, frame, drawing order
    "cell": ("#9db4c0", "#9db4c0", 1),
    "flop": ("#5c6b73", "#5c6b73", 2),
    "keepout": ("#f2e8cf", "#c9b38a", 0),
    "memory": ("#386641", "#1b3a20", 3),
    "partition": ("#e9c46a", "#9c7a1e", 0),
    "pin": ("#d62828", "#d62828", 4),
    "clock": ("#7b2cbf", "#7b2cbf", 5),
    "die": ("#ffffff", "#000000", -1),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}
for line in open(boxes):
    kind, *values = line.split()
    numbers = [float(value) for value in values]
    if kind == "die":
        points = [db.DPoint(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
        top.shapes(layers[kind]).insert(db.DPolygon(points))
    else:
        box = db.DBox(*numbers)
        if kind == "pin":
            box = box.enlarged(0.6, 0.6)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, (fill, frame, order) in sorted(styles.items(), key=lambda item: item[1][2]):
    properties = lay.LayerProperties()
    properties.source = f"{list(styles).index(kind)}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if kind in ("die", "keepout") else 0
    properties.width = 2 if kind == "die" else 1
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
bbox = top.dbbox()
width = 1600
view.save_image(png, width, int(width * bbox.height() / bbox.width()) + 1)
