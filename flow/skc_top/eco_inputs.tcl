# =============================================================================
# eco_inputs.tcl  Hold on the copies' port inputs, before the second timing ECO
# =============================================================================

# The inputs that run from a port through the top into a copy have a narrow
# window (copy_hold.tcl): the port budgets give them 470 ps of external delay
# at SS and none at FF, and the copy's view asks for its own setup and hold
# behind its clock pin. On T16E (the top after its first ECO) sign-off read
# hold misses of 1 to 8 ps at FF on every copy's fill_valid with 20 to 33 ps
# of setup at SS, and the resizer left them: a BUFx2 hold buffer adds about
# 12 ps at FF and costs about 30 ps at SS. Finer steps exist: an LVT BUFx2
# costs about 23 ps at SS for 10 ps at FF, a threshold swap of a buffer
# already on the path to LVT gains about 7 ps at SS for 2 ps at FF, and a
# BUFx4 in place of the first buffer after the port loads the port and adds
# about 5 ps at FF for 12 ps at SS (all read on T16E in a session of the
# flow).
#
# Each copy input whose hold at FF is under ECO_INPUT_HOLD (ps) is therefore
# tried with each of the moves below on the routed parasitics, and keeps the
# one that gives the largest of the smaller of its hold at FF and its setup
# at SS, if that is above the present one and its hold is at least 0. The
# path's cells are then set do not touch for the repair in eco.tcl. A new
# buffer stands at the copy's pin, so that the existing net keeps its route
# and only a short net is new. The result is written for the second timing
# ECO (eco.tcl), and the pins of every changed net go to its list of pins
# whose nets are routed again (ECO_ACCESS_PINS).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_inputs_in.odb 5_inputs_in.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The SPEF, then the SDC on it, then the SPEF again (eco.tcl gives the
# reason).
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set hold_target [sta::time_ui_sta $::env(ECO_INPUT_HOLD)]

# Setup at SS and hold at FF at one pin, in ps. A search frees the paths of
# the one before, so each slack is read out at once.
proc input_slacks {pin_name} {
  set pin [get_pins $pin_name]
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]]
  set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0] slack]]
  return [list $setup $hold]
}

proc input_score {slacks} {
  return [expr {min([lindex $slacks 0], [lindex $slacks 1])}]
}

# The cells that drive the path into a copy pin, from the port on.
proc input_drivers {pin_name} {
  set pins [[[lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $pin_name]] 0] path] pins]
  set drivers {}
  foreach pin [lreverse $pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    lappend drivers [get_full_name [$pin instance]]
  }
  return $drivers
}

# A move is a list of steps: {swap INST MASTER} or {insert MASTER}. Each is
# applied, judged and undone in turn; the best is applied again.
set eco_inserted 0
proc apply_move {pin_name move} {
  global block eco_inserted eco_inserted_name
  set undo {}
  foreach step $move {
    switch [lindex $step 0] {
      swap {
        lassign $step - inst_name master
        set inst [$block findInst $inst_name]
        lappend undo [list swap $inst_name [[$inst getMaster] getName]]
        replace_cell $inst_name $master
      }
      insert {
        set master [lindex $step 1]
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          utl::error FLW 968 "eco_inputs: no location for the pin $pin_name"
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set net [$iterm getNet]
        incr eco_inserted
        set name eco_input_hold$eco_inserted
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins [get_pins $pin_name] \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net
        # The buffer is the new driver of the pin's net, whatever name the
        # command gave it.
        set buffer ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set buffer [[$other getInst] getName]
          }
        }
        if {$buffer eq "" || [[[$block findInst $buffer] getMaster] getName] ne $master} {
          utl::error FLW 970 "eco_inputs: no $master found driving $pin_name after the insertion"
        }
        set eco_inserted_name $buffer
        lappend undo [list insert $buffer]
      }
    }
  }
  return [lreverse $undo]
}

proc undo_move {undo} {
  global block
  foreach step $undo {
    switch [lindex $step 0] {
      swap {
        replace_cell [lindex $step 1] [lindex $step 2]
      }
      insert {
        set inst [$block findInst [lindex $step 1]]
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$out_net getITerms] {
          if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
          }
        }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $in_net
        }
        odb::dbNet_destroy $out_net
      }
    }
  }
}

proc lvt_of {master} {
  if {[string match *_R $master]} {
    return [string replace $master end end L]
  }
  return ""
}

# The copies' input pins whose hold at FF is under the target, each read
# on its own (a search over all endpoints stops at its path count before it
# reaches them).
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] 0]
    if {$path eq "" || [$path slack] >= $hold_target} continue
    lappend pins $name
  }
}
puts "eco_inputs: [llength $pins] copy inputs under $::env(ECO_INPUT_HOLD) ps of hold at FF: $pins"

set changed_pins {}
set changed_cells [dict create]
set kept_cells {}
foreach pin_name $pins {
  set now [input_slacks $pin_name]
  set drivers [input_drivers $pin_name]
  set masters {}
  foreach name $drivers {
    lappend masters [[[$block findInst $name] getMaster] getName]
  }
  # The moves: the first buffer after the port as BUFx4, an LVT or RVT
  # BUFx2 at the pin, and an LVT BUFx2 with one or two of the path's
  # buffers swapped to LVT (the last first).
  set moves {}
  if {[llength $drivers] && [string match BUFx2_* [lindex $masters 0]]} {
    lappend moves [list [list swap [lindex $drivers 0] BUFx4_ASAP7_75t_R]]
  }
  lappend moves [list {insert BUFx2_ASAP7_75t_L}] [list {insert BUFx2_ASAP7_75t_R}]
  set swaps {}
  foreach name [lreverse $drivers] master [lreverse $masters] {
    if {[string match BUF* $master] && [lvt_of $master] ne ""} {
      lappend swaps [list swap $name [lvt_of $master]]
    }
  }
  if {[llength $swaps] >= 1} {
    lappend moves [list {insert BUFx2_ASAP7_75t_L} [lindex $swaps 0]]
  }
  if {[llength $swaps] >= 2} {
    lappend moves [list {insert BUFx2_ASAP7_75t_L} [lindex $swaps 0] [lindex $swaps 1]]
  }
  set best {}
  set best_score [input_score $now]
  foreach move $moves {
    if {[catch {apply_move $pin_name $move} undo]} {
      utl::error FLW 969 "eco_inputs: move {$move} on $pin_name: $undo $::errorInfo"
    }
    set slacks [input_slacks $pin_name]
    undo_move $undo
    # The undone move must leave the path as it was. A buffer's insertion
    # drops the extracted parasitics of the pin's net, which its undoing
    # cannot bring back, so later moves on the pin are timed without that
    # net's wire (on T16E 0.6 ps at SS and 0.2 ps at FF on fill_valid); a
    # change of more than 1 ps stops the stage.
    set again [input_slacks $pin_name]
    if {abs([lindex $again 0] - [lindex $now 0]) > 1.0 || abs([lindex $again 1] - [lindex $now 1]) > 1.0} {
      utl::error FLW 967 [format "eco_inputs: %s reads %.1f / %.1f ps after undoing {%s}, not %.1f / %.1f" \
                            $pin_name {*}$again $move {*}$now]
    }
    puts [format "eco_inputs: %s move {%s}: setup %.1f ps at SS, hold %.1f ps at FF" \
            $pin_name $move {*}$slacks]
    if {[lindex $slacks 1] >= 0 && [input_score $slacks] > $best_score} {
      set best $move
      set best_score [input_score $slacks]
    }
  }
  if {$best eq {}} {
    puts [format "eco_inputs: %s kept (setup %.1f ps at SS, hold %.1f ps at FF)" $pin_name {*}$now]
    continue
  }
  apply_move $pin_name $best
  set after [input_slacks $pin_name]
  # The path's cells are not to be touched by the repair that follows,
  # whose setup margin would otherwise swap them back to faster ones (on
  # T16E2 its threshold swaps took the fill_valid paths from 4.8 to 8.3 ps
  # of hold down to 3.5 ps and under). They are set so below, once their
  # supplies are tied.
  lappend kept_cells {*}[input_drivers $pin_name]
  puts [format "eco_inputs: %s takes {%s}: setup %.1f -> %.1f ps at SS, hold %.1f -> %.1f ps at FF" \
          $pin_name $best [lindex $now 0] [lindex $after 0] [lindex $now 1] [lindex $after 1]]
  # Every pin of the changed cells names a net that is routed again.
  foreach step $best {
    set inst_name [expr {[lindex $step 0] eq "swap" ? [lindex $step 1] : $eco_inserted_name}]
    dict set changed_cells $inst_name 1
    foreach iterm [[$block findInst $inst_name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend changed_pins "$inst_name/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# New and resized cells are legalized with every other cell locked; new
# cells over a copy join the nearest region first. The fillers go and come
# back in eco.tcl.
remove_fillers
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked [$inst getName]
  }
}
source $::env(TOP_FLOW_DIR)/join_regions.tcl
detailed_placement -max_displacement {50 50}
foreach name $unlocked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

# Supplies first: global_connect leaves do-not-touch cells alone (T16E3:
# sign-off's grid check found the new buffers' VDD and VSS on no net).
global_connect
foreach name [lsort -unique $kept_cells] {
  [$block findInst $name] setDoNotTouch 1
}

set stream [open $::env(ECO_ACCESS_PINS) w]
foreach pin_name [lsort -unique $changed_pins] {
  puts $stream $pin_name
}
close $stream
puts "eco_inputs: [llength [lsort -unique $changed_pins]] pins of changed cells listed for the route"
orfs_write_db $::env(RESULTS_DIR)/5_eco_in.odb
