# Picture of a partition's GDS for the run records.
#   klayout -zz -r flow/common/layout_image.py -rd gds=6_final.gds -rd png=out.png -rd width=1200
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The M1 rails and M6 straps hide the signal wiring, so only the drawing
# layers of M2 to M5 are shown.
for layer in view.each_layer():
    if layer.source_layer not in (20, 30, 40, 50) or layer.source_datatype != 0:
        layer.visible = False
view.zoom_fit()
bbox = view.box()
height = int(int(width) * bbox.height() / bbox.width())
view.save_image(png, int(width), max(height, 100))
