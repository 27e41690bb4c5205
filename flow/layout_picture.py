import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]
properties = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Fill and the cells' insides are left out, so that the picture shows the
# macros, the pad ring, the grid and the routing.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_path, False)
view.load_layer_props(properties)
view.max_hier_levels = 1
view.min_hier_levels = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_datatype == 22:
        node.visible = False
    iterator.next()
view.zoom_fit()
view.save_image(png_path, 1000, 1000)
print(f"PICTURE {png_path}")
