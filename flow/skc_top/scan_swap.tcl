# =============================================================================
# scan_swap.tcl  Top flops to scan flops, synchronizers excepted
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 930 "scan_en drives no net"
}

# -----------------------------------------------------------------------------
# Flops to swap
# -----------------------------------------------------------------------------
# Both stages of each two-flop synchronizer stay plain, so that no chain can
# end on a first stage. The reset synchronizers use flops with an
# asynchronous reset, which have no scan twin.
set plain {}
set kept  0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match sync_2ff* [[$inst getModule] getName]] } {
    incr kept
    continue
  }
  lappend plain $inst
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# SDFH has the pins of DFFHQN plus SI and SE, so swapMaster refuses it. Each
# flop is made again under its own name, in its own module and placement
# group. SI takes the flop's own QN until the chains are stitched.
foreach inst $plain {
  set name   [$inst getName]
  set module [$inst getModule]
  set group  [$inst getGroup]
  set master [string map {DFFHQN SDFH} [[$inst getMaster] getName]]
  set nets   [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $master] $name 0 $module]
  if { $group != "NULL" } {
    $group addInst $scan
  }
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
}

utl::info FLW 931 "[llength $plain] flops swapped for scan flops, $kept synchronizer flops kept"
