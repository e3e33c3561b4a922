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

# Each IRC port's registers stand in the east strip, beside the span of its own pins. Global placement
# otherwise pulls them toward the partitions that they talk to, hundreds of um from the pins.
proc place_regions {} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set east 0
  foreach inst [macros] {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
  set x0 [expr {[ord::dbu_to_microns $east] + $macro_halo}]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set margin 4.0
  set regions {}
  foreach port {0 1 2 3 4 5 6 7} {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
      if {![regexp {^irc_\w+\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
      }
      set width [dict get {irc_req_valid 1 irc_req_ready 1 irc_rsp_valid 1 irc_tbl_valid 1 irc_req_group 6
        irc_rsp_status 2 irc_rsp_slot 4 irc_tbl_slot 4 irc_rsp_data 128} [lindex [split [$bterm getName] {[}] 0]]
      if {$bit / $width != $port} {
        continue
      }
      set box [$bterm getBBox]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set low [expr {$low eq "" ? $y : min($low, $y)}]
      set high [expr {$high eq "" ? $y : max($high, $y)}]
    }
    set y0 [expr {max($low - $margin, [ord::dbu_to_microns [$core yMin]])}]
    set y1 [expr {min($high + $margin, [ord::dbu_to_microns [$core yMax]])}]
    # database names keep the netlist's escaped brackets
    set pattern [string map [list PORT $port] {carrier\\\[PORT\\\].u_irc/*}]
    lappend regions irc_$port [list $pattern] [list $x0 $y0 $x1 $y1]
  }
  return $regions
}

# the pins of port k, whose port buffers stand in its region
proc region_pins {name} {
  set port [string range $name 4 end]
  set pins {}
  foreach {bus width} {irc_req_valid 1 irc_req_ready 1 irc_rsp_valid 1 irc_tbl_valid 1 irc_req_group 6 irc_rsp_status 2
    irc_rsp_slot 4 irc_tbl_slot 4 irc_rsp_data 128} {
    for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
      lappend pins "$bus\[$bit\]"
    }
  }
  return $pins
}

# clock tree and timing repair
# the partition's tree settings, which shortened its insertion
set cts_arguments {-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL
  -sink_clustering_size 30 -sink_clustering_max_diameter 60}
set setup_margin 0
set hold_margin 10

# global route: M2 half free for pin access
set route_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.3 M7 0.3}

# scan
set scan_exempt_flops 80
