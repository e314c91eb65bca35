# =============================================================================
# picture_routed.py  PNG of the routed top from its GDS
# =============================================================================

import pya

# Run as: klayout -zz -rd gds=6_final.gds -rd png=OUT.png -r picture_routed.py

# Only the top's own wires are drawn. The copies show as frames, since their
# contents would cover the spine at this scale. KLayout draws a cell's own
# shapes from hierarchy level 1, so the view shows levels 0 and 1: the top's
# wires, and the frames of its child cells (the copies and the grid's vias).
STYLE = {
    (20, 0): 0x3060c0,
    (30, 0): 0x30a0a0,
    (40, 0): 0x40a040,
    (50, 0): 0xc0a030,
    (60, 0): 0xd07030,
    (70, 0): 0xc03030,
}

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#404040")
view.max_hier_levels = 1
view.clear_layers()

for (layer, datatype), colour in STYLE.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 1600, 580)
