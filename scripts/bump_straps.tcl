# Writes the top's M9 supply straps and partition outlines for scripts/bump_sources.py.
# usage: BUMP_DB=placed.odb BUMP_STRAPS=straps.txt openroad -no_init -exit bump_straps.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PART_LEF)
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set out [open $::env(BUMP_STRAPS) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $v}]]
set straps 0
foreach name {VDD VDD_CLI VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        puts $out [format "strap %s %.3f %.3f %.3f %.3f" $name {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]]
        incr straps
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "clie_part"} {
    set box [$inst getBBox]
    puts $out [format "partition %s %.3f %.3f %.3f %.3f" [$inst getName] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]]
  }
}
close $out
if {$straps == 0} {
  error "no M9 straps in $::env(BUMP_DB)"
}
