# Sign-off holds the registers on port paths within 5% of the period or 30 ps of their clock's mean arrival, and the
# port budgets count from that mean, but the tree builder leaves them anywhere in its spread. A group of them off the
# mean gets a branch of its own from a net higher in the tree, rebuilt from measured arrivals until it meets the
# mean; a late register behind a clock gate moves the gate. The top's tree stage calls balance with the constraints
# read and the tree built.

namespace eval port_clocks {
  variable tolerance 12e-12
  # leaf buffers from the fastest to the slowest, the trim within one delay stage
  variable leaf_masters {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  variable delay_master BUFx2_ASAP7_75t_L
  # first guesses for the slow corner, corrected by measurement in each round
  variable leaf_delay 45e-12
  variable stage_delay 16e-12
  variable rounds 10
  variable count 0
}

# the register clock pins (sta pins) that a port's path starts or ends at
proc port_clocks::registers {inputs outputs} {
  set found {}
  set pins {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] { lappend pins $pin }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] { lappend pins $pin }
  }
  foreach pin $pins {
    if {[sta::Pin_is_top_level_port $pin]} continue
    set inst [$pin instance]
    set cell [[$inst cell] name]
    if {[string match ICG* $cell]} continue
    set clock_pin [sta::find_pin "[get_full_name $inst]/CLK"]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    dict set found [get_full_name $clock_pin] $clock_pin
  }
  return [dict values $found]
}

# the slow corner's arrival (midway between early and late, as sdc.tcl measures) of a rising clock at a pin
proc port_clocks::arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [dict get $times $clock slow]
}

proc port_clocks::db_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc port_clocks::sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the tree's nets from a leaf up to the root buffer's output, each with the arrival at its driver's output; the walk
# stops at a clock gate, since a gated register must stay behind its gate
proc port_clocks::ancestors {net clock} {
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set time [arrival [sta_pin $driver] $clock]
    if {$time eq ""} break
    lappend chain [list $net $time]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return $chain
}

# a branch: source net, then delay stages, then the leaf buffer that drives the registers
proc port_clocks::build {group} {
  variable count
  variable leaf_masters
  variable delay_master
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm [dict get $group iterms] {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set n [llength [dict get $group iterms]]
  set x [expr {$x / $n}]
  set y [expr {$y / $n}]
  set net [dict get $group source]
  # the delay stages stand beside the source's driver, so that the tree above carries one more pin and no wire, and
  # each stage adds its own delay alone; the leaf buffer stands among the registers
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] source_x source_y
  set created {}
  # a branch that reaches far (a port band from the stretch) spreads its stages along the way as repeaters, no more
  # than a slice's height apart, and legalisation moves those that fall on a slice to the nearest open row
  set stages [dict get $group stages]
  set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
  set reach [ord::microns_to_dbu 110]
  set spread [expr {$distance > $reach}]
  if {$spread} {
    set stages [expr {max($stages, int(ceil(double($distance) / $reach)))}]
    dict set group stages $stages
  }
  set masters [lrepeat $stages [expr {$spread ? "BUFx6f_ASAP7_75t_L" : $delay_master}]]
  lappend masters [lindex $leaf_masters [dict get $group trim]]
  set index 0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master clkbuf_port_$count]
    set out [odb::dbNet_create $block clknet_port_$count]
    incr count
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    if {$index < $stages && $spread} {
      set share [expr {double($index) / $stages}]
      $inst setLocation [expr {round($source_x + ($x - $source_x) * $share)}] [expr {round($source_y + ($y - $source_y) * $share)}]
    } elseif {$index < $stages} {
      $inst setLocation $source_x $source_y
    } else {
      $inst setLocation $x $y
    }
    $inst setPlacementStatus PLACED
    lappend created $inst $out
    set net $out
    incr index
  }
  foreach iterm [dict get $group iterms] {
    $iterm disconnect
    $iterm connect $net
  }
  dict set group created $created
  return $group
}

proc port_clocks::unbuild {group} {
  set created [dict get $group created]
  foreach iterm [dict get $group iterms] {
    $iterm disconnect
  }
  foreach {inst net} $created {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  dict set group created {}
  return $group
}

proc port_clocks::mean_arrival {group clock} {
  # arrivals are found again after the netlist changed
  sta::worst_slack_cmd max
  set sum 0
  foreach iterm [dict get $group probes] {
    set sum [expr {$sum + [arrival [sta_pin $iterm] $clock]}]
  }
  set offset [expr {[dict exists $group offset] ? [dict get $group offset] : 0}]
  return [expr {$sum / [llength [dict get $group probes]] + $offset}]
}

# the source and stage count that best meet the target from a chain of ancestors
proc port_clocks::choose {chain target} {
  variable leaf_delay
  variable stage_delay
  set best ""
  foreach entry $chain {
    lassign $entry net time
    set stages [expr {max(1, round(($target - $time - $leaf_delay) / $stage_delay))}]
    set error [expr {abs($time + $leaf_delay + $stages * $stage_delay - $target)}]
    # prefer the nearest source among those that meet the target, since a far one costs wire
    if {$best eq "" || $error < [lindex $best 2] - 3e-12} {
      set best [list $net $stages $error]
    }
  }
  return $best
}

proc port_clocks::balance {ports} {
  variable tolerance
  variable rounds
  variable stage_delay
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set failures 0
  foreach {clock inputs outputs} $ports {
    lassign [::clock_arrival::measure $clock] name pins means
    set target [dict get $means slow]
    # "-pins" names the registers' clock pins outright, and each gets a branch of its own even within the
    # tolerance: such a register stands far from the tree's leaves, where its leaf's wire sets its clock slew
    set forced [expr {$inputs eq "-pins"}]
    set registers [expr {$forced ? $outputs : [registers $inputs $outputs]}]

    # port registers off the mean, grouped by leaf net and side; a late register behind a clock gate cannot leave
    # it, so the gate itself moves to an earlier net, with its whole branch
    set groups {}
    set hooks {}
    foreach pin $registers {
      set time [arrival $pin $clock]
      if {$time eq "" || (!$forced && abs($time - $target) <= $tolerance)} continue
      set iterm [db_iterm $pin]
      set side [expr {$time > $target ? "late" : "early"}]
      set chain [ancestors [$iterm getNet] $clock]
      set gate [[[lindex $chain end 0] getFirstOutput] getInst]
      if {$side eq "late" && [string match ICG* [[$gate getMaster] getName]]} {
        set key "[$gate getName] gate"
        dict set hooks $key [list [$gate findITerm CLK]]
      } else {
        set key "[[$iterm getNet] getName] $side"
        dict lappend hooks $key $iterm
      }
      dict lappend groups $key $iterm
    }
    puts [format "%s: mean arrival %.1f ps at the slow corner; %d port registers, %d groups off by more than %.0f ps" \
      $clock [expr {$target * 1e12}] [llength $registers] [dict size $groups] [expr {$tolerance * 1e12}]]

    set built {}
    dict for {key probes} $groups {
      set iterms [dict get $hooks $key]
      set chain [ancestors [[lindex $iterms 0] getNet] $clock]
      if {![llength $chain]} {
        puts "  $key: no tree net above these registers"
        incr failures
        continue
      }
      # the hooked pin's own target: a gate's clock pin stands earlier than its registers by its branch
      set here [arrival [sta_pin [lindex $iterms 0]] $clock]
      set mean [mean_arrival [dict create probes $probes] $clock]
      lassign [choose $chain [expr {$target - ($mean - $here)}]] source stages
      set group [dict create key $key iterms $iterms probes $probes chain $chain source $source stages $stages trim 0 created {}]
      lappend built [build $group]
    }

    # measure, then correct each branch's stage count, moving to an earlier source where none are left to remove
    for {set round 1} {$round <= $rounds} {incr round} {
      estimate_parasitics -placement
      set next {}
      set open 0
      foreach group $built {
        set error [expr {$target - [mean_arrival $group $clock]}]
        if {abs($error) <= $tolerance} {
          lappend next $group
          continue
        }
        incr open
        puts [format "    round %d %s: %.1f ps through %d stages from %s" $round [dict get $group key] \
          [expr {($target - $error) * 1e12}] [dict get $group stages] [[dict get $group source] getName]]
        # whole stages for a large error, the leaf buffer's strength for a small one
        set stages [dict get $group stages]
        set trim [dict get $group trim]
        if {abs($error) > $stage_delay} {
          incr stages [expr {round($error / $stage_delay)}]
        } elseif {$error > 0} {
          if {[incr trim] > 2} {
            set trim 0
            incr stages
          }
        } elseif {[incr trim -1] < 0} {
          set trim 2
          incr stages -1
        }
        set source [dict get $group source]
        if {$stages < 1} {
          # an earlier source: the next net up the chain, if there is one
          set chain [dict get $group chain]
          set index [lsearch -index 0 $chain $source]
          if {$index + 1 < [llength $chain]} {
            lassign [lindex $chain $index] - here
            lassign [lindex $chain [expr {$index + 1}]] source there
            set stages [expr {max(1, $stages + round(($here - $there) / $stage_delay))}]
          } else {
            set stages 1
          }
        }
        set group [unbuild $group]
        dict set group source $source
        dict set group stages $stages
        dict set group trim $trim
        lappend next [build $group]
      }
      set built $next
      if {!$open} break
    }

    estimate_parasitics -placement
    foreach group $built {
      set time [mean_arrival $group $clock]
      set status [expr {abs($time - $target) <= $tolerance ? "" : "  OFF"}]
      if {$status ne ""} {
        incr failures
      }
      puts [format "  %s: %d registers at %.1f ps from %s through %d stages%s" [dict get $group key] \
        [llength [dict get $group probes]] [expr {$time * 1e12}] [[dict get $group source] getName] \
        [dict get $group stages] $status]
    }
  }
  return $failures
}

# each slice's registers stand its own insertion (offset) after its clock pin, and the tree builder puts the slice's
# clock gate on a short branch of its own; the gate moves along the tree until the slice's registers meet the mean
# arrival of the top's registers
proc port_clocks::balance_slices {clock slices offset} {
  variable tolerance
  variable rounds
  variable stage_delay
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set target [dict get $means slow]
  set built {}
  foreach slice $slices {
    set pin [[$block findInst $slice] findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    while {[string match BUF* [[$gate getMaster] getName]]} {
      set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "$slice is clocked by [[$gate getMaster] getName], not by a clock gate"
    }
    set hook [$gate findITerm CLK]
    set group [dict create key "$slice block" iterms [list $hook] probes [list $pin] offset $offset]
    set here [arrival [sta_pin $hook] $clock]
    set mean [mean_arrival $group $clock]
    puts [format "%s: registers about %.1f ps, the mean %.1f ps" $slice [expr {$mean * 1e12}] [expr {$target * 1e12}]]
    set chain [ancestors [$hook getNet] $clock]
    lassign [choose $chain [expr {$target - ($mean - $here)}]] source stages
    dict set group chain $chain
    dict set group source $source
    dict set group stages $stages
    dict set group trim 0
    dict set group created {}
    lappend built [build $group]
  }

  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set next {}
    set open 0
    foreach group $built {
      set error [expr {$target - [mean_arrival $group $clock]}]
      if {abs($error) <= $tolerance} {
        lappend next $group
        continue
      }
      incr open
      set stages [dict get $group stages]
      set trim [dict get $group trim]
      if {abs($error) > $stage_delay} {
        incr stages [expr {round($error / $stage_delay)}]
      } elseif {$error > 0} {
        if {[incr trim] > 2} {
          set trim 0
          incr stages
        }
      } elseif {[incr trim -1] < 0} {
        set trim 2
        incr stages -1
      }
      set source [dict get $group source]
      if {$stages < 1} {
        set chain [dict get $group chain]
        set index [lsearch -index 0 $chain $source]
        if {$index + 1 < [llength $chain]} {
          lassign [lindex $chain $index] - here
          lassign [lindex $chain [expr {$index + 1}]] source there
          set stages [expr {max(1, $stages + round(($here - $there) / $stage_delay))}]
        } else {
          set stages 1
        }
      }
      set group [unbuild $group]
      dict set group source $source
      dict set group stages $stages
      dict set group trim $trim
      lappend next [build $group]
    }
    set built $next
    if {!$open} break
  }

  estimate_parasitics -placement
  set failures 0
  foreach group $built {
    set time [mean_arrival $group $clock]
    set status [expr {abs($time - $target) <= $tolerance ? "" : "  OFF"}]
    if {$status ne ""} {
      incr failures
    }
    puts [format "  %s: registers at %.1f ps from %s through %d stages%s" [dict get $group key] [expr {$time * 1e12}] \
      [[dict get $group source] getName] [dict get $group stages] $status]
  }
  return $failures
}
