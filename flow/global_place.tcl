source flow/load.tcl
read_db $::env(IN)
source flow/timing.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# buffers from the timing-driven passes onto the grid
global_connect

estimate_parasitics -placement
report_timing 3_1_global_place
write_db $::env(OUT)
