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
# every slice output is clamped to 0 in the top by the srch_clamp instances of the RTL, on VDD; clamp_open falls
# when iso_en rises, and test_mode holds it high
set_isolation slice_clamp -domain PD_SLICE -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal clamp_open -isolation_sense low -location parent
use_interface_cell slice_clamp_cell -strategy slice_clamp -domain PD_SLICE -lib_cells {AND2x2_ASAP7_75t_R}
