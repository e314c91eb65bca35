# =============================================================================
# late_leaves.tcl  Far free flops get clock leaves of their own
# =============================================================================

# The stock tree hangs the top's few ungated flops (synchronizers, regs,
# the key-set ready flags and the spare flops in the west end and the edge
# strips) on branch nets that run from the spine's middle to the die's edge.
# In T6 one such net (wire3015 in the west end) drove six flops and two
# balance buffers over 170 um: 150 to 224 ps of clock slew at its far sinks,
# 48 ps of wire delay at every corner, and the latest registers of the top
# (spare_00, spare_13), 43 ps after the mean at SS and 77 ps at FF, since the
# balance step matches groups at SS with cell delays that shrink at FF while
# the wire's do not.
#
# A free flop more than own_reach_um from the tree buffer that drives its
# clock net (through any repeaters) is far.
# Far flops are grouped by 15 um square, and each group gets a BUFx4 leaf at
# its centre, fed from the nearest ungated clk tree buffer whose arrival
# leaves room for the leaf below the latest clock group, with a BUFx4
# repeater every own_step_um of the path. The balance step then delays the
# new leaves to the target like any other group. Tree buffers that are left
# without a load are removed.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set own_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set own_reach_um 30.0
set own_square   15.0
set own_step_um  50.0
# Estimated delay of a BUFx4 with its wire at SS, and the room kept below the
# latest group, so that a new leaf does not become the balance target.
set own_stage_ps 30.0
set own_room_ps  20.0
# How far before the limit a new leaf may start without a cost for distance.
set own_early_ps 200.0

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

# A pin is behind a gate when a clock gate drives its clock on the way to the
# port (or the walk meets a cell that is not a buffer)
proc behind_gate { iterm } {
  for {set depth 0} {$depth < 32} {incr depth} {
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

# The tree driver of a clock pin: its net's driver, or, where the tree
# builder's net repair (-repair_clock_nets) put repeaters (wire*) on a long
# branch, the tree buffer ahead of them. In T10 g_ks_in[1]'s ks_ready flop
# hung 14 um from such a repeater at the end of a 190 um branch from a leaf
# buffer in the spine's middle, so it did not count as far; after routing it
# was the latest register of the top, 54 ps after the next at FF.
proc tree_driver { iterm } {
  set driver [driver_of [$iterm getNet]]
  for {set depth 0} {$depth < 16} {incr depth} {
    if { $driver == "" || ![string match wire* [[$driver getInst] getName]] } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set driver [driver_of [$input getNet]]
  }
  return $driver
}

proc centre_um { inst } {
  upvar 1 dbu dbu
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# -----------------------------------------------------------------------------
# Clock groups and their latest mean
# -----------------------------------------------------------------------------
# Arrivals are searched in full first, so that every tree pin has one.
report_worst_slack -max -digits 1

set copies {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend copies [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
proc over_copy { x y } {
  upvar 1 copies copies
  foreach copy $copies {
    lassign $copy x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

set far {}
set group_times {}
foreach pin [all_registers -clock_pins] {
  if { [[[$pin instance] cell] name] == "skc_part" } {
    continue
  }
  set arrival [late_ps $pin]
  if { $arrival == "" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set gated [behind_gate $iterm]
  set driver [driver_of [$iterm getNet]]
  lassign [centre_um [$iterm getInst]] x y
  set key ""
  set source [tree_driver $iterm]
  if { !$gated && $source != "" } {
    lassign [centre_um [$source getInst]] dx dy
    if { abs($dx - $x) + abs($dy - $y) > $own_reach_um } {
      dict lappend far [list [expr { int($x / $own_square) }] [expr { int($y / $own_square) }]] $iterm
      continue
    }
  }
  # Groups as the balance step forms them: a gate's registers, or a leaf net
  if { $driver != "" } {
    set key [[$driver getInst] getName]
  }
  dict lappend group_times $key $arrival
}
set latest 0.0
dict for {key values} $group_times {
  set latest [expr { max($latest, [tcl::mathop::+ {*}$values] / [llength $values]) }]
}
set limit [expr { $latest - $own_room_ps }]
utl::info FLW 961 [format "own leaves: %d groups of far free flops, latest clock group %.1f ps" \
  [dict size $far] $latest]

# -----------------------------------------------------------------------------
# Taps: ungated clk tree buffers
# -----------------------------------------------------------------------------
set taps {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK" } {
    continue
  }
  if { [behind_gate [$inst findITerm A]] || [string match wire* [$inst getName]] } {
    continue
  }
  set arrival [late_ps [get_pins [$inst getName]/Y]]
  if { $arrival == "" } {
    continue
  }
  lassign [centre_um $inst] x y
  lappend taps [list $inst $x $y $arrival]
}
if { [llength $taps] == 0 && [dict size $far] > 0 } {
  utl::error FLW 962 "own leaves: no ungated clk tree buffer to feed them"
}

# The points of an L path from (x0 y0) to (x1 y1), one every step, with the
# leg order that puts fewer of them over a copy
proc path_points { x0 y0 x1 y1 step } {
  upvar 1 copies copies
  set best {}
  foreach order {xy yx} {
    if { $order == "xy" } {
      set corner [list $x1 $y0]
    } else {
      set corner [list $x0 $y1]
    }
    lassign $corner cx cy
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set count [expr { int(floor($length / $step)) }]
    set points {}
    set over 0
    for {set i 1} {$i <= $count} {incr i} {
      set along [expr { $i * $length / ($count + 1) }]
      set first [expr { abs($cx - $x0) + abs($cy - $y0) }]
      if { $along <= $first } {
        set f [expr { $first > 0 ? $along / $first : 0 }]
        set px [expr { $x0 + ($cx - $x0) * $f }]
        set py [expr { $y0 + ($cy - $y0) * $f }]
      } else {
        set second [expr { $length - $first }]
        set f [expr { ($along - $first) / $second }]
        set px [expr { $cx + ($x1 - $cx) * $f }]
        set py [expr { $cy + ($y1 - $cy) * $f }]
      }
      lappend points [list $px $py]
      incr over [over_copy $px $py]
    }
    if { $best == {} || $over < [lindex $best 0] } {
      set best [list $over $points]
    }
  }
  return [lindex $best 1]
}

proc own_buffer { name x y input } {
  upvar 1 block block dbu dbu own_master own_master
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set inst [odb::dbInst_create $block $own_master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# -----------------------------------------------------------------------------
# New leaves
# -----------------------------------------------------------------------------
set added 0
set leaves 0
set old_nets {}
dict for {square iterms} $far {
  set cx 0.0
  set cy 0.0
  foreach iterm $iterms {
    lassign [centre_um [$iterm getInst]] x y
    set cx [expr { $cx + $x / [llength $iterms] }]
    set cy [expr { $cy + $y / [llength $iterms] }]
    dict set old_nets [[$iterm getNet] getName] 1
  }
  set best {}
  set early {}
  foreach tap $taps {
    lassign $tap inst x y arrival
    set distance [expr { abs($x - $cx) + abs($y - $cy) }]
    set stages [expr { 1 + int(floor($distance / $own_step_um)) }]
    set reached [expr { $arrival + $stages * $own_stage_ps }]
    if { $reached > $limit } {
      continue
    }
    # The nearest tap, and among taps as near within 10 um the latest one,
    # which leaves the balance step the fewest buffers to add. The balance
    # step adds one buffer (20 to 30 ps) a round, so a leaf more than
    # own_early_ps before the limit costs a further um for every 5 ps: in the
    # first tree of T8, spare_01's two flops took a trunk buffer 31 um away at
    # 92.7 ps, and twelve rounds left them 125 ps before the mean.
    set early [expr { $limit - $reached }]
    set cost [expr { $distance + $early / 100.0 + max(0.0, $early - $own_early_ps) / 5.0 }]
    if { $best == {} || $cost < [lindex $best 0] } {
      set best [list $cost $inst $x $y $arrival $distance]
    }
  }
  if { $best == {} } {
    utl::warn FLW 963 [format "own leaves: no tap early enough for %d flops at (%.1f, %.1f) um" \
      [llength $iterms] $cx $cy]
    continue
  }
  lassign $best cost tap tx ty arrival distance
  set net [[$tap findITerm Y] getNet]
  set name "clock_own_leaf$leaves"
  set index 0
  foreach point [path_points $tx $ty $cx $cy $own_step_um] {
    lassign $point px py
    set net [own_buffer ${name}_r$index $px $py $net]
    incr index
    incr added
  }
  set net [own_buffer $name [expr { $cx + 0.5 }] $cy $net]
  incr added
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "Own leaf: %s, %d flops at (%.1f, %.1f) um from %s at %.1f ps, %.1f um, %d repeaters" \
    $name [llength $iterms] $cx $cy [$tap getName] $arrival $distance $index]
  incr leaves
}

# -----------------------------------------------------------------------------
# Tree buffers left without a load
# -----------------------------------------------------------------------------
# A branch that served only far flops now drives nothing, or only the tree's
# dummy loads, and goes with its loads, from the leaves up.
set removed 0
for {set pass 0} {$pass < 32} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    # A repeater on a clock branch may drive a net of signal type
    set input [$inst findITerm A]
    if { [[$output getNet] getSigType] != "CLOCK" &&
         !([string match wire* [$inst getName]] && $input != "NULL" && [$input getNet] != "NULL" &&
           [[$input getNet] getSigType] == "CLOCK") } {
      continue
    }
    set loads {}
    set real 0
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
        if { ![string match clkload* [[$iterm getInst] getName]] } {
          set real 1
        }
      }
    }
    if { !$real && [[$output getNet] getBTerms] == {} } {
      lappend dead [list $inst [$output getNet] $loads]
    }
  }
  if { [llength $dead] == 0 } {
    break
  }
  foreach entry $dead {
    lassign $entry inst net loads
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 964 "own leaves: $leaves leaves, $added buffers added, $removed unloaded tree buffers removed"
