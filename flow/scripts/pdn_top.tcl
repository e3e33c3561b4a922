source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/scan.odb
set block [ord::get_db_block]

# supply nets
# Standard cells of the top are on the always-on VDD, each partition's VDD_CLI pins on the switched VDD_CLI.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD_CLI -inst_pattern .* -pin_pattern {^VDD_CLI$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_CLI

# M9 strap groups
# One group of VDD, VSS and VDD_CLI straps stands in every channel and seven more over each partition
# column, so that no strap crosses a partition's side edge. Straps are 2.4 um wide: the group of three (8 um)
# still fits the 11.952 um channel, and at 2.8 um a group over the east column crosses the partition's edge.
set partitions [macros_of clie_part]
set first [ord::dbu_to_microns [lindex [[lindex $partitions 0] getLocation] 0]]
set column_pitch [expr {[ord::dbu_to_microns [lindex [[lindex $partitions 1] getLocation] 0]] - $first}]
set part_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m9_width 2.4
set m9_spacing 0.4
set m9_group [expr {3 * $m9_width + 2 * $m9_spacing}]
set m9_pitch [expr {$column_pitch / 8}]
set m9_offset [expr {fmod($first + $part_width + ($column_pitch - $part_width - $m9_group) / 2 - $core_left, $m9_pitch)}]

# spine, channel and strip grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
# M8 carries no signal (the top routes on M2 to M7), so its straps are 1.8 um wide at a 5.4 um pitch, a quarter
# of run T34's 21.6 um, to carry current sideways from the straps under the bumps. With 2.0 um straps (the
# layer's widest; the technology asks two cuts from 1.805 um up) or an offset of 2.0 um at this pitch, pdngen
# left M7 channels that it could not repair.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 0.4 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -nets {VDD VSS VDD_CLI}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 to M7 vias fill the width of the M7 strap, 21 cuts to a crossing instead of 6. They win back more than the
# drop that the sparser M7 to M8 vias add (run T39), at one V6.M7.AUX.2 marker a cut.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
# The kit's deck marks every V7 cut on an M8 strap wider than the cut (V7.M8.AUX.2), so M7 to M8 vias are drawn
# at twice the least cut pitch, 48 cuts to a crossing instead of the 161 that pdngen would fill.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.156 0.156}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition grid
# M7 straps land on the partitions' M6 pins. The grid has no M9 of its own, so the core grid's M9 runs on
# over the partitions and its VSS and VDD_CLI straps take vias from the M8 straps below.
define_pdn_grid -name partition -macro -cells clie_part -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 1.0 -nets {VDD_CLI VSS}
add_pdn_stripe -grid partition -layer M8 -width 1.8 -spacing 0.4 -pitch 5.4 -offset 1.0 -nets {VDD_CLI VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.156 0.156}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

pdngen -dont_add_pins

# M9 split by region
# VSS stays whole and joins the partitions' ground to the top's. VDD is cut back 1 um short of each
# partition and VDD_CLI kept only over the partitions. No via is lost, because M8 of the other rail
# stops 1 um from every partition edge.
set gap [ord::microns_to_dbu 1.0]
set areas {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name {VDD VDD_CLI} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  foreach box $straps {
    set swire [$box getSWire]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set spans {}
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      if {$x1 <= $ax0 || $x0 >= $ax1} {
        continue
      }
      if {$x0 < $ax0 || $x1 > $ax1} {
        utl::error FLW 401 "M9 $name strap at x [ord::dbu_to_microns $x0] crosses a partition edge"
      }
      lappend spans [list $ay0 $ay1]
    }
    set pieces {}
    if {$name eq "VDD_CLI"} {
      set pieces $spans
    } else {
      set bottom $y0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span ay0 ay1
        if {$ay0 - $gap > $bottom} {
          lappend pieces [list $bottom [expr {$ay0 - $gap}]]
        }
        set bottom [expr {$ay1 + $gap}]
      }
      if {$bottom < $y1} {
        lappend pieces [list $bottom $y1]
      }
    }
    odb::dbSBox_destroy $box
    foreach piece $pieces {
      odb::dbSBox_create $swire $layer $x0 [lindex $piece 0] $x1 [lindex $piece 1] STRIPE
    }
  }
}

# supply pins
# Each M9 strap is a pin of its net, for the bumps above it.
foreach name $supply_nets {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

check_supplies
save_design pdn
