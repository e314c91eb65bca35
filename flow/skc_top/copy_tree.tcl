# =============================================================================
# copy_tree.tcl  H-tree to the copies, balanced at their leaves
# =============================================================================

# The copies' clock pins are taken off clk before the stock tree is built and
# hang here on an H-tree of their own: a trunk from the west clock pin along
# the spine to the middle of the copies' pins, then one branch to each half.
# Each copy's leaves lie its view's insertion delay behind its pin, so the
# root of the faster side gets delay buffers until the copies' mean leaf
# lies copy_lead_ps after the mean of the top's registers at SS.
source /opt/signoff/sdc.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(TOP_FLOORPLAN_TCL)

set tree_master  [$db findMaster BUFx12_ASAP7_75t_R]
set delay_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_step   60.0
set tolerance    10.0

# The balance aims the copies' mean leaf this far after the top registers'
# mean at SS. On T10's placement estimates the copies' leaves came 8.2 ps
# before the mean, and on its extracted parasitics 30.7 ps before it (the
# top's many short leaf nets gain more delay from routing than the copy
# trunk's BUFx12 stages), which cost the setup of the inputs into the
# copies (core6_lk1_req_valid to u_part6, -18.7 ps at SS in sign-off).
set copy_lead_ps 20.0

# -----------------------------------------------------------------------------
# Copy views and clock pins
# -----------------------------------------------------------------------------
proc view_latency { lib_file } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if { $start < 0 } {
    utl::error FLW 980 "no clk pin in $lib_file"
  }
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
          [string range $text $start end] -> value] } {
    utl::error FLW 981 "no max_clock_tree_path on clk in $lib_file"
  }
  return $value
}
set view_ps [view_latency $::env(SKC_PART_LIB)]

proc copy_clock_pins {} {
  upvar 1 block block
  set pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "skc_part" } {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

proc centre_of { iterm } {
  upvar 1 dbu dbu
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc tree_buffer { name master x y input output } {
  upvar 1 block block dbu dbu
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# -----------------------------------------------------------------------------
# Before the stock tree: take the copies off clk
# -----------------------------------------------------------------------------
proc detach_copies {} {
  upvar 1 block block
  set clock_net [[$block findBTerm clk] getNet]
  foreach iterm [copy_clock_pins] {
    if { [$iterm getNet] != $clock_net } {
      utl::error FLW 982 "[[$iterm getInst] getName]/clk is not on clk"
    }
    $iterm disconnect
  }
}

# -----------------------------------------------------------------------------
# After the stock tree: trunk and branches
# -----------------------------------------------------------------------------
# A segment from x_from to x_to along the spine: repeaters at most one step
# apart, then a buffer at x_to, whose output net is returned. Routed, a
# longer unbuffered branch detoured around the spine's buses and reached
# 110 fF.
proc spine_segment { net x_from x_to y name } {
  upvar 1 block block dbu dbu tree_master tree_master trunk_step trunk_step
  set steps [expr { max(1, int(ceil(abs($x_to - $x_from) / $trunk_step))) }]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr { $x_from + $step * ($x_to - $x_from) / $steps }]
    set next [odb::dbNet_create $block ${name}_$step]
    $next setSigType CLOCK
    tree_buffer ${name}_$step $tree_master $x $y $net $next
    set net $next
  }
  return $net
}

proc build_copy_tree {} {
  upvar 1 block block dbu dbu floorplan floorplan tree_master tree_master trunk_step trunk_step
  lassign $floorplan(spine) spine_x0 spine_y0 spine_x1 spine_y1
  set spine_y [expr { ($spine_y0 + $spine_y1) / 2 }]

  # Copies above each other share a column
  set pins [copy_clock_pins]
  set columns {}
  foreach iterm [lsort -command {apply {{a b} {
      expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $pins] {
    set x [lindex [centre_of $iterm] 0]
    if { [llength $columns] && abs($x - [lindex $columns end 0]) < 20.0 } {
      lset columns end 1 [concat [lindex $columns end 1] [list $iterm]]
    } else {
      lappend columns [list $x [list $iterm]]
    }
  }
  set sum 0.0
  foreach column $columns {
    set sum [expr { $sum + [lindex $column 0] }]
  }
  set middle [expr { $sum / [llength $columns] }]

  # Trunk from the clock pin to the middle
  set port [$block findBTerm clk]
  lassign [centre_of $port] port_x
  set net [$port getNet]
  set steps [expr { max(1, int(ceil(($middle - $port_x) / $trunk_step))) }]
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr { $port_x + 1.0 + $step * ($middle - $port_x - 1.0) / $steps }]
    set next [odb::dbNet_create $block copy_clock_trunk$step]
    $next setSigType CLOCK
    tree_buffer copy_clock_trunk$step $tree_master $x $spine_y $net $next
    set net $next
  }
  set centre [odb::dbNet_create $block copy_clock_centre]
  $centre setSigType CLOCK
  tree_buffer copy_clock_centre $tree_master $middle $spine_y $net $centre

  # Centre to each half, each half to its columns, each column to its copies
  foreach side {west east} {
    set members {}
    foreach column $columns {
      if { ($side == "west") == ([lindex $column 0] < $middle) } {
        lappend members $column
      }
    }
    set sum 0.0
    foreach column $members {
      set sum [expr { $sum + [lindex $column 0] }]
    }
    set half_x [expr { $sum / [llength $members] }]
    set half [spine_segment $centre $middle $half_x $spine_y copy_clock_$side]
    set index 0
    foreach column $members {
      lassign $column column_x column_pins
      set leaf [spine_segment $half $half_x $column_x $spine_y copy_clock_${side}_column$index]
      foreach iterm $column_pins {
        $iterm connect $leaf
      }
      incr index
    }
  }
  utl::info FLW 983 "copy tree: $steps trunk repeaters to x [format %.1f $middle] um,\
    [llength $columns] columns, [llength $pins] copies"
}

# -----------------------------------------------------------------------------
# Balance at the copies' leaves
# -----------------------------------------------------------------------------
proc slow_arrival_ps { pin } {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if { ![dict exists $found {clk slow rise}] } {
    return ""
  }
  return [expr { [dict get $found {clk slow rise}] * 1e12 }]
}

proc leaf_difference {} {
  upvar 1 block block view_ps view_ps copy_lead_ps copy_lead_ps
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set register_times {}
  foreach pin [all_registers -clock_pins] {
    if { [[[$pin instance] cell] name] == "skc_part" } {
      continue
    }
    set arrival [slow_arrival_ps $pin]
    if { $arrival != "" } {
      lappend register_times $arrival
    }
  }
  set leaf_times {}
  foreach iterm [copy_clock_pins] {
    set pin [get_pins "[[$iterm getInst] getName]/clk"]
    lappend leaf_times [expr { [slow_arrival_ps $pin] + $view_ps }]
  }
  set registers [expr { [tcl::mathop::+ {*}$register_times] / [llength $register_times] }]
  set leaves    [expr { [tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times] }]
  return [list [expr { $leaves - $registers - $copy_lead_ps }] $leaves $registers]
}

# A delay buffer goes between the root net of the faster side and its loads.
proc delay_root { net name } {
  upvar 1 block block dbu dbu delay_master delay_master
  set driver ""
  foreach bterm [$net getBTerms] {
    set driver $bterm
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  lassign [centre_of $driver] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set next [odb::dbNet_create $block $name]
  $next setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $next
  }
  tree_buffer $name $delay_master [expr { $x + 1.0 }] $y $net $next
  return $next
}

proc undo_delay { net name } {
  upvar 1 block block
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return $input
}

proc balance_copy_leaves {} {
  upvar 1 block block dbu dbu view_ps view_ps delay_master delay_master tolerance tolerance \
    copy_lead_ps copy_lead_ps
  set port_net [[$block findBTerm clk] getNet]
  set copy_root [[[$block findInst copy_clock_trunk0] findITerm Y] getNet]

  # The register side's root is the port net less the copy trunk
  set register_root [odb::dbNet_create $block clock_register_root]
  $register_root setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getName] != "copy_clock_trunk0" } {
      $iterm disconnect
      $iterm connect $register_root
    }
  }
  lassign [centre_of [$block findBTerm clk]] port_x port_y
  tree_buffer clock_register_root [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] \
    [expr { $port_x + 1.0 }] $port_y $port_net $register_root

  # Only the side that starts faster is delayed. Once a buffer overshoots,
  # it stays only if it leaves the smaller difference.
  set added 0
  set start ""
  for {set round 0} {$round < 24} {incr round} {
    lassign [leaf_difference] difference leaves registers
    utl::info FLW 984 [format "copy leaves %.1f ps, top registers %.1f ps, %.1f ps from the target" \
      $leaves $registers $difference]
    if { $start == "" } {
      set start $difference
    }
    if { $difference * $start < 0 } {
      if { abs($difference) > abs($previous) } {
        incr added -1
        if { $start > 0 } {
          set register_root [undo_delay $register_root clock_register_delay$added]
        } else {
          set copy_root [undo_delay $copy_root copy_clock_delay$added]
        }
        lassign [leaf_difference] difference leaves registers
        utl::info FLW 984 [format "copy leaves %.1f ps, top registers %.1f ps, %.1f ps from the target" \
          $leaves $registers $difference]
      }
      break
    }
    if { abs($difference) <= $tolerance } {
      break
    }
    set previous $difference
    if { $start > 0 } {
      set register_root [delay_root $register_root clock_register_delay$added]
    } else {
      set copy_root [delay_root $copy_root copy_clock_delay$added]
    }
    incr added
  }
  utl::info FLW 985 "copy tree balance: $added delay buffers"
}
