source $::env(FLOW_DIR)/scripts/load.tcl

load_design stitched {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The platform's clock wire estimate is the M2 figure of 51 ohm/um. The tree is routed on M5 and above,
# which have about 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros on the main tree a tree of their own, which arrives well before the flops that
# talk to them. Such SRAM clock pins are taken off before the tree and joined to the nearest leaf net of the
# register tree after. An SRAM behind its own clock gate keeps its pin, and the gate is a sink of the register
# tree.
set sram_clocks {}
foreach inst [macros] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# tree
if {[info exists clock_trunk]} {
  source $::env(FLOW_DIR)/scripts/clock_trunk.tcl
  lassign $clock_trunk pin buffer pad tolerance
  set partition [lindex [macros] 0]
  set root_net [[$partition findITerm $pin] getNet]
  set tree_nets [build_clock_trunk $root_net $buffer]
  foreach clock $clock_trunk_others {
    set register_pin [lindex [all_registers -clock $clock -clock_pins] 0]
    lappend tree_nets [[sta::sta_to_db_net [get_nets -of_objects $register_pin]] getName]
  }
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets {*}$cts_arguments
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set view [string map {CORNER slow} [lindex $macro_libs 0]]
  set insertion [view_insertion $view $pin]
  balance_trunk $insertion $pad $tolerance
  # the other clocks' trees to the same target
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    if {[rebalance_trunk $insertion $pad $tolerance $clock_trunk_others] == 0} {
      break
    }
  }
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$cts_arguments
}
set_propagated_clock [all_clocks]

proc clock_leaf_nets {root} {
  set leaves {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *clkbuf* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves $out {*}[clock_leaf_nets $out]
      }
    }
  }
  return $leaves
}

foreach entry $sram_clocks {
  lassign $entry pin root
  set inst [$pin getInst]
  set box [$inst getBBox]
  set at [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best NULL
  set best_distance 0
  foreach net [clock_leaf_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set span [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
    if {$best eq "NULL" || $span < $best_distance} {
      set best $net
      set best_distance $span
    }
  }
  if {$best eq "NULL"} {
    set best $root
  }
  $pin connect $best
  utl::info FLW 501 "[$inst getName] clocked from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

# budgets count from the mean arrival once the tree exists, read once its wires are estimated
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew

# timing repair
repair_design {*}[repair_design_args]
# Repair buffers long clock nets of the trunk, and the leaves behind them arrive earlier, so port registers are
# padded after it (flow/scripts/clock_trunk.tcl).
if {[info exists clock_trunk] && [info exists port_register_tolerance]} {
  foreach clock [list [lindex $clock_trunk 0] {*}$clock_trunk_others] {
    pad_port_registers $clock [lindex $clock_trunk 2] $port_register_tolerance $port_register_skipped
  }
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
legalize
check_placement -verbose
estimate_parasitics -placement

# legality, supplies and constraints
check_supplies
check_constraints

# figures
write_figures $build/cts.rpt
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded

save_design cts
