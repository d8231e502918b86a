source flow/load.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]
set out [file rootname $::env(OUT)]
set reports $::env(REPORTS)
file mkdir $reports
set top_layer $::env(TOP_LAYER)

# extraction drops the router's patches from the wires it reads, so the routed database is extracted in a session
# of its own
exec openroad -no_init -no_splash -exit << "
  source flow/load.tcl
  read_db $::env(IN)
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef ${out}_before.spef
" >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner ${out}_before.spef
}
report_timing 5_3_eco_before

# cell and pin states, to find what the repair touched
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_pins {} {
  set pins {}
  foreach net [signal_nets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# only new and resized cells move
proc place_changed {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

set cells_before [cell_states]
set pins_before [net_pins]

# slew and load on the extracted wires, with no estimate for new nets (EST-0027)
repair_design

# setup by sizing alone, since on a routed database the resizer builds buffer trees from global routes, which nets
# with wires lack (RSZ-0074). Hold with the test inputs free, as in the stages before
repair_timing -setup -repair_tns 100 -skip_buffering -verbose
foreach port $::env(TEST_PORTS) {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin 10 -verbose
foreach port $::env(TEST_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
place_changed $cells_before
check_placement -verbose

# a net whose pins changed or moved loses its wires
set rerouted 0
foreach {name pins} [net_pins] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "$added cells added, $resized resized, $rerouted nets to route again"

# the router's first passes cover the whole die however few nets are left to it, and take as long as in the first
# route while the routed nets are its own. Held as special wiring, fixed shapes to the router, they make a pass
# three to four times shorter. A held net's guides go, since the router stops on those of special nets (DRT-0218)
proc hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  foreach rect [patches $wire] {
    odb::dbSBox_create $swire {*}$rect NONE
  }
  $net clearGuides
  $net setSpecial
}

proc release {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# the path iterator leaves the router's patches out; their offsets from their points are read from the wire's data
proc patches {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend points [list $layer {*}$point]
    }
  }
  set rects {}
  if {[llength $points]} {
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 0x1f) == 14} {
        lassign [lindex $points [llength $rects]] layer x y
        lappend rects [list $layer [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [incr i]]}] \
          [expr {$x + [$wire getData [incr i]]}] [expr {$y + [$wire getData [incr i]]}]]
      }
    }
  }
  return $rects
}

# a held wire on M2 over a new or resized cell can leave a pin of it no way out, so such nets are routed again too
set tile [lindex [[$block getGCellGrid] getGridX] 1]
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    set corners [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] [expr {[$box xMax] + $pitch}] \
      [expr {[$box yMax] + $pitch}]]
    for {set i [expr {[lindex $corners 0] / $tile}]} {$i <= [lindex $corners 2] / $tile} {incr i} {
      for {set j [expr {[lindex $corners 1] / $tile}]} {$j <= [lindex $corners 3] / $tile} {incr j} {
        dict lappend changed $i,$j $corners
      }
    }
  }
}

proc over_changed {net} {
  global changed tile
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > 2} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
        for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
          if {![dict exists $changed $i,$j]} continue
          foreach box [dict get $changed $i,$j] {
            lassign $box a b c d
            if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

set held {}
set cleared 0
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL"} continue
  if {[over_changed $net]} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  } else {
    dict set held $net [[$net getWire] length]
    hold $net
  }
}
puts "[dict size $held] routed nets held, $cleared over new or resized cells routed again"

# the global router routes just the nets without wires, in the layers of the global route stage. It counts no
# special wiring but power, so the held wires are obstructions meanwhile, a pitch wide so that each takes its track
set above [[[ord::get_db_tech] findLayer $top_layer] getUpperLayer]
set above [[$above getUpperLayer] getName]
proc route_globally {} {
  global block held top_layer above reports
  set obstructions {}
  foreach net [dict keys $held] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [$box getTechLayer]
          set half [expr {[$layer getPitch] / 2}]
          lappend obstructions [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $half}] \
            [expr {[$box yMin] - $half}] [expr {[$box xMax] + $half}] [expr {[$box yMax] + $half}]]
        }
      }
    }
  }
  set_routing_layers -signal M2-$above -clock M4-$above
  set_global_routing_layer_adjustment M2-$top_layer 0.25
  set_global_routing_layer_adjustment $top_layer 0
  set_global_routing_layer_adjustment $above 1.0
  global_route -congestion_report_file $reports/5_3_congestion.rpt -allow_congestion -verbose
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
route_globally

# a pin left without access points stops the router (DRT-1231), also on nets that the repair did not touch; such a
# net loses its wires too, and the router runs again. The pass limit ends a route that no longer converges
for {set pass 1} {1} {incr pass} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set failed [catch {
    tee -variable route_log {detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 12 -verbose 1}
  } message]
  if {!$failed} {
    break
  }
  set pins {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  if {$pass == 3 || ![llength $pins]} {
    error $message
  }
  foreach pin [lsort -unique $pins] {
    set net [[$block findITerm $pin] getNet]
    if {[dict exists $held $net]} {
      release $net
      dict unset held $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "[$net getName] routed again for $pin"
  }
  route_globally
}
dict for {net length} $held {
  release $net
  if {[[$net getWire] length] != $length} {
    error "the router changed the held net [$net getName]"
  }
}

set drc [open $reports/5_3_eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
if {$violations} {
  error "$violations routing violations remain"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $::env(OUT)

# timing on the new wires, extracted once the database is written
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out.spef
foreach corner $corners {
  read_spef -corner $corner $out.spef
}
report_timing 5_3_eco
