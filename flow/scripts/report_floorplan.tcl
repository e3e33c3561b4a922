source $::env(FLOW_DIR)/scripts/load.tcl

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set report [open $::env(FLOORPLAN_REPORT) w]

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc box {rect} {
  list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

# settings
puts $report "design $design"
puts $report "min_routing_layer $min_routing_layer"
puts $report "max_routing_layer $max_routing_layer"
puts $report "macro_halo $macro_halo"
puts $report "scan_exempt_flops $scan_exempt_flops"

# outline
puts $report "die [box [$block getDieArea]]"
puts $report "core [box [$block getCoreArea]]"

# instances
set macro_list {}
set cells 0
set cell_area 0.0
set vt_cells {L 0 R 0 SL 0}
set flops 0
set scan_flops 0
set non_scan {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macro_list $inst
    puts $report "macro [$inst getName] $name [$inst getOrient] [box [$inst getBBox]]"
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr vt_cells $vt
  }
  if {[regexp {^SDF} $name]} {
    incr flops
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr flops
    lappend non_scan [$inst getName]
  }
}
puts $report "unplaced $unplaced"
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.3f $cell_area]"
dict for {vt count} $vt_cells {
  puts $report "vt_cells $vt $count"
}
puts $report "flops $flops"
puts $report "scan_flops $scan_flops"
foreach name $non_scan {
  puts $report "non_scan_flop $name"
}

# keep-outs
# Every standard cell, taps included, that reaches into a macro's halo is counted against that macro.
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macro_list {
  set outer [$macro getBBox]
  set x0 [expr {[$outer xMin] - $halo}]
  set y0 [expr {[$outer yMin] - $halo}]
  set x1 [expr {[$outer xMax] + $halo}]
  set y1 [expr {[$outer yMax] + $halo}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
  puts $report "halo_intruders [$macro getName] $intruders"
}

# pins
foreach bterm [$block getBTerms] {
  set kind [[$bterm getNet] getSigType]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts $report "pin [$bterm getName] $kind [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}

close $report
