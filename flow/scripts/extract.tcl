source $::env(FLOW_DIR)/scripts/load.tcl

# The extractor drops the router's patches from the database that it reads. The top's ECO routes only its changed
# nets again, and detailed routing then found the missing patches as markers all over the layout (183,404 at a
# tenth of the first pass on run R1's layout), so the routed layout is extracted in a session of its own.
read_db $build/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_SPEF).spef
