if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# a driver with no load has no wire to extract, so only drivers with loads count against the parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set drivers 0
  set loaded {}
  foreach name [split $report \n] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr drivers
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      set others [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - 1 : 0}]
    } else {
      set net [get_nets -quiet $name]
      set others [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
    }
    if {$others > 0} {
      lappend loaded $name
    }
  }
  puts "unannotated drivers: $drivers, with loads: [llength $loaded]"
  foreach name $loaded {
    puts "  with loads, no parasitics: $name"
  }
}

if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
}
