set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/$design/settings.tcl
source $platform/liberty_suppressions.tcl

# views
proc cell_libraries {corner} {
  global platform
  set process [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $libs
}

proc read_libraries {corners} {
  global macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

proc read_physical {} {
  global platform macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# a name that matches nothing is only a warning in sta, so any warning stops the flow
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  tee -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $warnings] > 0} {
    puts [join $warnings "\n"]
    utl::error FLW 101 "[file tail $sdc] does not apply cleanly, [llength $warnings] warnings: [lindex $warnings 0]"
  }
}

# Scan inputs stay open until the chains are stitched after global placement, so an unconstrained
# endpoint on an SI pin without a net is let through. Every other finding of check_setup stops the flow.
proc check_constraints {} {
  tee -variable messages -quiet { check_setup -verbose }
  set findings {}
  set open_scan_inputs 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> category]} {
      dict set findings $category {}
    } elseif {[regexp {^\s+(\S+)$} $line -> item]} {
      if {[string match "*unconstrained endpoints*" $category] && [string match */SI $item]
          && [get_nets -quiet -of_objects [sta::find_pin $item]] in {"" NULL}} {
        incr open_scan_inputs
      } else {
        dict lappend findings $category $item
      }
    }
  }
  dict for {category items} $findings {
    if {[string match "*unconstrained endpoints*" $category] && [llength $items] == 0 && $open_scan_inputs > 0} {
      dict unset findings $category
    }
  }
  if {$open_scan_inputs > 0} {
    utl::info FLW 104 "$open_scan_inputs scan inputs are not stitched yet"
  }
  if {[dict size $findings] > 0} {
    dict for {category items} $findings {
      puts "$category\n  [join $items "\n  "]"
    }
    utl::error FLW 102 "check_setup: [join [dict keys $findings] {; }]"
  }

  # the unconstrained group also holds the clock network, so only data endpoints are asked for
  set endpoints [concat [all_outputs] [all_registers -data_pins]]
  foreach delay {max min} {
    tee -variable messages -quiet \
      [list report_checks -unconstrained -path_group unconstrained -to $endpoints -path_delay $delay]
    if {[regexp {Endpoint: (\S+)} $messages -> endpoint]} {
      puts $messages
      utl::error FLW 103 "unconstrained $delay path to $endpoint"
    }
  }
}

proc load_design {stage corners} {
  global build platform
  read_libraries $corners
  read_db $build/$stage.odb
  read_constraints
  source $platform/setRC.tcl
}

proc save_design {stage} {
  global build
  write_db $build/$stage.odb
}

# detailed placement, with the level's own displacement limit where its settings give one
# repair_design's margins: a level's settings may give repair_slew_margin and repair_cap_margin in percent
proc repair_design_args {} {
  global repair_slew_margin repair_cap_margin
  set args {}
  if {[info exists repair_slew_margin]} {
    lappend args -slew_margin $repair_slew_margin
  }
  if {[info exists repair_cap_margin]} {
    lappend args -cap_margin $repair_cap_margin
  }
  return $args
}

proc legalize {} {
  global place_max_displacement
  if {[info exists place_max_displacement]} {
    detailed_placement -max_displacement $place_max_displacement
  } else {
    detailed_placement
  }
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macros_of {master_name} {
  set named {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend found [lindex $entry 1]
  }
  return $found
}

# legality
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed [macros]
  foreach inst $placed {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      utl::error FLW 111 "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 112 "macro [$inst getName] lies outside the core"
    }
  }
  foreach a $placed {
    foreach b $placed {
      if {[$a getId] >= [$b getId]} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]
          && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        utl::error FLW 113 "macros [$a getName] and [$b getName] overlap"
      }
    }
  }
}

# Every supply pin must be on a supply net, counted from the masters so that the check stays fast.
# check_power_grid takes about a minute at this size, so it runs only where asked.
proc check_supplies {{grid_check 0}} {
  global supply_nets
  set block [ord::get_db_block]
  global_connect
  set supply_pins {}
  set expected 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $supply_pins $name]} {
      set count 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          incr count
        }
      }
      dict set supply_pins $name $count
    }
    incr expected [dict get $supply_pins $name]
  }
  set connected 0
  foreach net $supply_nets {
    incr connected [llength [[$block findNet $net] getITerms]]
  }
  if {$connected != $expected} {
    utl::error FLW 114 "[expr {$expected - $connected}] supply pins are on no supply net"
  }
  if {$grid_check} {
    foreach net $supply_nets {
      check_power_grid -net $net
    }
  }
}

proc write_figures {path} {
  set figures {}
  foreach {name command} {
    setup_wns {report_worst_slack -max -digits 1}
    setup_tns {report_tns -max -digits 1}
    hold_wns {report_worst_slack -min -digits 1}
    hold_tns {report_tns -min -digits 1}
  } {
    tee -variable text -quiet $command
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
      utl::error FLW 121 "no figure in the output of $command: $text"
    }
    lappend figures ${name}_ps $value
  }
  tee -variable text -quiet {report_design_area}
  regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> area utilization
  lappend figures design_area_um2 $area design_utilization_pct $utilization
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
  }
  lappend figures instances $instances
  set file [open $path w]
  dict for {name value} $figures {
    puts $file "$name $value"
    puts "$name $value"
  }
  close $file
}
