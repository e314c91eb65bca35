# =============================================================================
# clock_tree.tcl  Clock wire model and SRAM clocks off the tree
# =============================================================================

# The platform models clock wires at 51 ohm/um, where M5 has 19, and the tree
# builder then over-buffers.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# Left on their net, the SRAMs get a macro tree of their own that arrives well
# before the registers. They are taken off here and hung on the register tree
# once it is built (post_cts.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock_tree: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Stronger clock gates
# -----------------------------------------------------------------------------
# The wrapper's ICGx1 drives the wire to the root buffer at 190 ps of slew and
# takes 95 ps, and all of that comes off the gating check of the enables,
# which start at the registers' arrival. Both gates become ICGx4 and stay side
# by side on their row, from the same left edge.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates]
lassign [[lindex $gates 0] getLocation] x y
foreach gate $gates {
  $gate setPlacementStatus PLACED
  $gate swapMaster $strong
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  incr x [$strong getWidth]
}
puts "clock_tree: [llength $gates] clock gates now ICGx4"
