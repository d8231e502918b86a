source flow/load.tcl
read_db $::env(IN)
source flow/timing.tcl
set_propagated_clock [all_clocks]
unset_timing_derate
set block [ord::get_db_block]

# each new flop's clk arrival at the slow corner against the other sinks of its leaf; none may arrive before the
# earliest or after the latest of them, so that the change widens no spread of the tree
proc arrival {name} {
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    error "no clk arrival at $name"
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

set failures 0
set flops [split [string trim $::env(FLOPS)]]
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
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst
        || [lsearch -exact $flops [[$iterm getInst] getName]] >= 0} continue
    lappend times [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {![llength $times]} {
    puts "FAIL  $flop is alone on [$leaf getName]"
    incr failures
    continue
  }
  set own [arrival $flop/CLK]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set line [format "%s on %s: %.1f ps, the leaf's %d other sinks %.1f to %.1f ps" $flop [$leaf getName] $own \
    [llength $times] $earliest $latest]
  if {$own < $earliest || $own > $latest} {
    puts "FAIL  $line"
    incr failures
  } else {
    puts "PASS  $line"
  }
}
if {$failures > 0} {
  exit 1
}
