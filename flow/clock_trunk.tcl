# The top's clock trunk. One root buffer beside the clk pin feeds two spines up and down the western column: a fast
# one to the four slice clock gates, and one behind the top's common delay line to a tap in each open region of the
# strip (the stretch in quadrants). The tree builder then builds only under the taps, and each tap and each slice
# gate is padded with delay stages until the top's registers meet the slices' registers at the slow corner.
namespace eval clock_trunk {
  variable spine_master BUFx16f_ASAP7_75t_L
  variable tap_master BUFx12f_ASAP7_75t_L
  variable stage_master BUFx4_ASAP7_75t_L
  variable count 0
  # name -> dict: first (the cell nearest the spine), driver, net, stages, kind (gate or tap)
  variable taps {}
  variable nodes {}
  # cells added since the last legalisation
  variable fresh {}
}

proc clock_trunk::buffer {master_name input x y prefix} {
  variable count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_buf_$count]
  set net [odb::dbNet_create $block ${prefix}_net_$count]
  incr count
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc clock_trunk::clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_trunk::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the rising clock's arrival at the slow corner (ps), midway between early and late as sign-off measures it
proc clock_trunk::arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# the clock pins of cells below a net, through buffers, inverters and clock gates; macros are left out
proc clock_trunk::sinks_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set out [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc clock_trunk::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# one delay stage more between a tap's spine node and its first cell, beside that cell
proc clock_trunk::pad {name} {
  variable taps
  variable stage_master
  set tap [dict get $taps $name]
  set first [dict get $tap first]
  set pin [clock_input $first]
  set input [$pin getNet]
  lassign [centre $first] x y
  lassign [buffer $stage_master $input $x $y clkpad] inst net
  variable fresh
  lappend fresh $inst
  $pin disconnect
  $pin connect $net
  dict set tap first $inst
  dict incr tap stages
  dict set taps $name $tap
}

# one delay stage less, the one nearest the spine
proc clock_trunk::unpad {name} {
  variable taps
  set tap [dict get $taps $name]
  if {[dict get $tap stages] == 0} {
    return 0
  }
  set first [dict get $tap first]
  set input [[$first findITerm A] getNet]
  set output [[$first findITerm Y] getNet]
  set next ""
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set next $iterm
    }
  }
  $next disconnect
  $next connect $input
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  dict set tap first [$next getInst]
  dict incr tap stages -1
  dict set taps $name $tap
  return 1
}

# the spines and taps; returns the tap nets that the tree builder is to build under
proc clock_trunk::build {} {
  variable taps
  variable nodes
  variable spine_master
  variable tap_master
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 1.08]

  # the strip's open regions, south to north: south band, channel 2-3, stretch, channel 0-1, north band
  set regions [strip_buffers::regions]
  if {[llength $regions] != 5} {
    error "clock trunk: [llength $regions] open regions, 5 expected"
  }
  lassign [lindex $regions 2] stretch_bottom stretch_top
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {($stretch_bottom + $stretch_top) / 2}]

  # the trunk runs along the western column, between the user table and the western ring buffer
  set user [[find_macro u_user_ram] getBBox]
  set ring [[find_macro u_ring0] getBBox]
  set trunk_x [expr {([$user xMax] + $halo + [$ring xMin] - $halo) / 2}]

  # the clock's sinks: the slice gates apart, registers, latches and the top's own clock gates
  set clock [[$block findBTerm clk] getNet]
  set slice_gates {}
  set others {}
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    set feeds_slice 0
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      foreach sink [[$gated getNet] getITerms] {
        if {[[[$sink getInst] getMaster] getName] eq "srch_slice"} {
          set feeds_slice 1
        }
      }
    }
    if {$feeds_slice} {
      lappend slice_gates $inst
    } else {
      lappend others $iterm
    }
  }
  if {[llength $slice_gates] != 4} {
    error "clock trunk: [llength $slice_gates] slice clock gates on clk, 4 expected"
  }
  foreach iterm $others {
    $iterm disconnect
  }
  foreach gate $slice_gates {
    [$gate findITerm CLK] disconnect
  }

  # the root, the slices' spine to the channels, and the top's spine behind its head to the bands
  lassign [buffer $spine_master $clock $trunk_x $middle_y clktrunk] root root_net
  lassign [buffer $spine_master $root_net $trunk_x $middle_y clktrunk] head head_net
  set nodes [dict create root $root_net head $head_net]
  set edge [ord::microns_to_dbu 3.0]
  foreach {kind input last} [list slice $root_net 1 top $head_net 2] {
    foreach {side indices} {north {2 3 4} south {2 1 0}} {
      set net $input
      set step 0
      foreach index $indices {
        if {$step > $last} break
        lassign [lindex $regions $index] bottom top
        if {$index == 2} {
          set y [expr {$side eq "north" ? $top - $edge : $bottom + $edge}]
        } else {
          set y [expr {($bottom + $top) / 2}]
        }
        lassign [buffer $spine_master $net $trunk_x $y clktrunk] node net
        dict set nodes $kind,$side,$step $net
        incr step
      }
    }
  }

  # a slice gate takes the node of its own region, in a channel or at the stretch's end
  foreach gate $slice_gates {
    lassign [centre $gate] x y
    set index [strip_buffers::region_of_y $regions $y]
    set side [expr {$y > $middle_y ? "north" : "south"}]
    set step [expr {$index == 2 ? 0 : 1}]
    [$gate findITerm CLK] connect [dict get $nodes slice,$side,$step]
    dict set taps [$gate getName] [dict create first $gate driver $gate net [[$gate findITerm GCLK] getNet] \
      stages 0 kind gate]
  }

  # the top's sinks by region, and the stretch by quadrant
  set groups {}
  foreach iterm $others {
    lassign [centre [$iterm getInst]] x y
    set index [strip_buffers::region_of_y $regions $y]
    switch $index {
      0 { set name south_band }
      1 { set name channel_23 }
      3 { set name channel_01 }
      4 { set name north_band }
      default {
        set name stretch_[expr {$y > $middle_y ? "north" : "south"}][expr {$x < $middle_x ? "west" : "east"}]
      }
    }
    # the clock gates of a region take a tap of their own, padded less than the free registers' tap, since their
    # registers come a gate and a tree later
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      append name _gates
    }
    dict lappend groups $name $iterm
  }
  # a channel's registers talk mostly to the slice whose pins face them, so their tap shares that slice's spine
  set sources {south_band top,south,2 channel_23 slice,south,1 channel_01 slice,north,1 north_band top,north,2}
  set tap_nets {}
  dict for {name iterms} $groups {
    set region [regsub {_gates$} $name {}]
    set source [expr {[dict exists $sources $region] ? [dict get $nodes [dict get $sources $region]] : $head_net}]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [centre [$iterm getInst]] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    set count [llength $iterms]
    lassign [buffer $tap_master $source [expr {$x / $count}] [expr {$y / $count}] clktap] driver net
    foreach iterm $iterms {
      $iterm connect $net
    }
    dict set taps $name [dict create first $driver driver $driver net $net stages 0 kind tap]
    lappend tap_nets $net
    puts [format "tap %s: %d clock pins" $name $count]
  }
  return $tap_nets
}

# each tap's registers (mean, earliest, latest) and each slice's clock pin at the slow corner
proc clock_trunk::measure {} {
  variable taps
  set result {}
  # the arrivals are read from the search, which only a timing query brings up to date
  sta::worst_slack_cmd max
  dict for {name tap} $taps {
    if {[dict get $tap kind] eq "gate"} {
      set pins {}
      foreach iterm [[dict get $tap net] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "srch_slice"} {
          lappend pins $iterm
        }
      }
    } else {
      set pins [sinks_below [dict get $tap net]]
    }
    set times {}
    foreach iterm $pins {
      set time [arrival $iterm]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      error "clock trunk: no clk arrival below $name"
    }
    dict set result $name [list [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $result
}

# legalises the cells added since the last call with every other cell held, so that no routed net but theirs moves
proc clock_trunk::place_fresh {} {
  variable fresh
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $fresh $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set fresh {}
}

# pads and unpads the taps until the slices' clock pins meet the latest of them and the top's registers meet the
# slices' registers, the slice's own insertion (offset, ps) after its clock pin. The common arrival follows the
# elements that no stage delays: the latest such slice gate's pin plus the offset, or such a tap's mean where no
# padding of the others can reach it. A tap aims its mean at the common arrival, or its latest register at the window's end where
# its gated branches spread wider, since its early leaves are padded afterwards. The estimate script brings the
# wires up to date, and the edit scripts wrap each round's changes (the global route's incremental mode)
proc clock_trunk::balance {offset stage_delay window rounds estimate {before {}} {after detailed_placement}} {
  variable taps
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $estimate
    set arrivals [measure]
    set target 0
    dict for {name times} $arrivals {
      lassign $times mean earliest latest
      if {[dict get $taps $name stages] == 0 && [dict get $taps $name kind] eq "gate"} {
        set target [expr {max($target, $mean + $offset)}]
      }
    }
    dict for {name times} $arrivals {
      lassign $times mean earliest latest
      if {[dict get $taps $name stages] == 0 && [dict get $taps $name kind] eq "tap"} {
        set target [expr {max($target, min($mean, $latest - $window))}]
      }
    }
    set changes {}
    dict for {name times} $arrivals {
      lassign $times mean earliest latest
      if {[dict get $taps $name kind] eq "gate"} {
        set error [expr {$target - $offset - $mean}]
      } else {
        set error [expr {min($target - $mean, $target + $window - $latest)}]
      }
      set stages [expr {int(round($error / $stage_delay))}]
      # after the first round a stage at a time, since a stage's delay varies with its place and the route
      if {$round > 0} {
        set stages [expr {max(-1, min(1, $stages))}]
      }
      puts [format "round %d: %s at %.1f ps (%.1f to %.1f), target %.1f ps, %d stages, %+d" $round $name $mean \
        $earliest $latest $target [dict get $taps $name stages] $stages]
      if {$stages != 0} {
        dict set changes $name $stages
      }
    }
    if {![dict size $changes]} break
    uplevel #0 $before
    dict for {name stages} $changes {
      for {set i 0} {$i < $stages} {incr i} {
        pad $name
      }
      for {set i 0} {$i < -$stages} {incr i} {
        if {![unpad $name]} break
      }
    }
    uplevel #0 $after
  }
  uplevel #0 $estimate
  return [list $target [measure]]
}

# the taps of a database that the tree stage wrote: each tap driver and slice gate, with the pad stages in front
proc clock_trunk::recover {} {
  variable taps
  set taps {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clktap_buf_* $name]} {
      set kind tap
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL" && \
        [llength [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
          expr {[[[$iterm getInst] getMaster] getName] eq "srch_slice" ? $iterm : [continue]}}]]} {
      set kind gate
    } else {
      continue
    }
    set first $inst
    set stages 0
    while {1} {
      set driver [[[clock_input $first] getNet] getFirstOutput]
      if {$driver eq "NULL" || $driver eq "" || ![string match clkpad_buf_* [[$driver getInst] getName]]} break
      set first [$driver getInst]
      incr stages
    }
    set output [$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]]
    dict set taps $name [dict create first $first driver $inst net [$output getNet] stages $stages kind $kind]
  }
  puts "[dict size $taps] taps and slice gates recovered"
}

# the slices' registers stand midway between the earliest and latest of the view's clock tree paths after the
# clock pin, read at the 20 ps of slew that the gate delivers beside the pin (ps)
proc clock_trunk::slice_offset {} {
  set insertion {}
  set pattern {_clock_tree_path;\s*cell_rise\(clock_slew\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}
  foreach lib $::env(MACRO_LIBS_SLOW) {
    if {![string match *srch_slice_slow.lib $lib]} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    foreach kind {min max} {
      if {![regexp $kind$pattern $text -> slews values]} {
        error "no $kind clock tree path in $lib"
      }
      set slews [split [string map {" " ""} $slews] ,]
      set values [split [string map {" " ""} $values] ,]
      lappend insertion [lindex $values [lsearch -exact -real $slews 20.0]]
    }
  }
  if {[llength $insertion] != 2} {
    error "no slow view of the slice among the macro views"
  }
  puts [format "slice insertion %.1f to %.1f ps at 20 ps of clock slew, SS" {*}$insertion]
  return [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
}

# the registers' leaves that come more than the window early on the common arrival take a stage of the leaf
# driver's own size in front of their registers, a few rounds
proc clock_trunk::equalise {target window estimate {rounds 3}} {
  variable count
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    uplevel #0 $estimate
    sta::worst_slack_cmd max
    set padded 0
    set leaves 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} continue
      set times {}
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
        set time [arrival $iterm]
        if {$time ne ""} {
          lappend times $time
          lappend sinks $iterm
        }
      }
      if {![llength $times]} continue
      incr leaves
      if {[mean $times] >= $target - $window} continue
      set inst [$driver getInst]
      lassign [centre $inst] x y
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        set master BUFx4_ASAP7_75t_L
      }
      lassign [buffer $master $net $x $y clkleafpad] stage stage_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $stage_net
      }
      incr padded
    }
    puts "equalise round $round: $padded of $leaves leaves padded"
    detailed_placement
    if {!$padded} break
  }
}
