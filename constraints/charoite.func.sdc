set core_period 1136
set fabric_period 5000

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 38 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan enable
# Shift paths are left to the shift mode. The flow removes this case analysis so that they also get hold repair.
set_case_analysis 0 [get_ports scan_en]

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
set_load 3 [get_ports {s_cand_tready bcast_out[*]}]
set_load 10 [get_ports {m_jet_tdata[*] m_jet_tvalid m_jet_tlast}]
set_load 5 [get_ports {hrdata[*] hreadyout hresp scan_out[*]}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]

# candidate stream
set candidate_inputs [get_ports {s_cand_tdata[*] s_cand_tvalid s_cand_tlast}]
set_input_delay {*}$core_arrival -max 500 $candidate_inputs
set_input_delay {*}$core_arrival -min 0 $candidate_inputs
set_output_delay {*}$core_arrival -max 500 [get_ports s_cand_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_cand_tready]

# broadcast
set_input_delay {*}$core_arrival -max 600 [get_ports {bcast_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {bcast_in[*]}]
set_output_delay {*}$core_arrival -max 600 [get_ports {bcast_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {bcast_out[*]}]

# jet stream
set jet_outputs [get_ports {m_jet_tdata[*] m_jet_tvalid m_jet_tlast}]
set_input_delay {*}$core_arrival -max 680 [get_ports m_jet_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_jet_tready]
set_output_delay {*}$core_arrival -max 680 $jet_outputs
set_output_delay {*}$core_arrival -min 0 $jet_outputs

# configuration port
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_arrival -max 2250 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 2250 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# scan ports, at 40% of the core period while scan_en is low
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_arrival -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n asserts asynchronously and reset_sync releases it, so its paths are bounded by one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# hresetn asserts asynchronously and reset_sync releases it, so its paths are bounded by one fabric period
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports hresetn]

# clock-domain crossings
# The AHB bridge holds address and data stable across a four-phase handshake whose request passes a two-flop
# synchroniser, so the core samples them at least one core period after they settle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the handshake orders these transfers, so hold between the clocks does not apply
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The core holds read data until the next request and the acknowledge passes a two-flop synchroniser, so the same
# bound holds towards hclk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the handshake orders these transfers, so hold between the clocks does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
