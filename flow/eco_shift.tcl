# Hold and removal repair of the routed nprach_top in scan shift mode

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/parasitics.tcl
source $::env(PROJECT_DIR)/flow/eco_round.tcl
set out $::env(FLOW_OUT)
set margin 0.05

read_corners
read_db $out/5_3_eco.odb
set ::clock_tree_built 1
keep_sram_outputs
eco_routing_layers

# Shift constraints on extracted parasitics
# The tree stage repairs these paths on placement estimates, and the
# functional rounds of the ECO stage do not time them. On run 025's routed
# database rst_n kept only 0.009 ns of removal slack and scan_in[1] 0.018 ns
# of hold at the fast corner. As in the functional rounds, the constraints
# are read after the parasitics, since the port budgets follow the mean
# clock arrival.
read_extracted $out/5_3_eco.odb $out/5_3_eco.shift.0.spef
read_sdc $::env(PROJECT_DIR)/constraints/nprach_shift.sdc
source $platform/setRC.tcl

proc report_shift {label} {
  set hold [sta::worst_slack_cmd min]
  puts [format "eco shift %s: hold %.3f ns on %d endpoints, setup %.3f ns" $label [sta::time_sta_ui $hold] \
    [sta::endpoint_violation_count min] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return $hold
}

set hold [report_shift "routed"]
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3

# Repair
# As in the functional rounds, only delay cells and buffers from buf_4 up
# are used. The resizer moves only the loads that miss hold onto a new
# cell, so a chain link's delay sits on its SCD branch alone, and a reset
# port's on paths that have nanoseconds of recovery slack in the functional
# mode. The final stage times the functional mode again.
if {$hold < $margin} {
  set state [eco_round_start]
  set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
  unset_dont_use [get_lib_cells sg13g2_dlygate*]
  set cells_before [llength [get_cells *]]
  repair_timing -hold -hold_margin $margin
  puts "eco shift: [expr {[llength [get_cells *]] - $cells_before}] cells added"
  eco_round_end $state 0 "eco shift" $out/5_3_eco.shift.drc.rpt
  write_db $out/5_3_eco.odb
  read_extracted $out/5_3_eco.odb $out/5_3_eco.shift.1.spef
  report_shift "repaired"
  check_antennas -report_file $out/5_3_eco.shift.antenna.rpt
} else {
  puts "eco shift: nothing to mend"
}

set report $out/5_3_eco.shift.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
