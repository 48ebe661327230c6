# ==============================================================================
# layout_picture.py : small picture of the routed GDS for the records
# ==============================================================================
#
# Usage: $PYTHON_EXE scripts/layout_picture.py <gds> <png>
#
# Draws the signal wires of M2, M3 and M4 (GDS layers 20, 30 and 40) over the
# whole hierarchy, 640 by 460 pixels. M5 to M9 are left out, because the
# power grid on them covers the whole die; the macros show as the dark
# blocks that the wires avoid. Run with KLayout's Python module.

import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py <gds> <png>")

view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier()
shown = {(20, 0), (30, 0), (40, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(sys.argv[2], 640, 460)
