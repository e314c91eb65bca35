# =============================================================================
# part_views.tcl  Abstract and slow timing view of skc_part
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Kit and partition
# -----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# One corner a session: with several loaded, every arc of the model takes the
# slow corner's clock-to-output.
set corner $::env(TOP_PART_CORNER)
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $::env(TOP_PART_ODB)

# -----------------------------------------------------------------------------
# Functional constraints
# -----------------------------------------------------------------------------
# Without the port driving cell, which the timing model would otherwise count
# into every arc.
set port_drivers 0
source $::env(SKC_ROOT)/constraints/skc_part.func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
set lib_file $::env(TOP_PART_VIEWS)/skc_part_${corner}.lib
write_timing_model -library_name skc_part $lib_file
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_PART_VIEWS)/skc_part.lef
}

# Before the partition's tree is built, the model's clock tree path is the
# delay of the bare clock net (6.2 ns) while its arcs assume an ideal clock,
# so a top with ideal clocks saw clock-to-output of -5.9 ns. The path is set
# to zero until the tree exists.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf* [$inst getName]] } {
    set tree_built 1
    break
  }
}
if { !$tree_built } {
  set file [open $lib_file]
  set lines [split [read $file] "\n"]
  close $file
  set pending 0
  set file [open $lib_file w]
  foreach line $lines {
    if { [string match "*_clock_tree_path;*" $line] } {
      set pending 2
    } elseif { $pending > 0 && [regsub {values\("[-0-9.]+"\)} $line {values("0.00000")} line] } {
      incr pending -1
    }
    puts $file $line
  }
  close $file
  puts "Clock tree path of the untreed partition set to zero"
}
