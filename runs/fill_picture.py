# Picture of the metal fill in a window of a filled GDS: Metal2 (blue) and Metal3 (red), drawn solid and fill
# hatched. Usage: $PYTHON_EXE runs/fill_picture.py GDS OUT.png X0 Y0 X1 Y1   (window in um)
import sys, klayout.db as db, klayout.lay as lay
gds, out, x0, y0, x1, y1 = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7])
view = lay.LayoutView()
view.load_layout(gds)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for (l, d, color, dither) in [(10, 0, 0x0000c0, 0), (10, 22, 0x8080ff, 5), (30, 0, 0xc00000, 0), (30, 22, 0xff8080, 9)]:
    p = lay.LayerPropertiesNode()
    p.source = f"{l}/{d}@1"
    p.fill_color = color; p.frame_color = color; p.dither_pattern = dither; p.transparent = True
    view.insert_layer(view.end_layers(), p)
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(out, 1400, int(1400 * (y1 - y0) / (x1 - x0)))
print("wrote", out)
