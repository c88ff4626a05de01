# ----------------------------------------------------------------------------
# picture.py : PNG of the placed lane, drawn in KLayout
# ----------------------------------------------------------------------------

import klayout.db as db
import klayout.lay as lay

styles = {
    "core":    (0x606060, 0x606060, 1),
    "cell":    (0x3a6ea5, 0x3a6ea5, 0),
    "tap":     (0x3a6ea5, 0x3a6ea5, 0),
    "flop":    (0xe0a030, 0xe0a030, 0),
    "gate":    (0xff3030, 0xff3030, 0),
    "macro":   (0x30a050, 0x70e090, 2),
    "keepout": (0xc04040, 0xc04040, 5),
    "pin":     (0xffffff, 0xffffff, 0),
    "die":     (0xffffff, 0xffffff, 1),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dftp_lane")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles, 1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = db.Box(*(int(value) for value in corners))
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.Polygon(box).to_simple_polygon() if False else db.Path([box.p1, db.Point(box.right, box.bottom), box.p2, db.Point(box.left, box.top), box.p1], 200))
        else:
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "dftp_lane"
for kind, (fill, frame, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{kind}@1"
    node.source_layer = list(styles).index(kind) + 1
    node.source_datatype = 0
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, 1250)
