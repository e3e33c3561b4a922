source $::env(FLOW_DIR)/scripts/load.tcl

load_design pdn {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
remove_buffers
buffer_ports -inputs -outputs

# port registers held at their ports, and capture registers midway, where the settings name them
if {[info exists held_ports] || [info exists capture_midway] || [info exists clock_mux_cells]} {
  source $::env(FLOW_DIR)/scripts/port_registers.tcl
}
if {[info exists held_ports]} {
  hold_port_registers $held_ports
}
if {[info exists capture_midway]} {
  hold_capture_registers $capture_midway
}
if {[info exists clock_mux_cells]} {
  hold_clock_muxes $clock_mux_cells
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# cells that the floorplan held through global placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement

# electrical and timing repair
# repair_design_args: a level's margins on the slew and capacitance limits (flow/scripts/load.tcl)
repair_design {*}[repair_design_args]
if {$place_repair_setup} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}

# detailed placement
# optimize_mirroring is left out because it broke ties differently from run to run.
legalize
# A level whose channels are blocked gets a second repair: the detailed placer moves the repair buffers that
# global placement left over a partition up to 70 um, and the wires that they drive grow with them (run T29:
# 3 failing endpoints before legalization, 40 groups after). New buffers of this pass go the same way, but few.
if {[info exists place_repair_legalized] && $place_repair_legalized} {
  estimate_parasitics -placement
  repair_design {*}[repair_design_args]
  repair_timing -setup -setup_margin 0 -repair_tns 100
  legalize
}
check_placement -verbose
estimate_parasitics -placement

# legality, supplies and constraints
check_macros
check_supplies 1
check_constraints

# figures
write_figures $build/place.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded

save_design placed
