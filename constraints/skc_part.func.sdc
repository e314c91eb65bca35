# =============================================================================
# skc_part.func.sdc  Partition functional mode
# =============================================================================

set clock_period 1250

# Functional mode runs with scan and test off, so both are held low here and
# shift paths are timed in their own mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode only forces the clock gates open, which functional mode never does.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] skc_part.sdc]
