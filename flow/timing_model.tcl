source flow/load.tcl
read_db $::env(IN)

# the view leaves drivers, loads and port budgets to the parent: write_timing_model counts a port's driving cell
# into every arc, the clock port's too, and an output's load stays in the extracted wires once they have been timed
# (the mean arrival times them), so it would be counted again at the parent
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] \
  {^(set_driving_cell|set_load|set_input_delay|set_output_delay)}]
close $source
set ::env(SDC) [file rootname $::env(OUT)].sdc
set sdc [open $::env(SDC) w]
puts $sdc [join $lines \n]
close $sdc

# a routed level is seen with its tree and extracted wires, a placed one with ideal clocks
set routed [info exists ::env(SPEF)]
set ::clock_tree_built $routed
source flow/timing.tcl
if {!$routed} {
  estimate_parasitics -placement
}

# a view for a parent over the slews it gives, or else at the ports' own
set library $::env(DESIGN)_$::env(CORNER)
if {[info exists ::env(SLEWS)]} {
  source flow/timing_model_slews.tcl
} else {
  write_timing_model -library_name $library -cell_name $::env(DESIGN) $::env(OUT)
}
