source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow}
read_physical
read_verilog $build/synth.v
link_design $design
read_constraints
check_constraints

# outline
set db [ord::get_db]
set part [$db findMaster clie_part]
set part_width [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]
set pitch 0.144
set column_pitch [expr {$part_width + $channel}]
set die_width [expr {ceil(($strip_west + 4 * $part_width + 3 * $channel + $strip_east) / $pitch) * $pitch}]
set die_height [expr {2 * $part_height + $spine + 2 * $edge_margin}]

set site_width 0.054
set row_height 0.27
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height / 2) * 2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# partitions
# Partition k stands in column k mod 4, the north row for carriers 0 to 3 and the south row, mirrored about
# the x axis, for 4 to 7, so every pin edge faces the spine. Origins stay on the 0.144 um track period.
set partitions [macros_of clie_part]
if {[llength $partitions] != 8} {
  utl::error FLW 211 "expected eight clie_part instances, found [llength $partitions]"
}
set north_y [expr {$die_height - $edge_margin - $part_height}]
set south_y $edge_margin
foreach inst $partitions index {0 1 2 3 4 5 6 7} {
  set x [expr {round(($strip_west + ($index % 4) * $column_pitch) / $pitch) * $pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
}
foreach inst [macros] {
  $inst setPlacementStatus FIRM
}
check_macros

# pins
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {SIGNAL CLOCK}} {
    lappend ports [$bterm getName]
  }
}
set placed {}

proc ports_matching {patterns} {
  global ports placed
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach name $ports {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend matched $name
      }
    }
    if {[llength $matched] == 0} {
      utl::error FLW 212 "pin pattern $pattern matches no port"
    }
    lappend ordered {*}[lsort -dictionary $matched]
  }
  lappend placed {*}$ordered
  return $ordered
}

proc ports_named {names} {
  global ports placed
  foreach name $names {
    if {$name ni $ports} {
      utl::error FLW 214 "no port $name"
    }
  }
  lappend placed {*}$names
  return $names
}

# Pins go in pairs on two layers of one direction, at a multiple of the layers' common track period, from
# start along the edge. Pins on the west and east edges run downward from start.
proc place_edge_pins {names edge start pair_pitch} {
  global die_width die_height
  if {$edge in {west east}} {
    set layers {M4 0.012 {0.2 0.024} M6 0.208 {0.2 0.032}}
  } else {
    set layers {M3 0.009 {0.018 0.2} M5 0.204 {0.024 0.2}}
  }
  set index 0
  foreach name $names {
    lassign [lrange $layers [expr {($index % 2) * 3}] [expr {($index % 2) * 3 + 2}]] layer offset size
    switch $edge {
      west { set location [list 0.1 [expr {$start - ($index / 2) * $pair_pitch + $offset}]] }
      east { set location [list [expr {$die_width - 0.1}] [expr {$start - ($index / 2) * $pair_pitch + $offset}]] }
      south { set location [list [expr {$start + ($index / 2) * $pair_pitch + $offset}] 0.1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc on_period {value period} {
  expr {round($value / $period) * $period}
}

# guard bus, west edge beside the spine
set spine_centre [expr {$edge_margin + $part_height + $spine / 2}]
set guard [ports_matching {gb_valid gb_tag* gb_data* gb_ready}]
set guard_pitch 0.384
set guard_span [expr {ceil([llength $guard] / 2.0) * $guard_pitch}]
place_edge_pins $guard west [on_period [expr {$spine_centre + $guard_span / 2}] 0.192] $guard_pitch

# combiner ports, east edge, ports 0 to 3 in the north half and 4 to 7 in the south half
# Each half puts the port of the westmost carrier nearest the spine, so that the farther a carrier's column is
# from the east edge, the less of its leg climbs the strip. With port 0 at the north-east corner, carrier 0 ran
# about 530 um along the spine and then 200 um up the strip (run R1: -179.0 ps and 704 ps of slew on its data).
set irc_pitch 0.576
set north_top [expr {$die_height - $edge_margin}]
set south_top [expr {$spine_centre - $spine / 2}]
set quarter [expr {$part_height / 4}]
foreach port {0 1 2 3 4 5 6 7} {
  set names [list irc_req_valid\[$port\] irc_req_ready\[$port\] irc_rsp_valid\[$port\] irc_tbl_valid\[$port\]]
  foreach {bus width} {irc_req_group 6 irc_rsp_status 2 irc_rsp_slot 4 irc_tbl_slot 4 irc_rsp_data 128} {
    for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
      lappend names $bus\[$bit\]
    }
  }
  if {$port < 4} {
    set top [expr {$north_top - (3 - $port) * $quarter}]
  } else {
    set top [expr {$south_top - ($port - 4) * $quarter}]
  }
  place_edge_pins [ports_named $names] east [on_period $top 0.192] $irc_pitch
}

# south edge, in the strips and channels between the south row partitions
proc channel_start {column names pair_pitch} {
  global strip_west part_width channel column_pitch
  set left [expr {$strip_west + $column * $column_pitch + $part_width}]
  set span [expr {ceil([llength $names] / 2.0) * $pair_pitch}]
  on_period [expr {$left + ($channel - $span) / 2}] 0.144
}
# Scan: the chains of the two partitions of a column enter and leave on the south edge below that column's scan
# pins, so that each hop runs straight up over the south partition on M7 to the spine. From the south-west corner
# the far partitions' scan inputs ran over 500 um in one edge (run T29: -34.7 ps into u_part7/scan_in). The top's
# own chains keep the corner.
set scan_x_sum 0.0
set scan_x_count 0
foreach mterm [$part getMTerms] {
  if {[string match scan_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set scan_x_sum [expr {$scan_x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr scan_x_count
  }
}
if {$scan_x_count == 0} {
  utl::error FLW 215 "clie_part has no scan pins"
}
set scan_offset [ord::dbu_to_microns [expr {round($scan_x_sum / $scan_x_count)}]]
foreach column {0 1 2 3} {
  set names {}
  foreach carrier [list $column [expr {$column + 4}]] {
    for {set bit [expr {4 * $carrier}]} {$bit < 4 * $carrier + 4} {incr bit} {
      lappend names scan_in\[$bit\] scan_out\[$bit\]
    }
  }
  set centre [expr {$strip_west + $column * $column_pitch + $scan_offset}]
  place_edge_pins [ports_named $names] south [on_period [expr {$centre - [llength $names] / 4.0 * 0.288}] 0.144] 0.288
}
# The top's own four chains take bands of its flops from west to east (flow/scripts/stitch.tcl). Three of them
# start and end just east of the register port in channel 0, beside its core-side registers at the south edge,
# which have a reset, so that each chain's first and last steps are short and the chain walks out to its band and
# back. With the pins a third and two thirds along the edge, chain 34 ended 237 um from its pin, and its step to
# that flop missed by 201 ps (run R1). The fourth takes the east strip from the south-east corner.
set register_east [expr {$strip_west + $part_width + $channel}]
foreach bit {32 33 34 35} at [list [expr {$register_east + 1.5}] [expr {$register_east + 3.5}] [expr {$register_east + 5.5}] \
    [expr {$die_width - $core_margin - 3.0}]] {
  place_edge_pins [ports_named [list scan_in\[$bit\] scan_out\[$bit\]]] south [on_period $at 0.144] 0.288
}
set register [ports_matching {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* rst_reg_n}]
place_edge_pins $register south [channel_start 0 $register 0.144] 0.144
set clocks [ports_matching {clk_reg rst_core_n test_mode clk_core scan_en scan_clk}]
place_edge_pins $clocks south [channel_start 1 $clocks 0.576] 0.576
set power [ports_matching {pwr_iso* pwr_rst_n*}]
place_edge_pins $power south [channel_start 2 $power 0.288] 0.288

foreach name $ports {
  if {$name ni $placed} {
    utl::error FLW 213 "port $name has no place on the edges"
  }
}

# keep-out and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel blockages
# Over a partition the top has M7 alone, which runs vertically, so a net between two channels or a channel and a
# strip at one height has no horizontal layer to cross on. Repair buffers that placement put in the channels on
# the straight line to their loads left 850 such nets and 206,046 gcells of overflow in global route (run T25).
# The channels take cells only near the spine and, in the south row, beside the south edge's ports.
# The blockages are soft and leave the halo's end caps outside, because the row check counted the end caps in
# the channels as off their rows under hard blockages (runs T27 and T28: 8,832 cells).
set end_cap_keep [expr {[ord::microns_to_dbu $macro_halo] + [[$db findMaster $tap_cell] getWidth]}]
set channel_keep 15.0
set port_keep 20.0
foreach row {north south} {
  set row_partitions [lrange $partitions [expr {$row eq "north" ? 0 : 4}] [expr {$row eq "north" ? 3 : 7}]]
  foreach left [lrange $row_partitions 0 2] right [lrange $row_partitions 1 3] {
    set x0 [expr {[[$left getBBox] xMax] + $end_cap_keep}]
    set x1 [expr {[[$right getBBox] xMin] - $end_cap_keep}]
    set box [$left getBBox]
    if {$row eq "north"} {
      set y0 [expr {[$box yMin] + [ord::microns_to_dbu $channel_keep]}]
      set y1 [$box yMax]
    } else {
      set y0 [expr {[$box yMin] + [ord::microns_to_dbu $port_keep]}]
      set y1 [expr {[$box yMax] - [ord::microns_to_dbu $channel_keep]}]
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

save_design floorplan
