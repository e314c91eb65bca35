# =============================================================================
# libs.tcl  Kit and SRAM timing views of one corner
# =============================================================================

# $sta_corner is empty in a session of one corner.
proc read_kit_corner {corner {sta_corner ""}} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files fakeram_256x64.lib fakeram7_256x32.lib

  set where [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  foreach file $files {
    read_liberty {*}$where $lib_dir/$file
  }
}
