# views
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]
# The timing views give each data input the kit's slew limit of 320 ps (default_max_transition at every corner),
# so that the top repairs the wires into them; without it the read request reached u_part1's rd_req pins with up
# to 566 ps (run V1).
set view_input_max_transition 320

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
set place_repair_setup 0

# clock tree and timing repair
# Hold is repaired with 10 ps to spare, because a partition's own paths read a few ps worse once the top's
# parasitics are in.
# SLVT buffers and larger clusters took the partition's insertion at SS from 427 to 325 ps, with the clock gates
# in SLVT as well (rtl/common/clk_gate.v)
set cts_arguments {-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL
  -sink_clustering_size 30 -sink_clustering_max_diameter 60}
set setup_margin 0
set hold_margin 10
# repair_design to 70% of the slew limit, as on the top: with no margin, the partition of run R3 (the first built
# with the decay fitter's reset) passed sign-off's slew limit at SS but missed it on 8 pins at TT and 49 at FF, up
# to 342.6 ps, on the 138 loads of one BUFx24 in the interpolation lanes (u_cov_interp/u_lanes/net6829: 313.0 ps
# at SS), where the routed wire's slew grows from SS to FF. The flow's extraction and its ECO look at SS alone.
# On global-route estimates the same pin read 258 ps at SS and 276 ps at FF, and a 15% margin (272 ps) left the
# net as it was (a probe of the partition's global route with that margin).
set repair_slew_margin 30
# the ECO on the routed database repairs what still misses on extracted parasitics, with 5 ps to spare
set eco_margin 5

# global route: M2 half free for pin access
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.3}

# scan
set scan_exempt_flops 0
