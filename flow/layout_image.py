# klayout -zz -rd input=LAYOUT -rd lefs="TECH_LEF CELL_LEF ..." -rd output=PNG -r flow/layout_image.py
import pya

width = int(globals().get("width", "1000"))
verbose = globals().get("verbose", "") != ""

# LAYOUT
# A DEF is read with its LEFs, so that the cells show their outlines and pins; a GDS is read as it is.
options = pya.LoadLayoutOptions()
if input.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "CELLS"
    options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(input, options, True)
view.max_hier()

# APPEARANCE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
layout = view.cellview(0).layout()
height = int(width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())

# Labels and the Metal1 rails would cover the cells at this scale. With show, only the layers that it
# names are drawn, for a picture of the fill alone.
hidden = globals().get("hide", "LABEL PIN Metal1 8/").split()
shown = globals().get("show", "").split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name + " " + str(properties.source_layer) + "/" + str(properties.source_datatype)
    if verbose:
        print(name, properties.source)
    if shown and not any(word in name for word in shown):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    elif any(word in name or word in properties.source for word in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    elif "CELLS" in name:
        properties.fill_color = 0x8fb8de
        properties.frame_color = 0x3a6ea5
        properties.dither_pattern = 1
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(output, width, height)
print("layout image written to %s (%d x %d)" % (output, width, height))
