set shift_period 10000

# clocks
# Both clocks come from the tester in phase during shift, so they are timed together.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get 10% on their own arcs.
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
# the tester loads every output alike in shift
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]
set port_budget [expr {0.4 * $shift_period}]

# core ports and scan
set core_inputs [get_ports {s_cand_tdata[*] s_cand_tvalid s_cand_tlast bcast_in[*] m_jet_tready scan_en scan_in[*]}]
set core_outputs [get_ports {s_cand_tready bcast_out[*] m_jet_tdata[*] m_jet_tvalid m_jet_tlast scan_out[*]}]
set_input_delay {*}$core_arrival -max $port_budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $port_budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# configuration port
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_arrival -max $port_budget $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max $port_budget $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# resets
# rst_n asserts asynchronously and reset_sync releases it, so its paths are bounded by one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# hresetn asserts asynchronously and reset_sync releases it, so its paths are bounded by one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports hresetn]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports hresetn]
