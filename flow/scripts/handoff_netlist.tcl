source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/final.odb
set out $::env(HANDOFF_DIR)

# both netlists leave out the same physical-only cells, so that they list the same instances
set physical_only [list FILLER* DECAP* TAPCELL*]
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out/${design}_pg.v
