source $::env(FLOW_DIR)/scripts/load.tcl

# Each timing view is written in a session that loads only its own corner. With several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views [dict get {final views placed early} $stage]
read_libraries [list $corner]
read_db $build/$stage.odb

# write_timing_model counts a driving cell on the clock port into every arc, and the constraints leave
# set_driving_cell out when TIMING_VIEW is set.
# The constraints are read after the parasitics, so that port budgets count from the extracted tree.
set ::env(TIMING_VIEW) 1
# The early views come from the placed database, with ideal clocks and estimated wires, and serve only the top's
# synthesis report, which needs the partition's pins and size.
# Budgets count from the built tree's mean arrival only in the routed database. In the placed one, the clock nets
# have no buffers yet, and propagated clocks there gave the views a 10.4 ns hold check at scan_en.
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_spef $build/final.spef
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  read_constraints
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $build/$views
set view $build/$views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# check tables
# write_timing_model sets the derates aside and times each input from an ideal edge, so its setup and hold values
# are nominal and hold for no slew at the pins. The top derates no check arc, and its nets reach some partition
# pins with over 500 ps of slew. In the routed views each check is therefore timed again with the constraints'
# derates, over a grid of clock and data pin slews, and written as a table in place of the scalar.
if {$stage eq "final"} {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file

  # scalar checks of the written view
  set scalars {}
  set clock_ports {}
  set pin_clocks {}
  set shared_pins {}
  foreach line $lines {
    if {[regexp {time_unit\s*:\s*"(\S+)"} $line -> unit] && $unit ne "1ps"} {
      utl::error FLW 131 "[file tail $view] is in $unit, the check tables are written in ps"
    } elseif {[regexp {^    pin\("(.+)"\) \{} $line -> pin]} {
    } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
      if {$related ni $clock_ports} {
        lappend clock_ports $related
      }
      set related_port $related
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      if {$type ni {setup_rising hold_rising}} {
        utl::error FLW 132 "$pin has a $type check, and the check tables cover rising-edge setup and hold only"
      }
      set scalar_pin $pin
    } elseif {[regexp {values\("(\S+)"\)} $line -> value] && [info exists scalar_pin]} {
      dict set scalars $scalar_pin $type $edge $value
      if {[dict exists $pin_clocks $scalar_pin] && [dict get $pin_clocks $scalar_pin] ne $related_port} {
        lappend shared_pins $scalar_pin
      }
      dict set pin_clocks $scalar_pin $related_port
      unset scalar_pin
    }
  }
  # A pin checked against two clocks (scan_en at the top) would need a table for each, and the required times
  # below do not tell the two apart, so such a view keeps write_timing_model's scalar checks.
  set derate_checks [expr {[llength $shared_pins] == 0}]
  if {!$derate_checks} {
    utl::warn FLW 138 "check tables not written: [lsort -unique $shared_pins] checked against [join $clock_ports { and }]"
  }
  if {$derate_checks} {
    # the period of the clock at each clock port, for the setup checks of the pins related to it
    set periods {}
    foreach port $clock_ports {
      set found {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          if {[get_full_name $source] eq $port} {
            lappend found $clock
          }
        }
      }
      if {[llength $found] != 1} {
        utl::error FLW 133 "check tables need one clock at $port, found [llength $found]"
      }
      dict set periods $port [get_property [lindex $found 0] period]
    }
    set clock_port [get_ports $clock_ports]
    set data_ports [get_ports [dict keys $scalars]]
    if {[llength $data_ports] != [dict size $scalars]} {
      utl::error FLW 137 "[dict size $scalars] pins have checks, but [llength $data_ports] ports match them"
    }

    # Hold needs the latest required time at the pin and setup the period less the earliest, with the input
    # launched at the rising edge. Uncertainty and the outputs' loads stay out, as in write_timing_model.
    proc port_checks {pins periods pin_clocks} {
      sta::find_requireds
      set checks {}
      foreach pin $pins {
        set vertex [lindex [[sta::find_pin $pin] vertices] 0]
        foreach edge {rise fall} {
          foreach {side type} {max setup_rising min hold_rising} {
            set required {}
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
              set path [$paths next]
              set time [sta::time_sta_ui [$path required]]
              if {abs($time) < 1e9} {
                lappend required $time
              }
            }
            $paths finish
            if {[llength $required] == 0} {
              continue
            }
            if {$side eq "max"} {
              set period [dict get $periods [dict get $pin_clocks $pin]]
              dict set checks $pin $type $edge [expr {$period - [tcl::mathfunc::min {*}$required]}]
            } else {
              dict set checks $pin $type $edge [tcl::mathfunc::max {*}$required]
            }
          }
        }
      }
      return $checks
    }

    set_clock_uncertainty 0 [all_clocks]
    set_load 0 [all_outputs]

    # derated grid
    set clock_slews {5 40 80 160}
    set data_slews {5 40 80 160 320 640}
    set grid {}
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach data_slew $data_slews {
        set_input_transition $data_slew $data_ports
        lappend grid [port_checks [dict keys $scalars] $periods $pin_clocks]
      }
    }

    # Without derates or slew the timing above must give write_timing_model's values back.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_input_transition 0 $clock_port
    set_input_transition 0 $data_ports
    set nominal [port_checks [dict keys $scalars] $periods $pin_clocks]
    set worst 0.0
    dict for {pin types} $scalars {
      dict for {type edges} $types {
        dict for {edge value} $edges {
          if {![dict exists $nominal $pin $type $edge]} {
            utl::error FLW 134 "$pin has a $type $edge check in the view but no constrained path"
          }
          set worst [expr {max($worst, abs([dict get $nominal $pin $type $edge] - $value))}]
        }
      }
    }
    if {$worst > 0.01} {
      utl::error FLW 135 "nominal checks differ from write_timing_model's by up to [format %.3f $worst] ps"
    }
    utl::info FLW 136 "[dict size $scalars] pins: nominal checks within [format %.4f $worst] ps of write_timing_model"

  }

  if {$derate_checks} {
    # tables in place of the scalars, rows by clock slew
    set template [list "  lu_table_template(check_slews) \{" \
      "    variable_1 : related_pin_transition;" "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $clock_slews {, }]\");" "    index_2(\"[join $data_slews {, }]\");" "  \}"]
  }
  set written {}
  foreach line $lines {
    if {$derate_checks && [regexp {^  lu_table_template\(template_1\)} $line]} {
      lappend written {*}$template
    }
    if {[regexp {^    pin\("(.+)"\) \{} $line -> pin]} {
    } elseif {[info exists view_input_max_transition] && $line eq "      direction : input;" && $pin ni $clock_ports} {
      lappend written $line "      max_transition : $view_input_max_transition;"
      continue
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
    } elseif {$derate_checks && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
      set rows {}
      set index 0
      foreach clock_slew $clock_slews {
        set row {}
        foreach data_slew $data_slews {
          lappend row [format %.5f [dict get [lindex $grid $index] $pin $type $edge]]
          incr index
        }
        lappend rows "\"[join $row {, }]\""
      }
      lappend written "$indent${edge}_constraint(check_slews) \{" \
        "$indent  index_1(\"[join $clock_slews {, }]\");" "$indent  index_2(\"[join $data_slews {, }]\");" \
        "$indent  values([join $rows ", \\\n$indent         "]);"
      set in_scalar 1
      continue
    } elseif {[info exists in_scalar] && [regexp {values\(} $line]} {
      unset in_scalar
      continue
    }
    lappend written $line
  }
  set file [open $view w]
  puts -nonewline $file [join $written "\n"]
  close $file
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$views/$design.lef
}
