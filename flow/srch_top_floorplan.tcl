source flow/load.tcl
read_db $::env(IN)
set block [ord::get_db_block]

# the strip, north to south: port band, slice 0, channel, slice 1, top stretch, slice 2, channel, slice 3, port band
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {find_macro $name}]
set slice_height [height_of [lindex $slices 0]]
# the width is chosen so that the strip comes out about eight times as long as it is wide, with the slices at 53%
# and the top's cells at 40% of the core that its memories and their keep-outs leave free
set width 90.72
set margin_x 0.54
set margin_y 0.27
set row 0.27
set band 5.4
set channel 9.18
set halo 1.08

# the stretch, with the port bands and channels, holds the top's memories with their keep-outs and its cells at 40%,
# which leaves room for the buffers of timing repair and the clock tree
set cell_area 0
set memory_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [width_of $inst] * [height_of $inst]}]
  } elseif {[$master getName] ne "srch_slice"} {
    set memory_area [expr {$memory_area + ([width_of $inst] + 2 * $halo) * ([height_of $inst] + 2 * $halo)}]
  }
}
set core_width [expr {$width - 2 * $margin_x}]
set outside [expr {($cell_area / 0.40 + $memory_area) / $core_width - 2 * $band - 2 * $channel + 2 * $margin_y}]
set stretch [expr {ceil($outside / $row) * $row}]

# the router brings the wires that cross a slice down from M7 between the slice's edge and the top's nearest M6
# strap, and r15's markers all lay where that gap was 0.15 um; so the south port band, the channels and the stretch
# grow by whole rows, fewest rows first, until every slice edge stands at least 0.45 um from the nearest strap on
# the top's side and no strap runs across an edge. The straps are those of flow/srch_top_pdn.tcl: 0.288 um wide,
# 2.7 um apart, VDD centred 0.513 um above the core's south edge and VSS 0.384 um above it. (r18's slice, 0.54 um
# shorter than r17's, left slice 3's north edge 0.099 um under a strap whatever the stretch.) The stretch may give up
# one row of its 40% to the search, since one more row of a channel or band can cost the strip ten (release 1.4's
# cells: 755.73 um against 753.03 um, and the strip's area goal allows 755.07 um).
set strap_pitch 2.7
set strap_half 0.144
set strap_centres [list [expr {$margin_y + 0.513}] [expr {$margin_y + 0.513 + 0.384}]]
proc strap_clear {edge side} {
  global strap_pitch strap_half strap_centres
  foreach centre $strap_centres {
    set phase [expr {fmod($edge - $centre, $strap_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
    # distance from the strap's top up to the edge, and from the edge up to the next strap's bottom
    set below [expr {$phase - $strap_half}]
    set above [expr {$strap_pitch - $phase - $strap_half}]
    if {$below < 0 || $above < 0} { return 0 }
    if {$side eq "south" && $below < 0.45 - 1e-6} { return 0 }
    if {$side eq "north" && $above < 0.45 - 1e-6} { return 0 }
  }
  return 1
}
proc edges_clear {south height} {
  foreach bottom $south {
    if {![strap_clear $bottom south] || ![strap_clear [expr {$bottom + $height}] north]} { return 0 }
  }
  return 1
}
set needed $stretch
set found 0
for {set total 0} {$total <= 40 && !$found} {incr total} {
  for {set rows_band 0} {$rows_band <= $total && !$found} {incr rows_band} {
    for {set rows_23 0} {$rows_band + $rows_23 <= $total && !$found} {incr rows_23} {
      for {set rows_01 0} {$rows_band + $rows_23 + $rows_01 <= $total && !$found} {incr rows_01} {
        set rows_stretch [expr {$total - $rows_band - $rows_23 - $rows_01}]
        set band_south [expr {$band + $rows_band * $row}]
        set channel_23 [expr {$channel + $rows_23 * $row}]
        set channel_01 [expr {$channel + $rows_01 * $row}]
        if {$channel_23 > 12.0 || $channel_01 > 12.0} continue
        set stretch [expr {$needed + ($rows_stretch - 1) * $row}]
        set slice3 $band_south
        set slice2 [expr {$slice3 + $slice_height + $channel_23}]
        set slice1 [expr {$slice2 + $slice_height + $stretch}]
        set slice0 [expr {$slice1 + $slice_height + $channel_01}]
        set found [edges_clear [list $slice3 $slice2 $slice1 $slice0] $slice_height]
      }
    }
  }
}
if {!$found} {
  error "no floorplan within 40 rows of the least keeps every slice edge 0.45 um from the M6 straps"
}
puts [format "rows added for the slice edges' clearance from the M6 straps: %d in the south band, %d in channel 2-3, %d in the stretch (%.2f um needed), %d in channel 0-1" \
  $rows_band $rows_23 [expr {$rows_stretch - 1}] $needed $rows_01]
set height [expr {$slice0 + $slice_height + $band}]
puts [format "top outline %.2f x %.2f um (%.2f to 1), stretch %.2f um for %.0f um2 of cells and %.0f um2 of memories" \
  $width $height [expr {$height / $width}] $stretch $cell_area $memory_area]

# the core stands back from the edge so that the outer rails keep their vias
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "$margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]"
source $kit/openRoad/make_tracks.tcl

# slices 0 and 1 as drawn and 2 and 3 mirrored, so that every slice's pins face the top stretch; their places are
# those found above
set stretch_south [expr {$slice2 + $slice_height}]
set stretch_north [expr {$stretch_south + $stretch}]
foreach inst $slices y [list $slice0 $slice1 $slice2 $slice3] orientation {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location "$margin_x $y" -orientation $orientation
}

# ring buffers back to back in the middle of the stretch, pins facing the columns on either side
set ring0 [find_macro u_ring0]
set ring1 [find_macro u_ring1]
set ring_width [width_of $ring0]
set ring_south [expr {$stretch_south + ($stretch - [height_of $ring0]) / 2}]
set middle [expr {$width / 2}]
place_macro -macro_name [$ring0 getName] -location "[expr {$middle - $ring_width}] $ring_south" -orientation R0
place_macro -macro_name [$ring1 getName] -location "$middle $ring_south" -orientation MY

# the user table in the western column and the finger table in the eastern one, each against the outer edge with
# its pins towards the column's logic
set user [find_macro u_user_ram]
set finger [find_macro u_finger_ram]
set table_south [expr {$stretch_south + ($stretch - [height_of $user]) / 2}]
place_macro -macro_name [$user getName] -location "$margin_x $table_south" -orientation MY
place_macro -macro_name [$finger getName] -location "[expr {$width - $margin_x - [width_of $finger]}] $table_south" -orientation R0

# keep-outs: rows stop 1.08 um short of each macro, and taps stand at most 25 um apart
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# samples enter on the north edge and reports leave on the south edge; the rest uses the west edge beside the stretch
set_io_pin_constraint -pin_names [get_ports smp_*] -region top:*
set_io_pin_constraint -pin_names [get_ports rpt_*] -region bottom:*
set west [get_ports {rst_n hclk hresetn h* pm_* irq scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:$stretch_south-$stretch_north

# the clock trunk starts at the middle of the stretch, as far from either end of the strip
set clock_entry [expr {($stretch_south + $stretch_north) / 2}]
set_io_pin_constraint -pin_names [get_ports clk] -region left:[expr {$clock_entry - 2.5}]-[expr {$clock_entry + 2.5}]
# the link pins spread over their whole edge, since the port bands under them hold a register or two a pin and
# only a few horizontal tracks: packed at two tracks apart, the 66 report pins took 6 um of the south edge, and the
# band overflowed global routing under them
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1.25

# cells placed by hand, fixed: each on the free sites of the rows nearest a target, the nearest spot first
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu $halo]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc free_at {row_y x width} {
  global occupied keep_outs
  set top [expr {$row_y + [ord::microns_to_dbu 0.27]}]
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $row_y < $y1 && $top > $y0} {
      return 0
    }
  }
  if {![dict exists $occupied $row_y]} {
    return 1
  }
  foreach span [dict get $occupied $row_y] {
    lassign $span x0 x1
    if {$x < $x1 && $x + $width > $x0} {
      return 0
    }
  }
  return 1
}

proc place_fixed {inst x y} {
  global occupied
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$best ne "" && $dy >= $best_cost} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        if {[free_at [$box yMin] $candidate $width]} {
          set cost [expr {$dy + abs($candidate - $x)}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $candidate [$box yMin] [$row getOrient]]
            set best_cost $cost
          }
          break
        }
      }
      if {$best ne "" && $step * $site + $dy >= $best_cost} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best bx by orient
  $inst setOrient $orient
  $inst setLocation $bx $by
  $inst setPlacementStatus FIRM
  dict lappend occupied $by [list $bx [expr {$bx + $width}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  lassign [$bterm getFirstPinLocation] found x y
  return [list $x $y]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# each slice's clock gate beside that slice's clock pin, so that the gated clock enters the slice at once, and the
# slice's isolation-enable register beside it, amid the clamps that it drives
foreach slice $slices index {0 1 2 3} {
  lassign [pin_centre [$slice findITerm clk]] x y
  place_fixed [find_inst "g_slice\\\[$index\\\].u_icg/u_cell"] $x $y
  place_fixed [find_inst "g_slice\\\[$index\\\].u_iso/iso_en_reg"] $x $y
}

# every slice output meets its clamp at the pin: a buffer ahead of the clamp would stand on VDD with its input
# floating while the slice is off, so the net between is kept from repair
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    set clamp [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] || ![string match *u_clamp/* [$clamp getName]]} {
      error "[$slice getName]/[[$iterm getMTerm] getName] reaches more than its clamp"
    }
    place_fixed $clamp {*}[pin_centre $iterm]
    $net setDoNotTouch 1
  }
}

# the sample link's data registers in the north port band, and the report link's output stage in the south one,
# each under its pin
# a link register's load enable is a gate at its D, placed with it: left to the placer, the sample registers' gates
# followed the shared accept signal into the stretch, and smp_valid crossed the strip twice (-111 ps at placement)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_sample/data\\\[([0-9]+)\\\]_reg$} $name -> bit]} {
    place_fixed $inst {*}[port_centre "smp_data\[$bit\]"]
    set gate [[[$inst findITerm D] getNet] getFirstOutput]
    if {$gate ne "NULL" && ![[[$gate getInst] getMaster] isBlock]} {
      place_fixed [$gate getInst] {*}[port_centre "smp_data\[$bit\]"]
    }
  } elseif {[regexp {^u_report_out/(out|skid)_data\\\[([0-9]+)\\\]_reg$} $name -> kind bit]} {
    place_fixed $inst {*}[port_centre "rpt_data\[$bit\]"]
    set gate [[[$inst findITerm D] getNet] getFirstOutput]
    if {$gate ne "NULL" && ![[[$gate getInst] getMaster] isBlock]} {
      place_fixed [$gate getInst] {*}[port_centre "rpt_data\[$bit\]"]
    }
  }
}
# the sample link's ready and its accepted-word and sync flags under their pins too: smp_valid and smp_sync end in
# the band, and the write queues in the stretch count from the accepted-word flag, a register, so that only the
# queues' room crosses the strip to the ready, once (r14: smp_valid to the queues' counts, -40.6 ps at SS)
# The ready register's choice gate (a kit cell in the RTL) and the gate of its accept input stand with it, so that
# smp_valid ends in the band and only the room flags come up the strip; the two copies of the reset synchroniser's
# last stage stand under the ports whose gates they drive
foreach {name port} {u_report_out/out_valid_reg rpt_valid u_report_out/skid_valid_reg rpt_ready
  u_sample/smp_ready_reg smp_ready u_sample/chip_valid_reg smp_valid u_sample/chip_sync_reg smp_sync
  u_sample/u_ready_choice smp_ready {u_reset_sync/g_copy\[0\].u_flop} smp_ready
  {u_reset_sync/g_copy\[1\].u_flop} rpt_valid} {
  place_fixed [find_inst $name] {*}[port_centre $port]
}
set accept_gate [[[[find_inst u_sample/u_ready_choice] findITerm A2] getNet] getFirstOutput]
if {$accept_gate eq "NULL" || [[[$accept_gate getInst] getMaster] isBlock]} {
  error "u_sample/u_ready_choice/A2 has no gate driving it"
}
place_fixed [$accept_gate getInst] {*}[port_centre smp_ready]

write_db $::env(OUT)
