source flow/load.tcl
read_db $::env(IN)
set ::clock_tree_built 1

# the typical corner too, for its leakage
set ::env(CORNER) {slow fast typical}
set corners $::env(CORNER)
set out [file rootname $::env(OUT)]
set stage [file tail $out]

# a session of its own on a script file, since a script read from standard input goes on after an error and ends
# with success
proc session {name script} {
  global out
  set stream [open ${out}_$name.tcl w]
  puts $stream $script
  close $stream
  exec openroad -no_init -no_splash -exit ${out}_$name.tcl >@ stdout 2>@ stderr
}

# extraction drops the router's patches from the wires that it reads, so it runs in a session of its own; a flavour
# swap moves no wire, so the same parasitics serve after the swaps
file delete $out.spef
session extract "
  source flow/load.tcl
  read_db $::env(IN)
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out.spef
"
# the extracted wires are read before the constraints, as sign-off reads them, since the port budgets count from
# the register at the mean clock arrival measured when the constraints are read (flow/eco.tcl)
set ::env(SPEF) $out.spef
source flow/timing.tcl
# the stage's report folder is set after the constraints, since the top's constraints name its report link's ports
# 'reports'
set reports $::env(REPORTS)
file mkdir $reports
report_timing ${stage}_before

# the stage's figures, kept as text so that the closing session defines the same procs
set figure_procs {
  proc worst {delay scene} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
  }

  # the worst setup slack of the paths through a cell, and the pin that has it
  proc through {cell} {
    set worst 1e30
    set worst_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    return [list $worst $worst_pin]
  }

  proc report_text {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
  }

  # leakage of the whole level and of its own cells, the macros taken out
  proc leakage {corner} {
    set text [report_text [list report_power -corner $corner -digits 6]]
    foreach group {Macro Total} {
      if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)]} {
        error "no $group row in the power report at $corner"
      }
    }
    return [list [expr {$watts(Total) * 1e3}] [expr {($watts(Total) - $watts(Macro)) * 1e3}]]
  }

  proc figures {label} {
    set figures {SL 0 L 0 R 0}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr figures $flavour
      }
    }
    set cells [expr {[dict get $figures SL] + [dict get $figures L] + [dict get $figures R]}]
    puts [format "%s: %d cells, SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)" $label $cells \
      [dict get $figures SL] [expr {100.0 * [dict get $figures SL] / $cells}] \
      [dict get $figures L] [expr {100.0 * [dict get $figures L] / $cells}] \
      [dict get $figures R] [expr {100.0 * [dict get $figures R] / $cells}]]

    foreach corner {slow typical} name {SS TT} {
      lassign [leakage $corner] total own
      puts [format "%s: leakage at %s %.6f mW, of which cells %.6f mW" $label $name $total $own]
      dict set figures leakage_$corner $own
    }

    dict set figures setup [worst max slow]
    foreach corner {slow fast typical} {
      dict set figures hold_$corner [worst min $corner]
    }
    puts [format "%s: setup at SS %+.2f ps; hold at SS %+.2f ps, FF %+.2f ps, TT %+.2f ps" $label \
      [dict get $figures setup] [dict get $figures hold_slow] [dict get $figures hold_fast] \
      [dict get $figures hold_typical]]

    foreach check {max_slew max_capacitance max_fanout} {
      dict set figures $check [regexp -all {VIOLATED} [report_text [list report_check_types -$check -violators]]]
    }
    dict set figures slew_slack [sta::max_slew_check_slack]
    puts [format "%s: limit violators: slew %d, capacitance %d, fanout %d; least slew slack %.1f ps" $label \
      [dict get $figures max_slew] [dict get $figures max_capacitance] [dict get $figures max_fanout] \
      [dict get $figures slew_slack]]
    return $figures
  }
}
eval $figure_procs
set before [figures before]

# a swapped cell keeps 10 ps of setup on every path through it at SS. Every endpoint keeps its setup, or 10 ps, and
# its hold at every corner, or 5 ps, whichever is less; the hold margin covers sign-off's own extraction. A slack
# counts as kept within 0.01 ps
set setup_margin 10.0
set hold_margin 5.0
set tolerance 0.01

# the kit's cell one flavour slower (+1) or faster (-1) with the same outline, if there is one
set flavours {SL L R}
proc step {cell direction} {
  global flavours
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [get_property $cell ref_name] -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavours $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set other [[ord::get_db] findMaster $base[lindex $flavours $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return [$other getName]
}

# setup paths under the margin at SS first step one flavour faster, every cell on them a step a round, where hold keeps
# its margin at the cell's outputs at every corner, so that the recovery starts from every endpoint at the margin or
# more: it can only keep a slack. The slice's route left rst_n to u_walsh/u_walsh1/rdata[30]_reg at +9.74 ps (r31)
# and had no other step to mend it. Registers, latches and clock cells keep their flavours, as in the recovery, and
# these swaps are not taken back by the checks below
set mend_target [expr {$setup_margin + 1.0}]
set mended {}
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $mend_target -group_path_count 200 \
    -endpoint_path_count 1]
  if {![llength $paths]} break
  set seen {}
  set count 0
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin]} continue
      set cell [$pin instance]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[regexp {^(TAPCELL|FILLER|DECAP|DLL|DHL|ICG)} [get_property $cell ref_name]]} continue
      set skip 0
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $cell_pin]} {
          set skip 1
        } elseif {[get_property $cell_pin direction] eq "output"} {
          set slack [get_property $cell_pin slack_min]
          if {[string is double -strict $slack] && $slack < 2 * $hold_margin} {
            set skip 1
          }
        }
      }
      set faster [step $cell -1]
      if {$skip || $faster eq ""} continue
      if {![dict exists $mended $name]} {
        dict set mended $name [get_property $cell ref_name]
      }
      replace_cell $cell $faster
      incr count
    }
  }
  puts [format "setup mend round %d: %d paths under %.1f ps, %d cells one flavour faster" $round [llength $paths] \
    $mend_target $count]
  if {!$count} break
}
puts [format "setup mend: %d cells faster, setup at SS now %+.2f ps" [dict size $mended] [worst max slow]]

proc endpoint_slacks {delay scenes margin} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scenes -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $path_end $pin]
    }
  }
  return $slacks
}
set setup_start [endpoint_slacks max slow $setup_margin]
set hold_start [endpoint_slacks min $corners $hold_margin]
puts "endpoints under the margins: [dict size $setup_start] for setup at SS, [dict size $hold_start] for hold"

# a hardened level keeps the worst slack of each port's paths, setup and hold, rising and falling, so that its timing
# views, on which the level above was closed, stay as they are (r23's first run held only the worse edge, and the
# slice's rst_n setup arc grew by 5.3 ps on the rising edge)
set keep_port_slack [expr {[info exists ::env(KEEP_PORT_SLACK)] && $::env(KEEP_PORT_SLACK)}]
set ports [concat [all_inputs -no_clocks] [all_outputs]]
proc port_slacks {} {
  global ports
  set slacks {}
  foreach port $ports {
    foreach delay {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${delay}_$edge]
        if {[string is double -strict $slack] && $slack < 1e29} {
          dict set slacks "[get_full_name $port] $delay $edge" $slack
        }
      }
    }
  }
  return $slacks
}
set port_start {}
if {$keep_port_slack} {
  set port_start [port_slacks]
  puts "port slacks kept: [dict size $port_start]"
}

# cells that may step slower: kit logic cells, neither latches nor clock gates nor on the clock network, nor registers.
# The constraints count the port budgets from the register whose clock arrives nearest the mean, chosen when a
# session reads them. A register's flavour changes its clock pin's load, so after register
# swaps a new session chose another register (a scratch run on r25's routed top after the ECO stage's window step:
# u_dispatch/context_jobs[0][3]_reg in place of [1][0]), and the rpt_ready paths read +7.57 ps there against +10.07 ps
# in the stage, which failed the stage's check. Without register swaps the choice stays, and the check passed at
# +10.12 ps
set eligible {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP|DLL|DHL|ICG)} $master] || ![regexp {_ASAP7_75t_(SL|L)$} $master]} continue
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  if {!$clocked && [step $cell 1] ne ""} {
    lappend eligible [list [get_full_name $cell] $cell]
  }
}
set eligible [lsort -index 0 $eligible]
puts "cells that may step slower: [llength $eligible]"

# where every endpoint keeps 10 ps, so does every path through a swapped cell; only the cells that feed an endpoint
# under the margin need their own check
set cone {}
if {[dict size $setup_start]} {
  set endpoint_pins {}
  dict for {name record} $setup_start {
    lappend endpoint_pins [lindex $record 2]
  }
  foreach cell [get_fanin -to $endpoint_pins -flat -only_cells] {
    dict set cone [get_full_name $cell] 1
  }
}
puts "cells that feed an endpoint under the setup margin: [dict size $cone]"

# the cells of a pool that can have moved a path: those on it, the other loads of its nets, the registers on the
# clock nets of its two ends, whose clock pins load those nets, and the drivers of the other inputs of its cells two
# levels back, since a pin takes the worst slew of all its arcs
proc path_culprits {path_end pool} {
  set found {}
  set points [get_property $path_end points]
  set ends [list [lindex $points 0] [lindex $points end]]
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    set nets [list [$pin net]]
    if {![sta::Pin_is_top_level_port $pin]} {
      set inst [$pin instance]
      dict set cells [get_full_name $inst] $inst
      if {$point in $ends} {
        foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
          if {[get_property $clock_pin is_clock]} {
            lappend nets [$clock_pin net]
          }
        }
      }
    }
    foreach net $nets {
      if {$net eq "NULL" || $net eq ""} continue
      foreach load [get_pins -of_objects $net] {
        if {![sta::Pin_is_top_level_port $load]} {
          dict set found [get_full_name [$load instance]] 1
        }
      }
    }
  }
  for {set level 0} {$level < 2} {incr level} {
    set drivers {}
    dict for {name inst} $cells {
      dict set found $name 1
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [$pin net]
        if {$net eq "NULL" || $net eq "" || [get_property $pin is_clock]} continue
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
          if {![sta::Pin_is_top_level_port $driver]} {
            dict set drivers [get_full_name [$driver instance]] [$driver instance]
          }
        }
      }
    }
    set cells $drivers
  }
  dict for {name inst} $cells {
    dict set found $name 1
  }
  set culprits {}
  foreach name [dict keys $found] {
    if {[dict exists $pool $name]} {
      lappend culprits $name
    }
  }
  return $culprits
}

# the share of a swapped cell's delay that a step back saves, from the least ratio of the kit's cells at SS (LVT
# 1.14 times SLVT, RVT 1.20 times LVT), so that a path takes back rather too many cells than too few. A register at
# either end moves the path by its clock-to-output or setup time, which the path's points leave out, and counts
# 10 ps
set step_back {L 0.12 R 0.16}
set register_step 10.0

# the cells of a pool on a setup path that fell short, most saving first, until the estimated savings cover the
# shortfall; cells chosen for earlier paths count first
proc setup_culprits {path_end shortfall pool chosen_name} {
  global step_back register_step
  upvar 1 $chosen_name chosen
  set first {}
  set last {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[sta::Pin_is_top_level_port $pin]} continue
    set name [get_full_name [$pin instance]]
    if {![dict exists $pool $name]} continue
    if {![dict exists $first $name]} {
      dict set first $name [get_property $point arrival]
    }
    dict set last $name [get_property $point arrival]
  }
  set savings {}
  dict for {name arrival} $first {
    set delay [expr {[dict get $last $name] - $arrival}]
    regexp {_(L|R)$} [get_property [lindex [dict get $pool $name] 0] ref_name] -> flavour
    set saving [expr {$delay > 0 ? $delay * [dict get $step_back $flavour] : $register_step}]
    if {[dict exists $chosen $name]} {
      set shortfall [expr {$shortfall - $saving}]
    } else {
      lappend savings [list $name $saving]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $savings] {
    if {$shortfall <= 0} break
    lassign $entry name saving
    dict set chosen $name 1
    set shortfall [expr {$shortfall - $saving}]
  }
  return $shortfall
}

# a setup path that fell short takes back cells of the batch on it, then earlier swaps on it, then those that load
# its nets or drive its cells' other inputs
proc mend_setup {path_end shortfall batch earlier chosen_name} {
  upvar 1 $chosen_name chosen
  set shortfall [setup_culprits $path_end $shortfall $batch chosen]
  if {$shortfall > 0} {
    set shortfall [setup_culprits $path_end $shortfall $earlier chosen]
  }
  if {$shortfall <= 0} {
    return 1
  }
  set found [path_culprits $path_end $batch]
  if {![llength $found]} {
    set found [path_culprits $path_end $earlier]
  }
  foreach name $found {
    dict set chosen $name 1
  }
  return [llength $found]
}

# the cells to take back after a timing update; a failure that no swap explains takes back the whole batch
proc broken {batch} {
  global swapped setup_margin hold_margin tolerance setup_start hold_start keep_port_slack port_start corners cone
  global slew_ceiling electrical_start
  set chosen {}
  set failures {}
  set earlier {}
  dict for {name record} $swapped {
    if {![dict exists $batch $name]} {
      dict set earlier $name $record
    }
  }

  # setup endpoints under their margins
  set covered {}
  dict for {name record} [endpoint_slacks max slow $setup_margin] {
    lassign $record slack path_end
    set floor [expr {[dict exists $setup_start $name] ? [lindex [dict get $setup_start $name] 0] : $setup_margin}]
    if {$slack >= $floor - $tolerance} continue
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![sta::Pin_is_top_level_port $pin]} {
        dict set covered [get_full_name [$pin instance]] 1
      }
    }
    if {![mend_setup $path_end [expr {$floor - $slack + 1.0}] $batch $earlier chosen]} {
      lappend failures "setup at $name [format %.2f $slack] ps"
    }
  }

  # swapped cells under the setup margin on paths to those endpoints, each on its worst path unless an endpoint's
  # path took it in
  set short {}
  dict for {name record} [dict merge $swapped $batch] {
    if {![dict exists $cone $name] || [dict exists $covered $name]} continue
    lassign [through [lindex $record 0]] slack pin
    if {$slack < $setup_margin} {
      lappend short [list $name $slack $pin]
    }
  }
  foreach entry [lsort -real -index 1 $short] {
    lassign $entry name slack pin
    if {[dict exists $covered $name]} continue
    set path_end ""
    foreach side {-through -to -from} {
      if {$path_end eq ""} {
        set path_end [lindex [find_timing_paths $side $pin -path_delay max -scenes slow] 0]
      }
    }
    if {$path_end eq ""} {
      dict set chosen $name 1
      continue
    }
    foreach point [get_property $path_end points] {
      set point_pin [get_property $point pin]
      if {![sta::Pin_is_top_level_port $point_pin]} {
        dict set covered [get_full_name [$point_pin instance]] 1
      }
    }
    if {![mend_setup $path_end [expr {$setup_margin - $slack + 1.0}] $batch $earlier chosen]} {
      dict set chosen $name 1
    }
  }

  # hold endpoints under their margins, and ports that lost slack, with every cell that can have moved them
  dict for {name record} [endpoint_slacks min $corners $hold_margin] {
    lassign $record slack path_end
    if {[dict exists $hold_start $name] && $slack >= [lindex [dict get $hold_start $name] 0] - $tolerance} continue
    set found [path_culprits $path_end $batch]
    if {![llength $found]} {
      set found [path_culprits $path_end $earlier]
    }
    if {![llength $found]} {
      lappend failures "hold at $name [format %.2f $slack] ps"
    }
    foreach culprit $found {
      dict set chosen $culprit 1
    }
  }
  if {$keep_port_slack} {
    dict for {key slack} [port_slacks] {
      if {[dict exists $port_start $key] && $slack >= [dict get $port_start $key] - $tolerance} continue
      lassign $key port delay edge
      set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-${edge}_from" : "-${edge}_to"}]
      set path_end [lindex [find_timing_paths $side [get_ports $port] -path_delay $delay \
        -scenes [expr {$delay eq "max" ? "slow" : $corners}]] 0]
      set found {}
      if {$path_end ne ""} {
        set found [path_culprits $path_end $batch]
        if {![llength $found]} {
          set found [path_culprits $path_end $earlier]
        }
      }
      if {![llength $found]} {
        lappend failures "port $key [format %.3f $slack] ps, kept [format %.3f [dict get $port_start $key]] ps"
      }
      foreach culprit $found {
        dict set chosen $culprit 1
      }
    }
  }

  # slew on the nets that a swapped cell drives, against a ceiling under the library's limit
  dict for {name record} $batch {
    foreach pin [get_pins -of_objects [lindex $record 0] -filter "direction == output"] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} continue
      foreach load [get_pins -of_objects $net] {
        if {[get_property $load slew_max] > $slew_ceiling} {
          dict set chosen $name 1
        }
      }
    }
  }

  # and no new violator of a slew or capacitance limit
  if {[sta::max_slew_violation_count] > [dict get $electrical_start slew]
      || [sta::max_capacitance_violation_count] > [dict get $electrical_start capacitance]} {
    set found 0
    foreach line [split [report_text {report_check_types -max_slew -max_capacitance -violators}] \n] {
      if {![string match *VIOLATED* $line]} continue
      set pin [sta::find_pin [lindex $line 0]]
      if {$pin eq "NULL" || $pin eq ""} continue
      foreach load [get_pins -of_objects [$pin net]] {
        set name [get_full_name [$load instance]]
        if {[dict exists $batch $name]} {
          dict set chosen $name 1
          incr found
        }
      }
    }
    if {!$found} {
      lappend failures "new slew or capacitance violators"
    }
  }

  if {[llength $failures] && ![dict size $chosen]} {
    puts "no swap explains [join [lrange $failures 0 9] {, }]; the batch goes back"
    return [dict keys $batch]
  }
  return [dict keys $chosen]
}

# RVT drives less, so the nets that a swapped cell drives keep their slew under 90% of the library's 320 ps
set slew_ceiling 288.0
set electrical_start [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]

# SLVT to LVT first, since it saves about ten times as much a cell as LVT to RVT. A pass swaps every cell whose
# worst setup slack clears the margin by the pass's guard, times the result, and takes cells back on the paths that
# fell short until none does: a cell of the batch to its flavour before the pass, an earlier swap one flavour
set swapped {}
set passes 0
foreach from {SL L} {
  foreach guard {30 5} {
    incr passes
    set start [clock seconds]
    set batch {}
    foreach entry $eligible {
      lassign $entry name cell
      if {![string match *_ASAP7_75t_$from [get_property $cell ref_name]]} continue
      if {[lindex [through $cell] 0] < $setup_margin + $guard} continue
      dict set batch $name [list $cell [get_property $cell ref_name]]
    }
    set tried [dict size $batch]
    dict for {name record} $batch {
      lassign $record cell master
      if {![dict exists $swapped $name]} {
        dict set swapped $name $record
      }
      if {![replace_cell $cell [step $cell 1]]} {
        error "$name cannot take [step $cell 1]"
      }
    }

    set taken 0
    set checks 0
    while 1 {
      incr checks
      set culprits [broken $batch]
      if {![llength $culprits]} break
      foreach name $culprits {
        if {[dict exists $batch $name]} {
          lassign [dict get $batch $name] cell master
          dict unset batch $name
        } else {
          lassign [dict get $swapped $name] cell
          set master [step $cell -1]
        }
        replace_cell $cell $master
        if {$master eq [lindex [dict get $swapped $name] 1]} {
          dict unset swapped $name
        }
        incr taken
      }
    }
    puts [format "pass %d, %s to the next flavour, guard %d ps: %d swapped, %d taken back after %d checks in %d s;\
      setup %+.2f ps, hold %+.2f ps" $passes $from $guard $tried $taken $checks [expr {[clock seconds] - $start}] \
      [worst max slow] [worst min $corners]]
  }
}

# the swaps must leave every outline where it was, or the wires would no longer fit
proc write_swaps {} {
  global reports stage swapped
  set stream [open $reports/$stage.swaps.txt w]
  dict for {name record} $swapped {
    lassign $record cell master
    set old [[ord::get_db] findMaster $master]
    set new [[sta::sta_to_db_inst $cell] getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "$name changed its outline from $master to [$new getName]"
    }
    puts $stream "$name $master [$new getName]"
  }
  close $stream
}
puts "recover: [dict size $swapped] cells swapped in $passes passes"

# the figures again in a session of its own on the written database, which holds the result to the margins and fails
# the stage on a miss. A new session can read a path worse than the stage's own timing did (see the registers above),
# so the swapped cells that it finds under the setup margin go back to their flavours before the stage, and the check
# runs again, up to three times
set check_script "
  source flow/load.tcl
  read_db $::env(OUT)
  set ::clock_tree_built 1
  set ::env(CORNER) {$corners}
  set ::env(SPEF) $out.spef
  source flow/timing.tcl
  report_timing $stage
  $figure_procs
  set after \[figures after\]
  set before {$before}
  set misses {}

  set stream \[open $reports/$stage.swaps.txt\]
  set takeback \[open ${out}_takeback.txt w\]
  set count 0
  while {\[gets \$stream line\] >= 0} {
    set slack \[lindex \[through \[sta::find_instance \[lindex \$line 0\]\]\] 0\]
    if {\$slack < $setup_margin} {
      lappend misses \"\[lindex \$line 0\] has \$slack ps of setup\"
      puts \$takeback \[lindex \$line 0\]
    }
    incr count
  }
  close \$stream
  close \$takeback
  set limit \[expr {min(\[dict get \$before setup\], $setup_margin) - $tolerance}\]
  if {\[dict get \$after setup\] < \$limit} {
    lappend misses \"setup \[dict get \$after setup\] ps, under \$limit ps\"
  }
  foreach corner {slow fast typical} {
    set limit \[expr {min(\[dict get \$before hold_\$corner\], $hold_margin) - $tolerance}\]
    if {\[dict get \$after hold_\$corner\] < \$limit} {
      lappend misses \"hold at \$corner \[dict get \$after hold_\$corner\] ps, under \$limit ps\"
    }
  }
  foreach check {max_slew max_capacitance max_fanout} {
    if {\[dict get \$after \$check\] > \[dict get \$before \$check\]} {
      lappend misses \"\$check violators \[dict get \$after \$check\], before \[dict get \$before \$check\]\"
    }
  }
  foreach corner {slow typical} name {SS TT} {
    puts \[format \"recover: cell leakage at %s %.6f to %.6f mW (%.3f)\" \$name \[dict get \$before leakage_\$corner\] \\
      \[dict get \$after leakage_\$corner\] \[expr {\[dict get \$after leakage_\$corner\] / \[dict get \$before leakage_\$corner\]}\]\]
  }
  if {\[llength \$misses\]} {
    error \"recover: \[join \$misses {; }\]\"
  }
  puts \"recover: \$count swapped cells keep $setup_margin ps of setup, and every margin holds\"
"

for {set attempt 1} {1} {incr attempt} {
  write_swaps
  write_db $::env(OUT)
  file delete ${out}_takeback.txt
  if {![catch {session check $check_script} message]} break
  set names {}
  if {[file exists ${out}_takeback.txt]} {
    set stream [open ${out}_takeback.txt]
    set names [split [string trim [read $stream]] \n]
    close $stream
  }
  if {$attempt >= 3 || ![llength $names]} {
    error $message
  }
  foreach name $names {
    lassign [dict get $swapped $name] cell master
    replace_cell $cell $master
    dict unset swapped $name
  }
  puts "recover: the check's session found [llength $names] swapped cells under $setup_margin ps of setup; they go\
    back to their flavours before the stage"
}
