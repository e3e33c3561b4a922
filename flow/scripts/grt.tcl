source $::env(FLOW_DIR)/scripts/load.tcl

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
load_design cts {slow fast}
# The tree was built and balanced with clock wires estimated on M5 (flow/scripts/cts.tcl). A level whose settings
# name clock_routing_layers has its clock nets routed there; on M2 to M7 the top's clock wires went 89% on M2
# and M3, whose resistance is 2.4 and 1.9 times M5's (run T33, routed database), and the leaves spread from
# 716-730 ps on placement estimates to 806-1017 ps on global-route ones.
if {[info exists clock_routing_layers]} {
  set clock_layers $clock_routing_layers
} else {
  set clock_layers $min_routing_layer-$max_routing_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# global route
# M2 is kept half free for pin access, and the rest carry most of the load.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# The trunk was balanced on placement estimates, and the routed leaves spread over 540 to 710 ps at SS, where
# the estimate had them within 717 to 739 (run T29, sign-off on the routed top). A level whose settings ask for it
# has each leaf and the other clocks' roots padded again on global-route parasitics, and the pads routed. On the
# top this did not converge (run T33: leaves 806 to 1017 ps on global-route estimates, 784 to 890 after one round,
# 704 to 1033 after the second), so the top leaves it off.
if {[info exists clock_trunk] && [info exists clock_rebalance_routed] && $clock_rebalance_routed} {
  source $::env(FLOW_DIR)/scripts/clock_trunk.tcl
  lassign $clock_trunk pin buffer pad tolerance
  set insertion [view_insertion [string map {CORNER slow} [lindex $macro_libs 0]] $pin]
  # The incremental router is opened ahead of the pads, as for the port registers' pads below, and the placement
  # estimate is made before the global-route one: with the router opened after the pads and only the global-route
  # estimate, the next repair_design stopped with EST-0104, inconsistent parasitics state (run T46).
  for {set round 0} {$round < 2} {incr round} {
    global_route -start_incremental
    set changed [rebalance_trunk $insertion $pad $tolerance $clock_trunk_others]
    legalize
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    if {$changed == 0} {
      break
    }
  }
  # figures only: a tolerance that nothing exceeds
  rebalance_trunk $insertion $pad 1e9 $clock_trunk_others
}

# read again, so that port budgets count from the tree's mean arrival on routed wires
read_constraints
set_propagated_clock [all_clocks]

# repair on the routed parasitics, rerouting only what moved
repair_design {*}[repair_design_args]
global_route -start_incremental
legalize
global_route -end_incremental
estimate_parasitics -global_routing

# registers on port paths, again on global-route parasitics, where the south edge's scan_in stage registers came
# out 47 ps early that the placement estimate had within 10 (run R1, flow extraction after routing)
if {[info exists clock_trunk] && [info exists port_register_tolerance]} {
  source $::env(FLOW_DIR)/scripts/clock_trunk.tcl
  set pad [lindex $clock_trunk 2]
  foreach clock [list [lindex $clock_trunk 0] {*}$clock_trunk_others] {
    # the incremental router is opened ahead of the pads, so that it knows their nets when legalizing moves them
    # (opened after, the legalizer's move stopped it with a segmentation fault in addDirtyNet)
    pad_port_registers $clock $pad $port_register_tolerance $port_register_skipped {estimate_parasitics -global_routing} \
      {global_route -start_incremental} {legalize; global_route -end_incremental}
  }
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold repair may cost setup unless a level's settings set hold_keeps_setup: on the top it put hold buffers on
# the core reset's path into the IRC registers, against hold misses that came from the leaves' spread on
# global-route estimates (run T33: setup -137.9 ps before hold repair, -248.6 ps after, 1,708 hold buffers).
if {[info exists hold_keeps_setup] && $hold_keeps_setup} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
write_figures $build/global_route.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
save_design grouted

