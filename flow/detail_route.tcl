source flow/load.tcl
read_db $::env(IN)

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(REPORTS)
file mkdir $reports
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# the kit's technology file has no antenna rules, so the check finds nothing to repair; it stays to prove that
check_antennas -report_file $reports/5_2_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $::env(OUT)
