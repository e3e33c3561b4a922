# Clamp trace on the routed top: every output pin of each partition must reach the top's logic only through an
# AND gate of that partition's clamp, across buffers and inverters alone, and that gate's other input must be the
# partition's clamp enable. Run in openroad with CLAMP_DB (the top's database) and CLAMP_REPORT set.
read_db $::env(CLAMP_DB)
set block [ord::get_db_block]
set report [open $::env(CLAMP_REPORT) w]
set failures 0

proc fail {message} {
  global report failures
  puts $report "FAIL  $message"
  incr failures
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# loads of a net past repeaters, as {iterm path}
proc loads_of {net path} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads_of $out [concat $path [$inst getName]]]
      }
    } else {
      lappend found [list pin $iterm $path]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend found [list port [lindex [$net getBTerms] 0] $path]
  }
  return $found
}

# the driver of a net, back across repeaters
proc source_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "none"
  }
  set inst [$driver getInst]
  if {[is_repeater $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [source_of [$iterm getNet]]
      }
    }
  }
  return [$inst getName]
}

set partitions 0
set traced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clie_part"} {
    continue
  }
  incr partitions
  if {![regexp {u_part(\d)$} [$inst getName] -> k]} {
    fail "partition instance [$inst getName] has no carrier number"
    continue
  }
  # database names keep the netlist's escaped brackets
  set clamp_pattern [string map [list K $k] {carrier\\\[K\\\].u_clamp/*}]
  set enable_nets {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach entry [loads_of $net {}] {
      lassign $entry kind load path
      if {$kind eq "port"} {
        fail "$pin reaches the top pin [$load getName] without a clamp"
        continue
      }
      set gate [$load getInst]
      set name [$gate getName]
      if {![string match $clamp_pattern $name] || ![string match AND* [[$gate getMaster] getName]]} {
        fail "$pin reaches [[$gate getMaster] getName] $name, which is not a clamp gate of carrier $k"
        continue
      }
      foreach other [$gate getITerms] {
        if {[$other isInputSignal] && $other ne $load} {
          lappend enable_nets [source_of [$other getNet]]
        }
      }
      incr traced
    }
  }
  set enables [lsort -unique $enable_nets]
  if {[llength $enables] != 1} {
    fail "carrier $k's clamp gates take [llength $enables] enables, not one: [join [lrange $enables 0 4]]"
  } elseif {![string match *iso_hold_reg_local* [lindex $enables 0]]} {
    fail "carrier $k's clamp enable comes from [lindex $enables 0], not its clamp-enable register"
  }
  puts $report "carrier $k: $outputs outputs, enable from [join $enables]"
}
if {$partitions != 8} {
  fail "found $partitions partitions, not eight"
}
puts $report "$traced clamp inputs traced, $failures failures"
close $report
if {$failures > 0} {
  utl::error FLW 601 "clamp trace: $failures failures, see $::env(CLAMP_REPORT)"
}
