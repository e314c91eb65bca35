# =============================================================================
# scan_enable.tcl  Scan enable buffered by location
# =============================================================================

# The flow's repair strung the 1,474 scan enable pins behind a series of
# BUFx24 along the spine, 630 ps late at the far end. Here the pins are cut
# into groups by place, each behind its own buffer, and repair then only
# drives the trunk to the group buffers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bin   [expr { 40 * $dbu }]
set group_size 32
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

set port_net [[$block findBTerm scan_en] getNet]
set trunk ""
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    set trunk [[[$iterm getInst] findITerm Y] getNet]
  }
}
if { $trunk == "" || [llength [$port_net getITerms]] != 1 } {
  utl::error FLW 950 "scan_en has no single port buffer"
}

# -----------------------------------------------------------------------------
# Scan enable pins by bin
# -----------------------------------------------------------------------------
set bins [dict create]
foreach iterm [$trunk getITerms] {
  if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "SE" } {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend bins [list [expr { $x / $bin }] [expr { $y / $bin }]] [list $x $y $iterm]
}

# -----------------------------------------------------------------------------
# One buffer for each group
# -----------------------------------------------------------------------------
set buffers 0
dict for {key pins} $bins {
  set pins [lsort -integer -index 1 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
    set members [lrange $pins $first [expr { $first + $group_size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach pin $members {
      incr sum_x [lindex $pin 0]
      incr sum_y [lindex $pin 1]
    }

    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer$buffers"]
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    set group [[[lindex $members 0 2] getInst] getGroup]
    if { $group != "NULL" } {
      $group addInst $buffer
    }
    set net [odb::dbNet_create $block "scan_enable$buffers"]
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    foreach pin $members {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr buffers
  }
}
utl::info FLW 951 "scan enable: $buffers group buffers"
