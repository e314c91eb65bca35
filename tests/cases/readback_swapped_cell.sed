# =============================================================================
# readback_swapped_cell.sed  Delivered netlist with one inverter upsized
# =============================================================================

0,/^ INVx1_ASAP7_75t_R /s// INVx2_ASAP7_75t_R /
