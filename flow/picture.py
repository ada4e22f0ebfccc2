import os

import klayout.db as db
import klayout.lay as lay

# klayout -zz -r flow/picture.py -rd def=PLACED.def -rd png=PICTURE.png -rd lefs="TECH.lef CELLS.lef ..."
definition = globals()["def"]
picture = globals()["png"]
lefs = globals()["lefs"].split()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.cell_outline_layer = "OUTLINE (0/0)"
layout = db.Layout()
layout.read(definition, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()

# cell and macro outlines, M6, M7 and the pins. M5 and the supply's M8 and M9, whose straps stand
# 5.4 um apart at the top, would cover everything under them
colours = {"OUTLINE": 0x909090, "M6": 0xa040c0, "M7": 0xc02020}
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    pin = info.name.endswith(".PIN") and info.name.split(".")[0] not in ("M8", "M9")
    if info.name not in colours and not pin:
        continue
    colour = colours.get(info.name, 0x2040ff)
    node = lay.LayerProperties()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if info.name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), node)

for key in ("text-visible", "cell-box-visible", "ghost-cells-visible"):
    view.set_config(key, "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1600)
print(f"picture: {os.path.abspath(picture)}")
