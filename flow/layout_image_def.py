# Picture of a routed database that has no GDS yet, from its DEF: signal layers M2 to M4 only
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
layout.top_cell().flatten(-1, True)

view = pya.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()

# M2, M3 and M4 as the DEF reader numbers them, wires only
colors = {14: 0x3060c0, 16: 0xc04040, 18: 0x40a040}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index())
    shown = info.datatype == 0 and info.layer in colors
    properties.visible = shown
    if shown:
        properties.fill_color = colors[info.layer]
        properties.frame_color = colors[info.layer]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 1100)
print(f"layout_image_def: {out}")
