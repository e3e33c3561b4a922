source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow}
read_db $build/floorplan.odb

# The top's clamp-enable registers (one at the south pins and a copy beside each partition) stay out of the
# chains. Shifting through them would clamp the partitions' scan outputs, so the test program holds pwr_iso low
# with every partition powered instead. The registered core reset stays out as well, because it resets the
# clamp-enable registers: in a chain it would take shifted values and close the clamps. So does its copy in the
# reset tree, which now resets them (u_pwr/core_reset_local_n). The scan_in and scan_out
# stage registers of the partitions' chains are chain stages already, through their D pins, so they stay plain
# flops.
set scan_exempt [dict get {clie_part {} clie_top {u_pwr/iso_hold_reg* u_pwr/core_reset_n* u_pwr/core_reset_local_n* scan_in_stage*
  scan_out_stage*}} $design]

# The kit's scan flops have only QN and no reset pin, and every reset in the design is synchronous, so each
# DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and threshold voltage. Chains are stitched later.
# SE goes to scan_en now, so that shift-mode timing and the enable's fanout are seen from placement on.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set exempted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} {
    utl::error FLW 301 "$name is a [$master getName], which has no scan equivalent"
  }
  set skip 0
  foreach pattern $scan_exempt {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend exempted $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $exempted] != $scan_exempt_flops} {
  utl::error FLW 302 "scan exemptions matched [llength $exempted] flops, not $scan_exempt_flops"
}
utl::info FLW 303 "$swapped flops replaced by scan flops, [llength $exempted] left out: [join $exempted]"

read_constraints
check_constraints
save_design scan
