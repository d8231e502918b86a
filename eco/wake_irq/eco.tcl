source flow/load.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]
set out [file rootname $::env(OUT)]
set reports $::env(REPORTS)
file mkdir $reports
set record [open $reports/6_1_eco.txt w]

proc note {text} {
  puts $text
  puts $::record $text
}

proc found {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "no [string tolower $kind] $name"
  }
  return $object
}

proc pin_net {name pin} {
  set net [[[found Inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

# nets of release 1.1 that the change taps, each found at a cell that uses it for bits 0 to 4
set reset [pin_net {u_regs/_09970_} B]
set write_data [pin_net {u_regs/place6347} Y]
set status_write [pin_net {u_regs/_09579_} Y]
set enable_write_n [pin_net {u_regs/_07488_} Y]
set status_selected [pin_net {u_regs/_05998_} Y]
set enable_unselected_low [pin_net {u_regs/_05985_} B]
set enable_unselected_high [pin_net {u_regs/_05985_} C]
set level_terms [pin_net {u_regs/_09740_} Y]
set read_terms [pin_net {u_regs/_06120_} Y]
set slices_on [found Net slices_on]
foreach {name net} [list reset $reset write_data $write_data status_write $status_write enable_write_n $enable_write_n \
  status_selected $status_selected enable_unselected_low $enable_unselected_low \
  enable_unselected_high $enable_unselected_high level_terms $level_terms read_terms $read_terms slices_on $slices_on] {
  note "tap $name: [$net getName]"
}

# the chain runs from irq_status[4] to irq_status[1]; the new flops go between them, on irq_status[1]'s clock leaf
set chain_from [found Inst {u_regs/irq_status\[4\]_reg}]
set chain_to [found Inst {u_regs/irq_status\[1\]_reg}]
set chain_net [[$chain_from findITerm QN] getNet]
if {[[$chain_to findITerm SI] getNet] ne $chain_net} {
  error "irq_status\[4\] no longer feeds the scan input of irq_status\[1\]"
}
set clock [[$chain_to findITerm CLK] getNet]
set scan_enable [[$chain_to findITerm SE] getNet]

# the released global route's layers and adjustments, the open strips of the slices' outlines among them
set top_layer $::env(TOP_LAYER)
set above [[[ord::get_db_tech] findLayer $top_layer] getUpperLayer]
set above [[$above getUpperLayer] getName]
set_routing_layers -signal M2-$above -clock M4-$above
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment $top_layer 0
set_global_routing_layer_adjustment $above 1.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "srch_slice"} continue
  set width [$master getWidth]
  set height [$master getHeight]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      set core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign $core x0 y0 x1 y1
  set origin [$inst getBBox]
  foreach box [list [list 0 0 $x0 $height] [list $x1 0 $width $height] [list 0 0 $width $y0] [list 0 $y1 $width $height]] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $bx0 || $by1 <= $by0} continue
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
    }
    set region [lmap value [list [expr {[$origin xMin] + $bx0}] [expr {[$origin yMin] + $by0}] \
      [expr {[$origin xMin] + $bx1}] [expr {[$origin yMin] + $by1}]] {ord::dbu_to_microns $value}]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}
global_route -start_incremental

# new cells: name, master, the cell beside which it is placed
set flop SDFHx1_ASAP7_75t_L
set cells [list \
  [list {u_regs/irq_status\[5\]_reg} $flop {u_regs/irq_status\[1\]_reg}] \
  [list {u_regs/irq_enable\[5\]_reg} $flop {u_regs/irq_enable\[0\]_reg}] \
  [list {u_regs/slices_on_last_reg} $flop {u_regs/irq_status\[1\]_reg}] \
  [list u_regs/wake_irq_last_reset_gate AND2x2_ASAP7_75t_L {u_regs/irq_status\[1\]_reg}] \
  [list u_regs/wake_irq_status_kept_gate AOI21x1_ASAP7_75t_L {u_regs/_09580_}] \
  [list u_regs/wake_irq_status_next_gate AO21x1_ASAP7_75t_L {u_regs/_09580_}] \
  [list u_regs/wake_irq_status_reset_gate AND2x2_ASAP7_75t_L {u_regs/_09971_}] \
  [list u_regs/wake_irq_enable_kept_gate NAND2x1_ASAP7_75t_L {u_regs/_07498_}] \
  [list u_regs/wake_irq_enable_next_gate OA21x2_ASAP7_75t_L {u_regs/_07499_}] \
  [list u_regs/wake_irq_enable_reset_gate AND2x2_ASAP7_75t_L {u_regs/_09975_}] \
  [list u_regs/wake_irq_level_gate OA21x2_ASAP7_75t_L {u_regs/_09742_}] \
  [list u_regs/wake_irq_enable_read_gate OR3x1_ASAP7_75t_L {u_regs/_05985_}] \
  [list u_regs/wake_irq_status_true_gate INVx1_ASAP7_75t_L {u_regs/_06005_}] \
  [list u_regs/wake_irq_status_read_gate NAND2x1_ASAP7_75t_L {u_regs/_06005_}] \
  [list u_regs/wake_irq_read_gate AND3x1_ASAP7_75t_L {u_regs/_06121_}]]

# free sites: a run of abutting fill cells in one row whose widths add up to exactly the new cell's, nearest to the
# cell beside which it goes, so that no other cell moves and no new fill is needed
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} continue
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x [$master getWidth] $inst]
}
dict for {y fills} $rows {
  dict set rows $y [lsort -integer -index 0 $fills]
}
note "fill cells in [dict size $rows] rows"

set search [ord::microns_to_dbu 20]
proc free_run {anchor width} {
  global rows search
  lassign [$anchor getLocation] ax ay
  set best {}
  set best_distance inf
  dict for {y fills} $rows {
    if {abs($y - $ay) > $search} continue
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] x0 w0
      if {abs($x0 - $ax) > $search} continue
      set distance [expr {abs($x0 - $ax) + abs($y - $ay)}]
      if {$distance >= $best_distance} continue
      set end [expr {$x0 + $w0}]
      set last $first
      while {$end - $x0 < $width && $last + 1 < $count} {
        lassign [lindex $fills [expr {$last + 1}]] x1 w1
        if {$x1 != $end} break
        incr last
        set end [expr {$x1 + $w1}]
      }
      if {$end - $x0 == $width} {
        set best [list $y $first $last]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no run of fill cells [ord::dbu_to_microns $width] um wide within 20 um of [$anchor getName]"
  }
  return $best
}

set removed {}
foreach cell $cells {
  lassign $cell name master_name anchor_name
  set master [$db findMaster $master_name]
  set anchor [found Inst $anchor_name]
  lassign [free_run $anchor [$master getWidth]] y first last
  set fills [dict get $rows $y]
  lassign [lindex $fills $first] x
  set orient [[lindex [lindex $fills $first] 2] getOrient]
  set names {}
  foreach fill [lrange $fills $first $last] {
    set fill [lindex $fill 2]
    lappend names [$fill getName]
    odb::dbInst_destroy $fill
  }
  dict set rows $y [lreplace $fills $first $last]
  lappend removed {*}$names
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note "add $name $master_name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient, beside $anchor_name, in place of [join $names { }]"
}
note "fill cells removed: [llength $removed]"
set handle [open $reports/6_1_removed_fill.txt w]
puts $handle [join $removed \n]
close $handle

# connections
proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc join_pins {net pins} {
  foreach {name pin} $pins {
    set iterm [[found Inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

set status [list {u_regs/irq_status\[5\]_reg}]
set enable [list {u_regs/irq_enable\[5\]_reg}]
set last [list u_regs/slices_on_last_reg]
foreach flop [concat $status $enable $last] {
  join_pins $clock [list $flop CLK]
  join_pins $scan_enable [list $flop SE]
}

set status_n [new_net u_regs/wake_irq_status_n]
set enable_n [new_net u_regs/wake_irq_enable_n]
set last_n [new_net u_regs/wake_irq_last_n]
join_pins $status_n [list {*}$status QN]
join_pins $enable_n [list {*}$enable QN]
join_pins $last_n [list {*}$last QN]

# slices_on_last: STATUS bit 1 a cycle late
set net [new_net u_regs/wake_irq_last_d]
join_pins $slices_on {u_regs/wake_irq_last_reset_gate A}
join_pins $reset {u_regs/wake_irq_last_reset_gate B}
join_pins $net [list u_regs/wake_irq_last_reset_gate Y {*}$last D]

# irq_status[5]: kept unless written with 1, set on the rise of slices_on
set net [new_net u_regs/wake_irq_status_kept]
join_pins $write_data {u_regs/wake_irq_status_kept_gate A1}
join_pins $status_write {u_regs/wake_irq_status_kept_gate A2}
join_pins $status_n {u_regs/wake_irq_status_kept_gate B}
join_pins $net {u_regs/wake_irq_status_kept_gate Y u_regs/wake_irq_status_next_gate B}
join_pins $slices_on {u_regs/wake_irq_status_next_gate A1}
join_pins $last_n {u_regs/wake_irq_status_next_gate A2}
set net [new_net u_regs/wake_irq_status_next]
join_pins $net {u_regs/wake_irq_status_next_gate Y u_regs/wake_irq_status_reset_gate A}
join_pins $reset {u_regs/wake_irq_status_reset_gate B}
set net [new_net u_regs/wake_irq_status_d]
join_pins $net [list u_regs/wake_irq_status_reset_gate Y {*}$status D]

# irq_enable[5]: written with the other enable bits
set net [new_net u_regs/wake_irq_enable_kept]
join_pins $enable_n {u_regs/wake_irq_enable_kept_gate A}
join_pins $enable_write_n {u_regs/wake_irq_enable_kept_gate B}
join_pins $net {u_regs/wake_irq_enable_kept_gate Y u_regs/wake_irq_enable_next_gate B}
join_pins $write_data {u_regs/wake_irq_enable_next_gate A1}
join_pins $enable_write_n {u_regs/wake_irq_enable_next_gate A2}
set net [new_net u_regs/wake_irq_enable_next]
join_pins $net {u_regs/wake_irq_enable_next_gate Y u_regs/wake_irq_enable_reset_gate A}
join_pins $reset {u_regs/wake_irq_enable_reset_gate B}
set net [new_net u_regs/wake_irq_enable_d]
join_pins $net [list u_regs/wake_irq_enable_reset_gate Y {*}$enable D]

# the interrupt level: bits 0 to 4 give the level's inverse as an AND of terms, to which bit 5 adds one
join_pins $enable_n {u_regs/wake_irq_level_gate A1}
join_pins $status_n {u_regs/wake_irq_level_gate A2}
join_pins $level_terms {u_regs/wake_irq_level_gate B}
set net [new_net u_regs/wake_irq_level]
join_pins $net {u_regs/wake_irq_level_gate Y u_regs/_09742_ A}

# read data bit 5: the read mux gives the inverse of the value read during an access as an AND of terms, to which
# IRQ_STATUS and IRQ_ENABLE add one each
join_pins $enable_n {u_regs/wake_irq_enable_read_gate A}
join_pins $enable_unselected_low {u_regs/wake_irq_enable_read_gate B}
join_pins $enable_unselected_high {u_regs/wake_irq_enable_read_gate C}
set enable_read [new_net u_regs/wake_irq_enable_read]
join_pins $enable_read {u_regs/wake_irq_enable_read_gate Y}
join_pins $status_n {u_regs/wake_irq_status_true_gate A}
set net [new_net u_regs/wake_irq_status_true]
join_pins $net {u_regs/wake_irq_status_true_gate Y u_regs/wake_irq_status_read_gate B}
join_pins $status_selected {u_regs/wake_irq_status_read_gate A}
set status_read [new_net u_regs/wake_irq_status_read]
join_pins $status_read {u_regs/wake_irq_status_read_gate Y}
join_pins $read_terms {u_regs/wake_irq_read_gate A}
join_pins $enable_read {u_regs/wake_irq_read_gate B}
join_pins $status_read {u_regs/wake_irq_read_gate C}
set net [new_net u_regs/wake_irq_read]
join_pins $net {u_regs/wake_irq_read_gate Y u_regs/_06121_ B}

# scan: irq_status[4], then the three new flops, then irq_status[1]
join_pins $chain_net [list {*}$status SI]
join_pins $status_n [list {*}$enable SI]
join_pins $enable_n [list {*}$last SI]
join_pins $last_n [list [$chain_to getName] SI]
global_connect

# nets whose pins changed lose their wires and are routed again; the rest keep theirs
set touched {}
foreach cell $cells {
  foreach iterm [[found Inst [lindex $cell 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [list $level_terms $read_terms $chain_net] {
  dict set touched [$net getName] $net
}
note "nets routed again: [dict size $touched]"
note "  [lsort [dict keys $touched]]"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/6_1_congestion.rpt

# detailed route as in the release, with its blockages on M6 over the slices' open side strips
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set tech [ord::get_db_tech]
set blockages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "srch_slice"} continue
  set width [$master getWidth]
  set height [$master getHeight]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign $core x0 y0 x1 y1
  set origin [$inst getBBox]
  foreach box [list [list 0 0 $x0 $height] [list $x1 0 $width $height]] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $bx0 || $by1 <= $by0} continue
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
    }
    set blockage [odb::dbObstruction_create $block [$tech findLayer M6] [expr {[$origin xMin] + $bx0}] \
      [expr {[$origin yMin] + $by0}] [expr {[$origin xMin] + $bx1}] [expr {[$origin yMin] + $by1}]]
    $blockage setEffectiveWidth [[$tech findLayer M6] getWidth]
    lappend blockages $blockage
  }
}
note "[llength $blockages] routing blockages over the slices' open side strips on M6"

set start [clock seconds]
detailed_route -output_drc $reports/6_1_route_drc.rpt -drc_report_iter_step 10 -verbose 1
note "detailed route: [expr {[clock seconds] - $start}] s on $::env(THREADS) threads"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# the chains as stitched in the release, with the new flops after irq_status[4]
set handle [open $::env(CHAINS)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set new_flops [list {*}$status {*}$enable {*}$last]
set chain ""
set section ""
set kept {}
foreach line $lines {
  if {[regexp {^chain ([0-9]+),} $line - section]} {
  } elseif {[string trim $line] eq [$chain_from getName]} {
    set chain $section
    lappend kept $line
    foreach flop $new_flops {
      lappend kept "  $flop"
    }
    continue
  }
  lappend kept $line
}
if {$chain eq ""} {
  error "[$chain_from getName] is in no chain of $::env(CHAINS)"
}
set handle [open $out.chains.txt w]
foreach line $kept {
  if {[regexp {^(\s+)([0-9]+)(\s+)(\S+)(\s+)([0-9]+)(.*\s)(keeps|inverts)$} $line - s0 number s1 clock s2 flops rest polarity]
      && $number == $chain} {
    set flops [expr {$flops + [llength $new_flops]}]
    set polarity [expr {($flops % 2) ? "inverts" : "keeps"}]
    set line [format "%s%s%s%s%s%s%s%s" $s0 $number $s1 $clock $s2 $flops $rest $polarity]
  }
  puts $handle $line
}
close $handle
note "chain $chain takes the [llength $new_flops] new flops"

close $record
write_db $::env(OUT)
