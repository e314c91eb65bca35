# =============================================================================
# skc_top.func.sdc  Top-level functional mode
# =============================================================================

set clock_period  1250
set fabric_period 2500

# Functional mode runs with scan and test off, so both are held low here and
# shift paths are timed in their own mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 0 [get_ports test_mode]

# Both test pins keep their scan budget only where they are held.
set test_pins_held 1

source [file join [file dirname [info script]] skc_top.sdc]
