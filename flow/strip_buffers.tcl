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

  # a buffer at y (clamped into the region that holds it) and x, taking the listed sinks from the net that drives it
  proc add_repeater {region y x sinks from} {
    variable cell
    variable count
    set block [ord::get_db_block]
    lassign $region bottom top
    set master [[ord::get_db] findMaster $cell]
    set row [ord::microns_to_dbu 0.27]
    set margin [ord::microns_to_dbu 1.35]
    set y [expr {min(max($y, $bottom + $margin), $top - $margin - $row)}]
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
      }
      $object connect $net
    }
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    return $net
  }

  # Repeaters on the strip nets. A net that runs along the stretch (about 250 um) from its driver to a strip buffer
  # at the far edge kept its driver's slew within the limit, and design repair, which judges a net by its driver's
  # slew and its length, passed it by, while the far pin saw 375 ps at global route and 629 ps routed at SS (r18:
  # job_data[61] from the dispatcher to the north edge of the stretch, 247 um on one BUFx4). So on every net that
  # has a strip buffer on it, no wire runs more than max_run inside one region: a net whose sinks lie beyond its
  # region's edge and whose driver stands more than edge_run from that edge gets a repeater at the edge, and one
  # whose farthest sink in its own region lies more than max_run away gets repeaters at even steps towards it
  variable max_run 100.0
  variable edge_run 20.0
  proc repeat {regions nets} {
    variable max_run
    variable edge_run
    set max [ord::microns_to_dbu $max_run]
    set edge_limit [ord::microns_to_dbu $edge_run]
    set work $nets
    set added 0
    while {[llength $work]} {
      set net [lindex $work 0]
      set work [lrange $work 1 end]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
      set box [[$driver getInst] getBBox]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      set home [region_of_y $regions $dy]
      lassign [lindex $regions $home] bottom top
      set sinks {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [pin_place $regions $iterm] region x side
        if {$side != 0} {
          # a slice's pin counts at the edge of its slice, in the region that the edge faces
          set sbox [[$iterm getInst] getBBox]
          set y [expr {$side > 0 ? [$sbox yMin] - 1 : [$sbox yMax] + 1}]
        } else {
          set sbox [[$iterm getInst] getBBox]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        }
        lappend sinks [list $region $x $y iterm $iterm]
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} continue
        lassign [bterm_place $regions $bterm] region x
        lassign [$bterm getFirstPinLocation] - - y
        lappend sinks [list $region $x $y bterm $bterm]
      }
      foreach direction {1 -1} {
        set edge [expr {$direction > 0 ? $top : $bottom}]
        set beyond {}
        set local {}
        foreach sink $sinks {
          lassign $sink region x y
          if {($region - $home) * $direction > 0} {
            lappend beyond $sink
          } elseif {$region == $home && ($y - $dy) * $direction > 0} {
            lappend local $sink
          }
        }
        if {[llength $beyond] && abs($edge - $dy) > $edge_limit} {
          set new [add_repeater [lindex $regions $home] $edge [mean [lmap sink $beyond {lindex $sink 1}]] \
            [lmap sink $beyond {lrange $sink 3 4}] $net]
          lappend work $new $net
          incr added
          break
        }
        set far 0
        foreach sink $local {
          set far [expr {max($far, abs([lindex $sink 2] - $dy))}]
        }
        if {$far > $max} {
          set step [expr {$far / int(ceil(double($far) / $max))}]
          set moved {}
          foreach sink $local {
            if {abs([lindex $sink 2] - $dy) > $step} {
              lappend moved $sink
            }
          }
          set new [add_repeater [lindex $regions $home] [expr {$dy + $direction * $step}] \
            [mean [lmap sink $moved {lindex $sink 1}]] [lmap sink $moved {lrange $sink 3 4}] $net]
          lappend work $new
          incr added
        }
      }
    }
    return $added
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

    # the nets that hold a strip buffer, as driver or load, get their repeaters
    set strip_nets {}
    foreach net [$block getNets] {
      foreach iterm [$net getITerms] {
        if {[string match strip_buffer_* [[$iterm getInst] getName]]} {
          lappend strip_nets $net
          break
        }
      }
    }
    set repeaters [repeat $regions $strip_nets]
    puts [format "strip buffers: %d repeaters on %d strip nets, none of which runs more than %.0f um in one region" \
      $repeaters [llength $strip_nets] $strip_buffers::max_run]
    return [expr {$added + $repeaters}]
  }
}
