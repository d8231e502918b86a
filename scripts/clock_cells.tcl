foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN)
set block [ord::get_db_block]

# liberty pins by master, looked up once
proc lib_pin {master terminal} {
  global lib_pins
  set key "$master/$terminal"
  if {![info exists lib_pins($key)]} {
    set lib_pins($key) [lindex [get_lib_pins -quiet */$key] 0]
  }
  return $lib_pins($key)
}

proc lib_cell {master} {
  global lib_cells
  if {![info exists lib_cells($master)]} {
    set lib_cells($master) [lindex [get_lib_cells -quiet */$master] 0]
  }
  return $lib_cells($master)
}

# a register reached on a data pin passes no clock on
proc sequential {cell} {
  foreach port [get_lib_pins -quiet -of_objects $cell] {
    if {[get_property $port is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc plain {name} {
  string map {\\ {}} $name
}

# walk the clock from its port
set clock_port [$block findBTerm $::env(CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "FAIL  no net on port $::env(CLOCK)"
  exit 1
}
set queue [list [list [$clock_port getNet] 0]]
set seen [dict create]
set rows {}
set failures 0

while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1

  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set terminal [[$iterm getMTerm] getName]
    set name [plain [$inst getName]]

    # memories and hardened blocks end the walk at their clock pin
    if {[$master isBlock]} {
      lappend rows [list macro $name $master_name $depth $terminal]
      continue
    }

    set cell [lib_cell $master_name]
    set pin [lib_pin $master_name $terminal]
    if {$cell eq "" || $pin eq ""} {
      puts "FAIL  $name ($master_name): no liberty pin $terminal"
      incr failures
      continue
    }
    if {[get_property $pin is_register_clock]} {
      lappend rows [list register $name $master_name $depth $terminal]
      continue
    }
    if {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } elseif {[get_property $pin is_clock]} {
      set kind clock_gate
    } else {
      set kind other
    }
    lappend rows [list $kind $name $master_name $depth $terminal]
    if {$kind eq "other" && [sequential $cell]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
}

# the list, then the counts
set out [open $::env(OUT) w]
puts $out "kind\tinstance\tcell\tdepth\tpin"
set counts [dict create buffer 0 inverter 0 clock_gate 0 other 0 register 0 macro 0]
foreach row $rows {
  puts $out [join $row \t]
  dict incr counts [lindex $row 0]
}
close $out

set deepest 0
foreach row $rows {
  set deepest [expr {max($deepest, [lindex $row 3])}]
}
puts "$::env(CLOCK) of $::env(IN): [dict size $seen] nets, at most $deepest cells from the port to a clock pin"
dict for {kind count} $counts {
  puts [format "FIGURE clock_cells_%s %d" $kind $count]
}
if {[dict get $counts register] == 0} {
  puts "FAIL  no register clock pin on $::env(CLOCK)"
  incr failures
}
if {$failures > 0} {
  exit 1
}
