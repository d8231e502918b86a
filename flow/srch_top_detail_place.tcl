# The top's detailed placement: the common stage (detail_place.tcl), with buffers for the wires that cross a slice
# added ahead of design repair, which leaves those wires alone (flow/strip_buffers.tcl). It stands apart so that the
# slice keeps the stage that its sign-off ran on.
source flow/load.tcl
read_db $::env(IN)
source flow/timing.tcl
estimate_parasitics -placement

# the test inputs are constant in func, and repair passes constant nets by; free them while their trees are built,
# since the shift mode needs them
foreach port $::env(TEST_PORTS) {
  unset_case_analysis [get_ports $port]
}

# every switching port gets its own buffer, then every wire that crosses a slice a buffer at each region it passes;
# a fanout limit makes trees of the large enables rather than chains
buffer_ports -inputs -outputs
source flow/strip_buffers.tcl
strip_buffers::run
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design

foreach port $::env(TEST_PORTS) {
  set_case_analysis 0 [get_ports $port]
}

# new buffers onto the grid
global_connect
detailed_placement

# setup at the slow corner; hold waits for the clock tree
estimate_parasitics -placement
# buffer removal would take the strip buffers out again, since repair passes by the nets that they mend
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing 3_2_detail_place
write_db $::env(OUT)
