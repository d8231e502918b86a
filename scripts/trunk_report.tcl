# arrivals along the clk trunk at each corner: spine and pad stages, tap drivers, slice gates, and each tap's
# registers; estimated from placement, from the global route with GLOBAL_ROUTE set, or read from SPEF
source flow/load.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} elseif {![info exists ::env(SPEF)]} {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc arrival {inst pin corner} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return nan
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

puts [format "%-22s %-22s %8s %8s  %s" cell master x y [join [lmap c $corners {format "%s A/Y (ps)" $c}] "  "]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clktrunk|clktap|clkpad)_buf_} $name] && ![string match {g_slice*u_icg*} $name]} continue
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set output [expr {$input eq "CLK" ? "GCLK" : "Y"}]
  lassign [$inst getLocation] x y
  set times {}
  foreach corner $corners {
    lappend times [format "%6.1f/%6.1f" [arrival $inst $input $corner] [arrival $inst $output $corner]]
  }
  puts [format "%-22s %-22s %8.2f %8.2f  %s" $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [join $times "  "]]
}

# every register of clk, as flat timing reads the top's part
foreach corner $corners {
  set times {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set time [arrival $inst CLK $corner]
    if {$time ne "nan"} {
      lappend times $time
    }
  }
  puts [format "%s: %d registers of clk from %.1f to %.1f ps" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
