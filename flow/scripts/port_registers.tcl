# Placement left the IRC port registers half-way between the partitions and the east edge, and the ports'
# external budgets went on the wire (run T22: irc_rsp_data -90.9 ps, irc_req_valid -66.3 ps). Every register
# within three gates of such a port, beyond its port buffer, is put beside the east edge at its port's height, FIRM through global
# placement so that the logic gathers about it, and set free for the detailed placer. A port on the south edge
# gets its registers in the rows just above it, from its own x eastward (run T29: pwr_rst_n -48.9 ps into
# u_pwr/part_rst_n, placed at the spine).
proc near_registers {net toward depth} {
  set found {}
  if {$depth == 0 || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return $found
  }
  if {$toward eq "loads"} {
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend iterms $iterm
      }
    }
  } else {
    set iterms [list [$net getFirstOutput]]
  }
  foreach iterm $iterms {
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    foreach other [$inst getITerms] {
      if {($toward eq "loads" && [$other isOutputSignal]) || ($toward eq "driver" && [$other isInputSignal])} {
        lappend found {*}[near_registers [$other getNet] $toward [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc hold_port_registers {patterns} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set row_dbu [[$row getSite] getHeight]
  set site_dbu [[$row getSite] getWidth]
  set east_edge [expr {[$core xMax] - [ord::microns_to_dbu 3.0]}]
  set east_limit 0
  foreach inst [macros] {
    set east_limit [expr {max($east_limit, [[$inst getBBox] xMax] + [ord::microns_to_dbu [expr {$macro_halo + 1.0}]])}]
  }
  set row_fill {}
  set south_fill {}
  set held {}
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set toward [expr {[$bterm getIoType] eq "INPUT" ? "loads" : "driver"}]
    set pin_box [$bterm getBBox]
    set pin_row [expr {([$pin_box yMin] - [$core yMin]) / $row_dbu}]
    set south [expr {[$pin_box yMin] < [$core yMin]}]
    foreach inst [near_registers [$bterm getNet] $toward 4] {
      if {[dict exists $held [$inst getName]]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      if {$south} {
        set pin_x [expr {(([$pin_box xMin] - [$core xMin]) / $site_dbu) * $site_dbu + [$core xMin]}]
        for {set candidate 0} {$candidate < 40} {incr candidate} {
          set x [expr {[dict exists $south_fill $candidate] ? max($pin_x, [dict get $south_fill $candidate]) : $pin_x}]
          if {$x + $width <= $pin_x + [ord::microns_to_dbu 4.0]} {
            break
          }
        }
        dict set south_fill $candidate [expr {$x + $width + $site_dbu}]
        $inst setLocation $x [expr {[$core yMin] + $candidate * $row_dbu}]
        $inst setPlacementStatus FIRM
        dict set held [$inst getName] 1
        continue
      }
      for {set offset 0} {$offset < 400} {incr offset} {
        set candidate [expr {$pin_row + ($offset % 2 ? ($offset + 1) / 2 : -$offset / 2)}]
        set used [expr {[dict exists $row_fill $candidate] ? [dict get $row_fill $candidate] : 0}]
        if {$east_edge - $used - $width >= $east_limit} {
          break
        }
      }
      set x [expr {(($east_edge - $used - $width - [$core xMin]) / $site_dbu) * $site_dbu + [$core xMin]}]
      dict set row_fill $candidate [expr {$used + $width + $site_dbu}]
      $inst setLocation $x [expr {[$core yMin] + $candidate * $row_dbu}]
      $inst setPlacementStatus FIRM
      dict set held [$inst getName] 1
    }
  }
  utl::info FLW 214 "[dict size $held] port registers held beside their ports"
}
