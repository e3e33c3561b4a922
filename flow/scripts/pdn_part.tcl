source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/scan.odb

# supply nets
# The partition's own supply is named VDD_CLI, so its LEF pins carry the switched rail's name and the top
# joins them to its VDD_CLI net by name, never by accident to the always-on VDD.
add_global_connection -net VDD_CLI -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_CLI -ground VSS

# standard cell grid
# M6 straps are the partition's supply pins, fed by the top's M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 2.7 um. With straps every 5.4 um the first routed partition (run P4) dropped 1.06%, against the
# partition's 0.6%, and the rails between straps are the longest narrow path to a cell.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid
# M5 straps cross each bank and land on its M4 supply bars.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_supplies
save_design pdn
