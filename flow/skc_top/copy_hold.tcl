# =============================================================================
# copy_hold.tcl  Hold target of the copies' inputs in the repairs
# =============================================================================

# The inputs that run from a port through the top into a copy
# (core*_lk*_req*, core*_fill*) have a narrow window: the port budgets give
# them 470 ps of external delay at SS and none at FF, and the copy's view
# asks for its own setup and hold behind its clock pin. A hold buffer that
# adds 12 ps at FF costs about 30 ps at SS. T10 met hold there by 20 ps at FF
# in sign-off and missed setup by 18.7 ps at SS (core6_lk1_req_valid into
# u_part6, no buffer on the path); T11, with the copies' leaves 20 ps later,
# took two hold buffers on each such path in the repair (HOLD_SLACK_MARGIN of
# 15 ps over the clock's 8 ps of hold uncertainty) and read -11.8 ps of setup
# at SS on the global-route estimate. For the repairs only, the copies' clock
# pins carry no hold uncertainty, so that these paths are repaired to 15 ps
# above a plain hold check, 7 ps above sign-off's; the SDC that the stages
# write keeps the clock's uncertainty.
proc copy_clock_pins_sta {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "skc_part" } {
      lappend pins [get_pins "[$inst getName]/clk"]
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 945 "copy_hold: no copy clock pin"
  }
  return $pins
}

proc relax_copy_hold {} {
  set_clock_uncertainty -hold 0 [copy_clock_pins_sta]
  utl::info FLW 946 "copy_hold: no hold uncertainty on the copies' clock pins for the repair"
}

proc restore_copy_hold {} {
  unset_clock_uncertainty -hold [copy_clock_pins_sta]
}
