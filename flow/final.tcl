source flow/load.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source flow/timing.tcl

# fill the rows, each gap with its neighbours' threshold flavour, and join the fill to the grid
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# extraction drops the router's patches, so the database and the DEF are written first
set out [file rootname $::env(OUT)]
write_db $::env(OUT)
write_def $out.def
write_verilog $out.v

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out.spef

# the constraints and the stage's figures from a session of its own that reads the extracted wires before the
# constraints, as sign-off does: the port budgets count from the register at the mean clock arrival, measured when
# the constraints are read (flow/eco.tcl)
set stream [open ${out}_report.tcl w]
puts $stream "
  source flow/load.tcl
  read_db $::env(OUT)
  set ::clock_tree_built 1
  set ::env(SPEF) $out.spef
  source flow/timing.tcl
  write_sdc -no_timestamp $out.sdc
  report_timing 6_final
"
close $stream
exec openroad -no_init -no_splash -exit ${out}_report.tcl >@ stdout 2>@ stderr
