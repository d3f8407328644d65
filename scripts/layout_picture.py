# Small picture of a layout for the records: placement (active area), Metal2 and Metal3 routing and
# the SRAMs, with the supply grid left out.
# klayout -zz -rd gds=FILE -rd png=FILE [-rd marks=FILE] -r scripts/layout_picture.py
# marks holds one point per line (x y in um), each drawn as a 16 um square, such as the cells of an ECO.
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# SRAM outlines on a layer of their own
sram_layer = layout.layer(pya.LayerInfo(1000, 0, "sram"))
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        top.shapes(sram_layer).insert(instance.bbox())

# marked cells, enlarged so that they show at this scale
mark_layer = layout.layer(pya.LayerInfo(1001, 0, "marks"))
if "marks" in globals():
    for line in open(marks):
        x, y = (float(value) / layout.dbu for value in line.split())
        half = 8.0 / layout.dbu
        top.shapes(mark_layer).insert(pya.Box(x - half, y - half, x + half, y + half))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()

# drawn in this order, the last on top
shown = [
    ((1, 0), 0xd0d0d0, 0, "placement"),
    ((10, 0), 0x5080e0, 3, "Metal2"),
    ((30, 0), 0xe06060, 3, "Metal3"),
    ((1000, 0), 0xf0c000, 0, "SRAM"),
    ((1001, 0), 0x109010, 0, "marks"),
]
for (number, datatype), colour, dither, name in shown:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.name = name
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 800, 520)
