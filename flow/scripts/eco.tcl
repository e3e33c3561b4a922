source $::env(FLOW_DIR)/scripts/load.tcl

# ECO on the routed database
# The routed layout is extracted and timed with each corner's own parasitics, and the constraints are read again
# so that port budgets count from the extracted tree's mean arrival. What still misses setup, hold or a slew or
# capacitance limit, and every net of a marker that detailed routing left, is mended here with the unchanged cells
# locked. A layout without misses or markers passes through unchanged.
set ::clock_tree_built 1
load_design routed {slow fast}
# clock nets on the layers that global routing gave them (flow/scripts/grt.tcl)
if {[info exists clock_routing_layers]} {
  set clock_layers $clock_routing_layers
} else {
  set clock_layers $min_routing_layer-$max_routing_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# parasitics extracted in this session, or read from a session of their own (flow/scripts/extract.tcl)
proc read_extracted {name {extract 1}} {
  global build platform
  if {$extract} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
  } elseif {![file exists $build/$name.spef]} {
    utl::error FLW 615 "no extraction of the routed layout at $build/$name.spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
  # The flow's constraints give setup checks into scan inputs twelve cycles, but sign-off's func mode times a
  # chain's first flop from its scan_in port in one clk_core cycle (run R11: -9.5 ps from scan_in[2] into the
  # partition's u_smp_fifo/smp_credit[1]/SI, which the flow read as met). The ECO times those paths as sign-off.
  set heads [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name == SI"]
  if {[llength [get_ports -quiet scan_in*]] > 0 && [llength $heads] > 0} {
    set_multicycle_path -setup 1 -from [get_ports scan_in*] -to $heads
    set_multicycle_path -hold 0 -from [get_ports scan_in*] -to $heads
  }
}

# nets named in a marker of detailed routing's report
proc marker_nets {report} {
  if {![file exists $report]} {
    utl::error FLW 601 "no report of detailed routing at $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}

proc slack {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}

proc scene_slack {scene side} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] {
    set value [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc limit_violations {} {
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators -scenes slow}
  regexp -all {\(VIOLATED\)} $text
}

proc figures {when} {
  set lines {}
  foreach scene {slow fast} {
    lappend lines [format "${when}_setup_%s_ps %.1f" $scene [scene_slack $scene max]]
    lappend lines [format "${when}_hold_%s_ps %.1f" $scene [scene_slack $scene min]]
  }
  lappend lines "${when}_limit_violations [limit_violations]"
  return $lines
}

# a level whose settings give eco_buffer_spacing buffers along the routes and routes only the changed nets again
set along_routes [info exists eco_buffer_spacing]
if {$along_routes} {
  source $::env(FLOW_DIR)/scripts/eco_route.tcl
}

read_extracted eco_before [expr {!$along_routes}]
set setup_before [slack max]
set hold_before [slack min]
set limits_before [limit_violations]
set figures_before [figures before]
set marked [marker_nets $build/route_drc.rpt]
utl::info FLW 602 [format "before: setup %.1f ps, hold %.1f ps, %d pins over a limit, %d nets with markers" \
  $setup_before $hold_before $limits_before [llength $marked]]
set start [clock seconds]

# a level whose settings set eco_repair to 0 passes through with its misses
if {![info exists eco_repair]} {
  set eco_repair 1
}
set new_cells {}
set moved 0
if {$eco_repair && ($setup_before < 0 || $hold_before < 0 || [llength $marked] > 0
                    || ($along_routes && $limits_before > 0))} {
  # placement and masters before the ECO, without the fill
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {$along_routes} {
    # Slew and capacitance repair follows each net's own route. Every buffer stands on a free row within
    # eco_row_reach of the wire, so none is put over a partition and legalized into a channel onto a longer wire
    # (run T34: setup -147.4 to -268.1 ps after repair_design's buffers over the partitions).
    free_rows
    set reach [expr {round($eco_row_reach * 1000)}]
    set nets [limit_nets]
    foreach name $nets {
      lappend new_cells {*}[buffer_route $name $eco_buffer_cell [expr {round($eco_buffer_spacing * 1000)}] $reach]
    }
    utl::info FLW 609 "[llength $new_cells] buffers along the routes of [llength $nets] nets over a limit"
    lappend new_cells {*}[hold_at_loads $eco_margin $eco_hold_cell $reach]
    check_on_rows $new_cells
    set places {}
    foreach inst $new_cells {
      dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement -max_displacement [list $eco_max_displacement $eco_max_displacement]
    set moved [check_displacement $places $eco_max_displacement]
    utl::info FLW 610 [format "%d new cells legalized, largest move %.2f um" [llength $new_cells] $moved]
  } else {
    # Every signal net is routed again below, and in run R11's second partition ECO that alone took the 146 loads of
    # u_cov_mac/net6648 (one BUFx10) from under the slew limit to 340.5 ps at SS. So slew and capacitance are
    # repaired first on the extracted wires, with the level's margins of global routing (a probe on R11's routed
    # partition: 10 buffers on 9 nets at the partition's 30 ps).
    repair_design {*}[repair_design_args]
    if {$setup_before < 0} {
      repair_timing -setup -setup_margin $eco_margin -repair_tns 100
    }
    # as in global routing, hold repair may cost setup unless the level's settings set hold_keeps_setup
    if {[info exists hold_keeps_setup] && $hold_keeps_setup} {
      repair_timing -hold -hold_margin $eco_margin
    } else {
      repair_timing -hold -hold_margin $eco_margin -allow_setup_violations
    }
    foreach inst $held {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        set name [$inst getName]
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
          $inst setPlacementStatus PLACED
        }
      }
    }
    legalize
  }
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # nets to route again
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set reroute {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach name $marked {
    # the report escapes brackets as the database names them; a name without escapes is tried as well
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 603 "marker net $name is not in the design"
    }
    dict set reroute $name $net
  }
  if {$along_routes} {
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set crowded 0
    foreach net [crowded_nets $new_cells [expr {2 * $site}]] {
      if {![dict exists $reroute [$net getName]]} {
        dict set reroute [$net getName] $net
        incr crowded
      }
    }
    utl::info FLW 616 "$crowded untouched nets beside or over the new cells are routed again as well"
  }
  set removed 0
  foreach inst [dict keys $before] {
    if {[$block findInst $inst] eq "NULL"} {
      incr removed
    }
  }
  utl::info FLW 604 "[llength $changed] new, resized or moved cells, $removed removed, [dict size $reroute] nets to route"
  if {$along_routes} {
    foreach net [dict values $reroute] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental

  if {$along_routes} {
    # A pin of an untouched net can lose its access point beside a new cell, and detailed routing then stops
    # (DRT-1231). That net's wire is removed as well and routing starts again.
    for {set attempt 1} {1} {incr attempt} {
      if {![catch {tee -variable routing [list detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 1 \
                                              -verbose 1]}]} {
        break
      }
      if {$attempt > 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $routing -> pin]} {
        utl::error FLW 611 "detailed routing failed: [lindex [split [string trim $routing] \n] end]"
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 612 "DRT-1231 on $pin, which is on no net"
      }
      set net [$iterm getNet]
      utl::warn FLW 613 "DRT-1231 on $pin: wire of [$net getName] removed, routing again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  } else {
    # Detailed routing in this session reads the wires already in the database as obstructions, and the first
    # trial (changed and marked nets alone) met a million markers in its first pass. So every signal net is
    # routed again from its guide, which costs about what the first detailed route did.
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  }
  filler_placement [list FILLER* DECAP*]
  check_placement -verbose
  check_supplies
  # saved ahead of the extraction, which drops the router's patches from the database
  save_design eco
  read_extracted eco_after
} else {
  file copy -force $build/route_drc.rpt $build/eco_drc.rpt
  file copy -force $build/routed.odb $build/eco.odb
}

set file [open $build/eco.rpt w]
puts $file [format "before_setup_wns_ps %.1f" $setup_before]
puts $file [format "before_hold_wns_ps %.1f" $hold_before]
puts $file [join $figures_before "\n"]
puts $file "before_marker_nets [llength $marked]"
puts $file [format "after_setup_wns_ps %.1f" [slack max]]
puts $file [format "after_hold_wns_ps %.1f" [slack min]]
puts $file [join [figures after] "\n"]
puts $file "after_marker_nets [llength [marker_nets $build/eco_drc.rpt]]"
puts $file "new_cells [llength $new_cells]"
if {$along_routes} {
  set regions {}
  foreach inst $new_cells {
    dict incr regions [cell_region $inst]
  }
  foreach region {spine channel west east north south partition} {
    puts $file "new_cells_$region [expr {[dict exists $regions $region] ? [dict get $regions $region] : 0}]"
  }
  puts $file [format "largest_move_um %.2f" $moved]
}
puts $file "minutes [expr {([clock seconds] - $start) / 60}]"
close $file
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators -scenes slow

# setup may not end worse than the routed layout read
if {$along_routes && [slack max] < $setup_before} {
  utl::error FLW 614 [format "setup %.1f ps after the ECO, %.1f ps before" [slack max] $setup_before]
}
