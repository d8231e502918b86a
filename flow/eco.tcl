# the last timing violations of a routed database, mended by threshold flavour alone: the kit's R, L and SL cells of
# one function and strength share their outline and pins, so a swap leaves every wire as it was and needs no
# routing. Clock branches move toward the mean arrival, and the leaf nets at either end of the clk window inward,
# drivers of loads over the slew limit and setup paths at the slow corner take faster flavours (to a margin past
# zero), hold paths at either corner slower ones, each swap
# only where the other check keeps its margin. A routed repair with new buffers was tried on the top and
# withdrawn: the router's first passes took as long as the whole route, and no run of it ended clean
source flow/load.tcl
read_db $::env(IN)
set ::clock_tree_built 1
set block [ord::get_db_block]
set out [file rootname $::env(OUT)]

# a session of its own on a script file, since a script read from standard input goes on after an error and ends
# with success
proc session {name script} {
  global out
  set stream [open ${out}_$name.tcl w]
  puts $stream $script
  close $stream
  exec openroad -no_init -no_splash -exit ${out}_$name.tcl >@ stdout 2>@ stderr
}

# extraction drops the router's patches from the wires that it reads, so the routed database is extracted in a
# session of its own
file delete ${out}_before.spef
session extract "
  source flow/load.tcl
  read_db $::env(IN)
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef ${out}_before.spef
"
# the extracted wires are read before the constraints, as sign-off reads them: the port budgets count from the
# register at the mean clock arrival, measured when the constraints are read, and measured without wires it was
# one 12 ps earlier than sign-off's (r30: the ECO read +10.1 ps on scan_in[3] to slice 0's scan_in[0], sign-off
# -2.1 ps)
set ::env(SPEF) ${out}_before.spef
source flow/timing.tcl
# the stage's report folder is set after the constraints, since the top's constraints name its report link's ports
# 'reports'
set reports $::env(REPORTS)
file mkdir $reports
report_timing 5_3_eco_before

# flavours from slow to fast, by the kit's suffix
set flavours {R L SL}
set swap_margin 10.0
set slvt_share 0.33
set rounds 20

proc flavour {master} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master - base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc slvt_count {} {
  set count 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr count
    }
  }
  return [list $count $cells]
}

# the SLVT share, counted once and kept by each swap, since a count over every instance for each candidate took most
# of the stage's time
set slvt_cache [slvt_count]
proc swap_cell {inst master} {
  global slvt_cache
  set before [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
  replace_cell [$inst getName] $master
  set after [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
  lset slvt_cache 0 [expr {[lindex $slvt_cache 0] + $after - $before}]
}

proc slvt_room {} {
  global slvt_cache slvt_share
  lassign $slvt_cache slvt cells
  return [expr {$slvt + 1 <= $slvt_share * $cells}]
}

# the cell one step faster (+1) or slower (-1), if the kit has it with the same outline
proc neighbour {inst step} {
  global flavours
  set master [$inst getMaster]
  set parts [flavour [$master getName]]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts base current
  set index [expr {[lsearch $flavours $current] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set other [[ord::get_db] findMaster $base[lindex $flavours $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

# the worst slack of the other check at a cell's outputs, so that a swap that mends one check cannot break the
# other
proc output_slack {inst property} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the cells along the violating paths of one check; cells of the clock network, latches and, unless with_fixed is
# set, hand-placed cells stay. The instance comes from the pin itself: the database keeps a bus bit's brackets
# escaped, so a lookup by the timer's name missed every cell named after a bus bit (19,436 of the top's instances,
# r20), among them every register on a bus
proc path_cells {delay scenes {with_fixed 0} {slack_max 0}} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $slack_max] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ([$inst isFixed] && !$with_fixed) || [on_clock $inst]
          || [regexp {^(DLL|DHL|ICG)} [[$inst getMaster] getName]]} continue
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# the worst slack over the path groups (one path end each)
proc worst {delay scenes} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scenes] {
    set slack [get_property $path_end slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# step: +1 for setup at the slow corner, -1 for hold at both. Setup aims past zero by the release's margin of 10 ps
# and one more, since the flavour recovery that follows keeps 10 ps on every path that it touches
set setup_target 11.0
# step: +1 for setup at the slow corner, -1 for hold at both
set swapped {}
proc mend {delay scenes step other_property {target 0.0}} {
  global rounds swap_margin slvt_share swapped
  for {set round 1} {$round <= $rounds} {incr round} {
    set slack [worst $delay $scenes]
    if {$slack >= $target} break
    set count 0
    foreach inst [path_cells $delay $scenes 0 $target] {
      set other [neighbour $inst $step]
      if {$other eq ""} continue
      if {$step > 0 && [string match *_SL [$other getName]]} {
        if {![slvt_room]} continue
      }
      if {[output_slack $inst $other_property] < $swap_margin} continue
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      swap_cell $inst [$other getName]
      incr count
    }
    puts "[expr {$delay eq "max" ? "setup" : "hold"}] round $round: worst [format %.2f $slack] ps, $count swaps"
    if {$count == 0} break
  }
}

# clock branches first, by the same swaps. The tree was balanced on estimated wires, and the routed ones differ most
# where a clock wire crosses a slice (r14: slices 0 and 3 came 70 ps after the top's mean, and the north band's sample
# registers 80 ps). A group is one slice, seen at its clock pin plus its registers' insertion inside it, or the
# registers of one leaf net that holds a port register. Its private cells, from its leaf driver up for as long as each
# drives nothing else, step one flavour faster when the group stands late of the mean at the slow corner, or slower
# when early, a step a round. Clock-pin slew at the typical corner is left to sign-off, which sees it.
set clock_tolerance 10e-12
proc clock_group_time {group corner} {
  set sum 0
  foreach pin [dict get $group probes] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} {
      error "no clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $times clk $corner]}]
  }
  return [expr {$sum / [llength [dict get $group probes]] + [dict get $group offset]}]
}

proc private_cells {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} break
    lappend cells $inst
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
  }
  return $cells
}

# the slices' insertion inside them, midway between the earliest and latest of the slow view's clock tree paths at
# 20 ps of clock slew, as the tree stage balanced them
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
set slice_offset [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2 * 1e-12}]

set clock_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srch_slice"} continue
  set pin [$inst findITerm clk]
  lappend clock_groups [dict create name [$inst getName] probes [list [sta::find_pin "[$inst getName]/clk"]] \
    offset $slice_offset cells [private_cells [$pin getNet]]]
}
set port_registers {}
foreach pin [concat \
    [get_fanout -from [get_ports {smp_valid smp_sync smp_data[*] rpt_ready}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {smp_ready rpt_valid rpt_data[*]}] -startpoints_only -flat]] {
  if {[sta::Pin_is_top_level_port $pin]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  dict set port_registers [[$clock getNet] getName] 1
}
foreach name [dict keys $port_registers] {
  set net [$block findNet $name]
  set probes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend probes [sta::find_pin "[[$iterm getInst] getName]/CLK"]
  }
  if {![llength $probes]} continue
  lappend clock_groups [dict create name $name probes $probes offset 0 cells [private_cells $net]]
}

# one cell at a time from the leaf up, each measured, and a swap that leaves the group further off is undone; a
# second pass takes the cells a second step
# A swap also stays only if the worst setup slack at SS stays at or above the lesser of its value before the step and
# the step's setup target: r31 slowed the north band's sample registers' leaf drivers by a flavour (tap 16, 20 to 24
# ps early of the mean), which took u_sample/chip_valid_reg to the timebase's clock gates from -11.5 to -24.0 ps,
# and the setup swaps then stopped at +0.11 ps with every data cell on that path already SLVT
sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] - - means
set target [dict get $means slow]
set clock_swaps 0
set clock_setup_floor [expr {min([worst max slow], $setup_target)}]
foreach group $clock_groups {
  set error [expr {[clock_group_time $group slow] - $target}]
  set start $error
  set moved 0
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [dict get $group cells] {
      if {abs($error) <= $clock_tolerance} break
      set other [neighbour $inst [expr {$error > 0 ? 1 : -1}]]
      if {$other eq ""} continue
      set master [[$inst getMaster] getName]
      swap_cell $inst [$other getName]
      sta::worst_slack_cmd max
      set next [expr {[clock_group_time $group slow] - $target}]
      if {abs($next) >= abs($error) || [worst max slow] < $clock_setup_floor} {
        swap_cell $inst $master
        continue
      }
      if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] $master
      }
      set error $next
      incr moved
    }
  }
  if {$moved || abs($error) > $clock_tolerance} {
    puts [format "clock: %s from %+.1f to %+.1f ps of the mean %.1f ps, %d swaps on %d private cells" \
      [dict get $group name] [expr {$start * 1e12}] [expr {$error * 1e12}] [expr {$target * 1e12}] $moved \
      [llength [dict get $group cells]]]
  }
  incr clock_swaps $moved
}
sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] - - means
foreach group $clock_groups {
  set error [expr {[clock_group_time $group slow] - [dict get $means slow]}]
  if {abs($error) > $clock_tolerance} {
    puts [format "clock: %s stays %+.1f ps from the mean" [dict get $group name] [expr {$error * 1e12}]]
  }
}
puts "clock: $clock_swaps swaps on private clock branches"

# the whole clk window next, as flat timing judges it: the earliest early arrival and the latest late one at the
# slow corner without derates, over the top's registers and each slice's registers (its clock pin's arrivals plus
# the slow view's earliest and latest clock tree paths). The tree is balanced on estimated wires, and the routed
# ones leave a tail at each end (r25: 404.3 to 499.4 ps, 95.1 ps of skew, the latest a group of job registers on one
# leaf net and the earliest a merge queue's). A group is the registers of one leaf net, or one slice; the group that
# holds the latest arrival steps its private cells one flavour faster, and the one that holds the earliest one
# slower, one cell a trial. A trial stays only if it moves its own end of the group inward without taking the
# group past the other end of the window, and setup at the slow corner and hold at both keep the lesser of zero
# and their slack before it; a group that no trial moves is left where it is
set window_target 85.0
set window_trials 0
set window_kept 0
# the constraints' on-chip variation scales every delay of a clock path, so the arrivals without it are the derated
# ones divided by the factor
set stream [open $::env(SDC)]
set sdc_text [read $stream]
close $stream
foreach side {early late} {
  if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+(\\S+)\\s*$" $sdc_text -> factor($side)]} {
    error "no plain set_timing_derate -$side in $::env(SDC)"
  }
}
proc clock_edges {pin} {
  global factor
  set vertex [lindex [$pin vertices] 0]
  set early [::clock_arrival::edges $vertex rise min]
  set late [::clock_arrival::edges $vertex rise max]
  if {![dict exists $early {clk slow rise}] || ![dict exists $late {clk slow rise}]} {
    return {}
  }
  return [list [expr {[dict get $early {clk slow rise}] * 1e12 / $factor(early)}] \
    [expr {[dict get $late {clk slow rise}] * 1e12 / $factor(late)}]]
}
proc window_group {group} {
  set early 1e30
  set late -1e30
  lassign [dict get $group offsets] early_offset late_offset
  foreach pin [dict get $group probes] {
    lassign [clock_edges $pin] pin_early pin_late
    set early [expr {min($early, $pin_early + $early_offset)}]
    set late [expr {max($late, $pin_late + $late_offset)}]
  }
  return [list $early $late]
}
set window_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srch_slice"} continue
  lappend window_groups [dict create name [$inst getName] probes [list [sta::find_pin "[$inst getName]/clk"]] \
    offsets $insertion cells [private_cells [[$inst findITerm clk] getNet]]]
}
sta::worst_slack_cmd max
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne "rise" || [clock_edges $pin] eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
  dict lappend leaves [[$iterm getNet] getName] $pin
}
dict for {name probes} $leaves {
  lappend window_groups [dict create name $name probes $probes offsets {0 0} \
    cells [private_cells [$block findNet $name]]]
}
proc window {} {
  global window_groups
  set times {}
  foreach group $window_groups {
    lappend times [window_group $group]
  }
  return $times
}
proc extreme {times index pick} {
  set best 0
  for {set i 1} {$i < [llength $times]} {incr i} {
    if {[tcl::mathfunc::$pick [lindex $times $i $index] [lindex $times $best $index]] != [lindex $times $best $index]} {
      set best $i
    }
  }
  return $best
}
set times [window]
set start_early [lindex $times [extreme $times 0 min] 0]
set start_late [lindex $times [extreme $times 1 max] 1]
set setup_floor [expr {min(0.0, [worst max slow])}]
set hold_floor [expr {min(0.0, [worst min $corners])}]
set stuck {}
while {$window_trials < 400} {
  set low [extreme $times 0 min]
  set high [extreme $times 1 max]
  set early [lindex $times $low 0]
  set late [lindex $times $high 1]
  if {$late - $early <= $window_target} break
  # the late end first, then the early one
  set moved 0
  foreach {index side step} [list $high late 1 $low early -1] {
    if {[dict exists $stuck $index,$side]} continue
    set group [lindex $window_groups $index]
    foreach inst [dict get $group cells] {
      set other [neighbour $inst $step]
      if {$other eq ""} continue
      if {$step > 0 && [string match *_SL [$other getName]]} {
        if {![slvt_room]} continue
      }
      set master [[$inst getMaster] getName]
      swap_cell $inst [$other getName]
      incr window_trials
      sta::worst_slack_cmd max
      lassign [window_group $group] group_early group_late
      set keep [expr {$side eq "late" ? $group_late < $late : $group_early > $early}]
      set keep [expr {$keep && $group_early > $early && $group_late < $late}]
      if {$keep} {
        set setup_now [worst max slow]
        set hold_now [worst min $corners]
        set keep [expr {$setup_now >= $setup_floor && $hold_now >= $hold_floor}]
      }
      if {$keep} {
        if {![dict exists $swapped [$inst getName]]} {
          dict set swapped [$inst getName] $master
        }
        set setup_floor [expr {min(0.0, $setup_now)}]
        set hold_floor [expr {min(0.0, $hold_now)}]
        incr window_kept
        set moved 1
        puts [format "window: %s, %s end from %.1f to %.1f ps by %s" [dict get $group name] $side \
          [expr {$side eq "late" ? $late : $early}] [expr {$side eq "late" ? $group_late : $group_early}] \
          [$other getName]]
        lset times $index [list $group_early $group_late]
        break
      }
      swap_cell $inst $master
    }
    if {$moved} break
    dict set stuck $index,$side 1
    puts "window: [dict get $group name] stays at its $side end"
  }
  if {!$moved} break
  # a swap changes the load of the net above it, and so its neighbours' arrivals a little
  if {$window_kept % 10 == 0} {
    sta::worst_slack_cmd max
    set times [window]
  }
}
sta::worst_slack_cmd max
set times [window]
set end_early [lindex $times [extreme $times 0 min] 0]
set end_late [lindex $times [extreme $times 1 max] 1]
puts [format "window: clk from %.1f to %.1f ps (%.1f ps) to %.1f to %.1f ps (%.1f ps), %d trials, %d kept, over %d groups" \
  $start_early $start_late [expr {$start_late - $start_early}] $end_early $end_late [expr {$end_late - $end_early}] \
  $window_trials $window_kept [llength $window_groups]]

# slew at the slow corner next: the driver of a load over the library's limit of 320 ps, which sign-off holds, steps
# one flavour faster, where hold keeps its margin at the driver's outputs and within the SLVT share. The routed
# wires that cross a slice couple to their neighbours on M7 and came out slower than their estimate (r14: 22 pins
# over the limit). Clock drivers are left to the clock step.
set slew_limit 320.0
proc slew_drivers {limit} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        dict set drivers [$inst getName] $inst
        break
      }
    }
  }
  return [dict values $drivers]
}
set slew_swaps 0
for {set round 1} {$round <= 2} {incr round} {
  sta::worst_slack_cmd max
  set drivers [slew_drivers $slew_limit]
  set count 0
  foreach inst $drivers {
    set other [neighbour $inst 1]
    if {$other eq ""} continue
    if {[string match *_SL [$other getName]]} {
      if {![slvt_room]} continue
    }
    if {[output_slack $inst slack_min] < $swap_margin} continue
    if {![dict exists $swapped [$inst getName]]} {
      dict set swapped [$inst getName] [[$inst getMaster] getName]
    }
    swap_cell $inst [$other getName]
    incr count
  }
  puts "slew round $round: [llength $drivers] drivers over $slew_limit ps at a load, $count swaps"
  incr slew_swaps $count
  if {$count == 0} break
}

# a swap that sped a cell may break hold elsewhere through a shared input, so hold comes last
set before_setup [worst max slow]
set before_hold [worst min $corners]
mend max slow 1 slack_min $setup_target
mend min $corners -1 slack_max

# hold endpoints that the rounds leave, where every cell on the path has less than the setup margin at its outputs
# (r19: one endpoint at -0.51 ps, no swap found): each cell tries one flavour slower, measured, and the swap stays
# only if hold gets better and setup stays at or above the lesser of zero and its slack before the swap. Hand-placed
# cells take part here: a swap keeps the outline and the place, and each one is measured against both checks, port
# paths included (r20: the one endpoint left runs from a hand-placed sample register through a hold buffer that is
# already the slowest flavour)
set hold_trials 0
set hold_kept 0
if {[worst min $corners] < 0} {
  foreach inst [path_cells min $corners 1] {
    set before_hold_trial [worst min $corners]
    if {$before_hold_trial >= 0} break
    set other [neighbour $inst -1]
    if {$other eq ""} continue
    set setup_floor [expr {min(0.0, [worst max slow])}]
    set master [[$inst getMaster] getName]
    swap_cell $inst [$other getName]
    incr hold_trials
    if {[worst min $corners] > $before_hold_trial && [worst max slow] >= $setup_floor} {
      if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] $master
      }
      incr hold_kept
    } else {
      swap_cell $inst $master
    }
  }
  puts [format "hold trials: %d swaps tried, %d kept, hold now %.2f ps" $hold_trials $hold_kept [worst min $corners]]
}

# the swaps must leave every outline where it was, or the wires would no longer fit
set changed 0
dict for {name master} $swapped {
  set inst [$block findInst $name]
  set old [[ord::get_db] findMaster $master]
  set new [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$name changed its outline from $master to [$new getName]"
  }
  if {$master ne [$new getName]} {
    incr changed
  }
}
lassign [slvt_count] slvt cells
puts [format "eco: %d cells swapped; in this session setup %.2f to %.2f ps, hold %.2f to %.2f ps; SLVT %d of %d cells\
  (%.1f%%)" $changed $before_setup [worst max slow] $before_hold [worst min $corners] $slvt $cells \
  [expr {100.0 * $slvt / $cells}]]
write_db $::env(OUT)

# after swaps the session's incremental timing read paths up to a period off at the fast corner, which a new
# session did not, so the stage's figures come from a session of its own on the written database
session report "
  source flow/load.tcl
  read_db $::env(OUT)
  set ::clock_tree_built 1
  set ::env(SPEF) ${out}_before.spef
  source flow/timing.tcl
  report_timing 5_3_eco
"
