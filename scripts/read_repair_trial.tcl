# Global-route repair trial for the gatherer read, on a copy of a tree-stage database in FLOW_OUT

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/closure_report.tcl
set out $::env(FLOW_OUT)
set setup_margin [expr {[info exists ::env(TRIAL_SETUP_MARGIN)] ? $::env(TRIAL_SETUP_MARGIN) : 0.0}]
set data_slew [expr {[info exists ::env(TRIAL_DATA_SLEW)] ? $::env(TRIAL_DATA_SLEW) : ""}]
set read_ends {u_gather.acc_?_2*/D}

read_corners
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints
keep_sram_outputs

# Layers and capacity, as in the global route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

global_route -congestion_iterations 50
estimate_parasitics -global_routing
puts "trial: before repair"
report_worst_slack -max -digits 3
report_checks -path_delay max -scenes slow -to [get_pins $read_ends] -format summary -digits 3
set cells_before [llength [get_cells *]]

# Repair
# The data transition limit is set for this session only. The functional
# constraints bound the clock path alone, and the library allows 2.5 ns.
if {$data_slew ne ""} {
  set_max_transition $data_slew [current_design]
}
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
repair_design -slew_margin 20 -cap_margin 10
set cells_design [llength [get_cells *]]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set cells_setup [llength [get_cells *]]
repair_timing -hold -hold_margin 0.05
set cells_hold [llength [get_cells *]]
detailed_placement
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# Reports
puts [format "trial: setup margin %s, data slew limit %s" $setup_margin [expr {$data_slew eq "" ? "none" : $data_slew}]]
puts [format "trial: cells added by repair_design %d, setup %d, hold %d" \
  [expr {$cells_design - $cells_before}] [expr {$cells_setup - $cells_design}] [expr {$cells_hold - $cells_setup}]]
puts "trial: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
file delete $out/trial.closure.rpt
report_closure $out/trial.closure.rpt "trial, after repair"
report_checks -path_delay max -scenes slow -to [get_pins $read_ends] -group_path_count 8 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes slow -to [get_pins $read_ends] -fields {cap slew} -digits 3
write_db $out/5_1_grt.trial.odb
