# arcs over the clock-pin and data-pin slews that the parent gives; write_timing_model takes the clock at the
# port's slew and leaves the derates out of setup and hold, so it gives the clock arcs at each clock slew and the
# checks are measured here, with the derates in
set clock [all_clocks]
if {[llength $clock] != 1} {
  error "a view over slews is made for one clock, not [llength $clock]"
}
set clock_ports [get_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni [lmap clock_port $clock_ports {get_name $clock_port}]} {
    lappend inputs $port
  }
}
set tables [file rootname $::env(OUT)]_slews
file mkdir $tables

foreach slew $::env(SLEWS) {
  set_input_transition $slew $clock_ports
  write_timing_model -library_name $library -cell_name $::env(DESIGN) $tables/model_$slew.lib
}

# the clock and data slews act on separate first stages, so the grid is measured along its two edges through the
# smallest slew and the merge adds the two
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock $inputs
set period [get_property $clock period]
set smallest [lindex $::env(SLEWS) 0]
set points {}
foreach slew $::env(SLEWS) {
  lappend points $slew $smallest
  if {$slew != $smallest} {
    lappend points $smallest $slew
  }
}
set checks [open $tables/checks.tsv w]
foreach {clock_slew data_slew} $points {
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      # a path end lives until the next search
      set setup [find_timing_paths -path_delay max -${edge}_from $port]
      if {$setup eq ""} continue
      set setup_margin [expr {$period - [get_property $setup slack]}]
      set hold [find_timing_paths -path_delay min -${edge}_from $port]
      if {$hold eq ""} continue
      set hold_margin [expr {-[get_property $hold slack]}]
      puts $checks [join [list $clock_slew $data_slew [get_name $port] $edge $setup_margin $hold_margin] \t]
    }
  }
}
close $checks

exec python3 flow/merge_timing_model.py --models $tables/model_{slew}.lib --slews $::env(SLEWS) \
  --checks $tables/checks.tsv --library $library --out $::env(OUT)
