# Buffers for the wires that cross a hardened slice. No cell stands over a slice, and design repair passes by every
# net with a slice's pin on it (the dispatcher's job word, which reaches all four slices from the stretch, kept one
# synthesis buffer and 600 to 900 ps of slew). Here every signal net whose pins lie in more than one of the strip's
# open regions (the port bands, the two channels and the stretch), or that reaches a slice's pin, gets a buffer at
# each region that it passes, at that region's edge towards the driver, and one at each edge of the driver's own
# region where the net goes on or meets a slice: so no wire crosses more than one slice, each such wire is driven by
# a buffer of its own, and no net that repair must mend has a slice's pin on it.
namespace eval strip_buffers {
  variable cell BUFx6f_ASAP7_75t_L
  variable count 0

  # the open regions between the slices, south to north, as {bottom top} in database units
  proc regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set edges {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "srch_slice"} {
        set box [$inst getBBox]
        lappend edges [list [$box yMin] [$box yMax]]
      }
    }
    if {[llength $edges] != 4} {
      error "strip buffers: [llength $edges] slices found, 4 expected"
    }
    set edges [lsort -integer -index 0 $edges]
    set regions {}
    set bottom [$core yMin]
    foreach edge $edges {
      lappend regions [list $bottom [lindex $edge 0]]
      set bottom [lindex $edge 1]
    }
    lappend regions [list $bottom [$core yMax]]
    return $regions
  }

  # the region that a y in database units falls in, or the nearest one: global placement leaves cells that overlap
  # a slice's edge until they are legalised
  proc region_of_y {regions y} {
    set index 0
    set best -1
    set best_distance 0
    foreach region $regions {
      lassign $region bottom top
      set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    return $best
  }

  # a pin's region and x, and for a slice's pin the side of the region that its slice lies on (1 north, -1 south,
  # 0 for a cell); a slice's pin lies in the region that its edge faces, a cell where the cell stands
  proc pin_place {regions iterm} {
    set inst [$iterm getInst]
    set side 0
    if {[[$inst getMaster] getName] eq "srch_slice"} {
      set pin [$iterm getBBox]
      set box [$inst getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 1}]
        set side 1
      } else {
        set y [expr {[$box yMax] + 1}]
        set side -1
      }
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [region_of_y $regions $y] $x $side]
  }

  proc bterm_place {regions bterm} {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "strip buffers: port [$bterm getName] is not placed"
    }
    set core [[ord::get_db_block] getCoreArea]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    return [list [region_of_y $regions $y] $x]
  }

  # a buffer in a region, a row inside its edge on the given side, at x; it takes the listed sinks (iterms and
  # bterms) and is driven from the net given
  proc add_buffer {region side x sinks from} {
    variable cell
    variable count
    set block [ord::get_db_block]
    lassign $region bottom top
    set master [[ord::get_db] findMaster $cell]
    set row [ord::microns_to_dbu 0.27]
    set margin [ord::microns_to_dbu 1.35]
    if {$side eq "north"} {
      set y [expr {$top - $margin - $row}]
    } else {
      set y [expr {$bottom + $margin}]
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin - [$master getWidth])}]
    set inst [odb::dbInst_create $block $master strip_buffer_$count]
    set net [odb::dbNet_create $block strip_net_$count]
    incr count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach sink $sinks {
      lassign $sink kind object
      if {$kind eq "iterm"} {
        $object disconnect
        $object connect $net
      } else {
        $object connect $net
      }
    }
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    return $inst
  }

  proc mean {values} {
    set sum 0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
  }

  # one net: going away from the driver's region on each side, from the farthest region with sinks back, each
  # region's buffer takes that region's sinks and the buffer beyond it and stands at the edge towards the driver;
  # in the driver's own region a buffer at each edge takes the slices' pins on that edge and the buffer beyond
  proc buffer_net {regions net} {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      lassign [pin_place $regions $iterm] region x side
      if {[$iterm isOutputSignal]} {
        set driver [list $region $x]
      } else {
        lappend sinks [list $region $x $side iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [bterm_place $regions $bterm] region x
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list $region $x]
      } else {
        lappend sinks [list $region $x 0 bterm $bterm]
      }
    }
    if {$driver eq ""} {
      return 0
    }

    # repair leaves the synthesis buffers that drive these nets at their smallest size, so they grow here
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUFx(2|3)_ASAP7_75t_(L|R|SL)$} [[[$iterm getInst] getMaster] getName] -> - flavour]} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
      }
    }

    lassign $driver home driver_x
    set added 0
    foreach direction {1 -1} side {south north} edge {north south} {
      set far $home
      set edge_sinks {}
      set edge_x {}
      foreach sink $sinks {
        lassign $sink region x pin_side
        if {($region - $home) * $direction > ($far - $home) * $direction} {
          set far $region
        }
        if {$region == $home && $pin_side == $direction} {
          lappend edge_sinks [lrange $sink 3 4]
          lappend edge_x $x
        }
      }
      if {$far == $home && ![llength $edge_sinks]} {
        continue
      }
      set beyond {}
      set beyond_x {}
      for {set region $far} {$region != $home} {set region [expr {$region - $direction}]} {
        set mine $beyond
        set xs $beyond_x
        foreach sink $sinks {
          if {[lindex $sink 0] == $region} {
            lappend mine [lrange $sink 3 4]
            lappend xs [lindex $sink 1]
          }
        }
        set x [mean $xs]
        set inst [add_buffer [lindex $regions $region] $side $x $mine $net]
        set beyond [list [list iterm [$inst findITerm A]]]
        set beyond_x [list $x]
        incr added
      }
      add_buffer [lindex $regions $home] $edge [mean [concat $beyond_x $edge_x]] [concat $beyond $edge_sinks] $net
      incr added
    }
    return $added
  }

  # clock nets (before the tree they are signal nets in the database) and constants keep their own treatment
  proc skipped {net} {
    foreach iterm [$net getITerms] {
      if {[lsearch -exact {CLK clk GCLK} [[$iterm getMTerm] getName]] >= 0} {
        return 1
      }
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }

  # every signal net whose pins lie in more than one region
  proc run {} {
    set block [ord::get_db_block]
    set regions [regions]
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [skipped $net]} {
        continue
      }
      # a slice's output goes to its clamp alone
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "srch_slice"} {
        continue
      }
      set seen {}
      set slice_sink 0
      foreach iterm [$net getITerms] {
        lassign [pin_place $regions $iterm] region x side
        lappend seen $region
        if {$side != 0 && ![$iterm isOutputSignal]} {
          set slice_sink 1
        }
      }
      foreach bterm [$net getBTerms] {
        lappend seen [lindex [bterm_place $regions $bterm] 0]
      }
      if {[llength [lsort -unique $seen]] > 1 || $slice_sink} {
        lappend nets $net
      }
    }
    set added 0
    foreach net $nets {
      incr added [buffer_net $regions $net]
    }
    puts [format "strip buffers: %d buffers on %d nets that cross a slice or reach one" $added [llength $nets]]
    return $added
  }
}
