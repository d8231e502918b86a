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

# the slice's abstract obstructs M1 to M6 over its core alone, and leaves a strip of its outline open (0.247 um) along
# the edge away from its pins; the strips get no capacity below the top layer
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
  set open [list [list 0 0 $width $y0] [list 0 $y1 $width $height]]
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

# beside the slices, from the die's edge to each slice's core, M2 to M6 are obstructed while the stage routes; the
# stage removes the obstructions before it writes its database
source flow/srch_top_side_blockages.tcl
set side_obstructions [side_blockages::create {M2 M3 M4 M5 M6}]
