import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": "#ffffff",
    "macro": "#9a9a9a",
    "u_input_stage": "#1f77b4",
    "u_mask_align": "#17becf",
    "u_copy_buffer": "#7f7f7f",
    "u_packet_buffer": "#8c564b",
    "u_key_store": "#bcbd22",
    "u_dispatch": "#e377c2",
    "u_splice": "#d62728",
    "u_reg_port": "#ff7f0e",
    "u_reg_cdc": "#ffbb78",
    "logic": "#d0d0d0",
}
ENGINE_COLOURS = ["#2ca02c", "#98df8a", "#9467bd", "#c5b0d5"]


def colour(unit):
    if unit.startswith("engine_"):
        return ENGINE_COLOURS[int(unit[7:]) % len(ENGINE_COLOURS)]
    return COLOURS.get(unit, "#000000")


boxes_path, picture_path = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("ah_transform")
layers = {}

# DRAW BOXES
with open(boxes_path) as boxes:
    lines = sorted(boxes, key=lambda line: ("die", "logic", "macro").index(line.split()[0]) if line.split()[0] in ("die", "logic", "macro") else 3)
    for line in lines:
        unit, *coords = line.split()
        if unit not in layers:
            layers[unit] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
        x0, y0, x1, y1 = (float(value) for value in coords)
        top.shapes(layers[unit][1]).insert(db.DBox(x0, y0, x1, y1))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for unit, (number, _) in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = int(colour(unit)[1:], 16)
    props.transparent = unit == "die"
    props.frame_color = 0x000000 if unit in ("die", "macro") else int(colour(unit)[1:], 16)
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 900, 620)
