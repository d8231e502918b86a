# setup at SS, hold at FF; the SRAM views are typical only and serve every corner
source $kit/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set libs [string toupper $corner]
  foreach lib [concat $::env(LIBS_$libs) $::env(MACRO_LIBS_$libs)] {
    read_liberty -corner $corner $lib
  }
}

source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# a routed database's extracted wires, the same for every corner
if {[info exists ::env(SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
read_sdc $::env(SDC)

# slack, then the 20 worst endpoints of each path group with their paths
proc report_timing {stage} {
  set reports $::env(REPORTS)
  file mkdir $reports
  tee -file $reports/$stage.txt {report_worst_slack -max}
  tee -file $reports/$stage.txt -append {report_tns -max}
  tee -file $reports/$stage.txt -append {report_worst_slack -min}
  tee -file $reports/$stage.txt -append {report_tns -min}
  tee -file $reports/$stage.txt -append {report_design_area}
  report_checks -path_delay max -scenes slow -group_path_count 20 -format summary > $reports/$stage.setup.txt
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} >> $reports/$stage.setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format summary > $reports/$stage.hold.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded >> $reports/$stage.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
  check_setup -verbose > $reports/$stage.check_setup.txt
}
