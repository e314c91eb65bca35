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
# lose their stacks.
set strap_offset 1.35
set strap_pitch  5.4
set pair_width   0.35
set removed 0
set pairs {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      set cx [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set cy [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      if { $cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1 } {
        continue
      }
      set index [expr { int(floor(($cx / $dbu - $strap_offset + 0.1) / $strap_pitch)) }]
      set into  [expr { $cx / $dbu - $strap_offset - $index * $strap_pitch }]
      if { $index % 2 != 0 || $into < -0.1 || $into > $pair_width } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if { $bottom ni {M2 M3 M4} } {
          continue
        }
      } elseif { [[$box getTechLayer] getName] ne "M3" } {
        continue
      }
      lappend doomed $box
      dict set pairs $index 1
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if { $removed == 0 } {
  utl::error FLW 941 "centre_vias: no via stack found in the centre region"
}
set xs {}
foreach index [lsort -integer [dict keys $pairs]] {
  lappend xs [format %.2f [expr { $strap_offset + $index * $strap_pitch }]]
}
utl::info FLW 942 "centre_vias: $removed via and patch shapes removed at the strap pairs x = [join $xs {, }] um"
