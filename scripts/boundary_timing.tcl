# Paths into the partition pins of every copy, flat or against the partition's views, for scripts/check_boundary.py.
# Run with sta; the environment gives FLOW_BUILD, PLATFORM_DIR, TOP_SDC, CORNER (slow or fast), TIMING (flat or
# views) and REPORT, and may give VIEWS and PINS (default rd_req_*).
set flow $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set timing $::env(TIMING)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$flow/clie_part/views"}]
set pin_pattern [expr {[info exists ::env(PINS)] ? $::env(PINS) : "rd_req_*"}]
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]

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

# netlists and parasitics
if {$timing eq "flat"} {
  read_verilog $flow/clie_part/final.v
} elseif {$timing eq "views"} {
  read_liberty $views/clie_part_$corner.lib
} else {
  error "TIMING must be flat or views, not $timing"
}
read_verilog $flow/clie_top/final.v
link_design clie_top
read_spef $flow/clie_top/final.spef
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == clie_part" *] {get_full_name $cell}]]
if {[llength $copies] != 8} {
  error "expected eight partitions, found [llength $copies]"
}
if {$timing eq "flat"} {
  foreach copy $copies {
    read_spef -path $copy $flow/clie_part/final.spef
  }
}

# the top's constraints in func, as sign-off reads them
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# the data pins of the registers that a partition pin reaches through buffers and gates
proc register_inputs {copy name} {
  set found {}
  set seen {}
  set nets [get_nets $copy/$name]
  while {[llength $nets] > 0} {
    set next {}
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_full_name $cell] in $seen} {
        continue
      }
      lappend seen [get_full_name $cell]
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]] > 0} {
        lappend found $load
      } else {
        lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  return $found
}

set report [open $::env(REPORT) w]
puts $report "# $timing $corner $check: copy pin slack_ps startpoint endpoint"
foreach copy $copies {
  set pins [get_pins -filter "direction == input" $copy/$pin_pattern]
  if {[llength $pins] == 0} {
    error "$copy has no input pin that matches $pin_pattern"
  }
  set copy_worst {}
  foreach pin [lsort -dictionary [lmap pin $pins {get_full_name $pin}]] {
    set name [string range $pin [string length $copy/] end]
    if {$timing eq "views"} {
      set ends [get_pins $pin]
    } else {
      set ends [register_inputs $copy $name]
      if {[llength $ends] == 0} {
        error "$pin reaches no register inside $copy"
      }
    }
    # a register behind the pin can also be reached from inside the partition, so only paths from outside count
    set worst {}
    foreach path [find_timing_paths -to $ends -path_delay $delay -group_path_count 100 -endpoint_path_count 10 \
        -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      if {![string match $copy/* $start]} {
        set worst $path
        break
      }
    }
    if {$worst eq ""} {
      error "no path from outside $copy reaches $pin"
    }
    set slack [get_property $worst slack]
    puts $report [format "%s %s %.1f %s %s" $copy $name $slack $start [get_full_name [get_property $worst endpoint]]]
    if {$copy_worst eq "" || $slack < [lindex $copy_worst 0]} {
      set copy_worst [list $slack [get_property $worst startpoint] [get_property $worst endpoint]]
    }
  }
  lappend shown $copy_worst
}
close $report

# the worst path of each copy in full, for reading
foreach worst $shown {
  lassign $worst slack start end
  report_checks -from $start -to $end -path_delay $delay -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1
}
