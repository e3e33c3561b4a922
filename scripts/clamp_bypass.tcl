# A bad input for the clamp trace: one load of a clamp gate output is moved onto the partition pin that the gate
# clamps, as if the clamp were bypassed. Writes clamp_bypass.odb beside the top's final database.
read_db final.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clie_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set gate [$load getInst]
      if {![string match AND* [[$gate getMaster] getName]]} {
        continue
      }
      set out [[$gate getFirstOutput] getNet]
      foreach victim [$out getITerms] {
        if {[$victim isInputSignal]} {
          $victim disconnect
          $victim connect [$iterm getNet]
          puts "moved [[$victim getInst] getName]/[[$victim getMTerm] getName] onto [$inst getName]/[[$iterm getMTerm] getName]"
          write_db clamp_bypass.odb
          exit
        }
      }
    }
  }
}
error "no clamp gate found to bypass"
