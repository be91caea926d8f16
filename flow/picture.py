# Layout picture of a placed or routed DEF, read with the kit's LEFs
#   klayout -zz -r picture.py -rd source=FILE.def -rd png=FILE.png [-rd spares=1 [-rd used=metal_eco.rpt]]
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")

# Instances by their LEF outlines, and the signal routing; the supply grid would hide everything else
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"), sram_lef]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
# The LEFs name foreign GDS cells; their LEF outlines serve here
config.macro_resolution_mode = 1
config.instance_property_name = 1
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# The picture holds a box for each instance and the top cell's own routing, nothing else
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
colours = {"cells": 0xb8c8e0, "macros": 0x404860, "Metal2": 0x3050d0, "Metal3": 0x20a040, "Metal4": 0xd08020,
           "Metal5": 0xc03030, "die": 0x000000}
# With spares set, the spare groups are drawn in red over the cells, enlarged so that they show at this scale
marking = "spares" in globals() and spares == "1"
if marking:
    colours = {"cells": 0xd8dce8, "macros": 0x404860, "spares": 0xe00000, "used": 0x0040ff, "die": 0x000000}
# Spare cells that a metal ECO has put in use, from its report, in blue and larger still
in_use = set()
if marking and "used" in globals():
    with open(used) as report:
        in_use = {line.split()[0] for line in report if line.startswith("spare_g")}
    if not in_use:
        raise SystemExit(f"{used}: no spare cells listed")
layers = {name: picture.layer(pya.LayerInfo(name)) for name in colours}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("sg13g2_fill", "sg13g2_decap", "VIA")):
        continue
    kind = "macros" if name.startswith("RM_IHPSG13") else "cells"
    if marking and str(instance.property(1)) in in_use:
        canvas.shapes(layers["used"]).insert(instance.bbox().enlarged(int(14 / layout.dbu), int(14 / layout.dbu)))
        continue
    if marking and str(instance.property(1)).startswith("spare_g"):
        canvas.shapes(layers["spares"]).insert(instance.bbox().enlarged(int(8 / layout.dbu), int(8 / layout.dbu)))
        continue
    canvas.shapes(layers[kind]).insert(instance.bbox())
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in layers:
        canvas.shapes(layers[name]).insert(top.shapes(index))
outline = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"]
die = top.dbbox_per_layer(outline[0])
canvas.shapes(layers["die"]).insert(pya.DPath([die.p1, pya.DPoint(die.left, die.top), die.p2,
                                               pya.DPoint(die.right, die.bottom), die.p1], 2.0))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, colour in colours.items():
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if name in ("cells", "macros", "spares", "used") else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(die.enlarged(10, 10))
view.save_image(png, 960, 600)
