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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner -digits 1
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
