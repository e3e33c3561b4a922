source $::env(FLOW_DIR)/scripts/load.tcl

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
load_design eco {slow fast}
set_propagated_clock [all_clocks]
global_connect
save_design final

# hand-off views
write_def $build/final.def
write_verilog -remove_cells [list FILLER* DECAP* TAPCELL*] $build/final.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
# Each corner gets its own copy of the parasitics, and the constraints are read again so that port budgets count
# from the extracted tree's mean arrival. Read before the extraction, they counted from a tree without wires.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
read_constraints
set_propagated_clock [all_clocks]
write_figures $build/final.rpt
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
