# =============================================================================
# centre_vias.tcl  Fewer supply via stacks in the spine's centre region
# =============================================================================

# Each M5 strap pair takes a via stack (V2, V3, V4 and an M3 patch) down to
# every rail, which closes M3 and M4 tracks beside it. The centre region,
# where every request bus of the spine meets the arbiter and the broadcast,
# holds the densest cells of the top (T10: 66 to 70% of 1.35 um bins at x =
# 302 to 307 um after the repairs, about 26 pins a square um), and all nine
# markers that T10's router left lay within 1.2 um of the stacks of the
# strap at x = 303.75 um (runs: top_t9). In the centre region's rows only
# every other strap keeps its stacks, so the rails there are fed at a 10.8
# um pitch instead of 5.4 um, from M5 straps that still run across.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set centre_group "NULL"
foreach group [$block getGroups] {
  if { [$group getName] eq "centre" } {
    set centre_group $group
  }
}
if { $centre_group eq "NULL" } {
  utl::error FLW 940 "centre_vias: no centre group"
}
set region [lindex [[$centre_group getRegion] getBoundaries] 0]
set x0 [$region xMin]
set x1 [$region xMax]
set y0 [$region yMin]
set y1 [$region yMax]

# The M5 straps of pdn.tcl: a pair every 5.4 um from 1.35 um, the first net
# at the offset and the second 0.192 um east of it. Pairs with an even index
# lose their stacks, except where a rail segment would keep none: the rows
# at the region's edges are cut by the copies' keep-outs, and in T12 two
# VDD rail pieces of 6 um (x = 278.5 to 284.4 um) lost their only stack and
# failed the final report's connectivity check (PSM-0069).
set strap_offset 1.35
set strap_pitch  5.4
set pair_width   0.35
set removed 0
set kept    0
set pairs {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    # Stacks by their centre, and the M2 rail segments
    set stacks   [dict create]
    set segments {}
    foreach box [$swire getWires] {
      set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getBottomLayer] getName] in {M2 M3 M4} } {
          dict lappend stacks "$cx $cy" $box
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if { $layer eq "M3" && [$box getDX] < 200 && [$box getDY] < 200 } {
          dict lappend stacks "$cx $cy" $box
        } elseif { $layer eq "M2" && [$box getDX] > [$box getDY] } {
          lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    # Each stack's segment, and whether its pair loses its stacks
    set on_segment [dict create]
    dict for {centre boxes} $stacks {
      lassign $centre cx cy
      set segment -1
      set index 0
      foreach box $segments {
        lassign $box sx0 sx1 sy0 sy1
        if { $cx >= $sx0 && $cx <= $sx1 && $cy >= $sy0 && $cy <= $sy1 } {
          set segment $index
          break
        }
        incr index
      }
      set pair [expr { int(floor(($cx / double($dbu) - $strap_offset + 0.1) / $strap_pitch)) }]
      set into [expr { $cx / double($dbu) - $strap_offset - $pair * $strap_pitch }]
      set doomed [expr { $cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1 &&
                         $pair % 2 == 0 && $into >= -0.1 && $into <= $pair_width }]
      dict lappend on_segment $segment [list $centre $doomed $pair]
    }
    dict for {segment entries} $on_segment {
      set left 0
      foreach entry $entries {
        if { ![lindex $entry 1] } {
          incr left
        }
      }
      foreach entry $entries {
        lassign $entry centre doomed pair
        if { !$doomed } {
          continue
        }
        if { $left == 0 || $segment < 0 } {
          incr kept
          continue
        }
        foreach box [dict get $stacks $centre] {
          odb::dbSBox_destroy $box
          incr removed
        }
        dict set pairs $pair 1
      }
    }
  }
}
utl::info FLW 943 "centre_vias: $kept stacks kept as the only ones of their rail segment"
if { $removed == 0 } {
  utl::error FLW 941 "centre_vias: no via stack found in the centre region"
}
set xs {}
foreach index [lsort -integer [dict keys $pairs]] {
  lappend xs [format %.2f [expr { $strap_offset + $index * $strap_pitch }]]
}
utl::info FLW 942 "centre_vias: $removed via and patch shapes removed at the strap pairs x = [join $xs {, }] um"

# The grid must stay connected: the step fails where a rail lost its feed.
foreach name {VDD VSS} {
  if { [catch {check_power_grid -net $name} message] } {
    utl::error FLW 944 "centre_vias: the $name grid is no longer connected ($message)"
  }
}
