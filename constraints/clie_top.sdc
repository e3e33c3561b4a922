# mode from signoff, func in the flow
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set in_flow [expr {$mode eq ""}]
if {$in_flow} {
  set mode func
} elseif {$mode ni {func shift}} {
  error "clie_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  create_clock -name clk_core -period 813.8 [get_ports clk_core]
  create_clock -name clk_reg -period 10000 [get_ports clk_reg]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# clie_part is read from a view written at each corner, so it carries no typical-view derate

# test controls
# test_mode selects scan_clk at the root of both trees in shift and is 0 in func, and in the flow too, so the
# flow builds and repairs the clk_core trees
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports test_mode]
if {!$in_flow} {
  set_case_analysis $test_level [get_ports scan_en]
}

# boundary drive and load
# timing views are written with TIMING_VIEW set, because write_timing_model would count the driver into every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets count from the mean clock arrival at this level's registers; the partitions stand outside it, as
# blocks. Flat timing reads the partitions' netlists into this one, so it names this level's own reference
# registers in flat_reference(CLOCK), as a session with the partition's views chose them (scripts/flat_timing.tcl).
# The register taken is kept in port_reference_pins(CLOCK).
proc port_reference {clock} {
  if {[info exists ::flat_reference($clock)]} {
    set words [list -clock $clock -reference_pin [get_pins $::flat_reference($clock)]]
  } else {
    set words [at_mean_arrival $clock]
  }
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set ::port_reference_pins($clock) [get_full_name [lindex $words [expr {$at + 1}]]]
  }
  return $words
}

# port budgets from the mean clock arrival
if {$mode eq "func"} {
  set core [port_reference clk_core]
  set reg [port_reference clk_reg]

  # guard bus, west edge
  set_input_delay {*}$core -max 366 [get_ports -filter "direction == input" gb_*]
  set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" gb_*]
  set_output_delay {*}$core -max 366 [get_ports -filter "direction == output" gb_*]
  set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" gb_*]

  # combiner ports, east edge
  set_input_delay {*}$core -max 326 [get_ports -filter "direction == input" irc_*]
  set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" irc_*]
  set_output_delay {*}$core -max 326 [get_ports -filter "direction == output" irc_*]
  set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" irc_*]

  # power control, core reset and test, south edge
  set controls [get_ports {pwr_* rst_core_n test_mode scan_en scan_in*}]
  set_input_delay {*}$core -max 448 $controls
  set_input_delay {*}$core -min 0 $controls
  set_output_delay {*}$core -max 448 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]

  # scan_clk is deselected at both clock muxes, so its budget only keeps the port constrained
  set_input_delay {*}$core -max 448 [get_ports scan_clk]
  set_input_delay {*}$core -min 0 [get_ports scan_clk]

  # The flow leaves scan_en free so that chain paths are repaired for hold, but scan_en only changes with the
  # 10 ns scan_clk, where sign-off times it in shift mode. Its setup check in the flow is moved to twelve clk_core
  # periods (9.77 ns) and its hold check stays at the launch edge. The clk_reg registers see it only in shift,
  # where both trees carry scan_clk, so toward clk_reg the flow bounds it to 9 ns from the pin, without clock
  # latency, and to no less than 0 for hold. The chain paths through the scan inputs keep one clk_core cycle, as
  # sign-off's func mode times them (run R1: a scan step 201 ps short that the flow, with twelve cycles, never
  # repaired).
  if {$in_flow} {
    set_multicycle_path -setup 12 -from [get_ports scan_en] -to [get_clocks clk_core]
    set_multicycle_path -hold 11 -from [get_ports scan_en] -to [get_clocks clk_core]
    set_max_delay 9000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
    set_min_delay 0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
  }

  # register port on clk_reg, south edge
  set_input_delay {*}$reg -max 4000 [get_ports -filter "direction == input" {reg_* rst_reg_n}]
  set_input_delay {*}$reg -min 0 [get_ports -filter "direction == input" {reg_* rst_reg_n}]
  set_output_delay {*}$reg -max 4000 [get_ports -filter "direction == output" reg_*]
  set_output_delay {*}$reg -min 0 [get_ports -filter "direction == output" reg_*]
  # In shift both trees carry scan_clk, and every port is timed from the mean arrival of all the level's
  # registers, most of them on the clk_core tree, where func times the register port from clk_reg's own mean
  # (run R4, shift mode: hold -9.6 ps at SS from reg_req into u_reg_side/req_level, which func meets by 40.6 ps).
  # The flow times func alone, so its hold repair also holds the register port's pins from clk_core's mean. These
  # delays have no max, so they add no setup check.
  if {$in_flow} {
    set_input_delay {*}$core -min 0 -add_delay [get_ports -filter "direction == input" {reg_* rst_reg_n}]
    set_output_delay {*}$core -min 0 -add_delay [get_ports -filter "direction == output" reg_*]
  }

  # register port crossing
  set reg_side [all_registers -clock clk_reg]
  set core_side [all_registers -clock clk_core]
  # clk_reg and clk_core are asynchronous. The request and acknowledge levels each pass a two-flop synchronizer,
  # and the held address, write data and read word stay still until the far side has seen the synchronized level,
  # so every path between the two clocks is bounded to one clk_core period and has no hold check.
  set_max_delay 813.8 -ignore_clock_latency -from $reg_side -to [get_clocks clk_core]
  set_max_delay 813.8 -ignore_clock_latency -from $core_side -to [get_clocks clk_reg]
  # The hold exceptions end at the data pins. A scan chain that passes from one clock's registers to the other's
  # goes through scan inputs, which the flow times for hold like any other chain path.
  # The flow keeps these hold checks. In shift both trees carry scan_clk, and the same paths are then held between
  # the two trees (run R1, shift mode: -70.8 ps at SS from u_core_side/ack_level into u_reg_side/u_ack_sync/meta,
  # -34.8 ps at FF from u_reg_side/hold_addr[7] into u_core_side/addr[7]). The flow times func alone, and with both
  # trees balanced to one target a func hold check across the two clocks is the shift check, so its hold repair
  # covers shift mode too. The max delay above still bounds the added delay.
  if {!$in_flow} {
    set core_data [get_pins -of_objects $core_side -filter "lib_pin_name == D"]
    set reg_data [get_pins -of_objects $reg_side -filter "lib_pin_name == D"]
    set_false_path -hold -from $reg_side -to $core_data
    set_false_path -hold -from $core_side -to $reg_data
  }
} else {
  # clk_core and clk_reg are deselected at the clock muxes and take the budget of every other input
  set scan [port_reference scan_clk]
  set_input_delay {*}$scan -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$scan -max 4000 [all_outputs]
  set_output_delay {*}$scan -min 0 [all_outputs]
}
