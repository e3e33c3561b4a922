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
  error "clie_part.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  create_clock -name clk_core -period 813.8 [get_ports clk_core]
  set clock clk_core
} else {
  create_clock -name scan_clk -period 10000 [get_ports clk_core]
  set clock scan_clk
}
set_clock_uncertainty -setup 25 [get_clocks $clock]
set_clock_uncertainty -hold 10 [get_clocks $clock]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so they are derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# test controls
if {!$in_flow} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  # test_mode and scan_en are static in each signed-off mode. The flow leaves them free so that shift paths
  # are repaired for hold against clk_core.
  set_case_analysis $test_level [get_ports test_mode]
  set_case_analysis $test_level [get_ports scan_en]
}

# boundary drive and load
# timing views are written with TIMING_VIEW set, because write_timing_model would count the driver into every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# port budgets from the mean clock arrival
set outside [at_mean_arrival $clock]
set staged_inputs [get_ports -filter "direction == input" {smp_* cfg_*}]
set spine_inputs [get_ports -filter "direction == input" {rst_n rd_req_* scan_in*}]
set test_inputs [get_ports {test_mode scan_en}]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 300 $staged_inputs
  set_input_delay {*}$outside -min 0 $staged_inputs
  set_input_delay {*}$outside -max 540 $spine_inputs
  set_input_delay {*}$outside -min 0 $spine_inputs
  # test_mode and scan_en reach every scan flop unregistered. Sign-off holds them at 0 here, and in the flow the
  # short budget leaves most of the cycle to the scan enable tree.
  set_input_delay {*}$outside -max 200 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_output_delay {*}$outside -max 550 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]

  # The flow leaves scan_en free so that chain paths are repaired for hold, but scan_en and the chains only
  # move with the 10 ns scan_clk, where sign-off times them in shift mode. Their setup checks in the flow are
  # moved to twelve clk_core periods (9.77 ns), and their hold checks stay at the launch edge. The timing views
  # leave these out, because write_timing_model folds a multicycle into the pin's checks, and the top sets its own.
  if {$in_flow && ![info exists ::env(TIMING_VIEW)]} {
    set_multicycle_path -setup 12 -from [get_ports scan_en]
    set_multicycle_path -hold 11 -from [get_ports scan_en]
    set chain_inputs [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name == SI"]
    if {[llength $chain_inputs] > 0} {
      set_multicycle_path -setup 12 -to $chain_inputs
      set_multicycle_path -hold 11 -to $chain_inputs
    }
  }
} else {
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}
