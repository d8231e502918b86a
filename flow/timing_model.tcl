source flow/load.tcl
read_db $::env(IN)
source flow/timing.tcl

# write_timing_model counts a port's driving cell into every arc, so the view is taken with ideal drivers
set_drive 0 [all_inputs]
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT)
