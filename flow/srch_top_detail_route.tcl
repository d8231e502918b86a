# The top's detailed route: the common stage (detail_route.tcl), with routing obstructions on M2 to M6 beside each
# slice, from the die's edge to the slice's core (flow/srch_top_side_blockages.tcl), as in the global route. Without
# them the detailed router left wires in the slice's open side strips on M6 (r18: two markers between a clock branch
# of the top and slice 1's abstract) and took crossings below M7 beside the slices (r30). Obstructions over the strips
# inside the slices' outlines alone (r19a) crowded the die's edge beside them on M3 and M5, and after twelve passes 219
# markers stood; the columns now reach the die's edge. It stands apart so that the slice keeps the stage that its
# sign-off ran on.
source flow/load.tcl
read_db $::env(IN)

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(REPORTS)
file mkdir $reports

source flow/srch_top_side_blockages.tcl
set side_obstructions [side_blockages::create {M2 M3 M4 M5 M6}]

detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# the kit's technology file has no antenna rules, so the check finds nothing to repair; it stays to prove that
check_antennas -report_file $reports/5_2_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}
side_blockages::remove $side_obstructions
write_db $::env(OUT)
