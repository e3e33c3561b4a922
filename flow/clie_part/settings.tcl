# views
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]

# floorplan
# The outline follows the one-lane synthesis: about 10,000 um2 of cells once placed with scan flops, plus
# 7,022 um2 of SRAM, at 56% of the core. The width is on the 0.144 um track period.
set die_width 139.680
set die_height 223.488
set core_margin 1.08
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layers {M3 M5}
set pin_pair_pitch 0.432

# supplies
set supply_nets {VDD_CLI VSS}

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.60

# scan
set scan_exempt_flops 0
