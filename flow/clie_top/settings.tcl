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
set place_repair_setup 1
# IRC port registers beside the east edge through global placement (flow/scripts/port_registers.tcl).
# The power-control pin registers were left free from run T31 on: held beside their south-edge ports they put
# 500 um between the isolation and reset registers and the IRC registers that they gate (-105.8 ps after
# placement). Left free in run R2 they stood at the spine, 240 um above their pins, and the pin paths missed
# (setup -100.7 ps at SS from pwr_rst_n[4] into u_pwr/part_rst_n[4], -75.7 ps from pwr_rst_n[0]); iso_hold_reg[0]
# stood 213 um west of its pin and its path into carrier 0's IRC missed (-44.1 ps), while four clamp registers
# that stood at their pins met on their paths to the IRC registers. Since T31 the clamps take a second, local
# register, and the east ports' order puts carrier 0 nearest the spine, so they are held at their pins again.
# The scan stage registers are held beside their south-edge pins as well: left free, they went toward the
# partitions, and the pin hops missed (run T33 sign-off: output setup -110.3 ps at scan_out[26], setup -55.8 ps
# at TT from scan_in[10], a 662 ps slew at scan_in_stage[17]/D). Their other hops, to and from the partitions'
# scan pins at the spine, have a whole cycle.
# The core reset's pin register is held at its pin too, since its loads are now the reset registers of the units
# (rtl/top/pwr_ctl.v); left free it stood among its thousands of loads, its clock leaf arrived 31 ps after the mean,
# and the pin's hold missed (run R1: -35.4 ps at SS from rst_core_n).
set held_ports {irc_* scan_in* scan_out* rst_core_n pwr_iso* pwr_rst_n*}
# each clock mux's gates beside its own clock pin (flow/scripts/port_registers.tcl), pattern and pin
set clock_mux_cells {u_core_clk_mux/* clk_core u_reg_clk_mux/* clk_reg}
# Repair buffers that placement leaves over a partition, on the straight line between a strip and the spine, are
# up to 70 um from a free row once the channels are blocked, beyond the detailed placer's default reach (run T26:
# 77 cells left unplaced). The limit is in um.
set place_max_displacement {170 110}
# spine_ports (flow/scripts/port_registers.tcl) holds the named ports' registers at the spine's height in the east
# strip. It is not set: with irc_rsp_data* (run T36) placement reached -10.6 ps, but global routing could not clear
# the overflow where the 1,024 wires turn in the strip.
# capture_midway (flow/scripts/port_registers.tcl) holds the western carriers' IRC capture registers in the spine,
# half-way to the east edge. It is not set: in run T35 global placement did not converge with the six blocks held
# (overflow 0.54 to 0.63 after 4,480 iterations, where run T34 ended at 929).
# repair again after the detailed placer (flow/scripts/place.tcl)
set place_repair_legalized 1

# clock tree and timing repair
# the partition's tree settings, which shortened its insertion
set cts_arguments {-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL
  -sink_clustering_size 30 -sink_clustering_max_diameter 60}
# own trunk for clk_core (flow/scripts/clock_trunk.tcl): partition clock pin, trunk buffer, pad and the
# tolerance of the leaves' mean arrival, about half a pad's delay. SLVT pads, like the trunk, keep the leaves
# together at FF, where LVT pads ran 9.5 ps against 21 ps at SS (run T25).
set clock_trunk {clk_core BUFx24_ASAP7_75t_SL BUFx2_ASAP7_75t_SL 8.0}
set clock_trunk_others {clk_reg}
# clock_trunk_split (flow/scripts/clock_trunk.tcl) puts each quarter's leaves in four clusters, each with a buffer
# of its own. It is not set: on one placement (run T44's), the clock tree stage reached -64.3 ps with it against
# -116.6 ps without, but at global route the leaves' mean arrivals at SS spread over 746.8 to 819.7 ps with it and
# 749.6 to 783.9 ps without, and hold was -46.0 ps against -33.4 ps (run T45).
# registers on port paths arriving more than this before their clock's mean get pads of their own
# (flow/scripts/clock_trunk.tcl); the test controls are held constant in every sign-off mode, so they make no port
# path
set port_register_tolerance 10.0
set port_register_skipped {scan_en test_mode scan_clk}
# Setup repair at the clock tree and global route stages works to 40 ps of slack. In run R3 the worst routed
# path, carrier 0's IRC reset register into rsp_slot[2] (-41.6 ps at SS on sign-off's extraction), was not among
# the global route stage's three worst paths (worst -23.2 ps there): its last wires ran 280 um of route for 171 um
# of bounding box (net15976, M4 to M7), and an OR4x1 on it drove five loads at 220 ps of slew. With the margin,
# paths that the estimates pass by less than 40 ps are sized and buffered as if they missed.
set setup_margin 40
set hold_margin 10
# hold repair on global-route parasitics may not cost setup (flow/scripts/grt.tcl)
set hold_keeps_setup 1
# repair_design to 70% of the slew limit and 90% of the capacitance limit: sign-off's extraction found 193 pins
# over 320 ps at SS, up to 662 ps, on wires that global-route estimates had within the limit (run T33); at 80% it
# still found 43 such pins, up to 408 ps, on the IRC and configuration wires (run R2)
set repair_slew_margin 30
set repair_cap_margin 10
# the ECO on the routed database repairs what still misses on extracted parasitics, with 5 ps to spare
set eco_margin 5
# The routed top misses hold on rst_core_n into u_pwr/core_reset_n (-35.9 ps at SS) and
# leaves 72 pins over the slew limit (carrier 0's IRC data, up to 704 ps), and nothing after detailed routing
# mends them (run R1). The ECO buffers slew and capacitance misses along each net's own route
# (flow/scripts/eco_route.tcl), on free rows within eco_row_reach um of the wire, and puts hold buffers beside
# their endpoints. In run T34 the old ECO took setup on the flow's extraction from -147.4 to -268.1 ps, because
# repair_design put its buffers over the partitions and the legalizer moved them into the channels, onto longer
# wires. The resizer's longest wire for a buffer is 173 um on the average wire resistance, and these routes run
# partly on M2 and M3, so a stage is at most 100 um of route. No new cell may move more than eco_max_displacement
# um in legalization (run T40: at most 1.02 um on the routed layouts of T34 and R1; run T50: 5.41 um for a hold
# buffer among the power-control pin registers, u_pwr/eco_hold28383, which stopped the first attempt at 5 um).
# On R1's layout the incremental route stopped in its third pass with DRT-1231, after 72 minutes (run T40). With
# the neighbours' wires removed as well, the first pass on T41's layout ended with 2,468 markers against 5,883,
# but both attempts were ended by the machine's out-of-memory killer in the second pass (run T42). On run R4's
# routed top (run T50, six threads, nothing else routing) the ECO put 54 cells (7 along 6 slew nets, 47 hold
# buffers), routed 227 nets in five passes (854, 436, 435, 3, then no marker) in 53 minutes at 14.3 GB, and left setup
# -12.4 ps at SS (-14.6 before), hold +3.5 ps at FF (-10.0 before) and no pin over a limit on the flow's
# extraction.
set eco_repair 1
set eco_buffer_cell BUFx6f_ASAP7_75t_SL
set eco_buffer_spacing 100
set eco_row_reach 3.0
set eco_hold_cell BUFx2_ASAP7_75t_L
set eco_max_displacement 10
# Surplus hold buffers come off paths whose setup slack at SS is below eco_setup_target ps where hold keeps
# hold_margin at both corners (flow/scripts/eco_route.tcl); run T50's worst setup path, a chain input, passes
# eleven of them. The target is the ECO's margin and the offset at which flat timing counts the port budgets
# (its mean arrival takes in the partitions' registers: scan_in[34] into u_core_side/wdata[15] read -26.1 ps flat
# and -12.6 ps in the top's own run of R4's layout after T50's ECO).
set eco_setup_target 20

# clock nets on the layers whose resistance the tree's estimate assumed (flow/scripts/grt.tcl)
set clock_routing_layers M4-M7

# global route: M2 half free for pin access
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.3 M7 0.3}
# Global route assigns layers by resistance for the critical nets. On run T44's global-routed database, routed
# again at SS alone and timed on its estimates, setup was -105.3 ps (TNS -7,224 ps) without the option and -40.0 ps
# (TNS -938 ps) with it: the guard bus's wires into the ingress, 250 um from the west pins to the spine, had two
# stages of about 105 ps each (run T44, probe of the global route stage). The wrapper below adds these arguments
# to every global_route call of this level that is not incremental.
set global_route_arguments {-resistance_aware}

# scan
set scan_exempt_flops 82
# each chain walks its band as a short tour from its scan_in pin to the flop kept beside scan_out
# (flow/scripts/stitch.tcl)
set scan_order tour
# registers of these clocks go last in each chain, ahead of the flop beside scan_out (flow/scripts/stitch.tcl)
set scan_tail_clocks {clk_reg}

# Inputs held constant by case analysis in the flow get no slew or capacitance repair, and buffer_ports skips
# them, so their nets stay as synthesis left them: in run R2 test_mode reached the eight partitions and both clock
# muxes on one unbuffered net, 2.26 to 2.59 ns of slew at the partitions' pins at SS against the 320 ps limit.
# Each pair names a port and its value in the flow's SDC. Wherever this level's stages call buffer_ports or
# repair_design, the ports' case analysis is lifted for the call and set again after. The wrappers here (this one
# and global_route's) stand in the level's settings rather than in the shared scripts, so that the partition's
# stages keep their inputs.
set buffered_case_ports {test_mode 0}
proc without_case_analysis {body} {
  global buffered_case_ports
  foreach {port value} $buffered_case_ports {
    unset_case_analysis [get_ports $port]
  }
  set failed [catch {uplevel 1 $body} message options]
  foreach {port value} $buffered_case_ports {
    set_case_analysis $value [get_ports $port]
  }
  if {$failed} {
    return -options $options $message
  }
}
# Once the full global route has run, this level's repair_design is skipped, and the ECO repairs slew and
# capacitance along the routed wires (flow/scripts/eco_route.tcl). On global-route parasitics repair_design stopped
# in run R11 with GRT-0183 (heap underflow in the router's 3D maze) on the net of a long-wire buffer that it had
# just put at the spine's north edge (net29246, wire29246 to place19753/A in the east strip). On placement
# parasitics, with the router opened first, it ran, but blind to the partitions, over which only M7 runs and
# no wire runs east-west: in a probe of main's top at 88ffe85 it put wire28163 in the channel at x = 470 um to
# drive wire22138 at x = 325 um in the same row, and the incremental route took that net 350 um round through the
# spine on M2 and M3. u_pwr/part_rst_n[4] into carrier 4's IRC then read -316.9 ps at SS after repair_timing
# (-416.0 ps before it; -146.9 ps after the clock tree).
set global_routed 0
if {[info commands ::global_route] ne "" && [info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    global global_route_arguments global_routed
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      lappend args {*}$global_route_arguments
      ::flow_global_route {*}$args
      set global_routed 1
      return
    }
    ::flow_global_route {*}$args
  }
}
foreach command {repair_design buffer_ports} {
  if {[info commands ::$command] ne "" && [info commands ::flow_$command] eq ""} {
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {without_case_analysis [list ::flow_COMMAND {*}$args]}]
  }
}
if {[info commands ::repair_design] ne "" && [info commands ::level_repair_design] eq ""} {
  rename ::repair_design ::level_repair_design
  proc ::repair_design {args} {
    global global_routed
    if {$global_routed} {
      utl::info FLW 645 "repair_design skipped after the full global route"
      return
    }
    uplevel 1 [list ::level_repair_design {*}$args]
  }
}
