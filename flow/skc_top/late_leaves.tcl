# =============================================================================
# late_leaves.tcl  Free flops moved off late tree branches
# =============================================================================

# The stock tree hung two ungated flops at the west end (a synchronizer's
# first stages) behind wire repeaters, 90 ps after every other leaf at SS.
# An ungated flop that arrives more than 60 ps after the free branch's latest
# leaf moves to the free leaf net nearest to it.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

proc late_ps { pin } {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if { ![dict exists $found {clk slow rise}] } {
    return ""
  }
  return [expr { [dict get $found {clk slow rise}] * 1e12 }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A flop is ungated when no clock gate drives its clock on the way to the port
proc behind_gate { iterm } {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if { $driver == "" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" } {
      return 1
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Free leaves and their latest arrival
# -----------------------------------------------------------------------------
report_worst_slack -max -digits 1
set leaves {}
set free_latest 0
# With few free flops the tree has no leaf buffers, and the flops hang on
# the branch nets, so every net of the free tree that clocks a flop counts.
# The underscore keeps hclk's nets (..._hclk_regs) out, so that no flop
# changes clock domain.
foreach net [$block getNets] {
  if { ![string match clknet_*_clk_regs [$net getName]] } {
    continue
  }
  set clocks_flop 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" &&
         [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      set clocks_flop 1
    }
  }
  if { !$clocks_flop } {
    continue
  }
  lassign [[[driver_of $net] getInst] getLocation] x y
  lappend leaves [list $net $x $y]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [late_ps $pin]
      if { $arrival != "" } {
        set free_latest [expr { max($free_latest, $arrival) }]
      }
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 960 "no free leaf nets of clk"
}

# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------
# A flop moves only to a free leaf within 30 um, and a leaf takes at most four
# of them. In T6's first tree 48 flops qualified and all went to one leaf net
# across the spine, which came out 380 ps after the rest once balanced. A flop
# with no leaf near it stays where it is, and the balance step meets it.
set reach_um 30.0
set per_leaf 4
set dbu [$block getDbUnitsPerMicron]
set taken {}
set moved 0
set kept 0
foreach pin [all_registers -clock_pins] {
  set arrival [late_ps $pin]
  if { $arrival == "" || $arrival < $free_latest + 60 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { [behind_gate $iterm] } {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if { [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $per_leaf } {
      continue
    }
    set distance [expr { (abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu) }]
    if { $distance <= $reach_um && ($nearest == {} || $distance < [lindex $nearest 0]) } {
      set nearest [list $distance $net]
    }
  }
  if { $nearest == {} } {
    puts [format "Late leaf: %s at %.1f ps kept, no free leaf within %.0f um" \
      [[$iterm getInst] getName] $arrival $reach_um]
    incr kept
    continue
  }
  set net [lindex $nearest 1]
  puts [format "Late leaf: %s at %.1f ps moved to %s, %.1f um away" [[$iterm getInst] getName] $arrival \
    [$net getName] [lindex $nearest 0]]
  $iterm disconnect
  $iterm connect $net
  dict incr taken [$net getName]
  incr moved
}
puts [format "Late leaves: %d moved, %d kept, free branch latest %.1f ps" $moved $kept $free_latest]
