source flow/load.tcl
read_db $::env(IN)

# write_timing_model counts a port's driving cell into every arc, the clock port's too, so the view is taken from
# the constraints without it
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^set_driving_cell}]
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

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT)
