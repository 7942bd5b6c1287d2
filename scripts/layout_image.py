# Renders a GDS to a small PNG: routing layers in the kit's colours, filled
# usage: klayout -zz -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd out=OUT.png [-rd width=800] -r scripts/layout_image.py
import pya

width = int(globals().get("width", "800"))
shown = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.name or ""
    properties.visible = name.split(".")[0] in shown and name.endswith("drawing")
    properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

bbox = view.cellview(0).cell.dbbox()
view.zoom_box(bbox)
height = int(width * bbox.height() / bbox.width())
view.save_image_with_options(out, width, height, 0, 0, 0, bbox, False)
