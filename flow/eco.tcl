# ECO on the routed database: slew, capacitance, setup and hold on extracted parasitics
#
# The full round repairs slew and capacitance, routes the whole design again
# and extracts it, then repairs setup and hold and routes the changed nets.
# Patch rounds (flow/eco_patch.tcl) follow while a register clock pin is
# over the slew limit or setup or hold is missed, up to ECO_ROUNDS rounds in
# all (4). flow/eco_shift.tcl then repairs hold in scan shift mode.

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/parasitics.tcl
source $::env(PROJECT_DIR)/flow/eco_patch.tcl
source $::env(PROJECT_DIR)/flow/eco_round.tcl
source $::env(PROJECT_DIR)/flow/closure_report.tcl
set out $::env(FLOW_OUT)
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]

read_corners
read_db $out/5_2_route.odb
set ::clock_tree_built 1
keep_sram_outputs
eco_routing_layers

proc report_state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns on %d endpoints, hold %.3f ns on %d, violations of slew %d and capacitance %d (SRAM read pins included)" \
    $label $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min] $slew $cap]
}

# One repair, with the state it starts from and the cells it changed
proc eco_repair {label script} {
  report_state "$label, before"
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  uplevel 1 $script
  set inserted 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr inserted
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed [expr {[dict size $masters] + $inserted - [llength [$block getInsts]]}]
  puts "eco $label: $inserted cells inserted, $resized resized, $removed removed"
  report_state "$label, after"
}

# Extraction
# The estimates of the earlier stages missed the detailed routes of the
# gatherer's read by up to five times (run 015), so repair here works on
# extracted parasitics.
read_extracted $out/5_2_route.odb $out/5_3_eco.0.spef

# Port budgets
# The constraints time the ports against the register nearest the mean clock
# arrival, chosen when they are read. Read before the parasitics, they took
# a register 0.15 ns earlier than the one sign-off takes, and the report
# input's paths passed here by 0.107 ns and missed sign-off by 0.041 ns
# (run 021). So they are read once the routed design is extracted.
read_constraints
report_state "routed"

# Targets
# Patch rounds go on while setup is under the release's sign-off target of
# +0.1 ns, a register clock pin is over its limit, a clock-path pin is
# within 10% of the constraints' 0.3 ns (eco_clock_drivers), or hold is
# missed. The full round repairs data transitions to the global route
# stage's 1.2 ns, on extracted parasitics (flow/global_route.tcl).
set setup_target 0.1
set clock_path_limit 0.27
set_max_transition 1.2 [current_design]
file delete $out/5_3_eco.closure.rpt
report_closure $out/5_3_eco.closure.rpt "routed, before the ECO stage"

for {set round 1} {$round <= $rounds} {incr round} {
  set patch [expr {$round > 1}]
  if {$patch} {
    set clock_pins [eco_clock_pins_over 0.150]
    set clock_drivers [eco_clock_drivers $clock_path_limit 0]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$clock_pins == 0 && $clock_drivers == 0 && $setup >= $setup_target && $hold >= 0.0} {
      puts "eco round $round: nothing to mend"
      break
    }
  }
  set state [eco_round_start]

  # Repair
  # A full round repairs slew and capacitance first and routes the whole
  # design, which is then extracted again before setup and hold are
  # repaired with the margin of the earlier stages. Run straight after
  # repair_design, the setup repair timed every net that repair_design had
  # changed on wire-load models (EST-0027): in run 038 it found no
  # violation on a design routed at -0.529 ns, and the round's result
  # rested on the extraction after it. The setup and hold changes are
  # routed as in a patch round, so every other net keeps the parasitics
  # that the setup repair saw. The delay cells are kept for hold alone:
  # left free, the fanout repair put two of them on a read-select net of
  # the gatherer (3.1 ns, run 017). A patch round (flow/eco_patch.tcl)
  # runs only while something is left to mend, and sizes nothing: it delays
  # the clocks of registers that miss setup, takes registers off detoured
  # clock wires, and repairs hold with less margin, since its parasitics
  # hold for every net that it does not change.
  set delay_cells [get_lib_cells sg13g2_dlygate*]
  set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
  set_dont_use $delay_cells
  if {$patch} {
    eco_repair "round $round clock repair" {
      if {$setup < $setup_target} { eco_useful_skew $setup_target 0.15 6 }
      if {$clock_pins > 0} { eco_clock_pins 0.150 }
      if {$clock_drivers > 0} { eco_clock_drivers $clock_path_limit }
    }
  } else {
    eco_repair "round 1 slew repair" {repair_design -slew_margin 20 -cap_margin 10}
    eco_round_end $state 1 "eco round 1 slew repair" $out/5_3_eco.slew.drc.rpt
    write_db $out/5_3_eco.odb
    read_extracted $out/5_3_eco.odb $out/5_3_eco.1.slew.spef
    report_closure $out/5_3_eco.closure.rpt "round 1, slew and capacitance repaired and routed"
    set state [eco_round_start]
    eco_repair "round 1 setup repair" {repair_timing -setup -repair_tns 100}
  }
  unset_dont_use $delay_cells
  eco_repair "round $round hold repair" {repair_timing -hold -hold_margin [expr {$patch ? 0.02 : 0.05}]}

  eco_round_end $state 0 "eco round $round" $out/5_3_eco.drc.rpt
  write_db $out/5_3_eco.odb
  read_extracted $out/5_3_eco.odb $out/5_3_eco.$round.spef
  report_state "round $round"
}

# Reports
report_closure $out/5_3_eco.closure.rpt "after the ECO stage"
set timing $out/5_3_eco.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
tee -file $out/5_3_eco.area.rpt {report_design_area}
tee -file $out/5_3_eco.area.rpt -append {report_cell_usage}

check_antennas -report_file $out/5_3_eco.antenna.rpt
save_picture $out/5_3_eco.png
