# The trunk's delay stages again on a global route's wires: the tree stage pads the taps on the placement's estimate,
# while the spines cross the slices on M7. This stage stands alone because the resizer refuses to repair in a
# session in which cells were added under the global route's wire estimate (EST-0104), so the global route stage
# that follows routes again from scratch.
source flow/load.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source flow/timing.tcl
source flow/srch_top_route_layers.tcl
global_route -congestion_report_file $::env(REPORTS)/5_0_congestion.rpt

source flow/clock_trunk.tcl
clock_trunk::recover
set_propagated_clock [all_clocks]
lassign [clock_trunk::balance [clock_trunk::slice_offset] 30.0 30.0 4 {estimate_parasitics -global_routing} \
  {global_route -start_incremental} {clock_trunk::place_fresh; global_route -end_incremental}] target arrivals
dict for {name times} $arrivals {
  puts [format "%s: %.1f ps (%.1f to %.1f), %d delay stages" $name {*}$times [dict get $clock_trunk::taps $name stages]]
}
puts [format "common arrival %.1f ps at SS on the global route" $target]

global_connect
check_placement -verbose
side_blockages::remove $side_obstructions
write_db $::env(OUT)
