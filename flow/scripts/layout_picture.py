"""Picture of a routed layout, from its GDS, for the run records."""

import sys

import klayout.lay as lay

gds, layer_properties, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
box = view.cellview(0).layout().top_cell().dbbox()
height = max(200, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_fit()
view.save_image(picture, width, height)
