# Render a DEF with its LEFs to a small PNG: klayout -zz -r scripts/layout_png.py -rd def_file=FILE -rd lefs=A,B -rd out=PNG
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [path for path in lefs.split(",") if path]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# LAYER STYLE
# Macros and the cell outlines carry the picture, so routing layers are kept faint.
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.source
    layer.dither_pattern = 1
    if "OUTLINE" in name:
        layer.fill_color = 0x3060c0
        layer.frame_color = 0x3060c0
    elif name.startswith("TopMetal1") or name.startswith("Metal5"):
        layer.fill_color = 0xd08040
        layer.frame_color = 0xd08040
        layer.dither_pattern = 5
    else:
        layer.visible = False
    iterator.next()

view.save_image(out, 800, 800)
