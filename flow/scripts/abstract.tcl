source $::env(FLOW_DIR)/scripts/load.tcl

# Each timing view is written in a session that loads only its own corner. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views [dict get {final views placed early} $stage]
read_libraries [list $corner]
read_db $build/$stage.odb

# write_timing_model counts a driving cell on the clock port into every arc, and the constraints leave
# set_driving_cell out when TIMING_VIEW is set.
# The constraints are read after the parasitics, so that port budgets count from the extracted tree.
set ::env(TIMING_VIEW) 1
# The early views come from the placed database, with ideal clocks and estimated wires, and serve only the top's
# synthesis report, which needs the partition's pins and size.
# Budgets count from the built tree's mean arrival only in the routed database. In the placed one, the clock nets
# have no buffers yet, and propagated clocks there gave the views a 10.4 ns hold check at scan_en.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_spef $build/final.spef
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  read_constraints
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $build/$views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/$views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$views/$design.lef
}
