# =============================================================================
# readback_no_derate.sed  Delivered SDC without its on-chip variation
# =============================================================================

/^set_timing_derate /d
