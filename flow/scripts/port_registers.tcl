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
  global macro_halo spine_ports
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
  # The registers of the ports that the settings name in spine_ports stand at the spine's height in the east strip
  # instead of at their pins, so that the wires from the partitions reach them along the spine, whose repeaters
  # can stand anywhere on the way. Their pin hop runs up or down the strip.
  set spine_low [$core yMin]
  set spine_high [$core yMax]
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
  }
  set spine_row [expr {(($spine_low + $spine_high) / 2 - [$core yMin]) / $row_dbu}]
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
    if {[info exists spine_ports]} {
      foreach pattern $spine_ports {
        if {[string match $pattern $name]} {
          set pin_row $spine_row
        }
      }
    }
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

# IRC capture registers midway
# Each carrier's beat_data register captures the partition's read word beside the partition, and rsp_data, held
# at the east edge, takes it one edge later. For the western partitions that second hop is 450 to 600 um of wire
# along the spine, whose repeaters cannot stand over the partitions (run T34: -147.4 ps and 885 ps of slew on
# carrier 0 after routing). A carrier whose read pins lie more than min_distance um from its held rsp_data
# registers gets its capture registers held as a block in the spine, half-way between the two, through global
# placement.
proc hold_capture_registers {min_distance} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
  set spine_low [$core yMin]
  set spine_high [$core yMax]
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
  }
  set margin [ord::microns_to_dbu 3.0]
  set held 0
  foreach partition [macros] {
    if {![regexp {^u_part([0-9]+)$} [$partition getName] -> carrier]} {
      continue
    }
    set pins {}
    foreach iterm [$partition getITerms] {
      if {[string match rd_rsp_data* [[$iterm getMTerm] getName]]} {
        lappend pins [$iterm getBBox]
      }
    }
    set captures {}
    set outputs {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match "carrier\\\[$carrier\\\].u_irc/beat_data\\\[*" $name]} {
        lappend captures $inst
      } elseif {[string match "carrier\\\[$carrier\\\].u_irc/rsp_data\\\[*" $name] && [$inst getPlacementStatus] eq "FIRM"} {
        lappend outputs [$inst getBBox]
      }
    }
    if {[llength $pins] == 0 || [llength $captures] == 0 || [llength $outputs] == 0} {
      utl::error FLW 215 "carrier $carrier: [llength $pins] read pins, [llength $captures] capture registers, [llength $outputs] held output registers"
    }
    lassign [centre $pins] pin_x pin_y
    lassign [centre $outputs] out_x out_y
    set span [ord::dbu_to_microns [expr {abs($out_x - $pin_x) + abs($out_y - $pin_y)}]]
    if {$span < $min_distance} {
      continue
    }
    set columns 8
    set rows [expr {([llength $captures] + $columns - 1) / $columns}]
    set column_dbu 0
    foreach inst $captures {
      set column_dbu [expr {max($column_dbu, [[$inst getMaster] getWidth] + $site_dbu)}]
    }
    set x0 [expr {($pin_x + $out_x) / 2 - $columns * $column_dbu / 2}]
    set x0 [expr {(($x0 - [$core xMin]) / $site_dbu) * $site_dbu + [$core xMin]}]
    # a north partition's block above the spine's centre line, a south one's below, so that a column's two never meet
    set middle [expr {($spine_low + $spine_high) / 2}]
    if {[[$partition getBBox] yMin] > $middle} {
      set y0 [expr {$middle + $row_dbu}]
    } else {
      set y0 [expr {$middle - ($rows + 1) * $row_dbu}]
    }
    set y0 [expr {max($spine_low + $margin, min($y0, $spine_high - $margin - $rows * $row_dbu))}]
    set y0 [expr {(($y0 - [$core yMin]) / $row_dbu) * $row_dbu + [$core yMin]}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $captures] {
      $inst setLocation [expr {$x0 + ($index % $columns) * $column_dbu}] [expr {$y0 + ($index / $columns) * $row_dbu}]
      $inst setPlacementStatus FIRM
      incr index
      incr held
    }
    utl::info FLW 216 [format "carrier %s: %d capture registers held at (%.1f, %.1f), %.0f um from the read pins to rsp_data" \
      $carrier [llength $captures] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $span]
  }
  utl::info FLW 217 "$held capture registers held midway"
}

proc centre {boxes} {
  set x 0
  set y 0
  foreach box $boxes {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]
}

# clock muxes beside the clock pins
# Left free, the clk_reg mux's output gate went 132 um west of its inputs, toward the register port's tree, so
# the scan_clk branch crossed that distance on the mux's small AND2 and reached the clk_reg tree 62 ps later
# than clk_reg does, against 31 ps for the clk_core tree (run T41: shift hold -49.3 ps at SS from
# u_core_side/ack_level into u_reg_side/u_ack_sync/meta, -20.7 ps in func). The gates of each mux are held in
# the rows just above its own clock pin, so that func and shift share every wire after the mux. They are LOCKED,
# not FIRM, for the rest of the flow: held through global placement alone, the output gate stayed beside its pin
# until the clock tree builder moved it 143 um west to the clk_reg tree's root buffer (run T44: shift hold
# -77.5 ps at SS on the same path); a probe of the clock tree stage on T44's stitched database with the gates
# LOCKED left them where they were.
proc hold_clock_muxes {entries} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set row_dbu [[$row getSite] getHeight]
  set site_dbu [[$row getSite] getWidth]
  set first_row 4
  set reach [ord::microns_to_dbu 4.0]
  set row_fill {}
  set held 0
  foreach {pattern port} $entries {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 218 "no clock pin $port for $pattern"
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {(([$pin_box xMin] - [$core xMin]) / $site_dbu) * $site_dbu + [$core xMin]}]
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]]
    if {[llength $cells] == 0} {
      utl::error FLW 219 "no cell matches $pattern"
    }
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      for {set candidate $first_row} {$candidate < $first_row + 20} {incr candidate} {
        set x [expr {[dict exists $row_fill $candidate] ? max($pin_x, [dict get $row_fill $candidate]) : $pin_x}]
        if {$x + $width <= $pin_x + $reach} {
          break
        }
      }
      dict set row_fill $candidate [expr {$x + $width + $site_dbu}]
      $inst setLocation $x [expr {[$core yMin] + $candidate * $row_dbu}]
      $inst setPlacementStatus LOCKED
      incr held
    }
  }
  utl::info FLW 220 "$held clock mux cells held beside their clock pins"
}
