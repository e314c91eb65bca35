# =============================================================================
# grt_resume.tcl  Global route again after the repairs
# =============================================================================

# The incremental route of the repaired nets stalled in the maze router's
# overflow passes in T6 and T7 (27 minutes without output), while a full
# route of the whole top takes under four. The repaired database is
# therefore routed afresh here and written as the stage's result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repaired.odb 4_cts.sdc

source $::env(TOP_FLOW_DIR)/fastroute.tcl
pin_access

# T7 after its repairs (4,185 more nets, most of them hold buffers on the
# key-set paths) kept 332 overflowed edges, at most 2 tracks over, after 30
# passes. The detailed router takes those.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  -congestion_iterations 30 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The fresh route takes other paths than the one the repairs were judged
# on: in T11 g_ks_in[5].u_ks_in/_211_ read 278 ps of slew on it, above the
# repair's 260 ps target, and 395 ps in sign-off. Slew is therefore
# repaired once more on this route, at the target of global_route.tcl, and
# the repaired database is routed afresh again.
set_max_transition 230 [current_design]
set resume_before [llength [[ord::get_db_block] getInsts]]
repair_design_helper
set resume_added [expr { [llength [[ord::get_db_block] getInsts]] - $resume_before }]
utl::info FLW 947 "grt_resume: the slew repair on the fresh route added $resume_added cells"
# Resized cells may overlap too, so the legalization and the route run
# whatever the count.
source $::env(TOP_FLOW_DIR)/join_regions.tcl
detailed_placement -max_displacement {50 50}
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_resume.rpt \
  -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner -digits 1
}

# The written SDC keeps the cells' own limit.
set_max_transition 320 [current_design]
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
