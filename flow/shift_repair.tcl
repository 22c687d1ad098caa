# Hold and removal repair of nprach_top in scan shift mode

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
set out $::env(FLOW_OUT)

read_corners
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/nprach_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
keep_sram_outputs
estimate_parasitics -placement

# Shift-only paths
# The functional constraints drop hold from scan_in and from the reset
# ports, so only this mode times them: scan_in into the first flop of each
# chain, and rst_n and cfg_rst_n into the reset pins, which scan_mode
# connects straight to the ports. Each arrives from a port with no delay
# while the clock arrives through the whole tree.
puts "shift repair: before"
report_worst_slack -min -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3

set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
unset_dont_use [get_lib_cells sg13g2_dlygate*]
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin 0.05
puts "shift repair: [expr {[llength [get_cells *]] - $cells_before}] cells added"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "shift repair: after"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
set report $out/4_cts.shift.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

write_db $out/4_cts.odb
