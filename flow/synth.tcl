yosys -import

set design $::env(DESIGN)
set out $::env(OUT)

# kit cells and macros as black boxes
foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

set slang_args [list --top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SOURCES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis, hierarchy kept; state registers keep the RTL's encoding, so that every register of the netlist
# pairs with one of the RTL
synth -top $design -noabc -nofsm
opt -purge

# clock gates from register enables; the test enable is tied low here and joined to scan_en by the scan stage
# the link registers in the top's port bands take their enables at D: their enables come from the link pins, and a
# gate's enable is checked against the gate's own clock, which the tree reaches long before the registers under it
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) \
  * srch_sample* srch_report_out* %u %d

# flops named after the register bit they hold
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops only where a scan twin exists
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

setundef -zero

# mapping at the core clock, each output loaded as by four small buffers
set libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend libs -liberty $lib
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(ABC_SCRIPT) {*}$libs {*}$dont_use -constr $constraints -D $::env(PERIOD_PS)

# ties and buffers
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $out/1_synth.check.txt check -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend libs -liberty $lib
}
tee -o $out/1_synth.stat.txt stat {*}$libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
