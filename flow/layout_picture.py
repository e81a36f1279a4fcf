import sys
import klayout.db as db
import klayout.lay as lay
src, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
layout = db.Layout(); layout.dbu = 0.001
top = layout.create_cell("TOP")
styles = {"die": "#000000", "soft": "#f7e3a1", "slice": "#c6d9f1", "sram": "#f2c4c4",
          "cell": "#2e8b57", "engine": "#8e44ad", "read": "#e67e22", "apb": "#16a085"}
layers = {k: layout.layer(i + 1, 0) for i, k in enumerate(styles)}
die = None
for line in open(src):
    kind, *v = line.split()
    x0, y0, x1, y1 = map(int, v)
    if kind == "die":
        die = (x0, y0, x1, y1)
        top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 2000))
        continue
    if kind in ("cell", "engine", "read", "apb"):
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        x0, y0, x1, y1 = cx - 1200, cy - 1200, cx + 1200, cy + 1200
    top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
idx = view.show_layout(layout, False)
view.clear_layers()
for i, (k, color) in enumerate(styles.items()):
    p = lay.LayerPropertiesNode()
    p.source = f"{i+1}/0@{idx+1}"
    p.fill_color = int(color[1:], 16); p.frame_color = int(color[1:], 16)
    p.dither_pattern = 0
    if k in ("slice", "sram"):
        p.frame_color = int({"slice": "#4f81bd", "sram": "#c0504d"}[k][1:], 16)
    p.width = 1
    view.insert_layer(view.end_layers(), p)
view.max_hier(); view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, width, height)
