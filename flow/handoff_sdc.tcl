source flow/load.tcl
read_db $::env(IN)

# a mode's files in order, each read on top of the one before, as signoff reads them
set layers [lassign $::env(SDCS) ::env(SDC)]
set ::clock_tree_built 1
source flow/timing.tcl
foreach layer $layers {
  read_sdc $layer
}
write_sdc -no_timestamp $::env(OUT)
