# =============================================================================
# picture.py  Placed partition as a PNG (klayout -zz)
# =============================================================================

import pya

# Run as: klayout -zz -rd layout=PLACED.def -rd lefs="A.lef B.lef" -rd png=OUT.png -r picture.py
# Add -rd routed=1 for a routed DEF, whose signal metals are then drawn too.

# Outlines of cells and macros, the straps, and the pins; the low metals only
# hide the placement at this scale.
STYLE = {
    "OUTLINE": (0x7fa8d8, 0x7fa8d8, 1),
    "M5": (0xd8b060, 0xd8b060, 1),
    "M6": (0x60b060, 0x60b060, 1),
    "M5.PIN": (0xff4040, 0xff4040, 0),
    "M4.OBS": (0xc060c0, 0x502050, 0),
    "M4.PIN": (0xff80ff, 0xff80ff, 0),
}

# Signal metals of a routed DEF, dim so that the straps stay readable. The
# picture is drawn smaller, because the wires make the PNG larger.
ROUTED_STYLE = {
    "M2": (0x304870, 0x304870, 0),
    "M3": (0x5070a0, 0x5070a0, 0),
    "M4": (0x806040, 0x806040, 0),
}
is_routed = globals().get("routed") == "1"
if is_routed:
    STYLE.update(ROUTED_STYLE)

# -----------------------------------------------------------------------------
# Read the DEF against the kit's LEFs
# -----------------------------------------------------------------------------
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#000000")
view.clear_layers()

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
cell_view = view.cellview(0)
for index in cell_view.layout().layer_indexes():
    info = cell_view.layout().get_info(index)
    if info.name not in STYLE:
        continue
    frame, fill, pattern = STYLE[info.name]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.name} {info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
view.max_hier()
view.zoom_fit()
if is_routed:
    view.save_image(png, 1100, 760)
else:
    view.save_image(png, 1800, 1250)
