# klayout -zz -rd input=LAYOUT -rd lefs="TECH_LEF CELL_LEF ..." -rd output=PNG -r flow/layout_image.py
# klayout -zz -rd input=GDS -rd nets=NET_LIST -rd title=TEXT -rd output=PNG -r flow/layout_image.py
import os

import pya

width = int(globals().get("width", "1000"))
verbose = globals().get("verbose", "") != ""
nets = globals().get("nets", "")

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

# FINAL LAYOUT
# With nets, the GDS is redrawn as a picture of its own: rows dimmed, SRAM macros outlined, the supply
# stripes in one colour and the clock nets on top, with a legend. Fill, signal routing and cell
# internals are left out, as they cover everything at this scale. The GDS names the net of every
# routed shape in property 1, and the net list from flow/net_types.py says which nets are clocks.
if nets:
    kinds = {}
    with open(nets) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("CLOCK", "POWER", "GROUND"):
                raise RuntimeError("%s: unexpected line %r" % (nets, line))
            kinds[fields[1]] = fields[0]
    clock_names = set(name for name, kind in kinds.items() if kind == "CLOCK")
    supplies = sorted(name for name, kind in kinds.items() if kind != "CLOCK")
    if not clock_names:
        raise RuntimeError("%s lists no clock nets" % nets)

    source = layout
    top = source.top_cell()
    boundary = source.find_layer(189, 4)   # prBoundary
    if boundary is None:
        raise RuntimeError("%s has no prBoundary layer 189/4" % input)

    picture = pya.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    row_layer = picture.layer(1, 0)
    sram_layer = picture.layer(2, 0)
    grid_layer = picture.layer(3, 0)
    clock_layer = picture.layer(4, 0)
    die_layer = picture.layer(5, 0)
    text_layer = picture.layer(6, 0)

    # ROWS AND MACROS
    # Standard cells, fillers included, make up the rows. Every other instance that is not a via is a macro.
    rows = pya.Region()
    srams = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA"):
            continue
        if instance.is_regular_array() or instance.is_complex():
            raise RuntimeError("an instance of %s is an array or is scaled, which is not drawn here" % cell.name)
        outline = cell.bbox_per_layer(boundary)
        if outline.empty():
            outline = cell.bbox()
        box = outline.transformed(instance.trans)
        if cell.name.startswith("sg13g2_"):
            rows.insert(box)
        else:
            srams.append(box)
    rows.merge()
    canvas.shapes(row_layer).insert(rows)
    for box in srams:
        canvas.shapes(sram_layer).insert(box)
    die = top.bbox_per_layer(boundary)
    canvas.shapes(die_layer).insert(die)

    # POWER GRID AND CLOCK NETS
    # Shapes are taken from the top cell's drawing layers only, so pins, vias and fill are not drawn.
    net_of = {}
    clocks_drawn = set()
    clock_shapes = 0
    grid_shapes = 0
    grid_layers = [source.find_layer(67, 0), source.find_layer(126, 0)]   # Metal5, TopMetal1
    for index in source.layer_indexes():
        if source.get_info(index).datatype != 0:
            continue
        for shape in top.shapes(index).each():
            if not shape.has_prop_id():
                continue
            if shape.prop_id not in net_of:
                net_of[shape.prop_id] = str(dict(source.properties(shape.prop_id)).get(1, ""))
            name = net_of[shape.prop_id]
            kind = kinds.get(name)
            if kind == "CLOCK":
                canvas.shapes(clock_layer).insert(shape.polygon)
                clocks_drawn.add(name)
                clock_shapes += 1
            elif kind in ("POWER", "GROUND") and index in grid_layers:
                canvas.shapes(grid_layer).insert(shape.polygon)
                grid_shapes += 1
    print("%d SRAM macros, %d clock nets of %d listed with %d shapes, %d power grid shapes" % (
        len(srams), len(clocks_drawn), len(clock_names), clock_shapes, grid_shapes))
    if not srams or not clocks_drawn or not grid_shapes or rows.is_empty():
        raise RuntimeError("a group of the picture is empty, so %s and %s do not match" % (input, nets))
    missing = sorted(clock_names - clocks_drawn)
    for name in missing[:10]:
        print("clock net without routed shapes in the GDS: %s" % name)
    if missing:
        raise RuntimeError("%d clock nets of %s are not found in %s" % (len(missing), nets, input))

    # LEGEND
    # Shapes are in database units, and the legend is spaced in pixels through scale.
    margin = round(0.015 * die.width())
    scale = width / (die.width() + 2 * margin)

    def pixels(count):
        return round(count / scale)

    def write(text, x, y):
        canvas.shapes(text_layer).insert(pya.Text(text, pya.Trans(round(x), round(y))))

    groups = [
        (sram_layer, "SRAM macros, %d" % len(srams)),
        (row_layer, "standard-cell rows"),
        (grid_layer, "power grid, %s on Metal5 and TopMetal1" % " and ".join(supplies)),
        (clock_layer, "clock nets, %d nets of type CLOCK in the database" % len(clocks_drawn)),
    ]
    columns = 2
    row_pitch = pixels(18)
    column_pitch = (die.width() + margin) // columns
    legend_top = die.bottom - pixels(8)
    for number, (layer_index, name) in enumerate(groups):
        row, column = divmod(number, columns)
        x = die.left + column * column_pitch
        y = legend_top - (row + 1) * row_pitch
        canvas.shapes(layer_index).insert(pya.Box(x, y, x + pixels(12), y + pixels(12)))
        write(name, x + pixels(18), y)
    footer_y = legend_top - ((len(groups) + columns - 1) // columns + 1) * row_pitch - pixels(4)
    write("Fill, signal routing, vias and cell internals are not drawn. Generated by flow/net_types.py and "
          "flow/layout_image.py.", die.left, footer_y)
    write(globals().get("title", "") or "%s, %s" % (top.name, os.path.basename(input)), die.left, die.top + pixels(6))

    # RENDERING
    # A layer listed later is drawn over the ones before it. The macros are listed twice, filled below
    # the grid and as a frame above it, so that their edges stay visible under the Metal5 stripes.
    view.erase_cellview(0)
    view.show_layout(picture, False)
    view.clear_layers()
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    styles = [
        (row_layer, 0xdadada, 0xdadada, 0, 1),
        (sram_layer, 0xe8eef8, 0xe8eef8, 0, 1),
        (die_layer, 0x808080, 0x808080, 1, 1),
        (grid_layer, 0x1e9e50, 0x1e9e50, 0, 1),
        (sram_layer, 0x1f3f7a, 0x1f3f7a, 1, 2),
        (clock_layer, 0xe00000, 0xe00000, 0, 1),
        (text_layer, 0x202020, 0x202020, 0, 1),
    ]
    for layer_index, fill, frame, pattern, line_width in styles:
        info = picture.get_info(layer_index)
        properties = pya.LayerProperties()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

    drawing = pya.Box(die.left - margin, footer_y - row_pitch, die.right + margin, die.top + pixels(24))
    height = round(drawing.height() * scale)
    view.zoom_box(drawing.to_dtype(picture.dbu))
else:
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

if os.path.exists(output):
    os.remove(output)
view.save_image(output, width, height)
if not os.path.isfile(output):
    raise RuntimeError("no picture written to %s" % output)
print("layout image written to %s (%d x %d)" % (output, width, height))
