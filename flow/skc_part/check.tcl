# =============================================================================
# check.tcl  Flow checks on a placed partition
# =============================================================================

source $::env(PART_FLOW_DIR)/slow_libs.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set failures 0

# -----------------------------------------------------------------------------
# Constraints: every endpoint constrained, no loop, every register clocked
# -----------------------------------------------------------------------------
# In shift mode test_mode holds both clock gates' SE at 1, and OpenSTA then
# passes no clock edge through them, so its registers read as unclocked. The
# flow's own SDC, with scan_en free, times the shift paths in its place.
if {$::env(CHECK_MODE) eq "shift"} {
  puts "check: check_setup not run in shift mode (clock gates held open by SE)"
} else {
  set setup_file [file rootname $::env(CHECK_DEF)].$::env(CHECK_MODE).check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_file
  set channel [open $setup_file]
  set setup_text [string trim [read $channel]]
  close $channel
  if {$setup_text ne ""} {
    puts $setup_text
    puts "check: FAIL check_setup reports problems"
    incr failures
  } else {
    puts "check: pass check_setup"
  }
}

if {!$::env(CHECK_PHYSICAL)} {
  if {$failures} {
    exit 1
  }
  puts "check: all passed"
  exit 0
}

# -----------------------------------------------------------------------------
# Macros: placed and fixed, inside the core, clear of rows and each other
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "check: FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: FAIL macro $name lies outside the core"
    incr failures
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] &&
        [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      puts "check: FAIL row [$row getName] runs under macro $name"
      incr failures
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      puts "check: FAIL macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}
puts "check: [llength $macros] macros looked at"

# Cells are legal only after detailed placement.
if {$::env(CHECK_STAGE) ne "gpl"} {
  check_placement -verbose
  puts "check: pass check_placement"
}

# -----------------------------------------------------------------------------
# Supply: every supply pin on its net, and each net one grid
# -----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        puts "check: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose} {
  puts "check: FAIL $loose supply pins unconnected"
  incr failures
}
# Before detailed placement only fixed instances (macros, taps, clock gates)
# stand on the rails.
set grid_options [expr {$::env(CHECK_STAGE) ne "gpl" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_options
}
puts "check: pass check_power_grid"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
write_def $::env(CHECK_DEF)
if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
