source flow/load.tcl
read_db $::env(IN)

# the top and its memories on VDD, the slices on VDDS, one ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern {u_slice[0-3]} -pin_pattern {^VDDS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# rails on M1 and M2 and straps on M5 and M6 where the top has cells; M7 to M9 carry all three nets over the whole
# strip, so VDD reaches the channels and port bands and VDDS crosses the stretch beside it
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -nets {VDD VSS}
# M7 is the only layer on which the top's signals cross a slice. Its straps take the slices' current down from M8 to
# the slices' M6 straps, and at peak load their cuts and their spreading held most of the top's drop to the slices:
# at a pitch of 16.2 um the top dropped 2.05% on VDDS and 2.00% on VSS against its 1.9% (r28), and at 8.1 um a grid
# rebuilt on r28's floorplan drops 1.67% and 1.54% with the slices' peak power alone. The straps then block about a
# quarter of M7's tracks over a slice, where r28's global route used 23% of the layer
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 8.1 -offset 1.0 -nets {VDD VDDS VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 8.4 -offset 1.0 -nets {VDD VDDS VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 8.4 -offset 1.0 -nets {VDD VDDS VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# vias between M6 and M7, and between M8 and M9, at the pitches that the kit's spacing rules allow
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 straps join the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells srch_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories: their M4 rails join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram7_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# at the core's east edge, where the slices' M6 straps join the top's grid, pdngen leaves M7 pieces of the layer's
# minimum width (32 nm) with V6 and V7 cuts at their ends, which the kit's rules reject (V7.M7.EN.1, r14); the regular
# straps already join every M6 and M8 strap, so the pieces and their cuts go
set block [ord::get_db_block]
set minimum [ord::microns_to_dbu 0.1]
set removed 0
foreach name {VDD VDDS VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set slivers {}
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7" && [$shape getDX] < $minimum} {
        lappend slivers $shape
      }
    }
    foreach sliver $slivers {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getBlockVia] getName]}]
        if {![string match {via[67]_[78]*} $via]} continue
        if {[$shape xMax] > [$sliver xMin] && [$shape xMin] < [$sliver xMax] &&
            [$shape yMax] > [$sliver yMin] && [$shape yMin] < [$sliver yMax]} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
      odb::dbSBox_destroy $sliver
      incr removed
    }
  }
}
puts "$removed minimum-width M7 pieces and their cuts removed from the grid's edge"

# bumps: a 50 um array centred on the strip; over the slices they alternate between VDDS and VSS, elsewhere between
# VDD and VSS. Each bump's 20 um pad becomes the block's supply pins where the M9 straps of its net cross it.
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu 50.0]
set pad [ord::microns_to_dbu 20.0]
set m9 [[ord::get_db_tech] findLayer M9]
set slice_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srch_slice"} continue
  $inst getBBox
}]
foreach name {VDD VDDS VSS} {
  set net [$block findNet $name]
  set terminal [odb::dbBTerm_create $net $name]
  $terminal setIoType INOUT
  $terminal setSigType [$net getSigType]
  dict set terminals $name $terminal
}
set first_x [expr {([$die xMax] - ([$die xMax] - $pad) / $pitch * $pitch) / 2}]
set first_y [expr {([$die yMax] - ([$die yMax] - $pad) / $pitch * $pitch) / 2}]
set row 0
for {set y $first_y} {$y < [$die yMax]} {incr y $pitch} {
  set over_slice 0
  foreach box $slice_boxes {
    if {$y >= [$box yMin] && $y <= [$box yMax]} {
      set over_slice 1
    }
  }
  set column 0
  for {set x $first_x} {$x < [$die xMax]} {incr x $pitch} {
    set name [expr {($row + $column) % 2 ? "VSS" : ($over_slice ? "VDDS" : "VDD")}]
    set pin [odb::dbBPin_create [dict get $terminals $name]]
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
        set left [expr {max([$shape xMin], $x - $pad / 2)}]
        set right [expr {min([$shape xMax], $x + $pad / 2)}]
        if {$left < $right} {
          odb::dbBox_create $pin $m9 $left [expr {$y - $pad / 2}] $right [expr {$y + $pad / 2}]
        }
      }
    }
    $pin setPlacementStatus FIRM
    incr column
  }
  incr row
}

write_db $::env(OUT)
