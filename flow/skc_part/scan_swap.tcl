# =============================================================================
# scan_swap.tcl  Plain flops to scan flops
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en drives no net"
}

# -----------------------------------------------------------------------------
# Flops to swap
# -----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# SDFH has the pins of DFFHQN plus SI and SE, so swapMaster refuses it and each
# flop is made again under its own name. SI takes the flop's own QN until the
# chains are stitched after global placement.
foreach inst $plain {
  set name   [$inst getName]
  set master [string map {DFFHQN SDFH} [[$inst getMaster] getName]]
  set nets   [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
}

utl::info FLW 922 "[llength $plain] flops swapped for scan flops"
