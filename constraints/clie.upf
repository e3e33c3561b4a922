upf_version 2.1
set_design_top clie_top

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_CLI -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_CLI
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_CLI -ports VDD_CLI
connect_supply_net VSS -ports VSS

# domains
create_power_domain PD_TOP -elements {.}
create_power_domain PD_CLI -elements {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_CLI -primary_power_net VDD_CLI -primary_ground_net VSS

# VDD_CLI is switched by the board regulator for all eight partitions, so the design holds no power switch.

# power states
add_port_state VDD -state {on 0.7}
add_port_state VDD_CLI -state {on 0.7} -state {off off}
add_port_state VSS -state {ground 0.0}

create_pst clie_states -supplies {VDD VDD_CLI VSS}
add_pst_state run -pst clie_states -state {on on ground}
add_pst_state partitions_off -pst clie_states -state {on off ground}

# isolation
# The kit has no isolation cells. These strategies describe the AND clamps already in the top's RTL (iso_clamp,
# carrier[k].u_clamp), whose enable is the clk_core register u_pwr/iso_hold_reg_local[k] that follows pwr_iso[k],
# and nothing is to be inserted for them. The flow never reads this file into OpenROAD, because its floorplan step
# would act on the strategies.
set_isolation iso_part0 -domain PD_CLI -elements {u_part0} -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal {u_pwr/iso_hold_reg_local[0]} -isolation_sense high \
  -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_part1 -domain PD_CLI -elements {u_part1} -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal {u_pwr/iso_hold_reg_local[1]} -isolation_sense high \
  -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_part2 -domain PD_CLI -elements {u_part2} -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal {u_pwr/iso_hold_reg_local[2]} -isolation_sense high \
  -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_part3 -domain PD_CLI -elements {u_part3} -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal {u_pwr/iso_hold_reg_local[3]} -isolation_sense high \
  -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_part4 -domain PD_CLI -elements {u_part4} -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal {u_pwr/iso_hold_reg_local[4]} -isolation_sense high \
  -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_part5 -domain PD_CLI -elements {u_part5} -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal {u_pwr/iso_hold_reg_local[5]} -isolation_sense high \
  -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_part6 -domain PD_CLI -elements {u_part6} -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal {u_pwr/iso_hold_reg_local[6]} -isolation_sense high \
  -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_part7 -domain PD_CLI -elements {u_part7} -applies_to outputs -clamp_value 0 -location parent \
  -isolation_signal {u_pwr/iso_hold_reg_local[7]} -isolation_sense high \
  -isolation_power_net VDD -isolation_ground_net VSS

# level shifters
# Both rails are 0.7 V, so no signal between the domains is level shifted.
set_level_shifter no_shift_cli -domain PD_CLI -applies_to both -no_shift
