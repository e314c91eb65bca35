# ============================================================================
# eco_b_swapped_nets.sed  Bank 1 spo and key bit 6 nets swapped
# ============================================================================

s/^dict set eco_nets 1 spo /dict set eco_nets 1 swapped /
s/^dict set eco_nets 1 key6 /dict set eco_nets 1 spo /
s/^dict set eco_nets 1 swapped /dict set eco_nets 1 key6 /
