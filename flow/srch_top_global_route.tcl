# The top's global route: the common stage (global_route.tcl) without buffer removal in timing repair, which would
# take out the strip buffers (flow/strip_buffers.tcl). It stands apart so that the slice keeps the stage that its
# sign-off ran on.
source flow/load.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source flow/timing.tcl

# signals from M2 and clocks from M4, both up to the level's top layer, with a quarter of each layer kept back as in
# the kit's own flow; the top layer keeps all its tracks, since at the top it carries every wire that crosses a slice
set top_layer $::env(TOP_LAYER)
set above [[[ord::get_db_tech] findLayer $top_layer] getUpperLayer]
set above [[$above getUpperLayer] getName]
set_routing_layers -signal M2-$above -clock M4-$above
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment $top_layer 0

# the router counts the highest routing layer as blocked wherever a macro obstructs the layer below it, which left
# the top no track across a slice; the layer above stays in its range with no capacity, so nothing is routed there
set_global_routing_layer_adjustment $above 1.0

# the slice's abstract obstructs M1 to M6 over its core alone, and leaves strips of its outline open: 0.54 um at its
# west and east sides and 0.15 um along the edge away from its pins. The router counted their tracks, and r16 took
# 297 nets across the slices on up to 129 um of M3 and M2 in those strips instead of on M7 (strip_net_259 across
# slice 1: 7.1 kOhm, 443 ps of slew at SS; the sample link's ready path lost 138 and 90 ps on two such crossings).
# The strips get no capacity below the top layer, so that every wire across a slice takes M7
set block [ord::get_db_block]
set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "srch_slice"} continue
  set width [$master getWidth]
  set height [$master getHeight]
  set core ""
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      set core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$core eq ""} {
    error "no M2 obstruction in the slice's abstract"
  }
  lassign $core x0 y0 x1 y1
  set open [list [list 0 0 $x0 $height] [list $x1 0 $width $height] [list 0 0 $width $y0] [list 0 $y1 $width $height]]
  set origin [$inst getBBox]
  foreach box $open {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $bx0 || $by1 <= $by0} continue
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
    } elseif {[$inst getOrient] ne "R0"} {
      error "[$inst getName] stands [$inst getOrient], which the strips do not follow"
    }
    set region [lmap value [list [expr {[$origin xMin] + $bx0}] [expr {[$origin yMin] + $by0}] \
      [expr {[$origin xMin] + $bx1}] [expr {[$origin yMin] + $by1}]] {ord::dbu_to_microns $value}]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr strips
  }
}
puts "$strips open strips of the slices' outlines kept from routing below $top_layer"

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
repair_timing -hold -hold_margin 10 -setup_margin 10 -skip_buffer_removal -verbose
foreach port $::env(TEST_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_timing 5_1_global_route
write_db $::env(OUT)
