foreach lib [concat $::env(LIBS) $::env(MEMORY_LIBS)] {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# corner of each library, from its header
set corners [dict create]
foreach lib [concat $::env(LIBS) $::env(MEMORY_LIBS)] {
  set channel [open [expr {[string match *.gz $lib] ? "|gzip -dc $lib" : $lib}]]
  set header [read $channel 8000]
  catch {close $channel}
  if {![regexp {library\s*\(\s*"?([^)"]+)"?\s*\)} $header -> library] ||
      ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature] ||
      ![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]} {
    puts "FAIL  no library name, temperature or voltage in the header of $lib"
    exit 1
  }
  dict set corners [format "%g C, %g V" $temperature $voltage] $library 1
}
dict for {corner libraries} $corners {
  puts "libraries at $corner: [join [lsort [dict keys $libraries]] {, }]"
}

# leakage of each leaf, summed by kind and flavour
set sums [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    set kind "memory $cell"
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
    set kind "cells ${flavour}VT"
  } else {
    set kind "block $cell"
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  dict update sums $kind entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
    set entry [list [incr count] [expr {$total + $leakage}]]
  }
}

set cells 0.0
dict for {kind entry} [lsort -stride 2 -index 0 $sums] {
  lassign $entry count total
  puts [format "%-26s %6d instances %9.4f mW" $kind $count [expr {1e3 * $total}]]
  if {[string match "cells *" $kind]} {
    set cells [expr {$cells + $total}]
  }
}
puts [format "FIGURE leakage_cells_mw %.4f" [expr {1e3 * $cells}]]
