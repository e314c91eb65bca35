# ============================================================================
# eco_b_top_swapped_registers.sed  Address bits 1 and 2 swap names
# ============================================================================

s/u_ahb_cdc\/address\[1\]\$/SWAPPED_REGISTER$/g
s/u_ahb_cdc\/address\[2\]\$/u_ahb_cdc\/address[1]$/g
s/SWAPPED_REGISTER\$/u_ahb_cdc\/address[2]$/g
