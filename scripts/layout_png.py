# Picture of a layout: klayout -zz -rd gds=FILE -rd png=FILE -rd width=PIXELS -r scripts/layout_png.py
# Only the routing layers M2 to M7 are shown, each in one solid colour.
import os
import pya

properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
colours = {20: 0x3050d0, 30: 0xd03030, 40: 0x30a040, 50: 0xe09020, 60: 0x9040c0, 70: 0x20a0b0}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in colours and props.source_datatype == 0
    if props.visible:
        props.fill_color = colours[props.source_layer]
        props.frame_color = colours[props.source_layer]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
pixels_wide = int(width)
pixels_high = max(1, int(pixels_wide * box.height() / box.width()))
view.save_image(png, pixels_wide, pixels_high)
print(f"layout_png: {png}, {pixels_wide} x {pixels_high}")
