# Layout picture
# Run as: klayout -zz -r flow/scripts/picture.py -rd layout=FILE -rd lefs=A,B -rd out=PNG

import klayout.db as kdb
import klayout.lay as klay

options = kdb.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1

view = klay.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 900, 900)
print("picture: wrote " + out)
