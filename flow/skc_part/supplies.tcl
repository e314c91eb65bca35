# =============================================================================
# supplies.tcl  New cells onto the supply nets
# =============================================================================

# Placement and repair add cells after the grid was built, and the flow joins
# them to VDD and VSS only at its final report.
global_connect
