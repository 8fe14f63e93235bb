# Layout picture
import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + os.environ.get("PICTURE_LEFS", "").split()
lefdef.produce_cell_outlines = True
lefdef.read_lef_with_def = False

# Draw the placed design at 1600 pixels across
view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()

# Hide the port labels, which run off the die at this scale
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1600, 820)
print("wrote", os.environ["PICTURE"])
