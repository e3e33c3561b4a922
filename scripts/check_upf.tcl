# Power intent against the routed top. Run in openroad with UPF_FILE, UPF_DB, UPF_REPORT and CLAMP_REPORT (the
# clamp trace's report on the same database) set.
read_db $::env(UPF_DB)
set block [ord::get_db_block]
set report [open $::env(UPF_REPORT) w]
set failures 0

proc fail {message} {
  global report failures
  puts $report "FAIL  $message"
  incr failures
}

proc finish {} {
  global report failures
  puts $report "$failures failures"
  close $report
  if {$failures > 0} {
    utl::error FLW 611 "power intent: $failures failures, see $::env(UPF_REPORT)"
  }
  exit
}

# commands and options understood here
set grammar {
  upf_version {}
  set_design_top {}
  create_supply_port {-direction}
  create_supply_net {}
  connect_supply_net {-ports}
  create_power_domain {-elements}
  set_domain_supply_net {-primary_power_net -primary_ground_net}
  add_port_state {-state}
  create_pst {-supplies}
  add_pst_state {-pst -state}
  set_isolation {-domain -elements -applies_to -clamp_value -location -isolation_signal -isolation_sense
    -isolation_power_net -isolation_ground_net}
  set_level_shifter {-domain -applies_to -no_shift}
}
set flags {-no_shift}
set commands {}

proc record {command args} {
  global grammar flags commands
  set names {}
  set options {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {[string index $word 0] ne "-"} {
      lappend names $word
    } elseif {$word ni [dict get $grammar $command]} {
      error "$command: option $word is not understood"
    } elseif {$word in $flags} {
      dict set options $word 1
    } elseif {$i + 1 == [llength $args]} {
      error "$command: option $word has no value"
    } else {
      incr i
      dict lappend options $word [lindex $args $i]
    }
  }
  if {[llength $names] != 1} {
    error "$command takes one name, not [llength $names]: $names"
  }
  lappend commands [list $command [lindex $names 0] $options]
}

proc value {options key} {
  if {[dict exists $options $key]} {
    return [lindex [dict get $options $key] 0]
  }
  return ""
}

proc commands_of {wanted} {
  global commands
  set found {}
  foreach entry $commands {
    if {[lindex $entry 0] eq $wanted} {
      lappend found [lrange $entry 1 2]
    }
  }
  return $found
}

# reading the power intent
# UPF is Tcl, so the file runs in a safe interpreter in which every UPF command is recorded. A command or option
# that is not understood stops the check.
set upf [interp create -safe]
foreach command [dict keys $grammar] {
  interp alias $upf $command {} record $command
}
set file [open $::env(UPF_FILE)]
set text [read $file]
close $file
if {[catch {$upf eval $text} message]} {
  fail "[file tail $::env(UPF_FILE)]: $message"
  finish
}
puts $report "[file tail $::env(UPF_FILE)]: [llength $commands] commands"

# OpenROAD's own reading
# read_upf sources the file, and OpenROAD has no upf_version, set_design_top, supply or state commands, nor
# set_isolation's -elements and supply options. It is given the commands that it has, and the domains are taken
# back from the database.
foreach entry [commands_of create_power_domain] {
  lassign $entry name options
  create_power_domain $name -elements [value $options -elements]
}
foreach entry [commands_of set_isolation] {
  lassign $entry name options
  set arguments {}
  foreach key {-domain -applies_to -clamp_value -isolation_signal -isolation_sense -location} {
    if {[dict exists $options $key]} {
      lappend arguments $key [value $options $key]
    }
  }
  set_isolation $name {*}$arguments
}
foreach entry [commands_of set_level_shifter] {
  lassign $entry name options
  set arguments [list -domain [value $options -domain] -applies_to [value $options -applies_to]]
  if {[dict exists $options -no_shift]} {
    lappend arguments -no_shift
  }
  set_level_shifter $name {*}$arguments
}
write_upf [file rootname $::env(UPF_REPORT)].openroad.upf
puts $report "openroad holds [llength [$block getPowerDomains]] domains, [llength [$block getIsolations]] isolation\
  strategies and [llength [$block getLevelShifters]] level-shifter strategies"

set top_names [lmap entry [commands_of set_design_top] {lindex $entry 0}]
if {$top_names ne [list [$block getName]]} {
  fail "design top: the file names {$top_names}, the database holds [$block getName]"
}

# supply ports and nets
set port_nets {}
foreach entry [commands_of connect_supply_net] {
  lassign $entry net options
  foreach port [value $options -ports] {
    dict set port_nets $port $net
  }
}
set upf_ports [lmap entry [commands_of create_supply_port] {lindex $entry 0}]
set upf_nets [lmap entry [commands_of create_supply_net] {lindex $entry 0}]
foreach port $upf_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
    fail "supply: port $port is not a supply pin of the routed top"
  } elseif {![dict exists $port_nets $port]} {
    fail "supply: port $port is connected to no supply net"
  } elseif {[[$bterm getNet] getName] ne [dict get $port_nets $port]} {
    fail "supply: port $port is on [[$bterm getNet] getName], not on [dict get $port_nets $port]"
  }
}
foreach net $upf_nets {
  set found [$block findNet $net]
  if {$found eq "NULL" || [$found getSigType] ni {POWER GROUND} || ![$found isSpecial]} {
    fail "supply: net $net is not a supply net of the routed top"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getName] ni $upf_nets} {
    fail "supply: the routed top's net [$net getName] is not in the file"
  }
}

# domains
set top_domain ""
set domain_of {}
foreach domain [$block getPowerDomains] {
  foreach element [$domain getElements] {
    if {$element eq "."} {
      set top_domain [$domain getName]
    } elseif {[$block findInst $element] eq "NULL"} {
      fail "domain: [$domain getName] names $element, which is no instance of the routed top"
    } else {
      dict set domain_of $element [$domain getName]
    }
  }
}
set switched [lsearch -all -inline -not [lmap domain [$block getPowerDomains] {$domain getName}] $top_domain]
if {$top_domain eq "" || [llength $switched] != 1} {
  fail "domain: the file must give the top scope's domain and one switched domain, not {$top_domain} and {$switched}"
  finish
}
set domain_supplies {}
foreach entry [commands_of set_domain_supply_net] {
  lassign $entry domain options
  dict set domain_supplies $domain POWER [value $options -primary_power_net]
  dict set domain_supplies $domain GROUND [value $options -primary_ground_net]
}
foreach domain [$block getPowerDomains] {
  if {![dict exists $domain_supplies [$domain getName]]} {
    fail "domain: [$domain getName] has no primary supplies"
    dict set domain_supplies [$domain getName] {POWER {} GROUND {}}
  }
}

# power states
set port_states {}
foreach entry [commands_of add_port_state] {
  lassign $entry port options
  foreach state [dict get $options -state] {
    lassign $state name level
    dict set port_states $port $name $level
  }
}
proc levels_of {net} {
  global port_nets port_states
  set levels {}
  dict for {port connected} $port_nets {
    if {$connected eq $net && [dict exists $port_states $port]} {
      lappend levels {*}[dict values [dict get $port_states $port]]
    }
  }
  return $levels
}
set always_on [dict get $domain_supplies $top_domain POWER]
if {"off" in [levels_of $always_on] || [llength [levels_of $always_on]] == 0} {
  fail "states: $always_on feeds $top_domain, so it must have on states only"
}
set switched_power [dict get $domain_supplies $switched POWER]
if {"off" ni [levels_of $switched_power]} {
  fail "states: $switched_power feeds the switched domain $switched but has no off state"
}
if {[llength [commands_of create_pst]] == 0} {
  fail "states: no power state table"
}
foreach entry [commands_of create_pst] {
  lassign $entry table options
  set supplies [value $options -supplies]
  set partitions_off 0
  foreach row [commands_of add_pst_state] {
    lassign $row name row_options
    set states [value $row_options -state]
    if {[value $row_options -pst] ne $table} {
      continue
    }
    if {[llength $states] != [llength $supplies]} {
      fail "states: $table row $name gives [llength $states] states for [llength $supplies] supplies"
      continue
    }
    foreach supply $supplies state $states {
      set port $supply
      if {![dict exists $port_states $port]} {
        set port [lindex [dict keys [dict filter $port_nets value $supply]] 0]
      }
      if {$port eq "" || ![dict exists $port_states $port $state]} {
        fail "states: $table row $name puts $supply in state $state, which the file does not define"
        continue
      }
      set level [dict get $port_states $port $state]
      if {$supply eq $always_on && $level eq "off"} {
        fail "states: $table row $name switches $always_on off"
      }
      if {$supply eq $switched_power && $level eq "off"} {
        incr partitions_off
      }
    }
  }
  if {$partitions_off == 0} {
    fail "states: no row of $table has $switched_power off"
  }
}

# level shifters
set levels [concat [levels_of $always_on] [levels_of $switched_power]]
set on_levels [lsort -unique -real [lsearch -all -inline -not $levels off]]
if {[llength $on_levels] != 1} {
  fail "level shifters: $always_on and $switched_power are on at {$on_levels}, and the kit has no level shifters"
}
foreach entry [commands_of set_level_shifter] {
  lassign $entry name options
  if {![dict exists $options -no_shift]} {
    fail "level shifters: $name asks for level shifting between rails at one level"
  }
}

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clie_part"} {
    lappend partitions [$inst getName]
    if {![dict exists $domain_of [$inst getName]] || [dict get $domain_of [$inst getName]] ne $switched} {
      fail "domain: [$inst getName] is not in the switched domain $switched"
    }
  }
}
dict for {element domain} $domain_of {
  if {$element ni $partitions} {
    fail "domain: $element in $domain is not a partition"
  }
}

# supply pins
# every instance that no domain names falls to the top's domain
set misplaced {}
set connected 0
foreach name $upf_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr connected
    set inst [[$iterm getInst] getName]
    set domain $top_domain
    if {[dict exists $domain_of $inst]} {
      set domain [dict get $domain_of $inst]
    }
    if {$name ne [dict get $domain_supplies $domain $kind]} {
      dict lappend misplaced "$domain [string tolower $kind]" "$inst/[[$iterm getMTerm] getName] on $name"
    }
  }
}
dict for {group pins} $misplaced {
  lassign $group domain kind
  set wanted [dict get $domain_supplies $domain [string toupper $kind]]
  fail "supply: [llength $pins] $kind pins of $domain are not on {$wanted}, first [lindex $pins 0]"
}

# supply pins counted from the masters, so that the check stays fast
set pins_of {}
set expected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $pins_of [$master getName]]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        incr count
      }
    }
    dict set pins_of [$master getName] $count
  }
  incr expected [dict get $pins_of [$master getName]]
}
if {$connected != $expected} {
  fail "supply: [expr {$expected - $connected}] supply pins are on no supply net of the file"
}
puts $report "$connected supply pins, [llength $partitions] partitions in $switched"

# isolation
set trace {}
if {[catch {open $::env(CLAMP_REPORT)} file]} {
  fail "isolation: no clamp trace report: $file"
  finish
}
foreach line [split [read $file] "\n"] {
  if {[regexp {^carrier (\d+): (\d+) outputs, enable from (\S+)$} $line -> k outputs enable]} {
    dict set trace $k [list $outputs $enable]
  } elseif {[regexp {^\d+ clamp inputs traced, (\d+) failures$} $line -> trace_failures]} {
    set trace_summary $line
  }
}
close $file
if {![info exists trace_summary] || $trace_failures != 0 || [dict size $trace] != [llength $partitions]} {
  fail "isolation: the clamp trace does not pass on every partition"
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# loads of the enable past repeaters, as {gate inverted}
proc gates_of {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set flip [string match INV* [[$inst getMaster] getName]]
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[gates_of $out [expr {$inverted ^ $flip}]]
      }
      lappend found [list $inst repeater]
    } else {
      lappend found [list $inst $inverted]
    }
  }
  return $found
}

set strategies {}
foreach entry [commands_of set_isolation] {
  lassign $entry name options
  foreach element [value $options -elements] {
    dict lappend strategies $element [list $name $options]
  }
}
set logic_area 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr logic_cells
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
  }
}
set micron [$block getDefUnits]
set logic_area [expr {$logic_area / double($micron * $micron)}]
set total_gates 0
set total_area 0.0
set rows {}
foreach partition [lsort -dictionary $partitions] {
  if {![dict exists $strategies $partition]} {
    fail "isolation: $partition has no isolation strategy"
    continue
  }
  if {[llength [dict get $strategies $partition]] > 1} {
    fail "isolation: $partition has [llength [dict get $strategies $partition]] isolation strategies"
  }
  lassign [lindex [dict get $strategies $partition] 0] name options
  if {![dict exists $domain_of $partition] || [dict get $domain_of $partition] ne [value $options -domain]} {
    fail "isolation: $name isolates $partition, which is not in its domain [value $options -domain]"
  }
  foreach {key wanted} [list -domain $switched -applies_to outputs -clamp_value 0 -location parent \
      -isolation_power_net $always_on -isolation_ground_net [dict get $domain_supplies $top_domain GROUND]] {
    if {[value $options $key] ne $wanted} {
      fail "isolation: $name has $key {[value $options $key]}, the clamps ask for $wanted"
    }
  }
  set sense [value $options -isolation_sense]
  if {$sense ni {high low}} {
    fail "isolation: $name has no isolation sense"
    continue
  }
  regexp {(\d+)$} $partition -> k
  if {![dict exists $trace $k]} {
    continue
  }
  lassign [dict get $trace $k] outputs enable

  # database names keep the netlist's escaped brackets
  set signal [string map {[ \\[ ] \\]} [value $options -isolation_signal]]
  if {$enable ne $signal && [string first "$signal\$" $enable] != 0} {
    fail "isolation: $name's signal [value $options -isolation_signal] is not $partition's clamp enable $enable"
    continue
  }

  # An AND clamp holds 0 while its enable input is 0. The enable register's inverted output pin counts as one
  # inversion, so a strategy of sense high needs an odd number from the register to every gate.
  set register [$block findInst $enable]
  set driver [$register getFirstOutput]
  set inverted [string match *N [[$driver getMTerm] getName]]
  set gates 0
  set repeaters 0
  set area 0
  set polarity {}
  set supplies {}
  foreach entry [gates_of [$driver getNet] $inverted] {
    lassign $entry gate parity
    if {$parity eq "repeater"} {
      incr repeaters
      continue
    }
    set master [$gate getMaster]
    if {![string match AND* [$master getName]]} {
      fail "isolation: $name's enable reaches [$master getName] [$gate getName], not a clamp gate"
      continue
    }
    if {$parity != ($sense eq "high")} {
      lappend polarity [$gate getName]
    }
    foreach iterm [$gate getITerms] {
      set net [[$iterm getNet] getName]
      if {[[$iterm getMTerm] getSigType] eq "POWER" && $net ne [value $options -isolation_power_net]} {
        lappend supplies "[$gate getName] on $net"
      }
    }
    incr gates
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  if {[llength $polarity] > 0} {
    set other [expr {$sense eq "high" ? "low" : "high"}]
    fail "isolation: $name has sense $sense, but [llength $polarity] clamp gates clamp while its signal is $other,\
      first [lindex $polarity 0]"
  }
  if {[llength $supplies] > 0} {
    fail "isolation: [llength $supplies] clamp gates of $name are not on [value $options -isolation_power_net], first\
      [lindex $supplies 0]"
  }
  set area [expr {$area / double($micron * $micron)}]
  incr total_gates $gates
  set total_area [expr {$total_area + $area}]
  lappend rows [format "%-8s %-10s %7d %7d %10.2f %10d" $partition $name $outputs $gates $area $repeaters]
}

# boundary cells
puts $report [format "%-8s %-10s %7s %7s %10s %10s" partition strategy outputs clamps area_um2 repeaters]
puts $report [join $rows "\n"]
puts $report [format "clamp gates %d, %.2f um2, %.2f%% of the area of the top's %d logic cells (%.2f um2)" \
  $total_gates $total_area [expr {100.0 * $total_area / $logic_area}] $logic_cells $logic_area]
finish
