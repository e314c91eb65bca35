# =============================================================================
# extract.tcl  Parasitics and netlist of a routed level
# =============================================================================

source [file join [file dirname [info script]] libs.tcl]
read_kit_corner SS
read_db $::env(HANDOFF_ODB)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so this one SPEF serves every
# corner, as it does in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Taps, fill and decaps stay out of the netlist, as in the flow's own.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set type [$master getType]
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {[string match {CORE_[SWA]*} $type] || [string match ENDCAP* $type]
        || ($signals == 0 && [get_lib_cells -quiet */$name] eq "")} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff: [llength $physical] physical-only masters left out of the netlist"
