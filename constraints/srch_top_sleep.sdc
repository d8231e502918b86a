# sleep
# the slices are unpowered: their clock gates hold the enable low, and the clamps hold every slice output at 0
set_case_analysis 0 [get_pins -hierarchical *u_icg/u_cell/ENA]
set_case_analysis 0 [get_pins -hierarchical *u_clamp/*u_and/B]
