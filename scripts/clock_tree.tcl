source flow/load.tcl
read_db $::env(IN)
source flow/timing.tcl
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF)]} {
  estimate_parasitics -placement
}

# skew and insertion are the tree's own arrivals at the slow corner; the constraints' on-chip variation derates
# belong to the timing checks, where they already apply, and would add 10% of the insertion to the spread here
unset_timing_derate

# a placed database before the tree has no insertion to judge; its figures are printed and not held to the limits
set tree_built [expr {![string match {[23]_*} [file tail $::env(IN)]]}]
set skew_share 0.10
set insertion_share 0.50

set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*(\S+)\s+(\S+) latency\n\s*(\S+) skew} $text -> earliest latest skew]} {
    puts "FAIL  $name: no latency report"
    incr failures
    continue
  }
  puts [format "%s: insertion %.1f to %.1f ps, skew %.1f ps (period %.0f ps)" $name $earliest $latest $skew $period]
  puts [format "FIGURE clock_skew_ps_%s %.1f" $name $skew]
  puts [format "FIGURE clock_insertion_ps_%s %.1f" $name $latest]
  if {!$tree_built} {
    continue
  }
  foreach {figure value share} [list skew $skew $skew_share insertion $latest $insertion_share] {
    set limit [expr {$share * $period}]
    if {$value > $limit} {
      puts [format "FAIL  %s: %s %.1f ps, above %.1f ps (%.0f%% of the period)" $name $figure $value $limit [expr {100 * $share}]]
      incr failures
    } else {
      puts [format "PASS  %s: %s %.1f ps, at most %.1f ps" $name $figure $value $limit]
    }
  }
}

if {!$tree_built} {
  puts "REPORT ONLY  [file tail $::env(IN)] has no clock tree yet"
}
if {$failures > 0} {
  exit 1
}
