upf_version 2.1
set_design_top srch_top

# supplies: VDD always on, VDDS switched on the board, one ground
create_supply_port VDD
create_supply_port VDDS
create_supply_port VSS
create_supply_net VDD
create_supply_net VDDS
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDDS -ports VDDS
connect_supply_net VSS -ports VSS

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDDS -primary_ground_net VSS

# states; both rails have one voltage, so there are no level shifters
add_port_state VDD -state {ON 0.70}
add_port_state VDDS -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}
create_pst srch_pst -supplies {VDD VDDS VSS}
add_pst_state func -pst srch_pst -state {ON ON GROUND}
add_pst_state sleep -pst srch_pst -state {ON OFF GROUND}
set_level_shifter no_shift -domain PD_SLICE -applies_to both -no_shift

# isolation
# every slice output is clamped to 0 in the top, on VDD, by the AND gates of g_slice[s].u_clamp; each slice's clamps
# close while its own isolation register g_slice[s].u_iso/iso_en_reg is set, and test_mode holds them open in shift,
# where both rails are on
set_isolation slice0_clamp -domain PD_SLICE -elements {u_slice0} -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {g_slice[0].u_iso/iso_en} -isolation_sense high -location parent
set_isolation slice1_clamp -domain PD_SLICE -elements {u_slice1} -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {g_slice[1].u_iso/iso_en} -isolation_sense high -location parent
set_isolation slice2_clamp -domain PD_SLICE -elements {u_slice2} -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {g_slice[2].u_iso/iso_en} -isolation_sense high -location parent
set_isolation slice3_clamp -domain PD_SLICE -elements {u_slice3} -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal {g_slice[3].u_iso/iso_en} -isolation_sense high -location parent
use_interface_cell slice0_clamp_cell -strategy slice0_clamp -domain PD_SLICE -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell slice1_clamp_cell -strategy slice1_clamp -domain PD_SLICE -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell slice2_clamp_cell -strategy slice2_clamp -domain PD_SLICE -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell slice3_clamp_cell -strategy slice3_clamp -domain PD_SLICE -lib_cells {AND2x2_ASAP7_75t_R}
