source flow/load.tcl
read_db $::env(IN)
source flow/timing.tcl
set_propagated_clock [all_clocks]
unset_timing_derate
set block [ord::get_db_block]
sta::worst_slack_cmd max

# each new flop's clk arrival at the slow corner, against the other sinks of its leaf and against the earliest and
# latest register of the whole top; a new flop outside the latter would widen the tree's skew
proc arrival {name} {
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

set flops [split [string trim $::env(FLOPS)]]
set tree {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [lsearch -exact $flops [$inst getName]] >= 0} continue
  set time [arrival [$inst getName]/CLK]
  if {$time ne ""} {
    lappend tree $time
  }
}
set tree_earliest [tcl::mathfunc::min {*}$tree]
set tree_latest [tcl::mathfunc::max {*}$tree]
puts [format "clk at %d other registers of the top: %.1f to %.1f ps" [llength $tree] $tree_earliest $tree_latest]

set failures 0
foreach flop $flops {
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    puts "FAIL  no flop $flop"
    incr failures
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set times {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $flops [[$iterm getInst] getName]] >= 0} continue
    lappend times [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set own [arrival $flop/CLK]
  if {$own eq "" || ![llength $times]} {
    puts "FAIL  $flop has no clk arrival, or no other sink on [$leaf getName]"
    incr failures
    continue
  }
  set line [format "%s on %s: %.1f ps, the leaf's %d other sinks %.1f to %.1f ps" $flop [$leaf getName] $own \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {$own < $tree_earliest || $own > $tree_latest} {
    puts "FAIL  $line, outside the top's range"
    incr failures
  } else {
    puts "PASS  $line"
  }
}
if {$failures > 0} {
  exit 1
}
