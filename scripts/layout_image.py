# Draws the placed layouts in doc/images from their DEF, for the Makefile's picture targets.
import pya

# PLACED LAYOUT
# Macro resolution mode 1 builds every cell from its LEF, since none of the
# cells has a layout here.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = False
config.dbu = 0.001
options.lefdef_config = config
placed = pya.Layout()
placed.read(layout, options)
top = placed.top_cell()

# PICTURE
# Instances are drawn as filled boxes by kind, which reads better at this
# size than the metal. Vias of the supply grid come in as cells and are left
# out, and so are fillers, which would cover every row of a routed layout. A
# cell taller than four rows is a macro.
kinds = {"cell": 0x6fa8dc, "tap": 0x999999, "macro": 0xf6b26b, "die": 0x000000}
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
row_height = round(0.27 / placed.dbu)
for instance in top.each_inst():
    if instance.cell.name.startswith(("VIA", "FILLER")):
        continue
    box = instance.bbox()
    if box.height() > 4 * row_height:
        kind = "macro"
    elif instance.cell.name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box)
die = top.bbox()
canvas.shapes(layers["die"]).insert(die)

# RENDER
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, (kind, colour) in enumerate(kinds.items(), 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = 0x000000 if kind in ("macro", "die") else colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = round(int(width) * die.height() / die.width())
view.save_image(out, int(width), height)
