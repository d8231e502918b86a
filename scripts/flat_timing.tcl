# one corner a session, since with several loaded a forwarded clock mixes their latencies
set corner $::env(CORNER)
define_corners $corner
foreach lib [concat $::env(LIBS) $::env(MEMORY_LIBS)] {
  read_liberty $lib
}

# the slice as its own netlist under each of its four instances, not as its timing view
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design srch_top

read_spef $::env(TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(SLICE_SPEF)
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# 5% on-chip variation, and 10% on the memories, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_lib_cells -quiet {*/fakeram*}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/flat_$corner.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/flat_$corner.hold.txt

# setup is judged at the slow corner, hold at both
set failures 0
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach check $checks {
  set figure [expr {$check eq "max" ? "setup" : "hold"}]
  set slack [worst_slack -$check]
  set total [total_negative_slack -$check]
  puts [format "FIGURE flat_%s_wns_ps_%s %.1f" $figure $corner $slack]
  puts [format "FIGURE flat_%s_tns_ps_%s %.1f" $figure $corner $total]
  if {$slack < 0} {
    puts [format "FAIL  flat %s at %s: worst slack %.1f ps, total %.1f ps" $figure $corner $slack $total]
    incr failures
  } else {
    puts [format "PASS  flat %s at %s: worst slack %.1f ps" $figure $corner $slack]
  }
}

# a slice linked as a leaf cell would hide its paths
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set clock_pins [llength [get_pins -quiet $slice/*/CLK]]
  puts "$slice: $clock_pins register and clock gate clock pins"
  if {![get_property [get_cells $slice] is_hierarchical] || $clock_pins == 0} {
    puts "FAIL  $slice was linked as a leaf cell"
    incr failures
  }
}

if {$failures > 0} {
  exit 1
}
