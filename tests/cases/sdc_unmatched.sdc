# =============================================================================
# sdc_unmatched.sdc  Bad case: a constraint on a port that does not exist
# =============================================================================

# The partition's flow check must fail on the STA warning that kack_late is
# not found, while the functional constraints it sources are clean.
source [file join [file dirname [info script]] ../../constraints/skc_part.func.sdc]
set_output_delay {*}[at_mean_arrival clk] -max 625 [get_ports kack_late]
