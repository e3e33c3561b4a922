source $::env(FLOW_DIR)/scripts/load.tcl

set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set figures_path $build/handoff_$mode.rpt
set corners {slow typical fast}

# the port budgets count from the extracted tree, as in sign-off
set ::clock_tree_built 1
read_libraries $corners
read_db $build/final.odb
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# Worst and total negative slack, and the worst slack at the outputs, at every corner. A -from filter on the
# inputs costs a full search for each call, too slow on the top, so the inputs count only through the worst and
# total slack.
proc timing_figures {} {
  global corners
  set figures {}
  foreach corner $corners {
    foreach delay {max min} {
      dict set figures ${corner}_${delay}_worst [format %.2f [sta::time_sta_ui [sta::worst_slack_scene $corner $delay]]]
      dict set figures ${corner}_${delay}_total \
        [format %.2f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]]
      set paths [find_timing_paths -to [all_outputs] -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      set slack none
      if {[llength $paths] > 0} {
        set slack [format %.2f [get_property [lindex $paths 0] slack]]
      }
      dict set figures ${corner}_${delay}_outputs $slack
    }
  }
  return $figures
}

if {![info exists ::env(HANDOFF_CHECK)]} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  write_sdc -no_timestamp $sdc
  set file [open $figures_path w]
  dict for {name value} [timing_figures] {
    puts $file "$name $value"
  }
  close $file
} else {
  # the written SDC must apply without a warning and give the same figures as the source it was written from
  read_constraints $sdc
  set file [open $figures_path]
  set expected [read $file]
  close $file
  set differences 0
  dict for {name value} [timing_figures] {
    if {![dict exists $expected $name]} {
      utl::error FLW 131 "[file tail $figures_path] has no figure $name"
    }
    set source [dict get $expected $name]
    if {$source ne $value && ($source eq "none" || $value eq "none" || abs($source - $value) > 0.01)} {
      puts "differs: $name source $source written $value"
      incr differences
    }
  }
  if {$differences > 0} {
    utl::error FLW 132 "[file tail $sdc]: $differences figures differ from the source constraints"
  }
  puts "[file tail $sdc]: [dict size $expected] figures as from the source constraints"
}
