# =============================================================================
# skc_top.shift.sdc  Top-level scan shift mode
# =============================================================================

set clock_period  10000
set fabric_period 10000

# The tester holds scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test mode high, which opens every clock gate and hands
# both domains' resets to their pins.
set_case_analysis 1 [get_ports test_mode]

# Both test pins keep their scan budget only where they are held.
set test_pins_held 1

source [file join [file dirname [info script]] skc_top.sdc]
