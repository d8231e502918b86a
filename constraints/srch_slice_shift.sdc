# scan shift clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 50 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM view is typical only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# test
# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]

# slice ports
# the tester and the top's unregistered scan wiring get 60% of the shift period, as the top's registers do in func
set_input_delay {*}$outside -max 6000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 6000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
