# Layout picture from the GDS
#
# Draws the streamed layout with the kit's layer colours, leaving out the
# supply straps on TopMetal1 and TopMetal2 and the fill and cell internals, so
# that the macros, the routing on Metal2 to Metal5 and the clock trunks show.
# Run as: klayout -zz -rd gds_file=GDS -rd png_file=PNG -r flow/picture_gds.py

import os
import klayout.lay as lay

gds_file = gds_file  # noqa: F821 (given with -rd)
png_file = png_file  # noqa: F821 (given with -rd)
lyp_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
shown = {
    (8, 0): "Metal1",
    (10, 0): "Metal2",
    (30, 0): "Metal3",
    (50, 0): "Metal4",
    (67, 0): "Metal5",
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
view.max_hier()
for layer in view.each_layer():
    source = (layer.source_layer, layer.source_datatype)
    layer.visible = source in shown
view.zoom_fit()
view.save_image(png_file, 1200, 970)
print(f"Wrote {png_file}")
