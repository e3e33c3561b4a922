# rows
# Rows over which no hard placement blockage lies, by row index from the lowest row.
proc free_rows {} {
  global row_base row_height rows_at hard_blockages
  set block [ord::get_db_block]
  set rows_at {}
  set row_base {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$row_base eq "" || [$box yMin] < $row_base} {
      set row_base [$box yMin]
    }
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax]]
  }
  set hard_blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard_blockages [$blockage getBBox]
    }
  }
}

proc blocked {x y} {
  global hard_blockages
  foreach box $hard_blockages {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Origin {x y} of a cell of the given width on the free row nearest a point, no farther than reach in x and
# in y (dbu), or an empty list.
proc row_point {x y reach width} {
  global row_base row_height rows_at
  set best {}
  set best_distance [expr {$reach + 1}]
  set low [expr {int(floor(($y - $reach - $row_base) / double($row_height)))}]
  set high [expr {int(floor(($y + $reach - $row_base) / double($row_height)))}]
  for {set index $low} {$index <= $high} {incr index} {
    if {![dict exists $rows_at $index]} {
      continue
    }
    set row_y [expr {$row_base + $index * $row_height}]
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    foreach interval [dict get $rows_at $index] {
      lassign $interval x_low x_high
      if {$x < $x_low - $reach || $x > $x_high + $reach || $x_high - $x_low < $width} {
        continue
      }
      set row_x [expr {min(max($x, $x_low), $x_high - $width)}]
      set distance [expr {max(abs($row_x - $x), $dy)}]
      if {$distance < $best_distance && ![blocked $row_x $row_y]} {
        set best_distance $distance
        set best [list $row_x $row_y]
      }
    }
  }
  return $best
}

# a cell stands on a free row when its centre lies inside one
proc on_rows {inst} {
  global row_base row_height rows_at
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [expr {int(floor(($y - $row_base) / double($row_height)))}]
  if {![dict exists $rows_at $index] || [blocked $x $y]} {
    return 0
  }
  foreach interval [dict get $rows_at $index] {
    lassign $interval x_low x_high
    if {$x >= $x_low && $x <= $x_high} {
      return 1
    }
  }
  return 0
}

# routes
# routed segments of a net as {x1 y1 x2 y2}, vias left out
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        lappend segments [list {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $segments
}

proc box_distance {box x y} {
  expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}
}

proc nearest_vertex {vertices box} {
  set best {}
  set best_distance {}
  foreach vertex $vertices {
    set distance [box_distance $box {*}$vertex]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $vertex
    }
  }
  return $best
}

# driver box and {pin box ...} of the loads of a net
proc net_ends {net} {
  set driver {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    if {[get_property $pin direction] eq "output"} {
      set driver $box
    } else {
      lappend loads [get_full_name $pin] $box
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set box [[sta::sta_to_db_port $port] getBBox]
    if {[get_property $port direction] eq "input"} {
      set driver $box
    } else {
      lappend loads [get_full_name $port] $box
    }
  }
  return [list $driver $loads]
}

# Cut points on the routed tree of a net, so that no stage (from its driver to the next cut or a load) runs
# longer than spacing along the route where a free row lies within reach of it. A cut nearer its stage's
# driver than a quarter of the spacing is not taken, and where the route crosses a partition the cut waits
# for the first row beyond it. Returns {x y loads} for every cut, farthest from the driver first.
proc route_cuts {net spacing reach width} {
  set step 1000
  lassign [net_ends $net] driver loads
  set adjacent {}
  foreach segment [wire_segments [sta::sta_to_db_net $net]] {
    lassign $segment x1 y1 x2 y2
    dict lappend adjacent [list $x1 $y1] [list $x2 $y2]
    dict lappend adjacent [list $x2 $y2] [list $x1 $y1]
  }
  if {$driver eq "" || [dict size $adjacent] == 0} {
    return {}
  }
  set vertices [dict keys $adjacent]
  set root [nearest_vertex $vertices $driver]
  set loads_at {}
  foreach {pin box} $loads {
    dict lappend loads_at [nearest_vertex $vertices $box] $pin
  }

  # tree from the driver
  set distance [dict create $root 0]
  set children {}
  set order [list $root]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set vertex [lindex $order $i]
    lassign $vertex x1 y1
    foreach next [dict get $adjacent $vertex] {
      if {[dict exists $distance $next]} {
        continue
      }
      lassign $next x2 y2
      dict set distance $next [expr {[dict get $distance $vertex] + abs($x2 - $x1) + abs($y2 - $y1)}]
      dict lappend children $vertex $next
      lappend order $next
    }
  }
  set below {}
  foreach vertex [lreverse $order] {
    set pins {}
    if {[dict exists $loads_at $vertex]} {
      set pins [dict get $loads_at $vertex]
    }
    if {[dict exists $children $vertex]} {
      foreach child [dict get $children $vertex] {
        lappend pins {*}[dict get $below $child]
      }
    }
    dict set below $vertex $pins
  }

  # walk down the tree with each stage's start and the row points seen since
  set cuts {}
  set stack [list [list $root 0 {}]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] vertex stage candidates
    set stack [lrange $stack 0 end-1]
    if {![dict exists $children $vertex]} {
      continue
    }
    lassign $vertex x1 y1
    foreach child [dict get $children $vertex] {
      if {[llength [dict get $below $child]] == 0} {
        continue
      }
      set child_stage $stage
      set seen $candidates
      lassign $child x2 y2
      set start [dict get $distance $vertex]
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set waiting 0
      for {set offset 0} {$offset <= $length} {incr offset $step} {
        set at [expr {$start + $offset}]
        set x [expr {$length > 0 ? $x1 + ($x2 - $x1) * $offset / $length : $x1}]
        set y [expr {$length > 0 ? $y1 + ($y2 - $y1) * $offset / $length : $y1}]
        set point [row_point $x $y $reach $width]
        if {$point ne ""} {
          if {$waiting} {
            lappend cuts [list $at {*}$point $child]
            set child_stage $at
            set seen {}
            set waiting 0
            continue
          }
          lappend seen [list $at {*}$point $child]
        }
        if {$at - $child_stage > $spacing && !$waiting} {
          set chosen {}
          foreach candidate $seen {
            if {[lindex $candidate 0] > $child_stage + $spacing / 4} {
              set chosen $candidate
            }
          }
          if {$chosen eq ""} {
            set waiting 1
          } else {
            lappend cuts $chosen
            set child_stage [lindex $chosen 0]
            set seen [lrange $seen [lsearch -exact $seen $chosen]+1 end]
          }
        }
      }
      lappend stack [list $child $child_stage $seen]
    }
  }
  set result {}
  foreach cut [lsort -real -decreasing -index 0 [lsort -unique $cuts]] {
    lassign $cut at x y vertex
    lappend result [list $x $y [dict get $below $vertex]]
  }
  return $result
}

# repair
# Buffers at the cuts of a net, the farthest first: each takes the loads below its cut, with the buffers
# already placed farther down in place of their own loads.
proc buffer_route {name cell spacing reach} {
  set width [[[ord::get_db] findMaster $cell] getWidth]
  set made {}
  set owner {}
  foreach cut [route_cuts [get_nets $name] $spacing $reach $width] {
    lassign $cut x y pins
    set loads {}
    foreach pin $pins {
      lappend loads [expr {[dict exists $owner $pin] ? [dict get $owner $pin] : $pin}]
    }
    set loads [lsort -unique $loads]
    set net_argument {}
    if {[llength $loads] > 1} {
      set net_argument [list -net $name]
    }
    set inst [insert_buffer -buffer_cell $cell {*}$net_argument -load_pins $loads -buffer_name eco_route \
      -net_name eco_route_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
    foreach pin $pins {
      dict set owner $pin [get_full_name $inst]/A
    }
    lappend made [sta::sta_to_db_inst $inst]
  }
  return $made
}

# nets with a pin over its capacitance limit, or within eco_slew_margin percent of the Liberty's 320 ps slew limit,
# at either corner
# Routing every changed net again and the hold buffers move slews after the selection. In run R12 the ECO buffered
# the 93 nets over the limit at SS, and sign-off then found 30 pins up to 329.3 ps at SS and FF, among them the
# loads of u_ingress/net16039, which had been within 5% of the limit before the ECO. A probe on R12's routed top
# counted 134 nets within 10%.
proc limit_nets {} {
  global eco_slew_margin
  if {![info exists eco_slew_margin]} {
    set eco_slew_margin 10
  }
  set_max_transition [expr {320.0 * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
  set nets {}
  foreach scene {slow fast} {
    tee -variable text -quiet [list report_check_types -max_slew -max_capacitance -violators -scenes $scene]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
          set net [get_nets -quiet -of_objects $pin]
        } else {
          set net [get_nets -quiet $name]
        }
        if {$net eq ""} {
          utl::error FLW 646 "no net found for $name, over a limit at the $scene corner"
        }
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set_max_transition 320 [current_design]
  return [dict keys $nets]
}

proc pin_slack {pin side} {
  set worst {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -to $pin] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Hold buffers on paths that miss setup
# The clock tree and global route stages repair hold on estimates and on the clock arrivals of their time, and a
# hold buffer stays when the tree and the wires change after it. Run T50's worst setup path, scan_in[34] into
# u_core_side/wdata[15]/SI (-12.6 ps at SS in func), passes eleven hold buffers (234 ps at SS) and holds by 27.8
# ps at FF in shift mode and 31.1 ps in func. Such a buffer comes out while its endpoint's setup slack at the
# slow corner is below the target, where the buffer feeds that endpoint alone, through single loads, and the
# endpoint keeps, at both corners, a hold slack of at least the margin after the buffer's own delay there. The net
# that takes the buffer's loads loses its wire, so that it is routed again; the removed cells are reported as
# removed.

# {instance {wire_ps cell_ps}}: the hold buffers on the path of a report made with input pins, each with the
# delay of the wire into it and its own
proc path_hold_buffers {text} {
  set found {}
  set wire {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/(A|Y) \((BUF\S+)\)} $line -> delay inst pin master]
        || ![regexp {^(eco_)?hold[0-9]+$} [lindex [split $inst /] end]]} {
      continue
    }
    set delay [expr {[sta::time_ui_sta $delay] * 1e12}]
    if {$pin eq "A"} {
      set wire $delay
    } elseif {$wire ne ""} {
      dict set found $inst [list $wire $delay]
      set wire {}
    }
  }
  return $found
}

# one scene's worst slack in ps at a pin
proc scene_pin_slack {pin side scene} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -to $pin] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# whether every net from the instance's output to the endpoint drives one load, so that the endpoint alone sees
# the instance's delay
proc feeds_alone {inst endpoint} {
  set net [get_nets -of_objects [get_pins $inst/Y]]
  for {set step 0} {$step < 100} {incr step} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return 0
    }
    if {[get_full_name [lindex $loads 0]] eq $endpoint} {
      return 1
    }
    set cell [get_cells -of_objects [lindex $loads 0]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} {
      return 0
    }
    set net [get_nets -quiet -of_objects [lindex $outputs 0]]
    if {$net eq ""} {
      return 0
    }
  }
  return 0
}

# Takes a buffer out by network edits: its loads move to its input net, and the buffer and its output net go. The
# resizer's remove_buffers merges the two nets, and global routing's incremental merge then stops with GRT-0703
# on routes read back from the routed database (run T51's first attempt, on u_core_side/wdata[15]'s first hold
# buffer). Returns 0 and changes nothing for a buffer whose output net holds a port or whose input is undriven.
proc unbuffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"
      || [llength [[$output getNet] getBTerms]] > 0} {
    return 0
  }
  set in_net [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  foreach load [get_pins -of_objects $out_net -filter "direction == input"] {
    disconnect_pin $out_net $load
    connect_pin $in_net $load
  }
  disconnect_pin $in_net [get_pins $name/A]
  disconnect_pin $out_net [get_pins $name/Y]
  delete_instance [get_cells $name]
  delete_net $out_net
  return 1
}

proc setup_from_hold_buffers {target margin} {
  global setup_trim_nets
  set setup_trim_nets {}
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]]] {
    lappend ends [get_full_name [$path pin]]
  }
  set removed 0
  # buffers that unbuffer keeps, such as one that drives a port
  set refused {}
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set count 0
    # After a removal the merged net has no extracted wire until it is routed again, so the slack read then is
    # too high. The setup slack is predicted instead, from the extracted slack and the cell delays taken out; the
    # wires stay. A removal costs hold its cell and its input wire.
    set before [pin_slack $pin max]
    set predicted $before
    while {$predicted < $target && $count < 20} {
      tee -variable text -quiet [list report_checks -path_delay max -scenes slow -to $pin -format full -digits 4 \
                                  -fields {input_pin}]
      set taken ""
      # Reports only to the endpoint: a report through a pin leaves a path filter on that pin (the resizer's
      # remove_buffers then took the pin for constrained and kept the buffer), and the buffer's pins go here.
      set costs {}
      set holds {}
      foreach scene {slow fast} {
        tee -variable held -quiet [list report_checks -path_delay min -scenes $scene -to $pin -format full -digits 4 \
                                    -fields {input_pin}]
        dict set costs $scene [path_hold_buffers $held]
        dict set holds $scene [scene_pin_slack $pin min $scene]
      }
      dict for {inst delays} [path_hold_buffers $text] {
        if {[dict exists $refused $inst] || ![feeds_alone $inst $name]} {
          continue
        }
        set keeps 1
        foreach scene {slow fast} {
          set cost [dict get $costs $scene]
          set hold [dict get $holds $scene]
          if {![dict exists $cost $inst] || $hold eq ""
              || $hold - [tcl::mathop::+ {*}[dict get $cost $inst]] < $margin} {
            set keeps 0
            break
          }
        }
        if {$keeps} {
          set taken $inst
          set gain [lindex $delays 1]
          break
        }
      }
      if {$taken eq ""} {
        break
      }
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $taken/A]]]
      if {![unbuffer $taken]} {
        dict set refused $taken 1
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set setup_trim_nets [$net getName] $net
      set predicted [expr {$predicted + $gain}]
      incr count
      incr removed
    }
    if {$count} {
      utl::info FLW 619 [format "setup at %s: %d hold buffers removed, %.1f ps, %.1f ps predicted, hold %.1f ps" \
        $name $count $before $predicted [pin_slack $pin min]]
    }
  }
  utl::info FLW 620 "$removed hold buffers removed on paths below $target ps of setup slack"
  return $removed
}

# setup by sizing
# Endpoints still below the target at SS after the trim and the hold buffers: on each one's worst path, the cell
# whose swap gains most takes a stronger drive of the same function or the SLVT flavour, where the endpoints below
# the target at SS then miss it by less in sum, and the hold slack at every pin of the cell but its clock stays
# above the margin (or, below it, loses nothing). A swap keeps every net and its extracted wires, so the slack
# read after it is the layout's, less what the legalization of a wider cell adds. Clock gates, latches, hold
# buffers and dont_touch cells keep their masters, and a flop changes only its flavour (the hold check covers its
# data pins). Run R6's ECO ended at -13.2 ps at SS on u_pwr/part_rst_n[1] into carrier[1].u_irc/req_ready, a
# path without a hold buffer.
proc setup_by_sizing {target margin {limit 60}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps 0
  set cost [setup_cost $target]
  set refused {}
  while {$swaps < $limit} {
    set name ""
    foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]]] {
      set end [get_full_name [$path pin]]
      if {![dict exists $refused $end]} {
        set name $end
        break
      }
    }
    if {$name eq ""} {
      break
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set before [scene_pin_slack $pin max slow]
    tee -variable text -quiet [list report_checks -path_delay max -scenes slow -to $pin -format full -digits 4]
    set best {}
    foreach {inst delay} [path_cells $text] {
      set dbinst [$block findInst $inst]
      if {$dbinst eq "NULL" || [$dbinst isDoNotTouch]} {
        continue
      }
      set cell [get_cells $inst]
      set master [[$dbinst getMaster] getName]
      set hold_before [cell_hold $cell]
      foreach candidate [stronger_masters $master] {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        set trial [setup_cost $target]
        set hold [cell_hold $cell]
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        set gain [expr {$cost - $trial}]
        if {$gain > 0.5 && ($hold >= $margin || $hold >= $hold_before)
            && ($best eq "" || $gain > [lindex $best 2])} {
          set best [list $inst $candidate $gain $master]
        }
      }
    }
    if {$best eq ""} {
      dict set refused $name 1
      continue
    }
    lassign $best inst candidate gain master
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$candidate] 0]
    # legalized with the new cells
    [$block findInst $inst] setPlacementStatus PLACED
    set cost [setup_cost $target]
    incr swaps
    utl::info FLW 622 [format "setup at %s: %s from %s to %s, %.1f to %.1f ps" $name $inst $master $candidate \
      $before [scene_pin_slack $pin max slow]]
  }
  utl::info FLW 623 [format "%d cells swapped for setup, %.1f ps below %.1f ps in sum at SS after them" $swaps \
    $cost $target]
  return $swaps
}

# the sum of what the endpoints below the setup target at SS miss it by (ps)
proc setup_cost {target} {
  set sum 0.0
  foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]]] {
    set sum [expr {$sum + $target - [$path slack] * 1e12}]
  }
  return $sum
}

# The worst hold slack at either corner through a cell's pins other than its clock (ps). For a flop, the pins of
# every flop on its clock net count as well: its clock pin's load moves the leaf's arrival (run R6's ECO state,
# where two flops changed to SLVT took u_pwr/part_rst_n[1]/SE on the same leaf from 5 to 0 ps).
proc cell_hold {cell} {
  set cells [list $cell]
  set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {$clock ne ""} {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == input"] {
      lappend cells [get_cells -of_objects $load]
    }
  }
  set worst 1e9
  foreach member $cells {
    foreach pin [get_pins -of_objects $member] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Cells of a reported data path with their delays (ps), largest first: the flops at either end and the
# combinational cells, no clock gate, latch or hold buffer
proc path_cells {text} {
  set cells {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/(\w+) \((\S+_ASAP7_75t_\w+)\)} $line -> delay inst pin \
            master]} {
      continue
    }
    if {[regexp {^(ICG|DHL|DLL|ASYNC)} $master] || [regexp {^(eco_)?hold[0-9]+$} [lindex [split $inst /] end]]} {
      continue
    }
    # the report prints names without the database's escapes, as in carrier[1].u_irc/_1084_
    set block [ord::get_db_block]
    if {[$block findInst $inst] eq "NULL"} {
      set inst [string map {[ \\[ ] \\]} $inst]
      if {[$block findInst $inst] eq "NULL"} {
        utl::error FLW 624 "path cell $inst is not in the design"
      }
    }
    set delay [expr {[sta::time_ui_sta $delay] * 1e12}]
    if {![dict exists $cells $inst] || [dict get $cells $inst] < $delay} {
      dict set cells $inst $delay
    }
  }
  set ordered {}
  foreach item [lsort -real -decreasing -index 1 [lmap {inst delay} $cells {list $inst $delay}]] {
    lappend ordered {*}$item
  }
  return $ordered
}

# The next drive of the same function, in its own flavour and in SLVT, and the SLVT flavour of its own drive; a
# flop takes only the SLVT flavour of itself. The dont_use families (x1p*, xp*) are never named.
proc stronger_masters {master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base drive suffix flavour]} {
    return {}
  }
  set names {}
  if {![regexp {^(DFF|SDF)} $base]} {
    # BUFx16f's next drive is BUFx24, without the f
    set next_drive ""
    foreach next {2 3 4 5 6 8 10 12 16 20 24} {
      foreach end [list $suffix [expr {$suffix eq "f" ? "" : "f"}]] {
        if {$next > $drive && $next_drive eq ""
            && [[ord::get_db] findMaster ${base}x$next${end}_ASAP7_75t_$flavour] ne "NULL"} {
          set next_drive ${base}x$next$end
        }
      }
    }
    if {$next_drive ne ""} {
      lappend names ${next_drive}_ASAP7_75t_$flavour
      if {$flavour ne "SL"} {
        lappend names ${next_drive}_ASAP7_75t_SL
      }
    }
  }
  if {$flavour ne "SL"} {
    lappend names ${base}x$drive${suffix}_ASAP7_75t_SL
  }
  set found {}
  foreach name $names {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend found $name
    }
  }
  return $found
}

# Late port registers
# Registers on port paths that arrive more than port_register_tolerance before their clock's mean at the clock tree
# stage get pads of their own (flow/scripts/clock_trunk.tcl), on the tree's estimated wires. On the routed layout
# a padded leaf can arrive after the mean instead: in run R9 the leaf of u_pwr/part_rst_n and the isolation pin
# registers, behind two pads, arrived 11.6 ps after the mean at SS and 35.5 ps after it at FF, and the clocks check
# read scan_in_stage[8] 37.1 ps after it at FF against its bound of 40.7 ps (5% of the period). Arrivals here are
# sign-off's, midway between early and late. A pad that clocks registers alone comes out where, without its delay,
# its registers' largest distance from the mean at either corner shrinks by 5 ps or more, none of them arrives more
# than the tolerance (eco_pad_tolerance, half of that bound) before the mean at either corner, and the setup slack
# at SS of each of their data pins, less the pad's delay there, stays at or above the margin. Hold at the pads'
# registers and downstream is then repaired at the loads as for any other endpoint. Returns the number of pads
# removed.
proc late_port_pads {clock tolerance margin} {
  lassign [::clock_arrival::measure $clock] name - means
  if {[dict size $means] == 0} {
    utl::error FLW 625 "no propagated arrival of $clock at any register"
  }
  set removed 0
  set refused {}
  while 1 {
    set taken ""
    foreach cell [get_cells -quiet clk_port_pad*] {
      set pad [get_full_name $cell]
      if {[dict exists $refused $pad]} {
        continue
      }
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pad/Y]] -filter "direction == input"]
      if {[llength $loads] == 0} {
        continue
      }
      set registers 1
      foreach load $loads {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {[get_property $load lib_pin_name] ne "CLK" || ![regexp {^S?DF} $master]} {
          set registers 0
          break
        }
      }
      if {!$registers} {
        continue
      }
      set at_input [::clock_arrival::at_vertex [lindex [[get_pins $pad/A] vertices] 0] rise]
      set at_output [::clock_arrival::at_vertex [lindex [[get_pins $pad/Y] vertices] 0] rise]
      if {![dict exists $at_input $name] || ![dict exists $at_output $name]} {
        utl::error FLW 626 "no arrival of $name at the pad $pad"
      }
      set delay {}
      dict for {corner time} [dict get $at_output $name] {
        dict set delay $corner [expr {$time - [dict get $at_input $name $corner]}]
      }
      set keeps 1
      set worst_early {}
      set distance_with 0.0
      set distance_without 0.0
      foreach load $loads {
        set at_load [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
        dict for {corner mean} $means {
          set offset [expr {([dict get $at_load $name $corner] - $mean) * 1e12}]
          set early [expr {$offset - [dict get $delay $corner] * 1e12}]
          set distance_with [expr {max($distance_with, abs($offset))}]
          set distance_without [expr {max($distance_without, abs($early))}]
          if {$worst_early eq "" || $early < $worst_early} {
            set worst_early $early
          }
          if {$early < -$tolerance} {
            set keeps 0
          }
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == input"] {
          if {[get_property $pin lib_pin_name] eq "CLK"} {
            continue
          }
          set slack [scene_pin_slack $pin max slow]
          if {$slack ne "" && $slack - [dict get $delay slow] * 1e12 < $margin} {
            set keeps 0
          }
        }
      }
      if {$keeps && $distance_without < $distance_with - 5.0} {
        set taken [list $pad [llength $loads] $worst_early [expr {[dict get $delay slow] * 1e12}] \
                     [expr {[dict get $delay fast] * 1e12}] $distance_with $distance_without]
        break
      }
      dict set refused $pad 1
    }
    if {$taken eq ""} {
      break
    }
    lassign $taken pad count early slow_delay fast_delay distance_with distance_without
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pad/A]]]
    if {![unbuffer $pad]} {
      utl::error FLW 627 "the pad $pad could not be taken out"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr removed
    utl::info FLW 628 [format "pad %s out: %d registers, %.1f ps at SS and %.1f ps at FF earlier, within %.1f ps\
      of the mean (%.1f ps with it), at most %.1f ps before it" $pad $count $slow_delay $fast_delay $distance_without \
      $distance_with [expr {-$early}]]
  }
  utl::info FLW 629 "$removed pads removed from port registers that arrived after the mean"
  return $removed
}

# Port registers ahead of their pad
# A register behind a pad that launches a path below the setup target at SS, or whose data pins hold less than the
# hold target at FF, moves from the pad's output to its input, where it is clocked earlier by the pad's delay. In
# run R9 the pads' leaf of u_pwr/part_rst_n and the isolation pin registers launched the worst setup paths of the
# sign-off (u_part4/rst_n -15.2 ps, carrier 6's IRC capture mask -13.7 ps at SS, 125 ps of that in one wire across
# a channel that cutting it did not shorten: a repeater there read 6 ps worse after routing), and its inputs held
# too little at FF (pwr_rst_n[1] -1.0 ps in func, -4.5 ps in shift), while most of those registers' data pins had
# 44 to 53 ps of setup slack. A register moves where each of its data pins keeps the margin of setup at SS after
# the pad's delay (below, with one hold buffer fewer), each path it launches keeps the margin of hold at FF after
# it, and it arrives no earlier than the tolerance before the mean at either corner. A pad left without a load is
# removed. Returns the registers moved.
proc early_port_registers {clock tolerance margin hold_target setup_target} {
  lassign [::clock_arrival::measure $clock] name - means
  if {[dict size $means] == 0} {
    utl::error FLW 635 "no propagated arrival of $clock at any register"
  }
  set moved 0
  foreach cell [get_cells -quiet clk_port_pad*] {
    set pad [get_full_name $cell]
    set out_net [get_nets -of_objects [get_pins $pad/Y]]
    set in_net [get_nets -of_objects [get_pins $pad/A]]
    set loads [get_pins -of_objects $out_net -filter "direction == input"]
    set registers [llength $loads]
    foreach load $loads {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {[get_property $load lib_pin_name] ne "CLK" || ![regexp {^S?DF} $master]} {
        set registers 0
      }
    }
    if {$registers == 0} {
      continue
    }
    set at_input [::clock_arrival::at_vertex [lindex [[get_pins $pad/A] vertices] 0] rise]
    set at_output [::clock_arrival::at_vertex [lindex [[get_pins $pad/Y] vertices] 0] rise]
    set delay {}
    dict for {corner time} [dict get $at_output $name] {
      dict set delay $corner [expr {($time - [dict get $at_input $name $corner]) * 1e12}]
    }
    foreach load $loads {
      set register [get_cells -of_objects $load]
      set launch_setup [launch_slack $load max slow]
      set launch_hold [launch_slack $load min fast]
      set data_setup {}
      set data_hold {}
      foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          continue
        }
        foreach {side scene variable} {max slow data_setup min fast data_hold} {
          set slack [scene_pin_slack $pin $side $scene]
          if {$slack ne "" && ([set $variable] eq "" || $slack < [set $variable])} {
            set $variable $slack
          }
        }
      }
      set late [expr {$launch_setup ne "" && $launch_setup < $setup_target}]
      set short [expr {$data_hold ne "" && $data_hold < $hold_target}]
      if {!$late && !$short} {
        continue
      }
      set keeps [expr {$launch_hold eq "" || $launch_hold - [dict get $delay fast] >= $margin}]
      set at_load [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
      dict for {corner mean} $means {
        if {[dict get $at_load $name $corner] * 1e12 - [dict get $delay $corner] - $mean * 1e12 < -$tolerance} {
          set keeps 0
        }
      }
      if {!$keeps} {
        continue
      }
      # Where a data pin would keep less than the margin of setup, one hold buffer that feeds that pin alone comes
      # off its path, if the pad's delay at SS and the buffer's own then leave the pin the margin of setup at SS
      # and of hold at FF. The pad's delay costs SS 1.7 times what it gives FF, a BUFx2 hold buffer 2.2 times (R9:
      # 25.8 and 14.8 ps against about 18 and 8 ps), so the trade widens the pin's window.
      set trim {}
      foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          continue
        }
        set setup [scene_pin_slack $pin max slow]
        if {$setup eq "" || $setup - [dict get $delay slow] >= $margin} {
          continue
        }
        set hold [scene_pin_slack $pin min fast]
        set pin_name [get_full_name $pin]
        tee -variable text -quiet [list report_checks -path_delay max -scenes slow -to $pin -format full -digits 4 \
                                    -fields {input_pin}]
        tee -variable held -quiet [list report_checks -path_delay min -scenes fast -to $pin -format full -digits 4 \
                                    -fields {input_pin}]
        set costs [path_hold_buffers $held]
        set chosen {}
        dict for {inst delays} [path_hold_buffers $text] {
          if {$chosen ne "" || ![dict exists $costs $inst] || ![feeds_alone $inst $pin_name]} {
            continue
          }
          set gain [lindex $delays 1]
          set cost [tcl::mathop::+ {*}[dict get $costs $inst]]
          if {$setup - [dict get $delay slow] + $gain >= $margin
              && ($hold eq "" || $hold + [dict get $delay fast] - $cost >= $margin)} {
            set chosen $inst
          }
        }
        if {$chosen eq ""} {
          set keeps 0
          break
        }
        lappend trim $chosen
      }
      if {!$keeps} {
        continue
      }
      set load_name [get_full_name $load]
      foreach inst $trim {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $inst/A]]]
        if {![unbuffer $inst]} {
          utl::error FLW 639 "hold buffer $inst could not be taken out"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 640 "hold buffer $inst off the data path of $load_name, which moves ahead of its pad"
      }
      disconnect_pin $out_net [get_pins $load_name]
      connect_pin $in_net [get_pins $load_name]
      incr moved
      utl::info FLW 636 [format "%s from %s's output to its input: %.1f ps at SS and %.1f ps at FF earlier; launch\
        setup %.1f ps, data setup %.1f ps, data hold %.1f ps, launch hold %.1f ps before" $load_name $pad \
        [dict get $delay slow] [dict get $delay fast] [expr {$launch_setup eq "" ? 0.0 : $launch_setup}] \
        [expr {$data_setup eq "" ? 0.0 : $data_setup}] [expr {$data_hold eq "" ? 0.0 : $data_hold}] \
        [expr {$launch_hold eq "" ? 0.0 : $launch_hold}]]
    }
    foreach net [list $in_net $out_net] {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$db_net getWire]
      }
    }
    if {[llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]] == 0} {
      disconnect_pin $in_net [get_pins $pad/A]
      disconnect_pin $out_net [get_pins $pad/Y]
      delete_instance [get_cells $pad]
      delete_net $out_net
      utl::info FLW 637 "pad $pad removed, its registers all moved"
    }
  }
  utl::info FLW 638 "$moved port registers moved ahead of their pads"
  return $moved
}

# the worst slack of the paths that a register's clock pin launches, at one scene (ps), or an empty string
proc launch_slack {pin side scene} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -from $pin] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Clock buffers at the east end of the rows
# The core's M5 straps repeat every 5.4 um from its west edge, so the last VDD strap stands up to 5.4 um short of
# the east edge, and a cell east of it is fed along the M1 and M2 rails from one side only. In run R9 the worst
# VDD drop of the top, 2.01% against 1.8% (the next worst in the east strip 1.41%), was at two BUFx24 clock
# buffers of the east port registers' tree there, 4 um east of that strap, and in each 50 um of the east strip's
# height the cells east of the strap dropped 0.3 to 0.45 points more than those west of it. A clock buffer of
# drive 12 or more that lies wholly east of the last VDD M5 strap moves west until its centre is over that strap.
# Buffers that reach over the strap stay: a moved cell's nets keep their extracted wires in this session's timing
# only until the resizer estimates them again, and with every clock buffer east of the strap's centre moved (161 on
# R9's layout) the port registers' hold at FF read up to 5 ps worse before routing. Returns the instances moved.
proc east_clock_buffers {} {
  set block [ord::get_db_block]
  set last {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        if {$last eq "" || [$box xMax] > $last} {
          set last [$box xMax]
        }
      }
    }
  }
  if {$last eq ""} {
    utl::error FLW 630 "no VDD strap on M5"
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(12|16|20|24)} $master]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box xMin] <= $last} {
      continue
    }
    lassign [$inst getLocation] x y
    set shift [expr {int(ceil(($centre - $last) / double($site))) * $site}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $shift}] $y
    lappend moved $inst
    utl::info FLW 631 [format "clock buffer %s (%s) %.2f um west, off the rails' east end" [$inst getName] $master \
      [ord::dbu_to_microns $shift]]
  }
  utl::info FLW 632 "[llength $moved] clock buffers moved off the rows' east end (last VDD M5 strap at\
    [format %.2f [ord::dbu_to_microns $last]] um)"
  return $moved
}

# the worst slack at either corner of the paths through a pin (ps), or an empty string
proc through_slack {pin side} {
  set worst {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -through $pin] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# {pin delay_ps} for the input pins of the data path of a report in the full format (the clock network in one
# line) made with input pins, in the path's order; the delay on an input pin's line is that of the wire into it
proc path_input_pins {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {![regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/(\w+) \((\S+)\)} $line -> delay inst pin master]} {
      continue
    }
    set sta_pin [get_pins -quiet $inst/$pin]
    if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} {
      continue
    }
    lappend found [list [get_full_name $sta_pin] [expr {[sta::time_ui_sta $delay] * 1e12}]]
  }
  return $found
}

# {pin ...}: the input pins of the worst hold path at FF into an endpoint, the endpoint left out, the nearest to
# it first
proc hold_path_pins {pin} {
  tee -variable text -quiet [list report_checks -path_delay min -scenes fast -to $pin -format full -digits 4 \
                              -fields {input_pin}]
  set end [get_full_name $pin]
  set pins {}
  foreach item [path_input_pins $text] {
    if {[lindex $item 0] ne $end} {
      lappend pins [lindex $item 0]
    }
  }
  return [lreverse $pins]
}

# whether the worst hold path at FF into an endpoint starts at an input port
proc hold_from_port {pin} {
  tee -variable text -quiet [list report_checks -path_delay min -scenes fast -to $pin -format full]
  return [regexp {Startpoint: \S+ \(input port} $text]
}

# Hold buffers stand beside a load pin of the hold path, where a row always is, and are added one by one while the
# endpoint misses hold by the margin. A buffer that takes the setup slack through its load pin or at the endpoint
# below the margin is removed again.
proc hold_at_loads {margin cell reach} {
  global eco_setup_target hold_margin eco_pad_tolerance
  # the clock first: pads of late port registers come out and clock buffers leave the rows' east end
  if {![info exists eco_pad_tolerance]} {
    set eco_pad_tolerance 20.0
  }
  late_port_pads clk_core $eco_pad_tolerance $margin
  set setup_target [expr {[info exists eco_setup_target] ? $eco_setup_target : $margin}]
  early_port_registers clk_core $eco_pad_tolerance $margin [expr {$margin + 4.0}] $setup_target
  east_clock_buffers
  set made {}
  # a level whose settings give eco_setup_target first takes surplus hold buffers off the paths that miss setup
  if {[info exists eco_setup_target]} {
    setup_from_hold_buffers $eco_setup_target $hold_margin
  }
  set width [[[ord::get_db] findMaster $cell] getWidth]
  set endpoints {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -sort_by_slack -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      dict set endpoints [get_full_name [$path pin]] 1
    }
  }
  # A buffer that would take setup through its load pin below the margin is tried at the next load pin back on
  # the hold path instead, where the other paths into the endpoint do not pass. In run R9, u_pwr/part_rst_n[1]'s
  # D took one buffer and kept -2.2 ps of hold at FF, since a second one cost setup on the path from
  # u_pwr/core_reset_local_n, while the path from pwr_rst_n[1] had 44 ps of setup slack ahead of the gate that
  # joins the two. A hold path from an input port is repaired to 4 ps more than the margin where setup allows: this
  # session times func alone, and in R9's sign-off the same paths held 3.3 to 3.6 ps less in shift than in func at
  # FF (pwr_rst_n[0], [1] and [3], scan_in[26]).
  set shift_allowance 4.0
  foreach name [dict keys $endpoints] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set upstream [hold_path_pins $pin]
    set from_port [hold_from_port $pin]
    set target [expr {$from_port ? $margin + $shift_allowance : $margin}]
    set candidates [list $name {*}$upstream]
    set index 0
    set count 0
    set placed_at {}
    while {[pin_slack $pin min] < $target && $count < 10 && $index < [llength $candidates]} {
      set at [lindex $candidates $index]
      set at_pin [get_pins -quiet $at]
      if {$at_pin eq ""} {
        set box [[sta::sta_to_db_port [get_ports $at]] getBBox]
      } else {
        set box [[sta::sta_to_db_pin $at_pin] getBBox]
      }
      set point [row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $reach $width]
      if {$point eq ""} {
        utl::warn FLW 605 "no row within reach of hold load $at"
        incr index
        continue
      }
      set inst [insert_buffer -buffer_cell $cell -load_pins [list $at] -buffer_name eco_hold -net_name eco_hold_net \
        -location [list [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]]
      set through [expr {$at eq $name ? [pin_slack $pin max] : [through_slack [get_pins $at] max]}]
      if {($through ne "" && $through < $margin) || [pin_slack $pin max] < $margin} {
        remove_buffers [list $inst]
        incr index
        continue
      }
      lappend made [sta::sta_to_db_inst $inst]
      dict incr placed_at $at
      incr count
    }
    set where {}
    dict for {load number} $placed_at {
      if {$load ne $name} {
        lappend where "$number at $load"
      }
    }
    utl::info FLW 606 [format "hold at %s: %d buffers%s, %.1f ps" $name $count \
      [expr {[llength $where] ? " ([join $where {, }])" : ""}] [pin_slack $pin min]]
  }
  # after the hold buffers, so that a flop whose data pins needed them can still change its flavour
  if {[info exists eco_setup_target]} {
    setup_by_sizing [expr {$eco_setup_target / 2.0}] $margin
  }
  return $made
}

# detailed routing
# A second detailed_route in one session does not read the database again: it starts from the router's own copy
# of the attempt before, with that attempt's wires and markers (run R5). The ECO stops instead of routing again.
if {[info commands ::eco_first_detailed_route] eq ""} {
  rename ::detailed_route ::eco_first_detailed_route
  proc ::detailed_route {args} {
    global eco_route_calls
    if {[incr eco_route_calls] > 1} {
      utl::error FLW 621 "detailed routing ran once in this session already; a second run would start from the\
        router's copy of the first"
    }
    uplevel 1 [list ::eco_first_detailed_route {*}$args]
    unwired_nets
  }
}

# guides
# Incremental global routing can leave a new net without a guide, and detailed routing then leaves it without a
# wire and without a marker (run R10's ECO, u_pwr/eco_hold_net29039, a hold buffer on the row above its load gate;
# run T52, eco_hold_net29118). A net left so gets the guides that global routing gives a net inside a few gcells:
# M1 on each pin's gcell, and M2 and M3 over the gcells between them.
proc guide_unguided_nets {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set guided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getGuides]] > 0} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      utl::error FLW 642 "[$net getName] has no guide after global routing and holds a port"
    }
    set cells {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set i [expr {[lsearch -sorted -integer -bisect $xs $x]}]
      set j [expr {[lsearch -sorted -integer -bisect $ys $y]}]
      lappend cells [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
    }
    set cells [lsort -unique $cells]
    foreach cell $cells {
      set guide [odb::dbGuide_create $net $m1 $m2 [odb::new_Rect {*}$cell] 0]
      $guide setIsConnectedToTerm 1
    }
    set x0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 3}]]
    odb::dbGuide_create $net $m2 $m1 [odb::new_Rect $x0 $y0 $x1 $y1] 0
    odb::dbGuide_create $net $m3 $m2 [odb::new_Rect $x0 $y0 $x1 $y1] 0
    lappend guided [$net getName]
  }
  if {[llength $guided] > 0} {
    utl::warn FLW 643 "[llength $guided] nets without a guide after global routing were given one: [lrange $guided 0 4]"
  }
}

if {[info commands ::eco_global_route] eq ""} {
  rename ::global_route ::eco_global_route
  proc ::global_route {args} {
    uplevel 1 [list ::eco_global_route {*}$args]
    if {"-end_incremental" in $args} {
      guide_unguided_nets
    }
  }
}

# Every signal net with two or more pins should have a wire after detailed routing. One without is reported here
# and left for sign-off's routing, LVS and parasitics checks, which fail on it.
proc unwired_nets {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::warn FLW 641 "[llength $missing] nets without a wire after detailed routing: [lrange $missing 0 4]"
  } else {
    utl::info FLW 644 "every net with two pins or more has a wire after detailed routing"
  }
}

# neighbours
# Every signal and clock net that still has a wire, so that detailed routing starts from the guides alone.
# Run R5 routed again only the nets beside or over the new cells, and at the start of its third pass the router
# stopped twice with DRT-1231 (a pin without an access point) on the scan input of a flop whose net had kept its
# wire. Why that pin had no access point was not traced; with no wire kept, every net is routed as in the route
# stage, which met no DRT-1231. The first two passes took about as long in R5's ECO as in its route stage (17 and
# 16 minutes, 18 and 22), so routing every net costs about what the neighbours alone did. Clock nets are routed
# again too, from the guides that the tree was timed with. The arguments are those of the former selection and
# are not read.
proc crowded_nets {cells reach} {
  set nets {}
  set clocks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
    }
    lappend nets $net
  }
  utl::info FLW 618 "every net is routed again from its guide: [llength $nets] nets with wires, $clocks of them\
    clock nets"
  return $nets
}

# checks
proc check_on_rows {cells} {
  set off {}
  foreach inst $cells {
    if {![on_rows $inst]} {
      lappend off [$inst getName]
    }
  }
  if {[llength $off] > 0} {
    utl::error FLW 607 "[llength $off] new cells off the rows before legalization: [lrange $off 0 4]"
  }
}

# places is a dict of cell name to its location before legalization
proc check_displacement {places limit} {
  set block [ord::get_db_block]
  set worst 0
  set far {}
  dict for {name place} $places {
    lassign $place x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    set worst [expr {max($worst, $moved)}]
    if {$moved > $limit} {
      lappend far $name
    }
  }
  if {[llength $far] > 0} {
    utl::error FLW 608 "[llength $far] cells moved more than $limit um in legalization: [lrange $far 0 4]"
  }
  return $worst
}

# where a cell stands against the partitions: west, east, spine, north, south, channel or partition
proc cell_region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set west {}
  set east {}
  set lows {}
  set highs {}
  foreach macro [macros] {
    set outline [$macro getBBox]
    if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
      return partition
    }
    lappend west [$outline xMin]
    lappend east [$outline xMax]
    lappend lows [$outline yMin]
    lappend highs [$outline yMax]
  }
  set lows [lsort -integer -unique $lows]
  set highs [lsort -integer -unique $highs]
  if {$x < [tcl::mathfunc::min {*}$west]} {
    return west
  }
  if {$x > [tcl::mathfunc::max {*}$east]} {
    return east
  }
  if {$y > [lindex $highs end]} {
    return north
  }
  if {$y < [lindex $lows 0]} {
    return south
  }
  if {$y > [lindex $highs 0] && $y < [lindex $lows end]} {
    return spine
  }
  return channel
}
