# Flat timing of the whole die: the top's final netlist with eight copies of the partition's, each with its own
# extracted parasitics, in one session for one corner. Run with sta, CORNER (slow or fast) and MODE (func or
# shift) in the environment.
# The top's port budgets count from the mean clock arrival at the top's own registers, where sign-off leaves the
# partitions out as blocks. In the flat netlist the partitions' registers would count too, and their later
# arrival moved the budgets (run R4: scan_in[34] into u_core_side/wdata[15] 13.5 ps worse at SS than in the top's
# own run, reg_rdata[12] against a register inside u_part4 at FF). So the run has two sessions: with PASS=reference
# the top's netlist with the partition's timing views chooses the reference registers as the top's run does and
# writes them to REFERENCES; the flat session then reads that file before the constraints.
set flow $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_path $::env(REPORT)

# the platform's message suppressions are OpenROAD commands, which sta alone does not have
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

set pass [expr {[info exists ::env(PASS)] ? $::env(PASS) : "flat"}]
set references $::env(REFERENCES)
if {$pass eq "reference"} {
  read_liberty $flow/clie_part/views/clie_part_$corner.lib
} elseif {$pass eq "flat"} {
  read_verilog $flow/clie_part/final.v
} else {
  error "PASS must be reference or flat, not $pass"
}
read_verilog $flow/clie_top/final.v
link_design clie_top

read_spef $flow/clie_top/final.spef
set copies 0
foreach inst [get_cells -filter "ref_name == clie_part" *] {
  if {$pass eq "flat"} {
    read_spef -path [get_full_name $inst] $flow/clie_part/final.spef
  }
  incr copies
}
if {$copies != 8} {
  error "expected eight partitions, found $copies"
}

if {$pass eq "flat"} {
  if {![file exists $references]} {
    error "no reference registers at $references: run the reference pass first"
  }
  source $references
  if {![array exists ::flat_reference]} {
    error "$references names no reference register"
  }
}

# the top's constraints in the chosen mode; the partition pins are internal here, so its own budgets do not apply
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

if {$pass eq "reference"} {
  if {![array exists ::port_reference_pins]} {
    error "the constraints chose no reference register"
  }
  set file [open $references w]
  puts $file "# reference registers of the top's port budgets, $corner corner, $mode mode (scripts/flat_timing.tcl)"
  foreach clock [lsort [array names ::port_reference_pins]] {
    puts $file [list set ::flat_reference($clock) $::port_reference_pins($clock)]
  }
  close $file
  exit
}

set report [open $report_path w]
foreach {name delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  puts $report "${name}_wns_ps [format %.1f [expr {$worst * 1e12}]]"
  puts $report "${name}_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]]"
}
foreach clock [lsort [array names ::flat_reference]] {
  puts $report "reference_$clock $::flat_reference($clock)"
}
close $report

# The worst path of each kind in full, then the worst paths that start or end inside a partition, one line each.
# Paths through every partition pin (report_checks -through) ran past 27 minutes at SS in func (run T33), so
# those paths are picked from the 500 worst endpoints of each kind instead.
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
foreach {name delay} {setup max hold min} {
  set shown 0
  puts "$name: worst paths that start or end inside a partition, among the 500 worst endpoints"
  foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[string match u_part* $from] || [string match u_part* $to]} {
      # get_property gives the slack in the library unit, ps here
      puts [format "  %9.1f ps  %s -> %s" [get_property $path slack] $from $to]
      if {[incr shown] == 10} {
        break
      }
    }
  }
  if {$shown == 0} {
    puts "  none"
  }
}
