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

  # With scan_en held, the kit's clock gates pass no rising edge in OpenSTA,
  # so sessions that time shift mode read the gates' run-time copy.
  set where [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  foreach file $files {
    set path $lib_dir/$file
    if {[info exists ::env(HANDOFF_GATE_LIBERTY)] && [string match *_SEQ_* $file]} {
      set path $::env(HANDOFF_GATE_LIBERTY)/$corner/$file
    }
    read_liberty {*}$where $path
  }
}
