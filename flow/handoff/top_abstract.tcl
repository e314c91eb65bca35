# =============================================================================
# top_abstract.tcl  Abstract of the routed top
# =============================================================================
# The top's timing views come from its netlist timed flat (top_views.tcl);
# only the abstract needs the routed database.

source [file join [file dirname [info script]] libs.tcl]
read_kit_corner SS
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/skc_top.lef
