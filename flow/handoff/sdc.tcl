# =============================================================================
# sdc.tcl  Constraints of one mode as timed on the routed level
# =============================================================================

# One corner a session, so that each port budget's reference register is
# the one nearest the mean arrival at that corner, as sign-off names it.
source [file join [file dirname [info script]] libs.tcl]
set corners [list $::env(HANDOFF_CORNER)]
define_corners {*}$corners
foreach corner $corners {
  read_kit_corner $corner $corner
  if {[info exists ::env(HANDOFF_PART_VIEWS)]} {
    read_liberty -corner $corner $::env(HANDOFF_PART_VIEWS)/skc_part_$corner.lib
  }
}

read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
set clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

foreach clock [all_clocks] {
  foreach corner $corners {
    puts [format "sdc: %s %s mean arrival %.1f ps at %s" \
            [file tail $::env(HANDOFF_OUT)] [get_name $clock] [mean_clock_arrival $clock $corner] $corner]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
