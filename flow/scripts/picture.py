import os

import klayout.db as db
import klayout.lay as lay

colors = {
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "cell": (0x4a78c8, 0),
    "clock": (0xc020c0, 0),
    "macro": (0xd08020, 0),
    "blockage": (0xc03030, 2),
    "pin": (0x20a020, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bdec")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        left, bottom, right, upper = (float(number) for number in numbers)
        box = db.DBox(left, bottom, right, upper)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(left, bottom), db.DPoint(right, bottom),
                                                      db.DPoint(right, upper), db.DPoint(left, upper),
                                                      db.DPoint(left, bottom)], 0.4))
        elif kind == "pin":
            top.shapes(layers[kind]).insert(box.enlarged(0.6, 0.6))
        else:
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, (color, pattern) in colors.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layers[kind] + 1}/0@1"
    props.source_layer = list(colors).index(kind) + 1
    props.source_datatype = 0
    props.fill_color = color
    props.frame_color = 0x603000 if kind == "macro" else color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "1200")),
                int(os.environ.get("PICTURE_HEIGHT", "560")))
