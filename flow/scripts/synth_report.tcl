source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries {slow}
read_physical
read_verilog $build/synth.v
link_design $design

# cells by unit
set units {}
set total_cells 0
set total_area 0.0
set total_flops 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set path [split [$inst getName] /]
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set sequential [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
  if {[llength $path] == 1} {
    set path [list "(top module)" [lindex $path 0]]
  }
  for {set depth 1} {$depth < [llength $path] && $depth <= 2} {incr depth} {
    set unit [join [lrange $path 0 [expr {$depth - 1}]] /]
    if {![dict exists $units $unit]} {
      dict set units $unit {cells 0 area 0.0 flops 0}
    }
    dict with units $unit {
      incr cells
      set area [expr {$area + $cell_area}]
      incr flops $sequential
    }
  }
  incr total_cells
  set total_area [expr {$total_area + $cell_area}]
  incr total_flops $sequential
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set report [open $build/synth.rpt w]
puts $report [format "%-40s %8s %10s %7s" unit cells area_um2 flops]
foreach unit [lsort -dictionary [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $report [format "%-40s %8d %10.1f %7d" $unit [dict get $entry cells] [dict get $entry area] \
    [dict get $entry flops]]
}
puts $report [format "%-40s %8d %10.1f %7d" total $total_cells $total_area $total_flops]
set macro_count [llength [macros]]
set slvt_pct [expr {100.0 * $slvt / $total_cells}]
puts $report "macros $macro_count"
puts $report [format "slvt_share_pct %.1f" $slvt_pct]
close $report

set file [open $build/synth.rpt]
puts [read $file]
close $file

if {$slvt_pct > 35.0} {
  utl::error FLW 131 [format "SLVT cells are %.1f%% of the netlist, above 35%%" $slvt_pct]
}
