# Routing obstructions beside each slice at the top: on the given layers, from the die's edge to the slice's core on
# its west and east sides, over the slice's whole height. The slice's abstract obstructs M1 to M6 over its core alone,
# which leaves 1.116 um at its west side (the die's edge to the slice, and the slice's own open strip) and 1.098 um at
# its east side. Region adjustments of the global route did not keep wires out of these columns: the global route's
# cells are 0.57 um wide and straddle the slice's edge, and r30 still took 130 nets across the slices on M2 to M6 there
# (strip_net_202 across slice 1 on 120 um of M3 at x = 90.37 um; three strip buffers' inputs at up to 357.6 ps of slew
# at SS against 320 ps). With the columns obstructed, a wire that crosses a slice can only take M7 over it. The
# obstructions stand only while a stage routes and are removed before its database is written, so that nothing
# downstream (fill, GDS, the top's own abstract) sees them.
namespace eval side_blockages {
  proc create {layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set made {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] ne "srch_slice"} continue
      if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
        error "[$inst getName] stands [$inst getOrient]: the columns follow R0 and MX alone, which keep x"
      }
      # the core's west and east edges from the abstract's obstruction of each layer; every layer must have one
      foreach layer $layers {
        set core ""
        foreach box [$master getObstructions] {
          if {[[$box getTechLayer] getName] eq $layer} {
            set core [list [$box xMin] [$box xMax]]
          }
        }
        if {$core eq ""} {
          error "no $layer obstruction in the slice's abstract"
        }
        lassign $core x0 x1
        # no pin of the slice may lie in a column, or the obstruction would cut it off
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
              if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $layer} continue
              if {[$geometry xMin] < $x0 || [$geometry xMax] > $x1} {
                error "pin [$mterm getName] of the slice lies beside its core on $layer"
              }
            }
          }
        }
        set origin [$inst getBBox]
        set columns [list \
          [list [$die xMin] [$origin yMin] [expr {[$origin xMin] + $x0}] [$origin yMax]] \
          [list [expr {[$origin xMin] + $x1}] [$origin yMin] [$die xMax] [$origin yMax]]]
        foreach column $columns {
          lassign $column cx0 cy0 cx1 cy1
          if {$cx1 <= $cx0} {
            error "[$inst getName] leaves no column beside its core on $layer"
          }
          set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] $cx0 $cy0 $cx1 $cy1]
          # the layer's least width as the design-rule width, so that the router keeps the least spacing to it
          $obstruction setEffectiveWidth [[$tech findLayer $layer] getWidth]
          lappend made $obstruction
        }
      }
    }
    if {![llength $made]} {
      error "no slice found for the side obstructions"
    }
    puts "[llength $made] routing obstructions beside the slices on $layers"
    return $made
  }

  proc remove {obstructions} {
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
