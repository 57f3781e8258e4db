# Picture of a placed design from its DEF and LEFs.
# Usage: klayout -zz -r scripts/layout_png.py -rd def_file=X.def -rd lefs=a.lef,b.lef -rd png=X.png
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.add_missing_layers()
view.max_hier()
for layer in view.each_layer():
    name = layer.source.split("@")[0]
    # cells and memories by outline, then the power straps and pins above them
    visible = any(key in layer.name or key in name for key in ("OUTLINE", "M5", "M6", "M7", "PIN"))
    layer.visible = visible
view.zoom_fit()
box = view.cellview(0).cell.dbbox()
width = 1600
view.save_image(png, width, int(width * box.height() / box.width()) + 1)
