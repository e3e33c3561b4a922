# A bad input for the ECO's placement checks: one buffer over the first partition, 10 um inside its upper edge,
# where no row lies. ECO_BAD_CASE rows checks it where it stands, moves legalizes it first and checks how far it moved.
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(ECO_DB)
remove_fillers
source $::env(FLOW_DIR)/scripts/eco_route.tcl
set block [ord::get_db_block]
free_rows

set partition [lindex [macros] 0]
set outline [$partition getBBox]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] eco_bad]
$inst setLocation [expr {([$outline xMin] + [$outline xMax]) / 2}] [expr {[$outline yMax] - 10000}]
$inst setPlacementStatus PLACED
puts "eco_bad at [$inst getLocation], region [cell_region $inst]"

if {$::env(ECO_BAD_CASE) eq "rows"} {
  check_on_rows [list $inst]
} else {
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
    }
  }
  set places [dict create [$inst getName] [$inst getLocation]]
  detailed_placement
  check_displacement $places $eco_max_displacement
}
puts "no check failed"
