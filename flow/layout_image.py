import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()

# Only the signal layers M2 to M4 are shown, because the straps on M5 to M9 cover the whole die.
colors = {"M2 drawing": 0x3060c0, "M3 drawing": 0xc04040, "M4 drawing": 0x40a040}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = next((key for key in colors if properties.name.endswith(key)), None)
    properties.visible = name is not None
    if name:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 1100)
print(f"layout_image: {out}")
