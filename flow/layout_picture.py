import sys

import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]

# Routing and grid layers only, one colour each, through the whole
# hierarchy. Fill and the device layers would hide the routing at this scale.
layers = [("10/0", 0x4f81bd), ("30/0", 0x2e8b57), ("50/0", 0xe07020), ("67/0", 0x8064a2),
          ("126/0", 0x9a9a9a), ("134/0", 0x606060), ("39/0", 0x000000)]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_path, False)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for source, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 20
view.zoom_fit()
view.save_image(png_path, 1000, 1000)
print(f"PICTURE {png_path}")
