source $::env(FLOW_DIR)/scripts/load.tcl

# Each timing view is written in a session that loads only its own corner. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_db $build/final.odb

# write_timing_model counts a driving cell on the clock port into every arc, and the constraints leave
# set_driving_cell out when TIMING_VIEW is set.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set_clock_latency -source 0 [all_clocks]

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
