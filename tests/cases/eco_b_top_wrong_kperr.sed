# ============================================================================
# eco_b_top_wrong_kperr.sed  Flop's D net given as the sticky bit
# ============================================================================

s/^dict set eco_nets kperr .*/dict set eco_nets kperr {{kperr_next_n}}/
