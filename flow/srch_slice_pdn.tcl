source flow/load.tcl
read_db $::env(IN)

# the slice runs on the switched rail
add_global_connection -net VDDS -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDDS -ground VSS

# rails on M1 and M2, straps on M5 and M6 at twice the stock density, since the slice keeps its own drop within
# 0.5%; the M6 straps are the block's supply pins for the top
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# memories: their M4 rails join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
write_db $::env(OUT)
