import os
import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
# Cells are grouped by the first part of their instance name.
groups = [
    ("u_arbiter", 0xd04040), ("u_simd", 0x40a040), ("u_ingress", 0x4060d0), ("u_egress", 0xa040c0),
    ("u_ring", 0xd0a020), ("u_bist", 0x20a0a0), ("u_bank", 0x806040), ("u_router", 0xd04040),
    ("u_mbist", 0x20a0a0), ("u_ring_head", 0xd0a020), ("u_reset", 0x808080),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
other_layer = layout.layer(3, 0)
group_layers = [layout.layer(10 + index, 0) for index in range(len(groups))]

with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            scale = 1000.0 / float(fields[5])
            box = [int(int(value) * scale) for value in fields[1:5]]
            top.shapes(die_layer).insert(db.Box(*box))
            continue
        box = db.Box(*[int(int(value) * scale) for value in fields[2:6]])
        if fields[0] == "macro":
            top.shapes(macro_layer).insert(box)
            continue
        name = fields[1].lstrip("\\")
        target = other_layer
        for index, (prefix, colour) in enumerate(groups):
            if name.startswith(prefix):
                target = group_layers[index]
                break
        top.shapes(target).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().cell("layout").cell_index(), 0)

def add(layer_index, fill, frame, pattern):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer_index}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

add(3, 0xb0b0b0, 0xb0b0b0, 0)
for index, (prefix, colour) in enumerate(groups):
    add(10 + index, colour, colour, 0)
add(2, 0x303030, 0x000000, 2)
add(1, 0xffffff, 0x000000, 1)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "860")))
