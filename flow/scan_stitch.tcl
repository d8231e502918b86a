source flow/load.tcl
read_db $::env(IN)

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# clock port and edge of a clock pin's net, through buffers, inverters and clock gates
proc clock_source {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set cell [driver_of $net]
    set inst [$cell getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      set inverted [expr {$inverted ^ [string match *INV $kind]}]
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $inverted]
}

# the flop that a synchroniser's first stage feeds, through the reset gate between the stages and any buffer that
# placement's repair put ahead of it (r15: a buffer, an inverter and the AND gate between u_pm_sync's stages)
proc next_stage {flop} {
  set loads {}
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend loads $inst
          }
        } elseif {![$iterm isOutputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  set loads [lsort -unique $loads]
  if {[llength $loads] != 1} {
    error "synchroniser stage [$flop getName] feeds [llength $loads] flops"
  }
  return [lindex $loads 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain k shifts on the clock named at position k; chains run along the die's longer side
set plan $::env(SCAN_CHAINS)
set die [$block getDieArea]
set axis [expr {[$die dy] > [$die dx] ? 1 : 0}]

# scan flops by clock, with the branch that clocks each: its clock net and edge
set unknown {}
set left_out {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend left_out "[$inst getName] $master"
    }
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [clock_source $leaf] port inverted
  if {[lsearch -exact $plan $port] < 0} {
    lappend unknown "[$inst getName] on $port"
    continue
  }
  set edge [expr {[string match SDFL* $master] ^ $inverted}]
  set branch($inst) "[$leaf getName] [lindex {rise fall} $edge]"
  set domain($inst) $port
  lappend scan_flops $inst
}
if {[llength $unknown] > 0} {
  error "scan flops on a clock with no chain: [lrange $unknown 0 9]"
}

# a synchroniser's first stage goes directly ahead of its second, so that it feeds nothing but that stage and
# never ends a chain
set units {}
set paired {}
foreach inst $scan_flops {
  if {[regexp {/stage1(\\\[[0-9]+\\\])?_reg$} [$inst getName]]} {
    set second [next_stage $inst]
    lappend units [list $inst $second]
    lappend paired $inst $second
  }
}
foreach inst $scan_flops {
  if {[lsearch -exact $paired $inst] < 0} {
    lappend units [list $inst]
  }
}

# a branch change costs as much as this much extra wire, so that a chain takes a gated branch's flops together
# and needs few lockup latches
set branch_cost [expr {20 * [$block getDbUnitsPerMicron]}]

proc nearest_order {units start branch_cost} {
  global branch
  set xs {}
  set ys {}
  set branches {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    lappend xs $x
    lappend ys $y
    lappend branches $branch([lindex $unit 0])
  }
  lassign $start x0 y0
  set last ""
  set order {}
  while {[llength $xs] > 0} {
    set best 0
    set best_cost inf
    set index 0
    foreach x $xs y $ys b $branches {
      set cost [expr {abs($x - $x0) + abs($y - $y0) + ($b eq $last ? 0 : $branch_cost)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    set x0 [lindex $xs $best]
    set y0 [lindex $ys $best]
    set last $branch([lindex $unit end])
    set units [lreplace $units $best $best]
    set xs [lreplace $xs $best $best]
    set ys [lreplace $ys $best $best]
    set branches [lreplace $branches $best $best]
  }
  return $order
}

proc port_location {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  if {!$found} {
    error "port $name is not placed"
  }
  return [list $x $y]
}

# each clock's flops are cut along the die into as many groups as it has chains, and each group is ordered
# from its scan_in pin by nearest neighbour
foreach port [lsort -unique $plan] {
  set chains {}
  for {set k 0} {$k < [llength $plan]} {incr k} {
    if {[lindex $plan $k] eq $port} {
      lappend chains [list $k [lindex [port_location "scan_in\[$k\]"] $axis]]
    }
  }
  set chains [lsort -real -index 1 $chains]

  set mine {}
  set total 0
  foreach unit $units {
    if {$domain([lindex $unit 0]) eq $port} {
      lappend mine [list [lindex [centre [lindex $unit 0]] $axis] $unit]
      incr total [llength $unit]
    }
  }
  set mine [lsort -real -index 0 $mine]

  set taken 0
  foreach chain $chains {
    set k [lindex $chain 0]
    set share [expr {($total * ([lsearch -exact $chains $chain] + 1) + [llength $chains] - 1) / [llength $chains]}]
    set group {}
    while {$taken < $share && [llength $mine] > 0} {
      set unit [lindex $mine 0 1]
      lappend group $unit
      incr taken [llength $unit]
      set mine [lrange $mine 1 end]
    }
    set order($k) [nearest_order $group [port_location "scan_in\[$k\]"] $branch_cost]
  }
}

proc new_cell {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# a port's buffer starts a micron inside the core from its pin, and legalisation finds it a site
proc inside_core {location} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  lassign $location x y
  return [list [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
    [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]]
}

# a lockup latch passes its data on in half a cycle, so a latch ahead of a long hop leaves half a cycle for the hop
# against the skew between the two branches (r17: the hop from the merge unit to slice 0's link over slice 1, -48.7 ps
# with the merge branch 183 ps late); a hop longer than this joins the two flops directly, with a whole cycle for
# the wire, whose delay the hold repair after the tree makes up to the skew between the branches
set lockup_reach [expr {50 * [$block getDbUnitsPerMicron]}]

# stitching: a buffer from each scan_in pin, SI from the element ahead, a lockup latch on the earlier flop's clock
# wherever the branch changes within the reach above, and a buffer to each scan_out pin
set summary {}
set report {}
foreach k [lsort -integer [array names order]] {
  set port_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set buffer [new_cell BUFx2_ASAP7_75t_L scan_input$k [inside_core [port_location "scan_in\[$k\]"]]]
  [$buffer findITerm A] connect $port_net
  set previous_net [output_net $buffer Y]
  set previous ""
  set flops {}
  set latches 0
  set hops 0
  set wire 0
  lassign [centre $buffer] x0 y0
  foreach unit $order($k) {
    foreach flop $unit {
      lassign [centre $flop] x y
      set wire [expr {$wire + abs($x - $x0) + abs($y - $y0)}]
      set hop [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$previous ne "" && $branch($previous) ne $branch($flop) && $hop > $lockup_reach} {
        lappend flops "  hop of [format %.0f [expr {double($hop) / [$block getDbUnitsPerMicron]}]] um, no lockup"
        incr hops
      } elseif {$previous ne "" && $branch($previous) ne $branch($flop)} {
        set middle [list [expr {($x0 + $x) / 2}] [expr {($y0 + $y) / 2}]]
        set latch [new_cell DLLx1_ASAP7_75t_R scan_lockup${k}_$latches $middle]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set previous_net [output_net $latch Q]
        lappend flops "  [$latch getName] lockup on [lindex $branch($previous) 0]"
        incr latches
      }
      [$flop findITerm SI] connect $previous_net
      set previous_net [output_net $flop QN]
      set previous $flop
      lassign [list $x $y] x0 y0
      lappend flops "  [$flop getName]"
    }
  }

  # scan_out was tied low in the RTL: directly or through a port buffer (the slice), or through the kit gate that
  # holds it low outside test mode, perhaps with a port buffer after it (the top); the chain's end takes the tie's
  # place, and the tie goes once nothing else uses it
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver [driver_of $port_net]
  set gate ""
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set inner [driver_of [[$buffer findITerm A] getNet]]
    if {[string match AND2* [[[$inner getInst] getMaster] getName]]} {
      set gate [$inner getInst]
    }
  } elseif {[string match AND2* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
  }
  if {$gate ne ""} {
    set buffer $gate
    set tie_net [[$gate findITerm A] getNet]
    [$gate findITerm A] disconnect
    set driver [driver_of $tie_net]
  } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    set driver [driver_of $tie_net]
  } else {
    set tie_net NULL
    $driver disconnect
    set buffer [new_cell BUFx2_ASAP7_75t_L scan_output$k [inside_core [port_location "scan_out\[$k\]"]]]
    [$buffer findITerm Y] connect $port_net
  }
  set tie [$driver getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_out\[$k\] is driven by [[$tie getMaster] getName], not tied"
  }
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  [$buffer findITerm A] connect $previous_net
  lassign [centre $buffer] x y
  set wire [expr {($wire + abs($x - $x0) + abs($y - $y0)) / [$block getDbUnitsPerMicron]}]

  set length [expr {[llength $flops] - $latches - $hops}]
  lappend summary [format "%5d  %-6s %6d %8d %8.0f  %s" $k [lindex $plan $k] $length $latches $wire \
    [expr {$length % 2 ? "inverts" : "keeps"}]]
  lappend report "" "chain $k, scan_in\[$k\] to scan_out\[$k\]" {*}$flops
}

set chains_file [file rootname $::env(OUT)].chains.txt
set stream [open $chains_file w]
puts $stream "chain  clock   flops  lockups  wire um  polarity"
puts $stream [join $summary \n]
puts $stream "\nsequential cells outside the chains"
foreach cell $left_out {
  puts $stream "  $cell"
}
puts $stream [join $report \n]
close $stream
puts [join $summary \n]

# new buffers and latches onto the rows and the grid
global_connect
detailed_placement
check_placement -verbose

write_db $::env(OUT)
write_verilog [file rootname $::env(OUT)].v
