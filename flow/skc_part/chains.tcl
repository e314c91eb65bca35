# =============================================================================
# chains.tcl  Four scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]
set chain_count 4

# -----------------------------------------------------------------------------
# Scan flops by place
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 941 "$total scan flops for $chain_count chains"
}

# -----------------------------------------------------------------------------
# Order of each chain
# -----------------------------------------------------------------------------
# Chain c takes the c-th vertical strip from the west. It runs north through
# the strip's west half and back south through its east half, snaking across
# each half in bands of eight rows, so that it starts and ends at the spine
# edge near its pins.
set band [expr {round(8 * 0.27 * [$block getDbUnitsPerMicron])}]
proc snake {members band direction} {
  set keyed {}
  foreach flop $members {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $row}] $along $inst]
  }
  set ordered {}
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $flop 2]
  }
  return $ordered
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set north [snake [lrange $strip 0 [expr {$half - 1}]] $band 1]
  set south [snake [lrange $strip $half end] $band -1]
  lappend chains [concat $north $south]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts the shifted data.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_qn"]
    }
    set net [$qn getNet]
  }

  # The RTL ties scan_out low; the tie goes once its port is taken over.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 942 "chain $chain: [llength [lindex $chains $chain]] flops"
}
