# Hold of the register-port crossing paths on a routed top against the partition views, in the flow's func SDC
# (VARIANT flow) or in sign-off's shift mode (VARIANT shift). Run with sta; the environment gives FLOW_BUILD,
# PLATFORM_DIR, CORNER, VARIANT and TOP_SDC. report_checks -from never ends here, because the port budgets take
# a -reference_pin behind the clock muxes, so the paths are reported by endpoint.
set flow $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
if {[info commands suppress_message] ne ""} {
  source $platform/liberty_suppressions.tcl
}
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $flow/clie_part/views/clie_part_$corner.lib

# netlist and parasitics
read_verilog $flow/clie_top/final.v
link_design clie_top
read_spef $flow/clie_top/final.spef
set ::clock_tree_built 1
if {$::env(VARIANT) eq "shift"} {
  set ::SIGNOFF_MODE shift
} elseif {$::env(VARIANT) ne "flow"} {
  error "VARIANT must be flow or shift, not $::env(VARIANT)"
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# the acknowledge synchronizer, a held address bit, and the worst ten of each group
puts "VARIANT $::env(VARIANT) $corner"
report_checks -path_delay min -to [get_pins -of_objects [get_cells u_reg_side/u_ack_sync/meta*] -filter "lib_pin_name == D"] -format full_clock
report_checks -path_delay min -to [get_pins -of_objects [get_cells {u_core_side/addr[7]*}] -filter "lib_pin_name == D"] -format end
report_checks -path_delay min -group_path_count 10 -format end
