source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow}
read_physical
read_verilog $build/synth.v
link_design $design
read_constraints
check_constraints

# outline
set site_width 0.054
set row_height 0.27
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height / 2) * 2 * $row_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# table banks
# Table A (banks 0 and 1) stands against the west edge and table B against the east edge, bank 0 and
# bank 2 on top. A bank's pins are on its west edge, so the west stack is mirrored to face the centre.
set table_banks [macros_of fakeram_256x128]
if {[llength $table_banks] != 4} {
  utl::error FLW 201 "expected four fakeram_256x128 table banks, found [llength $table_banks]"
}

# place_macro moves a macro so that its M4 pins sit on tracks, which puts its origin on a multiple of
# 0.048 um. Positions are rounded down to that.
proc below_on_track {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}
# The lowest pin of a bank (rd_out[0]) lies 0.048 um above its south edge. With the banks of a stack abutted, the
# router's wire at that pin of the upper bank came within spacing of the lower bank's M4 obstruction (two M4
# spacing markers in runs P4 and P5), so the stack keeps a gap of 20 M4 tracks between its banks.
set table_height 84.0
set table_width 16.72
set stack_gap 0.96
foreach inst $table_banks index {0 1 2 3} {
  set y [below_on_track [expr {$core_top - ($index % 2 + 1) * $table_height - ($index % 2) * $stack_gap}]]
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $table_width}] $y] -orientation R0
  }
}

# accumulation banks
# The two banks stand back to back at the north end of the centre column, edge 0 on the west, each with
# its pins toward the fitter and lanes on its own side.
set accumulation_banks [macros_of fakeram_256x64]
if {[llength $accumulation_banks] != 2} {
  utl::error FLW 202 "expected two fakeram_256x64 accumulation banks, found [llength $accumulation_banks]"
}
set accumulation_height 42.0
set accumulation_width 16.72
set centre [expr {round(($core_left + $core_right) / 2 / $site_width) * $site_width}]
set y [below_on_track [expr {$core_top - $accumulation_height}]]
place_macro -macro_name [[lindex $accumulation_banks 0] getName] \
  -location [list [expr {$centre - $accumulation_width}] $y] -orientation R0
place_macro -macro_name [[lindex $accumulation_banks 1] getName] \
  -location [list $centre $y] -orientation MY

foreach inst [macros] {
  $inst setPlacementStatus FIRM
}
check_macros

# pins
# Every signal pin is on the south edge, in data-flow order from west to east: the sample input toward
# the guard ingress, then configuration, controls and clock, then the read port toward the IRC strip.
# Pins alternate between M3 and M5 in pairs at a multiple of the 0.144 um common track period, so they
# stay on the top level's tracks when the partition origin is on that period.
set pin_order {
  smp_valid smp_first smp_data* smp_credit*
  cfg_symbols* cfg_prbs0* cfg_prbs1* cfg_groups* cfg_decay0* cfg_decay1* cfg_shift*
  rst_n test_mode scan_en scan_in* clk_core scan_out*
  rd_req_valid rd_req_group* rd_req_ready
  rd_rsp_valid rd_rsp_miss rd_rsp_slot* rd_rsp_data*
  sts_valid sts_slot* sts_refresh* sts_shift*
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
set ordered {}
foreach pattern $pin_order {
  set matched {}
  foreach name $ports {
    if {[string match $pattern $name] && $name ni $ordered} {
      lappend matched $name
    }
  }
  if {[llength $matched] == 0} {
    utl::error FLW 203 "pin pattern $pattern matches no port"
  }
  lappend ordered {*}[lsort -dictionary $matched]
}
foreach name $ports {
  if {$name ni $ordered} {
    utl::error FLW 204 "port $name has no place in the pin order"
  }
}

set pin_span [expr {ceil([llength $ordered] / 2.0) * $pin_pair_pitch}]
set pin_start [expr {round(($die_width - $pin_span) / 2 / 0.144) * 0.144}]
set pin_offset {M3 0.009 M5 0.204}
set pin_size {M3 {0.018 0.2} M5 {0.024 0.2}}
set index 0
foreach name $ordered {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set x [expr {$pin_start + ($index / 2) * $pin_pair_pitch + [dict get $pin_offset $layer]}]
  place_pin -pin_name $name -layer $layer -location [list $x 0.1] \
    -pin_size [dict get $pin_size $layer] -force_to_die_boundary
  incr index
}

# keep-out and taps
# Rows are cut within the halo of every macro, which keeps standard cells clear of the SRAM pin edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_design floorplan
