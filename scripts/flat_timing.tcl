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

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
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

# the whole tree, slice registers included, as the tree's own arrivals without the derates; at the top alone the
# slices' clock pins stand early by their own insertion, so skew is judged here; insertion is printed, since the
# top's registers are balanced against the slices' trees
if {$corner eq "slow"} {
  unset_timing_derate
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*(\S+)\s+(\S+) latency\n\s*(\S+) skew} $text -> earliest latest skew]} {
      puts "FAIL  $name: no latency report"
      incr failures
      continue
    }
    set limit [expr {0.10 * [get_property $clock period]}]
    puts [format "FIGURE flat_clock_skew_ps_%s %.1f" $name $skew]
    puts [format "FIGURE flat_clock_insertion_ps_%s %.1f" $name $latest]
    if {$skew > $limit} {
      puts [format "FAIL  flat %s: skew %.1f ps, above %.1f ps (10%% of the period); insertion %.1f to %.1f ps" \
        $name $skew $limit $earliest $latest]
      incr failures
    } else {
      puts [format "PASS  flat %s: skew %.1f ps, at most %.1f ps; insertion %.1f to %.1f ps" \
        $name $skew $limit $earliest $latest]
    }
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
