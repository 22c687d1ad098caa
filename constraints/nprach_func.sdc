# nprach_top, functional mode

# Clocks
create_clock -name clk -period 7.14 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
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

# Scan off
# Functional mode holds scan_en and scan_mode low, so every scan flop takes D
# and the reset synchronizers drive the reset pins.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival cfg_clk]

# Tone input on clk
set tone_inputs [get_ports {tone_valid tone_data[*]}]
set_input_delay {*}$core -max 2.9 $tone_inputs
set_input_delay {*}$core -min 0.0 $tone_inputs
set_output_delay {*}$core -max 2.9 [get_ports tone_ready]
set_output_delay {*}$core -min 0.0 [get_ports tone_ready]

# Reports on clk
set report_outputs [get_ports {report_valid report_data[*]}]
set_output_delay {*}$core -max 3.2 $report_outputs
set_output_delay {*}$core -min 0.0 $report_outputs
set_input_delay {*}$core -max 3.2 [get_ports report_ready]
set_input_delay {*}$core -min 0.0 [get_ports report_ready]

# Register port on cfg_clk
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$port -max 10.0 $cfg_inputs
set_input_delay {*}$port -min 0.0 $cfg_inputs
set_output_delay {*}$port -max 10.0 $cfg_outputs
set_output_delay {*}$port -min 0.0 $cfg_outputs

# Crossings between clk and cfg_clk
# The request and acknowledge toggles pass three-stage synchronizers and the
# other domain's reset passes two, so a reset is seen at least one edge
# ahead of a toggle launched with it. That edge holds only while the crossing
# paths differ by well under one 7.14 ns core period, so every crossing is
# bounded at 3.0 ns. The held address, data and read data are qualified by
# the synchronized toggle two or more cycles later. Hold has no meaning
# between asynchronous clocks.
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 3.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Asynchronous resets
# Both resets assert asynchronously and are released by a synchronizer on
# each clock, so the ports have no clock. One core period bounds the
# assertion to every synchronizer, and hold is not checked.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay 7.14 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan data
# With scan_en low, scan_in reaches only deselected SCD pins and nothing
# reads scan_out. Both are bounded like asynchronous ports, because only the
# shift constraints give them a budget.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 7.14 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
