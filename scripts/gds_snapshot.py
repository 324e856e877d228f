# PICTURE OF A GDS WINDOW
# Draws chosen layers of a GDS in a window of the top cell, with KLayout's layout view, for the run records.
# Usage: python3 gds_snapshot.py GDS OUT.png X Y WIDTH HEIGHT   (um; with the klayout module)
# It draws Metal2 (blue) and Metal2 fill (orange).
import pya, sys
gds, out, x, y, w, h = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7])
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for (l, d, color) in [(10, 0, 0x3070ff), (10, 22, 0xff9030)]:
    p = pya.LayerPropertiesNode(); p.source = "%d/%d" % (l, d); p.fill_color = color; p.frame_color = color; p.dither_pattern = 0
    view.insert_layer(view.end_layers(), p)
view.zoom_box(pya.DBox(x, y, x + w, y + h))
view.save_image(out, 900, 600)
