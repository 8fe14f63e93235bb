# Layout picture from the GDS
import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Draw the final GDS, macros from their own GDS, at 1600 pixels across
view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("text-visible", "false")
view.zoom_fit()

# Keep the picture's shape to the layout's
box = view.cellview(0).layout().top_cell().dbbox()
height = max(400, round(1600 * box.height() / box.width()))
view.save_image(os.environ["PICTURE"], 1600, height)
print("wrote", os.environ["PICTURE"])
