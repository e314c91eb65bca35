# =============================================================================
# layer_rc.tcl  Mesh resistance and net names before the final report
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# -----------------------------------------------------------------------------
# Net names
# -----------------------------------------------------------------------------
# The clock-tree scripts name each new buffer and its output net alike, and a
# Verilog netlist cannot hold a net and an instance of one name in a module.
# Such nets are renamed before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "layer_rc: $renamed nets renamed apart from instances"
