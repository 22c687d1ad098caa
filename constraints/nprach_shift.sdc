# nprach_top, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock transition
# Every pin of both clock trees, clock gates and SRAM clock pins included,
# at every corner, where the library alone allows 2.5 ns. At the slow corner
# each 0.1 ns of clock transition adds about 0.035 ns to a flop's launch
# delay (sdfrbpq_1 clock to Q: 0.35 ns at 0.17 ns, 0.40 ns at 0.33 ns), so
# 0.3 ns keeps what transition alone adds to skew near 0.1 ns. The tree's
# buf_4 to buf_16 drivers with at most eight loads stay near 0.2 ns there.
set_max_transition 0.3 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan on
# Shift mode holds scan_en and scan_mode high, so every scan flop takes SCD,
# every clock gate is open and the reset ports drive the reset pins directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival cfg_clk]

# Ports on clk
# Chains 0 to 6 and the core reset belong to clk. The scan controls get both
# clocks, because they reach both domains.
set core_inputs [get_ports {tone_valid tone_data[*] report_ready rst_n scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set core_outputs [get_ports {tone_ready report_valid report_data[*] scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ports on cfg_clk
set port_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n scan_in[7]}]
set port_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$port -max 16.0 $port_inputs
set_input_delay {*}$port -min 0.0 $port_inputs
set_output_delay {*}$port -max 16.0 $port_outputs
set_output_delay {*}$port -min 0.0 $port_outputs
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$port -max 16.0 -add_delay $scan_controls
set_input_delay {*}$port -min 0.0 -add_delay $scan_controls

# Crossings between clk and cfg_clk
# No chain crosses between the clocks, which stay asynchronous in shift. One
# shift period bounds the functional crossings, and hold has no meaning
# between asynchronous clocks.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
