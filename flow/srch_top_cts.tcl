# The top's clock tree stage: a trunk from the clk pin to a tap in each open region of the strip and to each slice's
# clock gate (flow/clock_trunk.tcl), the kit's tree builder under the taps alone, and the taps padded until the
# top's registers meet the slices' registers. The slice keeps the common stage (cts.tcl) that its sign-off ran on.
source flow/load.tcl
read_db $::env(IN)
source flow/timing.tcl
set block [ord::get_db_block]

# the tree builder puts SRAMs on a tree of their own with the hardened slices, clocked well apart from the
# registers that their data comes from and goes to; they leave the tree here and join its register leaves after it
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "srch_slice"} {
    set pin [$inst findITerm clk]
    lappend memories [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# sign-off wants a buffer between every output port and its logic; the test-mode gates of the top's own chains
# (scan_out 0 to 2) drive their ports directly, since the flow buffered the ports while those gates held a tie, so
# each such gate gets a buffer beside the port, placed with the legalisation below
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match AND2* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_port_buffer$port_buffers]
  set inner [odb::dbNet_create $block scan_port_net$port_buffers]
  $driver disconnect
  $driver connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "$port_buffers scan output ports given a buffer after their test-mode gate"

# the builder's dummy loads are clock inverters that it fails to find in the kit's views, so it balances without them
repair_clock_inverters

# the trunk, then a tree under each tap and under each of the top's own clock gates, since with a list of nets the
# builder leaves every net that is not listed as it is
source flow/strip_buffers.tcl
source flow/clock_trunk.tcl
set tap_nets [clock_trunk::build]
set gated_nets [list [[$block findBTerm hclk] getNet]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $clock_trunk::taps [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets $net
  }
}
puts "[llength $tap_nets] taps, hclk and [expr {[llength $gated_nets] - 1}] clock gates of the top's own to build under"
global_connect
detailed_placement
# the names go in as one plain string, since a Tcl list would brace the escaped brackets of bus names
clock_tree_synthesis -clk_nets [join [lmap net [concat $tap_nets $gated_nets] {$net getName}] " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 -repair_clock_nets -dont_use_dummy_load

# no clock net below the trunk may cross a slice: every tap's pins stand in its own region, and only the spine's
# nets span regions
set regions [strip_buffers::regions]
set crossing_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || [string match clktrunk_buf_* [[$driver getInst] getName]]} continue
  set spans {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [clock_trunk::centre [$iterm getInst]] x y
    dict set spans [strip_buffers::region_of_y $regions $y] 1
  }
  if {[dict size $spans] > 1} {
    puts "[$net getName] spans [dict size $spans] regions"
    incr crossing_leaves
  }
}
puts "$crossing_leaves clock nets below the spines span more than one region"

# sign-off holds every register's clock pin to 60 ps of slew at the typical corner; the builder's drivers first
# shrink while their pins stay under 50 ps at the slow corner, and any driver over 60 ps there then grows a size,
# a few rounds
proc shrink_clock_drivers {skip limit} {
  set block [ord::get_db_block]
  set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  estimate_parasitics -placement
  set shrunk 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    if {$skip ne "" && [regexp $skip [$inst getName]]} continue
    set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    while {$size > 0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size - 1}]]]
      set worst 0
      foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
          set worst [expr {max($worst, [get_property $pin $property])}]
        }
      }
      if {$worst > $limit} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers $size]]
        break
      }
      incr size -1
      incr shrunk
    }
  }
  puts "clock drivers shrunk by $shrunk sizes in all, to $limit ps of slew at SS"
}

proc grow_clock_drivers {skip} {
  set block [ord::get_db_block]
  set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set grown 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} continue
      set inst [$driver getInst]
      if {$skip ne "" && [regexp $skip [$inst getName]]} continue
      set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
      if {$size < 0 || $size + 1 == [llength $clock_buffers]} continue
      set worst 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach property {slew_max_rise slew_max_fall} {
          set worst [expr {max($worst, [get_property $pin $property])}]
        }
      }
      if {$worst > 60} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
        incr grown
      }
    }
    puts "clock slew round $round: $grown drivers grown"
    if {!$grown} break
  }
  global_connect
  detailed_placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
shrink_clock_drivers {^(clktrunk|clktap)_buf_} 50
grow_clock_drivers ""

# taps and slice gates to a common arrival at the slow corner, then the early leaves
set offset [clock_trunk::slice_offset]
lassign [clock_trunk::balance $offset 25.0 30.0 5 {estimate_parasitics -placement}] target arrivals
clock_trunk::equalise $target 12.0 {estimate_parasitics -placement}
global_connect
detailed_placement

# the SRAMs join their leaves once the leaves are padded
# a net of the register tree is one whose driver leads back to the memory's own clock net through buffers alone
proc on_register_tree {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# each memory gets a buffer of its own beside the nearest leaf buffer that drives registers of its tree, fed from the
# same net, so that it is clocked with those registers without loading their leaf
set memory_count 0
foreach memory $memories {
  lassign $memory inst root
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best 0
  foreach candidate [$block getInsts] {
    if {![string match clkbuf* [$candidate getName]]} continue
    set net [[$candidate findITerm Y] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers || ![on_register_tree $net $root]} continue
    set box [$candidate getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $candidate
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no register leaf for [$inst getName]"
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$memory_count]
  set net [odb::dbNet_create $block clknet_memory_$memory_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  incr memory_count
  puts [format "%s clocked beside %s, %.1f um away" [$inst getName] [$nearest getName] [ord::dbu_to_microns $best]]
}

global_connect
detailed_placement


estimate_parasitics -placement
dict for {name times} [clock_trunk::measure] {
  puts [format "%s: %.1f ps (%.1f to %.1f), %d delay stages" $name {*}$times [dict get $clock_trunk::taps $name stages]]
}
puts [format "common arrival %.1f ps at SS" $target]

source flow/port_clocks.tcl
# registers on port paths to the mean arrival of their clock, on branches of their own
# clk's port registers stand on the balanced taps of the bands and the stretch, so only hclk's are moved
set port_clock_ports [list \
  hclk [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[2]}] \
    [get_ports {hreadyout hrdata[*] hresp irq scan_out[2]}]]
# sign-off allows 5% of the period (44 ps); a group left off the flow's 12 ps is reported, and sign-off judges it
set off_ports [port_clocks::balance $port_clock_ports]
puts "$off_ports groups of port registers left more than 12 ps off their clock's mean"
global_connect
detailed_placement

# the pads and leaf stages added since, outside the trunk, to the slew limit
grow_clock_drivers {^(clktrunk|clktap|clkpad)_buf_}

# port budgets follow the tree, so the constraints are read again with it
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_timing 4_1_tree

# setup at the slow corner, then hold at the fast one with the test inputs free, so that the chains' shift paths
# are repaired too; the hold margin covers the few picoseconds that flat timing reads worse inside a block than the
# block alone
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
foreach port $::env(TEST_PORTS) {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin 10 -skip_buffer_removal -verbose
foreach port $::env(TEST_PORTS) {
  set_case_analysis 0 [get_ports $port]
}
global_connect
detailed_placement
check_placement -verbose

# a clock wire that crosses a slice runs on M7 between the top's signals, and routed it took twice the capacitance that
# the tree was balanced with, nearly all of it coupling (r14: 40.8 fF, 35.2 fF of it coupling, on the 126 um feed of
# slice 0's gate, which came 50 ps late at SS); such wires are routed at twice the spacing, which brings them near the
# estimate that the tree was balanced on
set crossing_rule [odb::dbTechNonDefaultRule_create $block clock_crossing]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set rule [odb::dbTechLayerRule_create $crossing_rule $layer]
  $rule setWidth [$layer getWidth]
  $rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set slice_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srch_slice"} {
    set box [$inst getBBox]
    lappend slice_spans [list [$box yMin] [$box yMax]]
  }
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low [expr {$low eq "" ? $y : min($low, $y)}]
    set high [expr {$high eq "" ? $y : max($high, $y)}]
  }
  if {$low eq ""} continue
  foreach span $slice_spans {
    lassign $span bottom top
    if {$low < $bottom && $high > $top} {
      $net setNonDefaultRule $crossing_rule
      incr crossing
      break
    }
  }
}
puts "$crossing clock nets that cross a slice routed at twice the spacing"

estimate_parasitics -placement
report_clock_skew
report_timing 4_cts
write_db $::env(OUT)
