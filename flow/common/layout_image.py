# Picture of a partition's GDS for the run records.
#   klayout -zz -r flow/common/layout_image.py -rd gds=6_final.gds -rd png=out.png -rd width=1200 -rd lyp=asap7.lyp
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The M1 rails and M6 straps hide the signal wiring, so only the drawing
# layers of M2 to M5 are shown, each in a solid colour of its own.
colours = {20: 0x3060c0, 30: 0xc03030, 40: 0x30a040, 50: 0xd09020}
for layer in view.each_layer():
    if layer.source_layer in colours and layer.source_datatype == 0:
        layer.visible = True
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 0
    else:
        layer.visible = False
view.zoom_fit()
bbox = view.active_cellview().cell.dbbox()
height = int(int(width) * bbox.height() / bbox.width())
view.zoom_box(bbox)
view.save_image(png, int(width), max(height, 100))
