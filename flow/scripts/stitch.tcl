source $::env(FLOW_DIR)/scripts/load.tcl

load_design placed {slow fast}
set block [ord::get_db_block]

# chains and their pins
set scan_out_buffer BUFx4_ASAP7_75t_R
set chain_ports [dict get {clie_part {0 1 2 3} clie_top {32 33 34 35}} $design]
set chain_count [llength $chain_ports]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the net that a port reaches through its port buffer, if it has one
proc port_side_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# the input pin that feeds an output port, past its port buffer, as {kind object}
proc port_feed {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [list iterm [[$iterm getInst] findITerm A]]
    }
  }
  return [list bterm $bterm]
}

# scan flops, by position
# A chain must not end on the first stage of a synchronizer, because its capture of an asynchronous input
# would then reach the scan output in the same shift cycle.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[location $inst]]
  }
}
set all_flops $flops
if {[llength $flops] < 2 * $chain_count} {
  utl::error FLW 401 "only [llength $flops] scan flops"
}

# A synchronizer's first stage is sync_2ff's register meta, which synthesis names meta$_SDFF..., or meta[N]$_SDFF...
# for a wide one. The pattern once looked for meta_reg, which matched nothing, and run T34's first stitch ended
# chain 32 on u_core_side/u_req_sync/meta.
proc first_stage {inst} {
  # the database escapes a bus bit's brackets
  set name [string map {\\ {}} [$inst getName]]
  expr {[string match {*/meta$*} $name] || [string match {*/meta\[*} $name]}
}

# Synthesis names a flop with a synchronous reset $_SDFF..., so a chain that ends on one drives a known scan_out
# from the first clock edge of a reset.
proc has_reset {inst} {
  string match {*$_SDFF*} [$inst getName]
}

# registers of the level's other clocks, which go last in each chain (below)
set tail_names {}
if {[info exists scan_tail_clocks]} {
  foreach clock $scan_tail_clocks {
    foreach register [all_registers -clock $clock -cells] {
      dict set tail_names [[sta::sta_to_db_inst $register] getName] 1
    }
  }
}

# The flop with a reset nearest each output pin is kept for the end of its chain. It is never a register of
# another clock: the scan output ports are timed against clk_core, and a chain that ended on a clk_reg register
# made an unlisted crossing and an output that stayed unknown until the first clk_reg edge (run T33: chain 32
# ended on u_reg_side/reg_rdata[2]). Each chain then takes one band of the core,
# west to east, and runs up and down columns 4.32 um wide inside it, so neighbours in the chain are neighbours on
# the die.
set reserved {}
foreach port $chain_ports {
  set out_at [pin_location [$block findBTerm "scan_out\[$port\]"]]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops $index] inst x y
    if {[first_stage $inst] || ![has_reset $inst] || [dict exists $tail_names [$inst getName]]} {
      continue
    }
    set span [distance [list $x $y] $out_at]
    if {$best < 0 || $span < $best_distance} {
      set best $index
      set best_distance $span
    }
  }
  if {$best < 0} {
    utl::error FLW 405 "no flop with a reset can end chain $port"
  }
  lappend reserved [lindex $flops $best 0]
  set flops [lreplace $flops $best $best]
}

# A level whose settings set scan_order to tour orders each band as a short tour from the scan_in pin to the
# kept flop (flow/scripts/scan_tour.py), so that no step crosses a band of the die in one edge. Columns run the
# full height of the die, and on the top a column walk left a step of about 1 ns from carrier 2's IRC registers
# to the flop kept beside scan_out[34] (run R1: -201.2 ps in func at SS).
proc tour_order {port band first kept} {
  global build tail_names
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set path $build/scan_tour_$port
  set file [open $path.in w]
  foreach inst [macros] {
    set box [$inst getBBox]
    puts $file [format "block %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  lassign [location $first] x y
  puts $file [format "start %.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set index 0
  foreach entry $band {
    lassign $entry inst x y
    set kind [expr {[dict exists $tail_names [$inst getName]] ? "tail" : "head"}]
    puts $file [format "%s %d %.3f %.3f" $kind $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
  lassign [location $kept] x y
  puts $file [format "kept kept %.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  close $file
  exec python3 $::env(FLOW_DIR)/scripts/scan_tour.py $path.in $path.out
  set ordered {}
  set file [open $path.out]
  foreach line [split [read $file] "\n"] {
    lassign $line kind value
    if {$kind eq "flop" && $value ne "kept"} {
      lappend ordered [lindex $band $value 0]
    } elseif {$kind eq "step"} {
      utl::info FLW 408 "chain $port: step of [lindex $line 1] um to [expr {[lindex $line 2] eq "kept" ? [$kept getName] : [[lindex $band [lindex $line 2] 0] getName]}]"
    }
  }
  close $file
  if {[llength $ordered] != [llength $band]} {
    utl::error FLW 409 "chain $port: the tour holds [llength $ordered] of [llength $band] flops"
  }
  return $ordered
}

# In a tour each chain also starts on the flop nearest its scan_in pin, since that hop has only the port's budget
# (run R1: -26.1 ps at TT from scan_in[33] to a first flop at the spine, 230 um away).
set starts {}
if {[info exists scan_order] && $scan_order eq "tour"} {
  foreach port $chain_ports {
    set in_at [pin_location [$block findBTerm "scan_in\[$port\]"]]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [lindex $flops $index] inst x y
      if {[first_stage $inst] || [dict exists $tail_names [$inst getName]]} {
        continue
      }
      set span [distance [list $x $y] $in_at]
      if {$best < 0 || $span < $best_distance} {
        set best $index
        set best_distance $span
      }
    }
    lappend starts [lindex $flops $best 0]
    set flops [lreplace $flops $best $best]
  }
}

set by_x [lsort -integer -index 1 $flops]
set pool [llength $flops]
set column [ord::microns_to_dbu 4.32]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $pool / $chain_count}]
  set band [lrange $by_x $start [expr {$end - 1}]]
  set start $end

  set keyed {}
  foreach entry $band {
    lassign $entry inst x y
    set index [expr {$x / $column}]
    set along [expr {$index % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $index $along]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }

  set port [lindex $chain_ports $chain]
  set in_pin [$block findBTerm "scan_in\[$port\]"]
  set out_pin [$block findBTerm "scan_out\[$port\]"]
  set out_at [pin_location $out_pin]
  if {[info exists scan_order] && $scan_order eq "tour"} {
    set first [lindex $starts $chain]
    set ordered [list $first {*}[tour_order $port $band $first [lindex $reserved $chain]] [lindex $reserved $chain]]
    # A lockup latch's D is a data pin, so a synchronizer's first stage may not launch into one: sign-off's
    # crossings check then finds the stage feeding a second load (run T41: u_core_side/u_req_sync/meta into
    # scan_lockup_1). Such a flop trades places with the one before it.
    for {set index 1} {$index < [llength $ordered] - 1} {incr index} {
      set here [lindex $ordered $index]
      set next [lindex $ordered [expr {$index + 1}]]
      if {[dict exists $tail_names [$here getName]] != [dict exists $tail_names [$next getName]] && [first_stage $here]} {
        set before [lindex $ordered [expr {$index - 1}]]
        set ordered [lreplace $ordered [expr {$index - 1}] $index $here $before]
      }
    }
    lappend chains [list $port $in_pin $out_pin $ordered]
    continue
  }
  if {[info exists scan_start_at_input] && $scan_start_at_input} {
    # A level whose scan pins stand apart from its bands starts each chain at the end of its band that is nearer
    # the scan_in pin, since that hop has only the port's budget (run T29: -795.5 ps at SS in func from scan_in[35]
    # to a first flop in the north-east corner). The hop to the flop kept beside scan_out has a whole cycle.
    set in_at [pin_location $in_pin]
    if {[distance [location [lindex $ordered 0]] $in_at] > [distance [location [lindex $ordered end]] $in_at]} {
      set ordered [lreverse $ordered]
    }
  } elseif {[distance [location [lindex $ordered 0]] $out_at] < [distance [location [lindex $ordered end]] $out_at]} {
    set ordered [lreverse $ordered]
  }
  # Registers of the level's other clocks go last, ahead of the reserved flop: the scan input ports are timed
  # against clk_core in func, and a chain that began on a clk_reg register made a port path between two clocks
  # with no common period (run T31 at the tree stage: -601 ps from scan_in[33] to u_reg_side/hold_addr[1]/SI).
  if {[dict size $tail_names] > 0} {
    set head {}
    set tail {}
    foreach inst $ordered {
      if {[dict exists $tail_names [$inst getName]]} {
        lappend tail $inst
      } else {
        lappend head $inst
      }
    }
    set ordered [concat $head $tail]
  }
  lappend ordered [lindex $reserved $chain]
  lappend chains [list $port $in_pin $out_pin $ordered]
}

# stitching
# SDFH has QN only, so every stage inverts the shifted value. The shift simulation accounts for it.
# Where a chain passes from one clock's registers to another's, a lockup latch clocked by the launching register's
# clock, open while that clock is low, holds the shifted bit for half a period: in shift both trees carry scan_clk,
# and the clk_reg tree's root pads match the trunk at SS but not at FF (run T33: hold -125.1 ps at FF from
# u_reg_side/hold_wdata[23] into u_core_side/settle_2/SI). The latch is not a shift stage.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
  utl::error FLW 406 "no lockup latch master DLLx1_ASAP7_75t_L"
}
set stitched 0
set lockups 0
foreach entry $chains {
  lassign $entry port in_pin out_pin ordered
  set previous [port_side_net $in_pin]
  set previous_inst ""
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 402 "[$inst getName]/SI is already connected"
    }
    if {$previous_inst ne "" &&
        [dict exists $tail_names [$previous_inst getName]] != [dict exists $tail_names [$inst getName]]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_[incr lockups]"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_net_$lockups"]
      [$latch findITerm Q] connect $previous
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      utl::info FLW 407 "chain $port: lockup latch [$latch getName] from [$previous_inst getName] to [$inst getName]"
    }
    set previous_inst $inst
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${port}_[incr stitched]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output port was tied low until now, so it has no port buffer. It gets one beside the last flop, whose
  # output also feeds logic.
  lassign [port_feed $out_pin] kind feed
  set tie_net [$feed getNet]
  $feed disconnect
  if {$kind eq "bterm"} {
    set last [lindex $ordered end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_net_$port"]
    [$buffer findITerm Y] connect $port_net
    $feed connect $port_net
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    $feed connect $previous
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 403 "chain $port: [llength $ordered] flops, last [[lindex $ordered end] getName]"
}

# every scan flop is in exactly one chain
foreach entry $all_flops {
  set inst [lindex $entry 0]
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 404 "[$inst getName] is in no chain"
  }
}

# chain report, read by the floorplan check and the shift simulation
set report [open $build/chains.rpt w]
foreach entry $chains {
  lassign $entry port in_pin out_pin ordered
  set last [lindex $ordered end]
  set out_at [pin_location $out_pin]
  puts $report "chain $port [llength $ordered] [format %.3f [ord::dbu_to_microns [distance [location $last] $out_at]]] [$last getName]"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
}
close $report

# the new port buffers, legal and on the supplies
legalize
check_placement -verbose
check_supplies

read_constraints
check_constraints
save_design stitched
