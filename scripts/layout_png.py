# ============================================================================
# layout_png.py  Layout picture of a DEF or GDS for the run records
# ============================================================================

# klayout -zz -r scripts/layout_png.py -rd layout=FILE -rd out=PNG [-rd lefs="A B"] [-rd width=1200]

import klayout.db as db
import klayout.lay as lay

layout_file = layout
out_file = out
lef_files = globals().get("lefs", "").split()
pixels = int(globals().get("width", "1200"))

options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The picture takes the outline's aspect ratio
top = view.active_cellview().layout().top_cell()
box = top.dbbox()
height = int(pixels * (box.top - box.bottom) / (box.right - box.left))
view.save_image_with_options(out_file, pixels, height, 0, 0, 0, box, False)
print("layout_png: wrote", out_file, pixels, "x", height)
