# =============================================================================
# global_route.tcl  Repair on global-route parasitics
# =============================================================================

# The flow's own repair at this stage legalizes new buffers with its default
# reach, which cannot leave the west end's region, so it is skipped and done
# here with the regions joined first.
set_propagated_clock [all_clocks]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Margins for the estimate
# -----------------------------------------------------------------------------
# In T5 this estimate read at most 331 ps of slew at SS where sign-off read
# 506 ps on the extracted parasitics, against the cells' 320 ps at every
# corner, so slew was repaired to 260 ps here. T11, with the layer
# capacitances of fastroute.tcl, still read 51 pins over 320 ps in sign-off
# (worst 395 ps on g_ks_in[5].u_ks_in/_211_, a BUFx2 driving 35 fF over
# about 150 um: 278 ps on the estimate after the fresh route, whose wire
# capacitance was within 10% of the extraction, so the rest is the wire's
# resistance), so the target is 230 ps, here and again after the fresh
# route (grt_resume.tcl).
set slew_target_ps 230
set_max_transition $slew_target_ps [current_design]

# In T5 the hold slack of the core*_ks paths into the ks_in held registers
# fell by up to 58.3 ps (SS) and 39.1 ps (FF) from this estimate to sign-off,
# against a median of 3.7 ps over all endpoints. Hold binds at FF, so those
# registers get 40 ps more hold uncertainty for the repair only. With 60 ps,
# T7's repairs added 4,185 nets, and a fresh global route then detoured the
# spine's nets up to 2.7 ns of slew.
set held_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if { [string match {g_ks_in\[*\].u_ks_in/held*} [get_full_name $pin]] } {
    lappend held_clock_pins $pin
  }
}
if { ![llength $held_clock_pins] } {
  utl::error FLW 931 "no ks_in held register found for the hold margin"
}
utl::info FLW 930 "hold margin on [llength $held_clock_pins] ks_in held registers"
set_clock_uncertainty -hold 48 $held_clock_pins

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design_helper
source $::env(TOP_FLOW_DIR)/join_regions.tcl
detailed_placement -max_displacement {50 50}

# The hold repair legalizes its own buffers before they can join a region,
# and a buffer dropped in the west end, which meets the copies and the
# key-set regions on its east side, has no free site within the legalizer's
# reach (T6 stopped with 57 to 76 cells unplaced, DPL-0036). The groups are
# therefore taken off their regions for the repair, so that its legalizer
# sees no region, and put back before the new cells join them.
set block    [ord::get_db_block]
set released {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    $region removeGroup $group
    lappend released $region $group
  }
}
utl::info FLW 934 "[expr { [llength $released] / 2 }] groups released for the hold repair"

source $::env(TOP_FLOW_DIR)/copy_hold.tcl
relax_copy_hold
repair_timing_helper
restore_copy_hold

foreach {region group} $released {
  $region addGroup $group
}
source $::env(TOP_FLOW_DIR)/join_regions.tcl
detailed_placement -max_displacement {50 50}

check_placement -verbose
set_clock_uncertainty -hold 8 $held_clock_pins
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb

# The incremental route of the repaired nets stalled in the maze router's
# overflow passes in T6 and T7 (27 minutes without output, with its passes
# bounded too), while a full route of the top takes under four minutes. The
# stage therefore ends here, and grt_resume.tcl routes the repaired database
# afresh and writes the stage's result.
exit 0
