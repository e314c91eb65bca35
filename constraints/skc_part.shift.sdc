# =============================================================================
# skc_part.shift.sdc  Partition scan shift mode
# =============================================================================

set clock_period 10000

# The tester holds scan enable high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test mode high, which keeps both clock gates open.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] skc_part.sdc]
