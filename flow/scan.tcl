source flow/load.tcl

read_verilog $::env(IN)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# every flop but the reset synchroniser's becomes its scan twin; chains are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[123]_ASAP7_75t_[LRS]+)$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFH$size] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# clock gates pass the clock while scan_en is high
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
  }
}

write_db $::env(OUT)
