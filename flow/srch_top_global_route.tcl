# The top's global route: the common stage (global_route.tcl) without buffer removal in timing repair, which would
# take out the strip buffers (flow/strip_buffers.tcl). It stands apart so that the slice keeps the stage that its
# sign-off ran on.
source flow/load.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source flow/timing.tcl

source flow/srch_top_route_layers.tcl

# one tie cell for each load, beside it: repair passes by tie nets, and the core reset synchroniser's one TIEHI
# reached the set pins of its copies in both port bands (r15 global route: 617 and 398 ps of slew at SS)
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# a strip buffer whose wire crosses a slice drives it at BUFx12f: repair cannot put a buffer over a slice and did
# not grow these drivers (r15 global route: 8 strip buffers' inputs at 320 to 379 ps at SS, each driven by a BUFx6f
# over the 121 um of slice 1)
set block [ord::get_db_block]
set grown 0
set slice_height [ord::microns_to_dbu 100]
foreach inst [$block getInsts] {
  if {![string match strip_buffer_* [$inst getName]]
      || ![regexp {^BUFx(2|3|4|5|6f)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> - flavour]} continue
  set out [$inst findITerm Y]
  set y [lindex [$inst getLocation] 1]
  set span 0
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set span [expr {max($span, abs([lindex [[$iterm getInst] getLocation] 1] - $y))}]
  }
  if {$span > $slice_height} {
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
    incr grown
  }
}
puts "strip buffers grown to BUFx12f: $grown"
# both before the first global route, whose routes repair reads for every net
detailed_placement

set reports $::env(REPORTS)
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# repair with the wires of the global route; cells that move are routed again. The estimate counts no coupling, and
# the wires that cross a slice on M7 run between the top's signals: routed, their slew came out up to half as high
# again as estimated (r14: 22 pins over 320 ps at SS, worst 496 ps, on strip and repair buffers whose input wire
# crosses a slice), so repair aims 40% under the limits
estimate_parasitics -global_routing

repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# setup is repaired 10 ps past zero: r18 ended this stage at +0.06 ps and read -10.30 ps on its routed, extracted
# wires before the ECO's swaps, on the tracker's code registers, where the swaps then ran out at -5.05 ps
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
foreach port $::env(TEST_PORTS) {
  unset_case_analysis [get_ports $port]
}
# hold repair keeps the same setup margin; r19's first global route ended its setup repair at +10.01 ps, and a hold
# buffer that the hold repair put on the merge unit's turn register took the worst path to -4.07 ps, so setup is
# repaired once more after it
# Paths into a slice keep 25 ps more: after routing, the ECO's clock step moves the slices' pins and the top's
# registers, whose arrivals set the ports' budgets, by tens of ps against each other (r28: scan_in[7] to slice 2's
# scan_in[0] read +16.2 ps here and -13.5 ps on the routed wires, the budget's register 26.6 ps earlier and the slice's
# pin 6.0 ps earlier; the ECO's swaps took it to +0.48 ps, and sign-off, counting the budget from another register,
# read -0.109 ps). At r28's global route four such paths stood under 25 ps and none between 25 and 35 ps
set slice_clock_pins [get_pins u_slice*/clk]
set_clock_uncertainty -hold 33 $slice_clock_pins
repair_timing -hold -hold_margin 10 -setup_margin 10 -skip_buffer_removal -verbose
unset_clock_uncertainty -hold $slice_clock_pins
foreach port $::env(TEST_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# the timing repairs load long wires with hold buffers and smaller drivers, and on r15's final global routes ten
# pins stood at 346 to 349 ps of slew (nine in sign-off, up to 358 ps routed), so the design is repaired once more
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_timing 5_1_global_route
side_blockages::remove $side_obstructions
write_db $::env(OUT)
