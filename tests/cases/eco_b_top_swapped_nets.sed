# ============================================================================
# eco_b_top_swapped_nets.sed  Parity flag 2 and 3 nets swapped
# ============================================================================

s/^dict set eco_nets perr_flags2 /dict set eco_nets swapped /
s/^dict set eco_nets perr_flags3 /dict set eco_nets perr_flags2 /
s/^dict set eco_nets swapped /dict set eco_nets perr_flags3 /
