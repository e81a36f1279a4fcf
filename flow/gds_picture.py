import klayout.db as db
import klayout.lay as lay

# met1 to met5 over the cell outlines, the upper layers drawn last
layers = [(235, 4, "#808080"), (68, 20, "#3060c0"), (69, 20, "#c03030"), (70, 20, "#30a030"),
          (71, 20, "#d0a000"), (72, 20, "#9040c0")]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()
for layer, datatype, color in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@{index + 1}"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
