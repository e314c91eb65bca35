# =============================================================================
# post_cts.tcl  SRAM clocks, constraints again, repair after the tree
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins on leaf buffers of their own
# -----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer, driven from the net that feeds the register
# leaf buffer nearest its clock pin, so that it sits one buffer deep like the
# registers. Hung straight on a register leaf, the SRAMs came 25 ps late and
# slowed that leaf's registers.
proc tree_leaf_buffers {root} {
  set leaf_buffers {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    set registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[$master isSequential]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        set next [[[$pin getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaf_buffers [$driver getInst]
    }
  }
  return $leaf_buffers
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clocks {
  lassign $entry pin net_name
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaf_buffers [$block findNet $net_name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" || !$found} {
    utl::error FLW 941 "no register leaf for [$sram getName] on $net_name"
  }

  set stem [string map {\\ "" [ _ ] _ . _} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$stem]
  set leaf_net [odb::dbNet_create $block clknet_sram_$stem]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s clk on its own leaf buffer, fed beside %s (%.1f um away)" [$sram getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------
# The tree builder balances each gate's branch on its own. The input gate's
# branch and the free branch, with far fewer sinks than the core gate's, came
# 20 to 23 ps early at SS in the first routed copy, which put the copy's
# register spread at 50 ps. A buffer at the root of each early branch brings
# its mean arrival to within half a buffer of the core branch's.
proc clock_sink_groups {block} {
  set groups [dict create]
  set queue [list [list [[$block findBTerm clk] getNet] free]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net group
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$pin getMTerm] getName] ne "CLK"} continue
        lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[string match BUF* [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] $group]
      } elseif {[$master isSequential]} {
        dict lappend groups $group $pin
      }
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  sta::find_timing 1
  set sum 0.0
  foreach pin $pins {
    set name [string map {[ \[ ] \]} [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A gate's branch starts at its output. The free branch starts at the
# deepest net above all of its registers, which must hold no gate.
proc clock_ancestors {block pin} {
  set nets {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc branch_root {block group pins} {
  if {$group ne "free"} {
    return [[[$block findInst $group] findITerm GCLK] getNet]
  }
  set common [clock_ancestors $block [lindex $pins 0]]
  foreach pin [lrange $pins 1 end] {
    set above [clock_ancestors $block $pin]
    set common [lmap name $common {expr {$name in $above ? $name : [continue]}}]
  }
  set net [$block findNet [lindex $common 0]]
  foreach pin [$net getITerms] {
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
      return NULL
    }
  }
  if {[$net getName] eq [[[$block findBTerm clk] getNet] getName]} {
    return NULL
  }
  return $net
}

proc delay_branch {block net index} {
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set driver [$net getFirstOutput]
  set buffer [odb::dbInst_create $block $master clkbuf_balance_$index]
  set fed [odb::dbNet_create $block clknet_balance_$index]
  $fed setSigType CLOCK
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $fed
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $fed
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $fed]
}

proc undo_delay {inserted} {
  lassign $inserted buffer net fed
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach pin [$fed getITerms] {
    $pin disconnect
    $pin connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $fed
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sink_groups [clock_sink_groups $block]
set core_group ""
dict for {group pins} $sink_groups {
  if {$core_group eq "" || [llength $pins] > [llength [dict get $sink_groups $core_group]]} {
    set core_group $group
  }
}
set core_mean [mean_arrival [dict get $sink_groups $core_group]]
set index 0
dict for {group pins} $sink_groups {
  if {$group eq $core_group} continue
  set early [expr {$core_mean - [mean_arrival $pins]}]
  puts [format "post_cts: branch %s (%d registers) %.1f ps before %s" $group [llength $pins] $early $core_group]
  for {set round 0} {$round < 3 && $early > 0} {incr round} {
    set root [branch_root $block $group $pins]
    if {$root eq "NULL"} {
      puts "post_cts: branch $group shares its root with a gate and is left as built"
      break
    }
    set inserted [delay_branch $block $root [incr index]]
    estimate_parasitics -placement
    set after [expr {$core_mean - [mean_arrival $pins]}]
    if {abs($after) >= abs($early)} {
      undo_delay $inserted
      estimate_parasitics -placement
      puts [format "post_cts: a buffer would leave %s %.1f ps off, so none is added" $group $after]
      break
    }
    puts [format "post_cts: %s at the root of %s, branch now %.1f ps before" \
      [[lindex $inserted 0] getName] [$root getName] $after]
    set early $after
  }
}
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints with the tree built
# -----------------------------------------------------------------------------
# The port budgets count from the registers' mean arrival, which the SDC reads
# only once the tree exists. SDC_FILE is unset by now, so the path comes in
# under PART_SDC.
set ::clock_tree_built 1
source $::env(PART_SDC)
source $::env(PART_FLOW_DIR)/allow_margin.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "post_cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# -----------------------------------------------------------------------------
# Repair at both corners and legalize
# -----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement

puts "post_cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
dict for {bank nets} $eco_nets {
  report_checks -path_delay max -through [get_nets [dict get $nets allow]] -scenes slow -format end
}
foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
  report_clock_skew -hold -scenes $scene -digits 1
}
