# The tree builder's one H-tree over the whole top put its registers 12 to 13 buffers deep (run T18), so the
# trunk is built here: repeaters from the clock mux to the centre of the sinks, a branch to the partition clock
# pins, a register branch of four quarters, optionally four clusters in each, and 64 leaves. The tree builder makes only the local trees
# under the leaves, which are then padded to a common arrival.

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 701 "no master $name"
  }
  return $master
}

# a trunk net is named after the buffer that drives it, with a suffix: Verilog gives cells and nets one
# namespace, so a net named as its driver cannot be read back from the written netlist
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# a buffer at the sink nearest to the point, so that it lands in a channel or strip and never on a partition
proc trunk_buffer {master name point sinks in_net out_net} {
  lassign $point x y
  set best {}
  set best_distance -1
  foreach sink $sinks {
    lassign [lindex $sink 1] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $sx $sy]
      set best_distance $distance
    }
  }
  set inst [odb::dbInst_create [ord::get_db_block] [trunk_master $master] $name]
  $inst setLocation {*}$best
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  return $inst
}

# a point inside a partition or its halo moves sideways to the nearer edge, into the channel or strip
proc legal_point {point} {
  global macro_halo
  lassign $point x y
  set halo [expr {round(($macro_halo + 1.0) * 1000)}]
  foreach inst [macros] {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $halo}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
    }
  }
  # a placement blockage across a channel moves it up or down
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 1000}]
      } else {
        set y [expr {[$box yMax] + 1000}]
      }
    }
  }
  return [list $x $y]
}

proc place_buffer {master name point in_net out_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [trunk_master $master] $name]
  $inst setLocation {*}[legal_point $point]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  return $inst
}

proc sink_centre {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $sinks]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# four groups: halves by x, then each half by y
proc split_four {sinks} {
  set groups {}
  set by_x [lsort -integer -index {1 0} $sinks]
  set half [expr {[llength $by_x] / 2}]
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set by_y [lsort -integer -index {1 1} $part]
    set half_y [expr {[llength $by_y] / 2}]
    lappend groups [lrange $by_y 0 [expr {$half_y - 1}]] [lrange $by_y $half_y end]
  }
  return $groups
}

# Lloyd's iterations from the given groups; the groups come back with every sink at its nearest centre
proc cluster_sinks {groups iterations} {
  set sinks [concat {*}$groups]
  set centres [lmap group $groups {sink_centre $group}]
  for {set round 0} {$round < $iterations} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach sink $sinks {
      lassign [lindex $sink 1] x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set groups [lmap group $members {expr {[llength $group] > 0 ? [list $group] : [continue]}}]
    set groups [lmap group $groups {lindex $group 0}]
    set centres [lmap group $groups {sink_centre $group}]
  }
  return $groups
}

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_clock_trunk {root_net buffer} {
  global trunk_leaves trunk_partition_pins trunk_register_head trunk_partition_sides
  set block [ord::get_db_block]
  set driver [$root_net getFirstOutput]
  set root_inst [$driver getInst]

  # sinks
  set registers {}
  set partitions {}
  foreach iterm [$root_net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set entry [list $iterm [sink_point $iterm]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partitions $entry
    } else {
      lappend registers $entry
    }
  }
  foreach entry [concat $registers $partitions] {
    [lindex $entry 0] disconnect
  }
  set everything [concat $registers $partitions]
  utl::info FLW 702 "clock trunk: [llength $registers] registers, [llength $partitions] partition pins"

  # chain from the mux to the centre, a repeater every 90 um: across to the centre's column, then up it
  set centre [legal_point [sink_centre $registers]]
  lassign [sink_point $driver] x0 y0
  lassign $centre x1 y1
  set points {}
  set spacing 90000
  set across [expr {abs($x1 - $x0)}]
  set up [expr {abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil(($across + $up) / double($spacing))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set run [expr {($across + $up) * double($step) / $steps}]
    if {$run <= $across} {
      lappend points [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $run)}] $y0]
    } else {
      lappend points [list $x1 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($run - $across))}]]
    }
  }
  set net $root_net
  set step 0
  foreach point [concat [list [list $x0 $y0]] $points] {
    set next [trunk_net clk_trunk_chain$step]
    place_buffer $buffer clk_trunk_chain$step $point $net $next
    set net $next
    incr step
  }
  set hub $net

  # partition branch: a buffer for each half of the row, then one between the two pins of each column
  set trunk_partition_pins {}
  set trunk_partition_sides {}
  set columns {}
  foreach entry [lsort -integer -index {1 0} $partitions] {
    lassign [lindex $entry 1] x y
    if {[llength $columns] > 0 && abs($x - [lindex $columns end 0]) < 20000} {
      lset columns end 1 [concat [lindex $columns end 1] [list $entry]]
    } else {
      lappend columns [list $x [list $entry]]
    }
  }
  set half [expr {[llength $columns] / 2}]
  set side 0
  foreach group [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set side_net [trunk_net clk_trunk_part$side]
    set group_pins [concat {*}[lmap column $group {lindex $column 1}]]
    lappend trunk_partition_sides [place_buffer $buffer clk_trunk_part$side \
      [list [lindex [sink_centre $group_pins] 0] $y1] $hub $side_net]
    foreach column $group {
      set pins [lindex $column 1]
      set name clk_trunk_part${side}_[llength $trunk_partition_pins]
      set net [trunk_net $name]
      place_buffer $buffer $name [legal_point [sink_centre $pins]] $side_net $net
      foreach entry $pins {
        [lindex $entry 0] connect $net
        lappend trunk_partition_pins [lindex $entry 0]
      }
    }
    incr side
  }

  # register branch: the head buffer takes the common padding, then quarters and leaves. The leaves start from
  # three four-way splits and are made compact by clustering, the quarters group the leaves about the hub.
  set head [trunk_net clk_trunk_regs]
  set trunk_register_head [place_buffer $buffer clk_trunk_regs $centre $hub $head]
  set leaves [cluster_sinks [concat {*}[lmap group [split_four $registers] {concat {*}[lmap part [split_four $group] {split_four $part}]}]] 12]
  set quarters [lrepeat 4 {}]
  foreach leaf $leaves {
    lassign [sink_centre $leaf] x y
    set index [expr {($x < $x1 ? 0 : 2) + ($y < $y1 ? 0 : 1)}]
    lset quarters $index [concat [lindex $quarters $index] [list $leaf]]
  }
  # A quarter's buffer drove its sixteen or so leaves on one net, which repair_design then cut with buffers along
  # the Steiner tree, so that a far leaf sat behind three or four stages of long wire with branch loads. Wire delay
  # shrinks less from SS to FF than a buffer's, so such leaves, padded to the target at SS, came out late at FF
  # (run R2: scan_in_stage[24]'s leaf behind stages of 47, 94 and 81 ps at SS, 112 ps after the level's mean
  # at FF, hold -44.5 ps from scan_in[24]). Where the settings give clock_trunk_split, each quarter's leaves are
  # grouped into that many clusters by their centres, and a buffer at each cluster's centre drives its leaves.
  global clock_trunk_split
  set trunk_leaves {}
  set quarter 0
  foreach group $quarters {
    if {[llength $group] == 0} {
      continue
    }
    set net [trunk_net clk_trunk_q$quarter]
    trunk_buffer $buffer clk_trunk_q$quarter [sink_centre [concat {*}$group]] $everything $head $net
    set leaf_nets {}
    if {[info exists clock_trunk_split] && [llength $group] > $clock_trunk_split} {
      set entries {}
      set leaf_index 0
      foreach leaf $group {
        lappend entries [list $leaf_index [sink_centre $leaf]]
        incr leaf_index
      }
      if {$clock_trunk_split != 4} {
        utl::error FLW 703 "clock_trunk_split is $clock_trunk_split; only 4 is built"
      }
      set clusters [cluster_sinks [split_four $entries] 12]
      set cluster_index 0
      foreach cluster $clusters {
        set name clk_trunk_s${quarter}_$cluster_index
        set cluster_net [trunk_net $name]
        trunk_buffer $buffer $name [sink_centre $cluster] $everything $net $cluster_net
        foreach entry $cluster {
          dict set leaf_nets [lindex $entry 0] $cluster_net
        }
        incr cluster_index
      }
    }
    set leaf_index 0
    foreach leaf $group {
      set name clk_trunk_q${quarter}_$leaf_index
      set leaf_net [trunk_net $name]
      set in_net $net
      if {[dict exists $leaf_nets $leaf_index]} {
        set in_net [dict get $leaf_nets $leaf_index]
      }
      set inst [trunk_buffer $buffer $name [sink_centre $leaf] $everything $in_net $leaf_net]
      set members {}
      foreach entry $leaf {
        [lindex $entry 0] connect $leaf_net
        lappend members [[[lindex $entry 0] getInst] getName]
      }
      lappend trunk_leaves [list $inst $leaf_net $members]
      incr leaf_index
    }
    incr quarter
  }
  return [lmap leaf $trunk_leaves {[lindex $leaf 1] getName}]
}

# mean slow-corner clock arrival at a set of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc leaf_clock_pins {members} {
  set pins {}
  foreach name $members {
    set inst [[ord::get_db_block] findInst $name]
    lappend pins [get_pins [$inst getName]/CLK]
  }
  return $pins
}

# a padding buffer ahead of a trunk buffer's input
set ::trunk_pad_count 0
proc pad_input {inst master} {
  global trunk_pad_count
  set input [$inst findITerm A]
  set net [$input getNet]
  # a later session starts the count again, so names that the database holds are passed over
  while {[[ord::get_db_block] findInst clk_trunk_pad$trunk_pad_count] ne "NULL"} {
    incr trunk_pad_count
  }
  set name clk_trunk_pad$trunk_pad_count
  incr trunk_pad_count
  set pad_net [trunk_net $name]
  $input disconnect
  set pad [odb::dbInst_create [ord::get_db_block] [trunk_master $master] $name]
  lassign [$inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $input connect $pad_net
}

# takes out the pad just ahead of a trunk buffer, if there is one
proc unpad_input {inst} {
  set input [$inst findITerm A]
  set pad_net [$input getNet]
  set pad [[$pad_net getFirstOutput] getInst]
  if {![string match clk_trunk_pad* [$pad getName]]} {
    return 0
  }
  set net [[$pad findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $net
  return 1
}

proc trunk_arrivals {} {
  global trunk_leaves trunk_partition_pins
  set means {}
  foreach leaf $trunk_leaves {
    lappend means [mean_arrival [leaf_clock_pins [lindex $leaf 2]]]
  }
  set pins [lmap iterm $trunk_partition_pins {get_pins [[$iterm getInst] getName]/clk_core}]
  return [list $means [mean_arrival $pins]]
}

# The target is fixed once: the partition pins' arrival plus the partition's own insertion, or the latest leaf
# where that is later, in which case the partition branch is padded instead. One pad on every leaf measures a
# pad's delay, then each leaf gets the pads that its remaining gap calls for, and loses one where it overshoots.
proc balance_trunk {insertion master tolerance} {
  global trunk_leaves trunk_partition_sides
  estimate_parasitics -placement
  lassign [trunk_arrivals] means partition_mean
  set latest [tcl::mathfunc::max {*}$means]
  set wanted [expr {$partition_mean + $insertion}]
  if {$latest - $wanted > $tolerance} {
    foreach side $trunk_partition_sides {
      pad_input $side $master
    }
    estimate_parasitics -placement
    lassign [trunk_arrivals] means moved_mean
    set pad_delay [expr {$moved_mean - $partition_mean}]
    for {set n 1} {$n < round(($latest - $wanted) / $pad_delay)} {incr n} {
      foreach side $trunk_partition_sides {
        pad_input $side $master
      }
    }
  }
  set target [expr {max($latest, $wanted)}]
  set pad_delays {}
  foreach leaf $trunk_leaves mean $means {
    if {$target - $mean > $tolerance} {
      pad_input [lindex $leaf 0] $master
    }
  }
  estimate_parasitics -placement
  set before $means
  lassign [trunk_arrivals] means partition_mean
  set delays {}
  foreach mean $means old $before {
    if {$mean - $old > 1.0} {
      lappend delays [expr {$mean - $old}]
    }
  }
  set pad_delay [expr {[llength $delays] > 0 ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 15.0}]
  utl::info FLW 707 [format "trunk pad %s: %.1f ps" $master $pad_delay]
  for {set round 0} {$round < 12} {incr round} {
    set needs [lmap mean $means {expr {$target - $mean}}]
    set least [tcl::mathfunc::min {*}$needs]
    set most [tcl::mathfunc::max {*}$needs]
    utl::info FLW 703 [format "trunk round %d: leaves %.1f to %.1f ps, partition pins %.1f ps, target %.1f ps" \
      $round [expr {$target - $most}] [expr {$target - $least}] $partition_mean $target]
    set changed 0
    foreach leaf $trunk_leaves need $needs {
      if {$need > $tolerance} {
        for {set n 0} {$n < max(1, round($need / $pad_delay))} {incr n} {
          pad_input [lindex $leaf 0] $master
        }
        incr changed
      } elseif {$need < -$tolerance && [unpad_input [lindex $leaf 0]]} {
        incr changed
      }
    }
    if {$changed == 0} {
      return
    }
    estimate_parasitics -placement
    lassign [trunk_arrivals] means partition_mean
  }
  utl::warn FLW 704 "trunk not balanced after $round rounds"
}

# mean of the shortest and longest rising clock tree path of a pin in a Liberty view
proc view_insertion {liberty pin} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 705 "no pin $pin in $liberty"
  }
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
      utl::error FLW 706 "no $kind for $pin in $liberty"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# clock pins of the registers below a net, through the tree's buffers and inverters; partitions are left out
proc clock_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend pins {*}[clock_sink_pins [$other getNet]]
      }
    }
  }
  return $pins
}

# Another clock's tree (clk_reg) gets pads ahead of its root buffer, so that its registers arrive with the trunk's
# leaves. In shift both trees carry scan_clk, and a chain that steps from a clk_reg register to a clk_core
# register, or a clk_reg port, saw the whole difference (run T29: about 600 ps at SS, hold -566 ps in shift).
proc clock_root_buffer {clock master} {
  set pin [lindex [all_registers -clock $clock -clock_pins] 0]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    set name [$inst getName]
    if {![string match clkbuf* $name] && ![string match clk_trunk_* $name]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  # the net that the clock multiplexer drives; its loads get one head buffer that the pads can stand ahead of
  set head_name clk_trunk_root_[string map {_ {}} $clock]
  set head [[ord::get_db_block] findInst $head_name]
  if {$head ne "NULL"} {
    return $head
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set out [trunk_net $head_name]
  set head [odb::dbInst_create [ord::get_db_block] [trunk_master $master] $head_name]
  set first [[lindex $loads 0] getInst]
  lassign [$first getLocation] x y
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$head findITerm A] connect $net
  [$head findITerm Y] connect $out
  return $head
}

# the delay of one pad, from the pads in the design, or the given figure where there are none
proc pad_delay {fallback} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_trunk_pad* [$inst getName]]} {
      set a [get_property [get_pins [$inst getName]/A] arrival_max_rise]
      set y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend delays [expr {$y - $a}]
    }
  }
  if {[llength $delays] == 0} {
    return $fallback
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# pads ahead of a buffer until the mean arrival below it is within the tolerance of the target; returns 1 when it
# changed something
proc pad_to_target {inst sinks target master tolerance delay} {
  set need [expr {$target - [mean_arrival $sinks]}]
  if {$need > $tolerance} {
    for {set n 0} {$n < max(1, round($need / $delay))} {incr n} {
      pad_input $inst $master
    }
    return 1
  }
  set changed 0
  if {$need < -$tolerance} {
    for {set n 0} {$n < max(1, round(-$need / $delay))} {incr n} {
      if {![unpad_input $inst]} {
        break
      }
      set changed 1
    }
  }
  return $changed
}

# The trunk's leaves, found by name in the database, with the register clock pins below each.
proc trunk_leaves_from_db {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_trunk_q[0-9]+_[0-9]+$} [$inst getName]]} {
      lappend leaves [list $inst [clock_sink_pins [[$inst findITerm Y] getNet]]]
    }
  }
  return $leaves
}

# One round of balancing on the parasitics now estimated (global route): each leaf and each other clock's root is
# padded or unpadded toward the partition pins' arrival plus the partition's insertion. The caller routes the
# new pads. Returns the number of trees changed.
proc rebalance_trunk {insertion master tolerance others} {
  set partition_pins {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq "clie_part"} {
      lappend partition_pins [get_pins [$inst getName]/clk_core]
    }
  }
  set partition_mean [mean_arrival $partition_pins]
  set target [expr {$partition_mean + $insertion}]
  set delay [pad_delay 15.0]
  set leaves [trunk_leaves_from_db]
  set means [lmap leaf $leaves {mean_arrival [lindex $leaf 1]}]
  utl::info FLW 708 [format "trunk on routed estimates: leaves %.1f to %.1f ps, partition pins %.1f ps, target %.1f ps, pad %.1f ps" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $partition_mean $target $delay]
  set changed 0
  foreach leaf $leaves {
    incr changed [pad_to_target [lindex $leaf 0] [lindex $leaf 1] $target $master $tolerance $delay]
  }
  foreach clock $others {
    set head [clock_root_buffer $clock $master]
    set sinks [all_registers -clock $clock -clock_pins]
    utl::info FLW 709 [format "%s registers at %.1f ps" $clock [mean_arrival $sinks]]
    incr changed [pad_to_target $head $sinks $target $master $tolerance $delay]
  }
  return $changed
}

# registers on port paths
# Sign-off holds every register on a port path to within 5% of the period of its clock's mean arrival there. The
# scan_in stage registers, held at the south edge on short leaves, arrived up to 51.4 ps early at SS (run R1).
# Such registers that arrive early by more than the tolerance are taken off their leaf net onto pads of their own.
proc port_register_pins {clock skipped} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $skipped} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set names [get_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set names [get_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach register [all_registers -clock $clock -cells] {
    if {[dict exists $names [get_name $register]]} {
      set pin [get_pins -quiet [get_name $register]/CLK]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# estimate is the command that gives the parasitics; open runs before each round's pads and settle after them
proc pad_port_registers {clock master tolerance skipped {estimate {estimate_parasitics -placement}} {open {}} {settle {}}} {
  set pins [port_register_pins $clock $skipped]
  if {[llength $pins] == 0} {
    utl::error FLW 711 "no port registers on $clock"
  }
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu 10.0]
  # the target is the mean before any pad, since the pads raise the mean and would chase it
  uplevel #0 $estimate
  set target [mean_arrival $pins]
  for {set round 0} {$round < 4} {incr round} {
    if {$round > 0} {
      uplevel #0 $estimate
    }
    set mean [mean_arrival $pins]
    set groups {}
    set earliest 0.0
    foreach pin $pins {
      set early [expr {$target - [get_property $pin arrival_max_rise]}]
      set earliest [expr {max($earliest, $early)}]
      if {$early > $tolerance} {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [list [[$iterm getNet] getName] [expr {$x / $span}] [expr {$y / $span}]] $iterm
      }
    }
    utl::info FLW 712 [format "%s port registers, round %d: %d pins, mean %.1f ps, target %.1f ps, earliest %.1f ps before it, %d to pad" \
      $clock $round [llength $pins] $mean $target $earliest [dict size $groups]]
    if {[dict size $groups] == 0} {
      return
    }
    uplevel #0 $open
    # Registers of one leaf net share a pad only within a 10 um square, so that no pad drives a long wire.
    # insert_buffer keeps the estimated parasitics consistent, where odb edits here stopped the next repair
    # with EST-0104.
    dict for {group iterms} $groups {
      set sx 0
      set sy 0
      set loads {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      while {[$block findInst clk_port_pad$::trunk_pad_count] ne "NULL"} {
        incr ::trunk_pad_count
      }
      set name clk_port_pad$::trunk_pad_count
      incr ::trunk_pad_count
      lassign [legal_point [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]] x y
      insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
      [[lindex $iterms 0] getNet] setSigType CLOCK
    }
    uplevel #0 $settle
  }
  utl::warn FLW 713 "$clock port registers not within $tolerance ps of their mean after $round rounds"
}
