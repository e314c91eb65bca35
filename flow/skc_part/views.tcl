# =============================================================================
# views.tcl  Abstract and timing view of the routed partition
# =============================================================================

set corner $::env(VIEWS_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/$file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# write_timing_model would count the clock port's driving cell into every arc.
set port_drivers 0
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/skc_part.lef
}
write_timing_model -library_name skc_part_$corner -cell_name skc_part $::env(VIEWS_DIR)/skc_part_$corner.lib

# -----------------------------------------------------------------------------
# Insertion delay the top must match
# -----------------------------------------------------------------------------
puts [format "views: %s mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk]]
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
