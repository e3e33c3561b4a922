# views
set macro_lefs [list $::env(PART_DIR)/clie_part.lef]
set macro_libs [list $::env(PART_DIR)/clie_part_CORNER.lib]

# floorplan
# Partitions stand in two rows of four about the spine, with the guard ingress in the west strip and the
# IRC port registers in the east strip. The die follows from the partition outline.
set strip_west 25.0
set strip_east 25.0
set channel 11.952
set spine 75.0
set edge_margin 6.48
set core_margin 1.08
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# supplies
set supply_nets {VDD VDD_CLI VSS}

# routing
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.60

# scan
set scan_exempt_flops 80
