# The top's detailed route: the common stage (detail_route.tcl), with a routing blockage on M6 over the two strips
# of each slice's outline that its abstract leaves open at its west and east sides (0.54 um wide). The global route
# gives the open strips no capacity below the top layer (flow/srch_top_global_route.tcl), but the detailed router
# does not keep to a global-route adjustment: r18 left two M6 markers (spacing and end of line) between a clock branch
# of the top and slice 1's abstract inside its east strip. Blockages on M2 to M6 over all three open strips were
# tried first (r19a) and withdrawn: the router then crowded the 0.576 um between the core's west edge and the slices
# on M3 and M5, and after twelve passes 219 markers stood (121 shorts, 64 spacing), most of them there and at the
# slices' edges (r18 had 2 after as many). M6 runs east to west, so within a strip it only carries jogs such as
# r18's; each blockage is given the layer's least width as its design-rule width. The blockages stand
# only while the router runs and are removed before the database is written, so that nothing downstream (fill, GDS,
# the top's own abstract) sees them. It stands apart so that the slice keeps the stage that its sign-off ran on.
source flow/load.tcl
read_db $::env(IN)

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(REPORTS)
file mkdir $reports

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set blocked_layers {M6}
set blockages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "srch_slice"} continue
  set width [$master getWidth]
  set height [$master getHeight]
  # the abstract's obstruction of each blocked layer gives the slice's core; every layer must have one
  set cores {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[lsearch -exact $blocked_layers $layer] >= 0} {
      dict set cores $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach layer $blocked_layers {
    if {![dict exists $cores $layer]} {
      error "no $layer obstruction in the slice's abstract"
    }
  }
  set origin [$inst getBBox]
  foreach layer $blocked_layers {
    lassign [dict get $cores $layer] x0 y0 x1 y1
    foreach box [list [list 0 0 $x0 $height] [list $x1 0 $width $height]] {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 <= $bx0 || $by1 <= $by0} continue
      if {[$inst getOrient] eq "MX"} {
        lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
      } elseif {[$inst getOrient] ne "R0"} {
        error "[$inst getName] stands [$inst getOrient], which the strips do not follow"
      }
      set gx0 [expr {[$origin xMin] + $bx0}]
      set gy0 [expr {[$origin yMin] + $by0}]
      set gx1 [expr {[$origin xMin] + $bx1}]
      set gy1 [expr {[$origin yMin] + $by1}]
      # no pin of the slice may lie in a strip, or the blockage would cut it off
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $layer} continue
            if {[$geometry xMax] > $bx0 && [$geometry xMin] < $bx1 && [$geometry yMax] > [lindex $box 1]
                && [$geometry yMin] < [lindex $box 3]} {
              error "pin [$mterm getName] of the slice lies in an open strip on $layer"
            }
          }
        }
      }
      set blockage [odb::dbObstruction_create $block [$tech findLayer $layer] $gx0 $gy0 $gx1 $gy1]
      $blockage setEffectiveWidth [[$tech findLayer $layer] getWidth]
      lappend blockages $blockage
    }
  }
}
puts "[llength $blockages] routing blockages over the slices' open side strips on $blocked_layers"
if {![llength $blockages]} {
  error "no slice found for the strip blockages"
}

detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# the kit's technology file has no antenna rules, so the check finds nothing to repair; it stays to prove that
check_antennas -report_file $reports/5_2_antennas.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $::env(OUT)
