# scan shift clocks from the tester, both at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 50 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# test
# shift mode holds the scan enable high and the clamps open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# every port: the tester takes 40% of the shift period, and the slices' 60% leaves the top's scan wiring 20%
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[2]}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp irq scan_out[2]}]
set asynchronous [get_ports {clk hclk rst_n pm_sleep_req pm_vdds_ok scan_en test_mode}]
set core_inputs [delete_from_list [all_inputs] [concat $fabric_inputs $asynchronous]]
set core_outputs [delete_from_list [all_outputs] [concat $fabric_outputs [get_ports pm_sleep_ack]]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# power manager, west edge
# pm_sleep_req and pm_vdds_ok are asynchronous and pass a synchroniser; one core cycle bounds their way to it
set_max_delay -ignore_clock_latency 889 -from [get_ports {pm_sleep_req pm_vdds_ok}]
set_false_path -hold -from [get_ports {pm_sleep_req pm_vdds_ok}]
# the power manager synchronises pm_sleep_ack itself; one core cycle bounds the way from its register
set_max_delay -ignore_clock_latency 889 -to [get_ports pm_sleep_ack]
set_false_path -hold -to [get_ports pm_sleep_ack]

# core reset
# rst_n is asserted asynchronously and released through the reset synchroniser; one core cycle bounds its way there
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AHB crossing
# the tester's two shift clocks are timed apart as the functional ones are, and the same bound holds the wires
# between the domains
set_max_delay -ignore_clock_latency 889 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
