# =============================================================================
# chains.tcl  Four core-domain chains and one AHB chain by location
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock port of each scan flop
# -----------------------------------------------------------------------------
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port { iterm } {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

set flops(clk)  {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { ![info exists flops($port)] } {
    utl::error FLW 940 "[$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $x $y $inst]
}

# -----------------------------------------------------------------------------
# Order of each chain
# -----------------------------------------------------------------------------
# Core-domain flops are cut into four runs by x. Each run goes east through
# the north half of its flops and back west through the south half, so that
# both ends face the scan ports on the west edge. The AHB flops in the west
# end form one chain, north then back south, in the same way.
proc snake { members } {
  set members [lsort -real -index 1 $members]
  set half [expr { [llength $members] / 2 }]
  set south [lsort -real -index 0 [lrange $members 0 [expr { $half - 1 }]]]
  set north [lsort -real -index 0 [lrange $members $half end]]
  set ordered {}
  foreach flop [concat $north [lreverse $south]] {
    lappend ordered [lindex $flop 2]
  }
  return $ordered
}

proc west_end_snake { members } {
  set members [lsort -real -index 0 $members]
  set half [expr { [llength $members] / 2 }]
  set west [lsort -real -index 1 [lrange $members 0 [expr { $half - 1 }]]]
  set east [lsort -real -index 1 [lrange $members $half end]]
  set ordered {}
  foreach flop [concat $west [lreverse $east]] {
    lappend ordered [lindex $flop 2]
  }
  return $ordered
}

set core_count 4
set core  [lsort -integer -index 0 $flops(clk)]
set total [llength $core]
if { $total < $core_count || [llength $flops(hclk)] == 0 } {
  utl::error FLW 941 "$total core and [llength $flops(hclk)] AHB scan flops"
}
set chains {}
for {set chain 0} {$chain < $core_count} {incr chain} {
  set first [expr { $chain * $total / $core_count }]
  set last  [expr { ($chain + 1) * $total / $core_count - 1 }]
  lappend chains [snake [lrange $core $first $last]]
}
lappend chains [west_end_snake $flops(hclk)]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# The RTL leaves scan_in[4:0] unread and ties scan_out[4:0] low through a
# buffer, so each chain gets a new input buffer and takes over the output's
# buffer, whose tie cell goes. Both buffers join the west end's region.
# SDFH has only QN, so every stage inverts the shifted data. Chain 4 is the
# AHB chain.
set west_end [$block findGroup west_end]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc port_buffer { name bterm } {
  upvar 1 block block west_end west_end buffer_master buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $west_end addInst $buffer
  return $buffer
}

for {set chain 0} {$chain <= $core_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  if { [llength [$port_net getITerms]] != 0 } {
    utl::error FLW 943 "scan_in\[$chain\] already has loads"
  }
  set buffer [port_buffer "scan_input$chain" $scan_in]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_input$chain"]
  [$buffer findITerm Y] connect $net

  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      $qn connect [odb::dbNet_create $block "[$inst getName]_qn"]
    }
    set net [$qn getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 944 "scan_out\[$chain\] is not driven by a buffer"
  }
  set input [$driver findITerm A]
  set tied [$input getNet]
  $input disconnect
  $input connect $net
  if { $tied != "NULL" && [llength [$tied getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tied getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  if { [$driver getGroup] == "NULL" } {
    $west_end addInst $driver
  }

  set first [lindex $chains $chain 0]
  set last  [lindex $chains $chain end]
  utl::info FLW 942 [format "chain %d: %d flops, %s to %s" $chain [llength [lindex $chains $chain]] \
    [$first getName] [$last getName]]
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
source $::env(TOP_FLOW_DIR)/scan_enable.tcl
