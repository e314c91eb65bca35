# =============================================================================
# eco_b.tcl  Revision B override in spare gates, metal only
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_b_in.odb 5_eco_b_in.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Allow and override nets of each bank
# -----------------------------------------------------------------------------
# Generated names change with every synthesis, so the nets are found by
# function on the database's own netlist.
set netlist $::env(RESULTS_DIR)/5_eco_b_in.v
write_verilog $netlist -remove_cells [find_physical_only_masters]
set nets_file $::env(RESULTS_DIR)/5_eco_b_nets.tcl
puts [exec python3 $::env(PART_FLOW_DIR)/eco_b_nets.py --netlist $netlist \
  --liberty $::env(PLATFORM_DIR)/lib/NLDM --out $nets_file]
set eco_nets [dict create]
source $nets_file

# The term's nets are read on the QN of its registers, so their polarity is
# checked against the RTL by random simulation before any change is made.
puts [exec python3 $::env(PART_FLOW_DIR)/eco_b_sim.py --netlist $netlist --nets $nets_file \
  --out $::env(OBJECTS_DIR)/eco_b_sim]

# -----------------------------------------------------------------------------
# State before the change
# -----------------------------------------------------------------------------
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set cells_before [cell_state $block]

# -----------------------------------------------------------------------------
# Free spare groups
# -----------------------------------------------------------------------------
# A group is free when its NAND2, NOR2, AOI22 and AO22 still have every input
# on the group's tie net and no output net.
set term_kinds {nand nor aoi ao}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(nand|nor|aoi|ao|tie)$} [$inst getName] -> number kind]} {
    dict set groups $number $kind $inst
  }
}
set free {}
dict for {number members} $groups {
  if {![dict exists $members tie] || [llength [dict keys $members]] < 5} continue
  set low [[[dict get $members tie] findITerm L] getNet]
  set usable 1
  foreach kind $term_kinds {
    if {![dict exists $members $kind]} {
      set usable 0
      break
    }
    foreach iterm [[dict get $members $kind] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne $low} {
        set usable 0
      }
      if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set usable 0
      }
    }
  }
  if {$usable} {
    lappend free $number
  }
}
puts "eco_b: [llength $free] free spare groups of [dict size $groups]"

# -----------------------------------------------------------------------------
# Rewire one group a bank
# -----------------------------------------------------------------------------
# NAND2 and NOR2 decode key[2:0] = 001 from the QN nets, the AOI22 gives spo
# AND key[3], and the AO22 ORs the term into allow ahead of all its loads.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 971 "eco_b: [$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

set touched [dict create]
set used {}
foreach bank {0 1} {
  set allow [$block findNet [dict get $eco_nets $bank allow]]
  set driver [$block findInst [dict get $eco_nets $bank allow_driver]]
  if {$allow eq "NULL" || $driver eq "NULL"} {
    utl::error FLW 972 "eco_b: bank $bank allow net or its driver not in the database"
  }
  set signals [dict create]
  foreach label {spo key6 key5 key4 key3} {
    set net [$block findNet [dict get $eco_nets $bank $label]]
    if {$net eq "NULL"} {
      utl::error FLW 973 "eco_b: bank $bank $label net not in the database"
    }
    dict set signals $label $net
  }

  set loads {}
  foreach iterm [$allow getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads $iterm
  }
  if {![llength $loads] || [llength [$allow getBTerms]]} {
    utl::error FLW 974 "eco_b: bank $bank allow net has no loads or reaches a port"
  }

  # nearest free group to the allow driver and its loads
  set here [centre $driver]
  set best ""
  set best_cost 1e18
  foreach number $free {
    if {$number in $used} continue
    set place [centre [dict get $groups $number ao]]
    set cost [distance $place $here]
    foreach iterm $loads {
      set cost [expr {$cost + double([distance $place [centre [$iterm getInst]]]) / [llength $loads]}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $number
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "eco_b: no free spare group left for bank $bank"
  }
  lappend used $best
  set members [dict get $groups $best]
  set low [[[dict get $members tie] findITerm L] getNet]
  foreach kind $term_kinds {
    [dict get $members $kind] setDoNotTouch 0
  }

  set prefix override_bank$bank
  set key_2_or_1  [odb::dbNet_create $block ${prefix}_key_2_or_1]
  set key_low_001 [odb::dbNet_create $block ${prefix}_key_low_001]
  set spo_key_3   [odb::dbNet_create $block ${prefix}_spo_key_3]
  set allow_b     [odb::dbNet_create $block ${prefix}_allow]

  set nand [dict get $members nand]
  connect_pin $nand A [dict get $signals key5]
  connect_pin $nand B [dict get $signals key4]
  connect_pin $nand Y $key_2_or_1

  set nor [dict get $members nor]
  connect_pin $nor A $key_2_or_1
  connect_pin $nor B [dict get $signals key3]
  connect_pin $nor Y $key_low_001

  set aoi [dict get $members aoi]
  connect_pin $aoi A1 [dict get $signals spo]
  connect_pin $aoi A2 [dict get $signals spo]
  connect_pin $aoi B1 [dict get $signals key6]
  connect_pin $aoi B2 [dict get $signals key6]
  connect_pin $aoi Y $spo_key_3

  set load_names {}
  foreach iterm $loads {
    lappend load_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $allow_b
  }
  set ao [dict get $members ao]
  connect_pin $ao A1 $spo_key_3
  connect_pin $ao A2 $key_low_001
  connect_pin $ao B1 $allow
  connect_pin $ao B2 $allow
  connect_pin $ao Y $allow_b

  foreach kind $term_kinds {
    [dict get $members $kind] setDoNotTouch 1
  }
  foreach net [concat [dict values $signals] [list $allow $low $key_2_or_1 $key_low_001 $spo_key_3 $allow_b]] {
    dict set touched [$net getName] $net
  }

  # cells that read terms of the allow cone directly, as allow AND store
  foreach entry [dict get $eco_nets $bank side_uses] {
    lassign $entry name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    $iterm disconnect
    $iterm connect $allow_b
    lappend load_names $name/$pin
  }
  puts "eco_b: bank $bank uses spare_$best, [format %.1f [expr {double([distance [centre $ao] $here]) / $dbu}]] um\
 from [$driver getName], allow [$allow getName] loads moved: [join $load_names {, }]"

  # Cells that read the complement of a cone term, as NOT allow for a store,
  # move to the NAND2 of the free group nearest to them, which inverts the
  # new allow.
  set complement_uses [dict get $eco_nets $bank side_uses_complement]
  if {![llength $complement_uses]} continue
  set pins {}
  foreach entry $complement_uses {
    lassign $entry name pin
    lappend pins [[$block findInst $name] findITerm $pin]
  }
  set here [centre [[lindex $pins 0] getInst]]
  set best ""
  set best_cost 1e18
  foreach number $free {
    if {$number in $used} continue
    set cost [distance [centre [dict get $groups $number nand]] $here]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $number
    }
  }
  if {$best eq ""} {
    utl::error FLW 979 "eco_b: no free spare group left for the complement of bank $bank"
  }
  lappend used $best
  set inverter [dict get [dict get $groups $best] nand]
  set allow_n [odb::dbNet_create $block ${prefix}_allow_n]
  $inverter setDoNotTouch 0
  connect_pin $inverter A $allow_b
  connect_pin $inverter B $allow_b
  connect_pin $inverter Y $allow_n
  $inverter setDoNotTouch 1
  dict set touched [$allow_n getName] $allow_n
  set load_names {}
  foreach iterm $pins {
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    $iterm disconnect
    $iterm connect $allow_n
    lappend load_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  puts "eco_b: bank $bank complement from spare_${best}_nand, [format %.1f [expr {double($best_cost) / $dbu}]] um\
 from [lindex $load_names 0], loads moved: [join $load_names {, }]"
}

# -----------------------------------------------------------------------------
# Wires of the touched nets
# -----------------------------------------------------------------------------
# As in the top's ECO, the incremental route starts once the touched nets'
# wires are gone, with one pin of each held off until then, so that it
# routes only those nets and strips no other.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_b: [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"

set held {}
set locked [dict create]
dict for {name net} $touched {
  set pin [lindex [$net getITerms] 0]
  if {$pin ne ""} {
    set inst [$pin getInst]
    if {![dict exists $locked [$inst getName]]} {
      dict set locked [$inst getName] [list $inst [$inst isDoNotTouch]]
    }
    $inst setDoNotTouch 0
    $pin disconnect
    lappend held [list $pin $net]
  }
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired $net
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach entry $held {
  lassign $entry pin net
  $pin connect $net
}
dict for {name entry} $locked {
  lassign $entry inst state
  $inst setDoNotTouch $state
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_b_congestion.rpt

set stripped 0
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    incr stripped
  }
}
if {$stripped} {
  utl::error FLW 976 "eco_b: global route removed the wires of $stripped untouched nets"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The router still passes over the whole die, which took 47 minutes on three
# threads for P8 and changed the wires of 24 nets next to the touched ones.
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_b_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# Metal only: every cell keeps its master, place and orientation.
set cells_after [cell_state $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 977 "eco_b: cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    utl::error FLW 978 "eco_b: cell $name was changed, moved or removed"
  }
}
puts "eco_b: [dict size $cells_after] cells, none added, removed, resized or moved"
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
