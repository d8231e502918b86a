# core clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, asynchronous to clk
create_clock -name hclk -period 2000 [get_ports hclk]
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
# functional mode holds the scan enable low and leaves the clamps to iso_en
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# sample link, north edge
set samples [get_ports {smp_valid smp_sync smp_data[*]}]
set_input_delay {*}$core -max 400 $samples
set_input_delay {*}$core -min 0 $samples
set_output_delay {*}$core -max 440 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# report link, south edge
set reports [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -max 440 $reports
set_output_delay {*}$core -min 0 $reports
set_input_delay {*}$core -max 400 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]

# AHB-Lite, west edge; hresetn is released synchronously by the fabric, so it is timed like the other inputs
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}$fabric -max 900 $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max 1000 $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# scan ports, west edge: chain 2 is on hclk and the others on clk; outside shift they carry no data and get half
# a cycle
set fabric_chain [get_ports {scan_in[2] scan_out[2]}]
set core_scan_in [delete_from_list [get_ports scan_in[*]] $fabric_chain]
set core_scan_out [delete_from_list [get_ports scan_out[*]] $fabric_chain]
set_input_delay {*}$core -max 444 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1000 [get_ports scan_in[2]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[2]]
set_output_delay {*}$fabric -max 1000 [get_ports scan_out[2]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[2]]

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
# request and acknowledge pass synchronisers, and the address, data and read data that they qualify are held for
# the whole four-phase handshake; one core cycle bounds every wire between the domains
set_max_delay -ignore_clock_latency 889 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
