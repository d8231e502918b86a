source flow/load.tcl
read_db $::env(IN)
source flow/timing.tcl
estimate_parasitics -placement

# the test inputs are constant in func, and repair passes constant nets by; free them while their trees are built,
# since the shift mode needs them
foreach port $::env(TEST_PORTS) {
  unset_case_analysis [get_ports $port]
}

# every switching port gets its own buffer; a fanout limit makes trees of the large enables rather than chains
buffer_ports -inputs -outputs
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
repair_timing -setup -repair_tns 100 -verbose
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing 3_2_detail_place
write_db $::env(OUT)
