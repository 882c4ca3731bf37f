# LAYOUT PICTURE
# klayout -zz -r picture.py -rd def=FILE.def -rd lefs="A.lef B.lef" -rd png=FILE.png [-rd width=900]
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
layer_properties = globals().get("lyp")
if layer_properties:
    view.load_layer_props(layer_properties)
view.max_hier()
box = view.active_cellview().cell.dbbox()
margin = 0.02 * max(box.width(), box.height())
view.zoom_box(box.enlarged(margin, margin))
size = int(globals().get("width", 900))
view.save_image(png, size, max(1, int(size * (box.height() + 2 * margin) / (box.width() + 2 * margin))))
