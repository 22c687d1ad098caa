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

# Register data pins
# A register's D pin has the same clocks in both modes, so its hold is the
# functional mode's, which the functional rounds repair with the functional
# setup slack in view. Here the setup check runs against the 40 ns shift
# period, so the resizer takes any delay cell as free: in run 036 this step
# put a 1.06 ns delay cell (hold35264) on the gatherer's read into
# acc_q_2[8]/D, whose functional setup went from +0.058 to -0.063 ns. The
# step therefore repairs only what shift adds: the chain links (SCD), the
# scan ports and the resets. Every D pin's hold is still reported at
# sign-off in both modes.
set data_pins [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == D"]
puts "eco shift: hold at [llength $data_pins] register D pins left to the functional rounds"
set_false_path -hold -to $data_pins
set hold [report_shift "routed, D pins left out"]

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

# The report shows every hold check of the mode, D pins included
unset_path_exceptions -hold -to $data_pins
set report $out/5_3_eco.shift.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
