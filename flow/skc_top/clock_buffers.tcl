# =============================================================================
# clock_buffers.tcl  Tree buffers out of the channels
# =============================================================================

# The stock tree splits the free clock's sink region (the spine, the west end
# and the spare groups in the edge strips) at fixed fractions, and a branch
# point that falls over a copy is legalized to a free site nearby, which can
# be in a vertical channel between two copies. In T3 two such buffers stood
# at x = 149.5 um, 15 and 31 um below the spine, while every pin they served
# was in the west end or the spine. Global routing found no room at the
# channel's mouth, where the key-set buses turn into the spine, and took
# their input net round the south strip: 407 um of wire for 97 um of span,
# 355 ps at FF once routed.
#
# Each tree buffer standing in a channel, none of whose pins' cells other
# than tree buffers is in that channel, moves to the median of those cells
# (the cb_middle of two), pulled out of any copy to the nearest edge. Buffers
# are taken from the leaves up, so that a branch follows the buffers it
# drives. Legalization comes later.
#
# Everything runs inside procedures named cb_*, since the flow sources this
# beside the copy tree's script, whose variables and procedures it must not
# touch.

# The channel (x0 x1 y0 y1) between two copies of one row that holds a
# point, or {} when the point is not in such a channel
proc cb_channel_of { x y } {
  global cb_copies
  set left  {}
  set right {}
  foreach copy $cb_copies {
    lassign $copy x0 y0 x1 y1
    if { $y < $y0 || $y > $y1 } {
      continue
    }
    if { $x > $x0 && $x < $x1 } {
      return {}
    }
    if { $x1 <= $x && ($left == {} || $x1 > [lindex $left 0]) } {
      set left [list $x1 $y0 $y1]
    }
    if { $x0 >= $x && ($right == {} || $x0 < [lindex $right 0]) } {
      set right [list $x0 $y0 $y1]
    }
  }
  if { $left == {} || $right == {} } {
    return {}
  }
  return [list [lindex $left 0] [lindex $right 0] \
    [expr { max([lindex $left 1], [lindex $right 1]) }] \
    [expr { min([lindex $left 2], [lindex $right 2]) }]]
}

proc cb_inside { x y box } {
  lassign $box x0 x1 y0 y1
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}

# The cb_middle of two values, the median of more
proc cb_middle { values } {
  set sorted [lsort -real $values]
  if { [llength $sorted] == 2 } {
    return [expr { ([lindex $sorted 0] + [lindex $sorted 1]) / 2 }]
  }
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# A point over a copy goes to the nearest point outside it, 1 um clear
proc cb_out_of_copies { x y } {
  global cb_copies cb_dbu
  set clear [expr { 1.0 * $cb_dbu }]
  foreach copy $cb_copies {
    lassign $copy x0 y0 x1 y1
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    set best [list [expr { $x - $x0 }] [expr { $x0 - $clear }] $y]
    foreach option [list \
        [list [expr { $x1 - $x }] [expr { $x1 + $clear }] $y] \
        [list [expr { $y - $y0 }] $x [expr { $y0 - $clear }]] \
        [list [expr { $y1 - $y }] $x [expr { $y1 + $clear }]]] {
      if { [lindex $option 0] < [lindex $best 0] } {
        set best $option
      }
    }
    return [lrange $best 1 2]
  }
  return [list $x $y]
}

proc cb_centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc move_clock_buffers {} {
  global cb_copies cb_dbu
  set block [ord::get_db_block]
  set cb_dbu [$block getDbUnitsPerMicron]
  set cb_copies {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set box [$inst getBBox]
      lappend cb_copies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Tree buffers are named clkbuf_LEVEL_BRANCH_REPEATER_NET, or
  # clkbuf_LEVEL_BRANCH__f_NET on a gated net. A long branch is a chain of
  # repeaters, whose later ones are nearer the leaves.
  set buffers {}
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_(\d+)_\d+_(\d*)} [$inst getName] -> level repeater] } {
      lappend buffers [list [expr { $level * 1000 + ($repeater eq "" ? 0 : $repeater) }] $inst]
    }
  }

  # Siblings on one net pull each other, so the moves are repeated until none
  # is left, at most four times.
  set moved 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved_now 0
    foreach entry [lsort -integer -decreasing -index 0 $buffers] {
      set inst [lindex $entry 1]
      lassign [cb_centre_of $inst] x y
      set channel [cb_channel_of $x $y]
      if { $channel == {} } {
        continue
      }
      set xs {}
      set ys {}
      set local 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach other [$net getITerms] {
          if { [$other getInst] == $inst } {
            continue
          }
          lassign [cb_centre_of [$other getInst]] px py
          if { [cb_inside $px $py $channel] && ![string match clkbuf_* [[$other getInst] getName]] } {
            set local 1
          }
          lappend xs $px
          lappend ys $py
        }
      }
      if { $local || [llength $xs] == 0 } {
        continue
      }
      lassign [cb_out_of_copies [cb_middle $xs] [cb_middle $ys]] tx ty
      set master [$inst getMaster]
      set die [$block getDieArea]
      set lx [expr { int(max([$die xMin], min([$die xMax] - [$master getWidth], $tx - [$master getWidth] / 2.0))) }]
      set ly [expr { int(max([$die yMin], min([$die yMax] - [$master getHeight], $ty - [$master getHeight] / 2.0))) }]
      $inst setLocation $lx $ly
      $inst setPlacementStatus PLACED
      puts [format "Clock buffer: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
        [expr { $x / double($cb_dbu) }] [expr { $y / double($cb_dbu) }] \
        [expr { $tx / double($cb_dbu) }] [expr { $ty / double($cb_dbu) }]]
      incr moved
      incr moved_now
    }
    if { $moved_now == 0 } {
      break
    }
  }
  puts "Clock buffers: $moved moves out of the channels in [expr { $pass + 1 }] passes"
}

move_clock_buffers
