# =============================================================================
# balance_leaves.tcl  Latency match between the top's clock groups
# =============================================================================

# The stock tree balances the clock gates' pins and the free flops' tree on
# their own, so each gate's subtree adds its own depth, and gates at the west
# end came out 100 ps before those at the quarter points. Each clk group (the
# registers behind one gate, or the free flops on one leaf net) whose mean
# arrival at SS lies more than the tolerance before the latest group gets
# delay buffers: ahead of the gate's clock pin, or between the leaf net and
# its flops.
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# A gate's buffer drives one clock pin. A leaf's drives up to a dozen flops,
# where a BUFx2 gave 60.6 ps of clock slew at TT in T5, so it is a BUFx4.
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set leaf_master    [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set balance_tolerance 8.0

proc balance_arrival_ps { pin } {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if { ![dict exists $found {clk slow rise}] } {
    return ""
  }
  return [expr { [dict get $found {clk slow rise}] * 1e12 }]
}

proc balance_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The gate that clocks a register, or "" when it runs free
proc balance_gate { iterm } {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [balance_driver [$iterm getNet]]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Groups and their mean arrival
# -----------------------------------------------------------------------------
# The free tree hangs its flops on branch nets that run from the west end to
# the spine, so free flops are grouped by leaf net and by 30 um square, and
# each such group gets its own buffer beside it.
set balance_square 30.0

proc balance_groups {} {
  upvar 1 block block dbu dbu balance_square balance_square
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  set members {}
  foreach pin [all_registers -clock_pins] {
    if { [[[$pin instance] cell] name] == "skc_part" } {
      continue
    }
    set arrival [balance_arrival_ps $pin]
    if { $arrival == "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set gate [balance_gate $iterm]
    if { $gate != "" } {
      set key [list gate [$gate getName]]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      set key [list leaf [[$iterm getNet] getName] \
        [expr { int($x / $dbu / $balance_square) }] [expr { int($y / $dbu / $balance_square) }]]
    }
    dict lappend times $key $arrival
    dict lappend members $key $iterm
  }
  set means {}
  dict for {key values} $times {
    dict set means $key [list [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] \
      [dict get $members $key]]
  }
  return $means
}

proc balance_insert { load_iterms name x y master } {
  upvar 1 block block dbu dbu
  set input [[lindex $load_iterms 0] getNet]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $output
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# The target is the latest group as the tree left it. A buffer adds about
# 20 to 30 ps at SS (more behind a long branch wire), so a group gets one
# more only while it is early by more than twice the tolerance. Twenty
# rounds reach about 400 to 600 ps (twelve, up to T8's first tree, left one
# group 125 ps early).
set added 0
set target ""
for {set round 0} {$round < 20} {incr round} {
  set means [balance_groups]
  set latest 0.0
  set earliest 1e9
  dict for {key values} $means {
    set latest [expr { max($latest, [lindex $values 0]) }]
    set earliest [expr { min($earliest, [lindex $values 0]) }]
  }
  if { $target == "" } {
    set target $latest
  }

  set inserted 0
  dict for {key values} $means {
    if { $target - [lindex $values 0] <= 2 * $balance_tolerance } {
      continue
    }
    if { [lindex $key 0] == "gate" } {
      set inst [$block findInst [lindex $key 1]]
      set loads [list [$inst findITerm CLK]]
      set master $balance_master
      lassign [$inst getLocation] x y
    } else {
      set loads [lindex $values 4]
      set master $leaf_master
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr { $x + $load_x / double([llength $loads]) }]
        set y [expr { $y + $load_y / double([llength $loads]) }]
      }
    }
    balance_insert $loads clock_balance$added [expr { $x / $dbu + 0.5 }] [expr { $y / $dbu }] $master
    incr added
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
}

set means [balance_groups]
foreach key [lsort [dict keys $means]] {
  lassign [dict get $means $key] mean low high count
  puts [format "Clock group %-64s %4d  mean %6.1f  %6.1f .. %6.1f ps" [join $key] $count $mean $low $high]
}
utl::info FLW 991 "clock group balance: $added delay buffers"
