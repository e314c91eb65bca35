# =============================================================================
# eco.tcl  Timing ECO on the routed top
# =============================================================================

# The flow repairs the top on global-route parasitics. Once routed, nets that
# detoured come out longer and the tree's leaves move, so the last setup and
# hold misses are repaired here on the routed database with its extracted
# parasitics. Cells already placed stay where they are, only new and resized
# cells are legalized, and only nets whose pins changed (and those of the
# flow router's last markers) are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]
# Each stage of the flow bars the same cells; a run script has to itself.
set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Extracted parasitics and the constraints with the tree built
# -----------------------------------------------------------------------------
# The kit's extraction rules have one RC model, so both corners read the
# routed database's own SPEF. The SDC names the register nearest the mean
# clock arrival for the port budgets when it is read, so it is read on the
# extracted parasitics: the written SDC names the register chosen on
# earlier parasitics (on T13 at the tree stage, g_ks_in[6].u_ks_in/held[1],
# 27 ps before the routed mean at SS), which made the copies' request
# inputs read +4.2 ps here against -22.9 ps with the register named again
# (sign-off -26.3 ps). Loads set by the SDC count only once the SPEF is
# read after them.
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -scenes slow -format end -group_path_count 20
  report_checks -path_delay min -scenes fast -format end -group_path_count 10
}
eco_report "before"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    foreach port [$net getBTerms] {
      lappend pins [$port getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

remove_fillers
set before [cell_state $block]
set nets_before [net_state $block]
# By name: the repair removes instances, and their handles then dangle
# (T13: a crash on the first use after the repair).
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unlocked [$inst getName]
  }
}

# The resizer tells the global router of every cell it changes, and an
# uninitialized router crashes on that (T13: addDirtyNet in the first swap).
# It is therefore started and ended once here, before any change, with the
# flow's layers and adjustments; it routes nothing then.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
global_route -end_incremental

# Hold buffers on the copies' request inputs. The flow read the port budgets
# against a register 27 ps before the routed mean (above), so it judged
# those inputs 27 ps better for setup and about 11 ps worse for hold than
# sign-off, and put BUFx2 hold buffers on them that sign-off finds 12 to
# 26 ps short of setup at SS with about 25 ps of hold to spare at FF. On
# each port-to-copy path that misses the setup margin at SS and has at
# least eco_hold_room_ps of hold at FF, the first hold buffer is taken out
# (a BUFx2 takes about 16 ps at FF); the hold pass below puts back what the
# hold at FF then needs. The resizer's own buffer removal crashes on the
# extracted parasitics (T13: stitchTrees), so this is done here.
set eco_hold_room_ps 20.0
proc eco_block_pin {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}
set eco_setup_margin [sta::time_ui_sta $::env(ECO_SETUP_MARGIN)]
set removable [dict create]
# A search frees the paths of the one before, so each path is read out
# before the next search.
set candidates {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  # A path's pins come from its endpoint back to its start.
  set pins [lreverse [[$end path] pins]]
  set first [lindex $pins 0]
  if {![$first is_top_level_port] || ![eco_block_pin [$end pin]]} continue
  set buffer ""
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match hold* $name] && [string match BUF* [get_property $inst ref_name]]} {
      set buffer $name
      break
    }
  }
  lappend candidates [list [get_full_name $first] [get_full_name [$end pin]] \
                        [sta::time_sta_ui [$end slack]] $buffer]
}
foreach candidate $candidates {
  lassign $candidate start end_name setup_ps buffer
  set hold_end [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $end_name]] 0]
  if {$hold_end eq ""} continue
  set hold_ps [sta::time_sta_ui [$hold_end slack]]
  if {$buffer ne "" && $hold_ps >= $eco_hold_room_ps} {
    dict set removable $buffer 1
    puts [format "eco: %s on %s -> %s out (setup %.1f ps at SS, hold %.1f ps at FF)" \
            $buffer $start $end_name $setup_ps $hold_ps]
  } else {
    puts [format "eco: %s -> %s kept (setup %.1f ps at SS, hold %.1f ps at FF)" \
            $start $end_name $setup_ps $hold_ps]
  }
}
if {[dict size $removable]} {
  # remove_buffers with no instance removes every buffer in the design.
  remove_buffers {*}[dict keys $removable]
}
puts "eco: [dict size $removable] hold buffers taken out"

# Setup by sizing, threshold swaps, pin swaps and buffering (no cloning,
# which spreads a change over many nets, and no buffer removal, which
# crashes here), then hold, which does not break setup.
# A second round takes back the setup that the hold buffers' load costs
# (T13: kc_ready's hold buffers left u_kc_commit's queue gate enable at
# +5.1 ps after the first). With ECO_SKIP_PIN_SWAP set, no pins are swapped:
# a swap moves a wire to a pin that the net's extracted parasitics do not
# name, and the estimate then leaves that wire out (T16E2: the swap on
# u_ks_arb's full adder _1255_ read +32.6 ps at SS and gave +9.7 ps
# routed). Cells that eco_inputs.tcl set do not touch stay as they are.
set eco_pin_swap [expr {[info exists ::env(ECO_SKIP_PIN_SWAP)] && $::env(ECO_SKIP_PIN_SWAP) ? {-skip_pin_swap} : {}}]
foreach round {1 2} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning \
    -skip_buffer_removal {*}$eco_pin_swap -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
eco_report "after the repair, on the routed parasitics of unchanged nets"

# -----------------------------------------------------------------------------
# Edge pins beside the M5 straps
# -----------------------------------------------------------------------------
# The die grid's M5 straps run to the north and south edges, and a pin on M5
# whose edge is less than 0.1 um from one leaves the router no legal access
# (T3: shorts; T4: 98 spacing violations at 0.054 to 0.066 um). Each such pin
# moves along the edge to the nearest free M5 track that is clear, and its
# net is routed again.
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set clear [expr { round(0.1 * $dbu) }]
set pitch [expr { round(0.048 * $dbu) }]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 10 * $dbu } {
        continue
      }
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
proc eco_near_strap { x0 x1 } {
  upvar 1 straps straps clear clear
  foreach strap $straps {
    lassign $strap s0 s1
    if { $x1 + $clear > $s0 && $x0 - $clear < $s1 } {
      return 1
    }
  }
  return 0
}
set edge_pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] ne "M5" } {
        continue
      }
      if { [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax] } {
        lappend edge_pins [list $port [$box xMin] [$box xMax] [expr { [$box yMin] == [$die yMin] }]]
      }
    }
  }
}
set taken [dict create]
foreach entry $edge_pins {
  lassign $entry port x0 x1 south
  dict set taken [list $south [expr { ($x0 + $x1) / 2 }]] 1
}
set moved_pins {}
foreach entry $edge_pins {
  lassign $entry port x0 x1 south
  if { ![eco_near_strap $x0 $x1] } {
    continue
  }
  set centre [expr { ($x0 + $x1) / 2 }]
  set target {}
  for {set step 1} {$step <= 12 && $target == {}} {incr step} {
    foreach sign {-1 1} {
      set shift [expr { $sign * $step * $pitch }]
      set candidate [expr { $centre + $shift }]
      if { ![dict exists $taken [list $south $candidate]] &&
           ![eco_near_strap [expr { $x0 + $shift }] [expr { $x1 + $shift }]] } {
        set target $candidate
        break
      }
    }
  }
  if { $target == {} } {
    utl::error FLW 962 "eco: no clear M5 track near [$port getName]"
  }
  dict unset taken [list $south $centre]
  dict set taken [list $south $target] 1
  set y [expr { $south ? [$die yMin] : [$die yMax] }]
  place_pin -pin_name [$port getName] -layer M5 \
    -location [list [expr { $target / double($dbu) }] [expr { $y / double($dbu) }]] \
    -pin_size {0.024 0.2} -force_to_die_boundary
  lappend moved_pins [$port getNet]
}
puts "eco: [llength $moved_pins] edge pins moved clear of the M5 straps"

# Every cell that was there before and kept its master is locked, so that
# legalization moves only new and resized ones; new cells over a copy join
# the nearest region first.
set locked_now {}
foreach name $unlocked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked_now $name
  }
}
source $::env(TOP_FLOW_DIR)/join_regions.tcl
detailed_placement -max_displacement {50 50}
foreach name $locked_now {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Wires of the touched nets
# -----------------------------------------------------------------------------
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $moved_pins {
  dict set touched [$net getName] $net
}
# The flow router's last markers name their nets; those are routed again.
set markers 0
if {[info exists ::env(ECO_ROUTE_DRC)] && [file exists $::env(ECO_ROUTE_DRC)]} {
  set stream [open $::env(ECO_ROUTE_DRC) r]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      # The report writes the database's own name, escapes included.
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 964 "eco: no net $name named by the router's report"
      }
      if {![$net isSpecial]} {
        dict set touched [$net getName] $net
        incr markers
      }
    }
  }
  close $stream
}
puts "eco: $markers nets of the router's markers rerouted"
# The router can stop with DRT-1231 on a pin of an untouched net whose
# access the rerouted wires took; the stage then runs again with the nets of
# the pins it has named (top.mk).
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set stream [open $::env(ECO_ACCESS_PINS) r]
  foreach pin_name [split [string trim [read $stream]] "\n"] {
    set pin_name [string trim $pin_name]
    if {$pin_name eq ""} continue
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 965 "eco: no instance for the pin $pin_name that the router named"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 966 "eco: no net on the pin $pin_name that the router named"
    }
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    puts "eco: [$net getName] rerouted for the pin $pin_name without access"
  }
  close $stream
}
dict for {name pins} [net_state $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

# The incremental route counts every wire in the database as blockage and
# routes again only the nets whose pins changed after it started. Started
# before the repair (T5), it also counted the old wires of the touched nets,
# found the spine overflowed and ripped up 1,224 more nets, stripping the
# wires of 1,166 untouched ones. It therefore starts once those wires are
# gone, with one pin of every touched net held off until then.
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
# The routing layers and capacity adjustments of the flow's global route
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
set stripped 0
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    incr stripped
  }
}
if {$stripped} {
  utl::error FLW 963 "eco: global route removed the wires of $stripped untouched nets"
}

# -----------------------------------------------------------------------------
# Detailed route, fill and supplies
# -----------------------------------------------------------------------------
set start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
