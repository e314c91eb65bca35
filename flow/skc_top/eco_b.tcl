# =============================================================================
# eco_b.tcl  Revision B sticky parity bit in spare cells, metal only
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
if {![env_var_exists_and_non_empty TOP_ECO_B_TREE]} {
  utl::error FLW 992 "eco_b: TOP_ECO_B_TREE, the patched tree, is not set"
}
load_design 5_eco_b_in.odb 5_eco_b_in.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Nets by function
# -----------------------------------------------------------------------------
# Generated names change with every synthesis, so the nets are found by
# function on the database's own netlist, and their polarity is checked
# against the RTL by random simulation before any change is made.
set netlist $::env(RESULTS_DIR)/5_eco_b_in.v
write_verilog $netlist -remove_cells [find_physical_only_masters]
set nets_file $::env(RESULTS_DIR)/5_eco_b_nets.tcl
puts [exec python3 $::env(TOP_FLOW_DIR)/eco_b_nets.py --netlist $netlist \
  --liberty $::env(PLATFORM_DIR)/lib/NLDM --out $nets_file]
set eco_nets [dict create]
source $nets_file
puts [exec python3 $::env(TOP_FLOW_DIR)/eco_b_sim.py --netlist $netlist --nets $nets_file \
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

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set cells_before [cell_state $block]

# -----------------------------------------------------------------------------
# Spare groups and their free cells
# -----------------------------------------------------------------------------
# A gate is free when every input is on its group's tie net and its output
# has no net, and a flop when its D is on the tie net.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(nand|nor|inv|aoi|oai|ao|flop0|flop1|tie)$} [$inst getName] -> number kind]} {
    dict set groups $number $kind $inst
  }
}

proc is_free {members kind} {
  if {![dict exists $members tie] || ![dict exists $members $kind]} {
    return 0
  }
  set low [[[dict get $members tie] findITerm L] getNet]
  set inst [dict get $members $kind]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin [$mterm getName]
    if {[string match flop* $kind]} {
      if {$pin eq "D" && [$iterm getNet] ne $low} {
        return 0
      }
    } elseif {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne $low} {
      return 0
    } elseif {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc group_centre {members} {
  set sum_x 0
  set sum_y 0
  dict for {kind inst} $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [dict size $members]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# -----------------------------------------------------------------------------
# Spare flop on a free clk leaf, nearest to regs
# -----------------------------------------------------------------------------
# The clock pin is followed back through buffers to its port. A clock gate
# on the way rules the flop out, because a shut gate would miss a set.
proc free_clock {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach port [$net getBTerms] {
      return [expr {[$port getName] eq "clk"}]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_regs/* [$inst getName]]} {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {!$count} {
  utl::error FLW 980 "eco_b: no u_regs cell in the database"
}
set regs_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

set gate_kinds(A) {nor aoi nand ao oai}
set gate_kinds(B) {nor aoi nand oai ao}
set gate_kinds(C) {inv nor nand ao}

set flop ""
set best 1e18
dict for {number members} $groups {
  foreach kind {flop0 flop1} {
    if {![is_free $members $kind]} continue
    set usable [free_clock [[dict get $members $kind] findITerm CLK]]
    foreach gate $gate_kinds(A) {
      set usable [expr {$usable && [is_free $members $gate]}]
    }
    if {!$usable} continue
    set cost [distance [centre [dict get $members $kind]] $regs_centre]
    if {$cost < $best} {
      set best $cost
      set flop [dict get $members $kind]
      set group(A) $number
    }
  }
}
if {$flop eq ""} {
  utl::error FLW 981 "eco_b: no free spare flop on an ungated clk leaf"
}
set flop_distance [expr {double($best) / $dbu}]

# The other two groups are the nearest ones with their cells free.
set used [list $group(A)]
set here [group_centre [dict get $groups $group(A)]]
foreach label {B C} {
  set best 1e18
  dict for {number members} $groups {
    if {$number in $used} continue
    set usable 1
    foreach gate $gate_kinds($label) {
      set usable [expr {$usable && [is_free $members $gate]}]
    }
    if {!$usable} continue
    set cost [distance [group_centre $members] $here]
    if {$cost < $best} {
      set best $cost
      set group($label) $number
    }
  }
  if {$best == 1e18} {
    utl::error FLW 982 "eco_b: no free spare group left for group $label"
  }
  lappend used $group($label)
}
foreach label {A B C} {
  set group_cells($label) [dict get $groups $group($label)]
  set place($label) [group_centre $group_cells($label)]
}
set chain_before [list [pin_net $flop SI] [pin_net $flop SE] [pin_net $flop CLK] [pin_net $flop QN]]
if {[lindex $chain_before 3] eq ""} {
  utl::error FLW 983 "eco_b: [$flop getName] has no QN net, so it is on no scan chain"
}
puts "eco_b: status_kperr is [$flop getName], [format %.1f $flop_distance] um from regs;\
 groups A spare_$group(A), B spare_$group(B), C spare_$group(C)"

# -----------------------------------------------------------------------------
# Existing nets
# -----------------------------------------------------------------------------
# Of the nets that carry a signal, the one whose driver lies nearest to the
# group that reads it is used.
proc nearest_net {label where} {
  upvar 1 block block eco_nets eco_nets
  set best ""
  set best_cost 1e18
  foreach name [dict get $eco_nets $label] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 984 "eco_b: $label net $name not in the database"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cost [distance [centre [$iterm getInst]] $where]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 985 "eco_b: no driven net carries $label"
  }
  return $best
}

foreach {label reader} {perr_flags0 A perr_flags1 A perr_flags2 A perr_flags3 A perr_valid A rst_n A
                        perr_flags4 B perr_flags5 B perr_flags6 B perr_flags7 B write_bit B
                        select C address0 C access C write C} {
  set signal($label) [nearest_net $label $place($reader)]
}
set read_old [$block findNet [dict get $eco_nets read_bit]]
set read_register [$block findInst [dict get $eco_nets read_register]]
if {$read_old eq "NULL" || $read_register eq "NULL" ||
    [[$read_register findITerm D] getNet] ne $read_old} {
  utl::error FLW 986 "eco_b: read data bit 0 or its register not in the database"
}
set kperr [[$flop findITerm QN] getNet]

# -----------------------------------------------------------------------------
# Rewire
# -----------------------------------------------------------------------------
# The flop holds the next state inverted, so its QN is KPERR itself:
# D = NOT (rst_n AND (set OR (KPERR AND NOT clear))).
set touched [dict create]
proc touch {net} {
  upvar 1 touched touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc connect_pin {inst pin net} {
  upvar 1 touched touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 987 "eco_b: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc wire_cell {label kind connections} {
  upvar 1 group_cells group_cells touched touched
  set inst [dict get $group_cells($label) $kind]
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    connect_pin $inst $pin $net
  }
  $inst setDoNotTouch 1
}

foreach name {none_1_0 none_3_2 any_3_0 none_5_4 none_7_6 any_7_4 set pair_select_n status_select
              write_n clear_bit_n keep next_n read_data} {
  set new($name) [odb::dbNet_create $block kperr_$name]
}

wire_cell A nor  [list A $signal(perr_flags0) B $signal(perr_flags1) Y $new(none_1_0)]
wire_cell A aoi  [list A1 $signal(perr_flags2) A2 $signal(perr_flags2) B1 $signal(perr_flags3) B2 $signal(perr_flags3) \
                       Y $new(none_3_2)]
wire_cell A nand [list A $new(none_1_0) B $new(none_3_2) Y $new(any_3_0)]
wire_cell B nor  [list A $signal(perr_flags4) B $signal(perr_flags5) Y $new(none_5_4)]
wire_cell B aoi  [list A1 $signal(perr_flags6) A2 $signal(perr_flags6) B1 $signal(perr_flags7) B2 $signal(perr_flags7) \
                       Y $new(none_7_6)]
wire_cell B nand [list A $new(none_5_4) B $new(none_7_6) Y $new(any_7_4)]
wire_cell A ao   [list A1 $signal(perr_valid) A2 $new(any_3_0) B1 $signal(perr_valid) B2 $new(any_7_4) Y $new(set)]

wire_cell C inv  [list A $signal(select) Y $new(pair_select_n)]
wire_cell C nor  [list A $new(pair_select_n) B $signal(address0) Y $new(status_select)]
wire_cell C nand [list A $signal(access) B $signal(write) Y $new(write_n)]
wire_cell B oai  [list A1 $signal(write_bit) A2 $signal(write_bit) B1 $new(status_select) B2 $new(status_select) \
                       Y $new(clear_bit_n)]
wire_cell B ao   [list A1 $kperr A2 $new(write_n) B1 $kperr B2 $new(clear_bit_n) Y $new(keep)]
wire_cell A oai  [list A1 $new(set) A2 $new(keep) B1 $signal(rst_n) B2 $signal(rst_n) Y $new(next_n)]
connect_pin $flop D $new(next_n)

wire_cell C ao   [list A1 $new(status_select) A2 $kperr B1 $read_old B2 $read_old Y $new(read_data)]
connect_pin $read_register D $new(read_data)

foreach label [lsort [array names signal]] {
  lappend used_nets "$label [$signal($label) getName]"
}
puts "eco_b: nets read: [join $used_nets {, }], read bit [$read_old getName]"

# The rewired netlist is simulated against the patched RTL before any wire
# is touched, which catches a wrong connection ahead of the long route.
set wired_netlist $::env(RESULTS_DIR)/5_eco_b_wired.v
write_verilog $wired_netlist -remove_cells [find_physical_only_masters]
set wired_nets $::env(RESULTS_DIR)/5_eco_b_wired_nets.tcl
set stream [open $wired_nets w]
puts $stream "dict set eco_nets kperr {{[$kperr getName]}}"
puts $stream "dict set eco_nets read_bit {{[$new(read_data) getName]}}"
close $stream
puts [exec python3 $::env(TOP_FLOW_DIR)/eco_b_sim.py --revision B --rtl $::env(TOP_ECO_B_TREE) \
  --netlist $wired_netlist --nets $wired_nets --out $::env(OBJECTS_DIR)/eco_b_sim_wired]

# -----------------------------------------------------------------------------
# Wires of the touched nets
# -----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)

# fastroute.tcl blocks the copies' open edge strips up to M4. A top routed
# before that rule (T5) has wires inside them, which the router reads as
# shorts and mends by moving untouched neighbours, so those nets are routed
# again with the touched ones.
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend blockages [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked [dict create]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} continue
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {![dict exists $blocked [$net getName]] && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      foreach blockage $blockages {
        lassign $blockage layer left bottom right top
        if {[$shape getTechLayer] eq $layer && [$shape xMax] > $left && [$shape xMin] < $right &&
            [$shape yMax] > $bottom && [$shape yMin] < $top} {
          dict set blocked [$net getName] $net
        }
      }
    }
  }
}

# The router can stop with DRT-1231 on a pin of an untouched net whose
# access the rerouted wires took. The stage then runs again with the nets of
# the pins that it has named so far (one a line, as the router prints them)
# rerouted too.
set access_file $::env(RESULTS_DIR)/5_eco_b_access_pins.txt
if {[file exists $access_file]} {
  set stream [open $access_file r]
  foreach pin_name [split [string trim [read $stream]] "\n"] {
    set pin_name [string trim $pin_name]
    if {$pin_name eq ""} continue
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 993 "eco_b: no instance for the pin $pin_name that the router named"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 994 "eco_b: no net on the pin $pin_name that the router named"
    }
    set net [$iterm getNet]
    if {![dict exists $touched [$net getName]]} {
      dict set blocked [$net getName] $net
      puts "eco_b: [$net getName] rerouted for the pin $pin_name without access"
    }
  }
  close $stream
}

# As in the top's timing ECO, the incremental route starts once the touched
# nets' wires are gone, with one pin of each held off until then, so that it
# routes only those nets and strips no other.
set rerouted [dict merge $touched $blocked]
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_b: [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"
puts "eco_b: [dict size $blocked] untouched nets rerouted out of a blockage: [lsort [dict keys $blocked]]"

set held {}
set locked [dict create]
dict for {name net} $rerouted {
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
  utl::error FLW 988 "eco_b: global route removed the wires of $stripped untouched nets"
}

# -----------------------------------------------------------------------------
# Detailed route, fill and supplies
# -----------------------------------------------------------------------------
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_b_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "eco_b: detailed route took [expr {[clock seconds] - $start}] s"
if {[env_var_equals USE_FILL 1]} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

# Metal only: every cell keeps its master, place and orientation, and the
# flop keeps its chain.
set cells_after [cell_state $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 989 "eco_b: cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    utl::error FLW 990 "eco_b: cell $name was changed, moved or removed"
  }
}
set chain_after [list [pin_net $flop SI] [pin_net $flop SE] [pin_net $flop CLK] [pin_net $flop QN]]
if {$chain_after ne $chain_before} {
  utl::error FLW 991 "eco_b: [$flop getName] left its chain ($chain_before, now $chain_after)"
}
puts "eco_b: [dict size $cells_after] cells, none added, removed, resized or moved;\
 [$flop getName] keeps SI, SE, CLK and QN"
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
