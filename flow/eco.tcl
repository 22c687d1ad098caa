# ECO on the routed database: slew, capacitance, setup and hold on extracted parasitics
#
# One full round repairs and routes the whole design again. Patch rounds
# (flow/eco_patch.tcl) follow while a register clock pin is over the slew
# limit or setup or hold is missed, up to ECO_ROUNDS rounds in all (4).

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/eco_patch.tcl
set out $::env(FLOW_OUT)
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]

read_corners
read_db $out/5_2_route.odb
set ::clock_tree_built 1
keep_sram_outputs
set block [ord::get_db_block]

# Global-route capacity as in the global route stage, so that the routes
# of changed nets keep out of the crowded lower layers as the rest did
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# Extraction
# The estimates of the earlier stages missed the detailed routes of the
# gatherer's read by up to five times (run 015), so repair here works on
# extracted parasitics. Each extraction runs in a session of its own on the
# database as written. Sign-off times the slow corner with 1.12 times the
# extracted capacitance and the fast corner with 0.88 times (the C_UNIT of
# its SPEF files in run 015), and so does this stage.
proc extract {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -no_splash -threads 4 -exit \
    $::env(PROJECT_DIR)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef].$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[exec grep -c "^\\*C_UNIT $scale PF" $scaled] != 1} {
      error "eco: no capacitance unit to scale in $spef"
    }
    read_spef -corner $corner $scaled
  }
}

proc report_state {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns on %d endpoints, hold %.3f ns on %d, violations of slew %d and capacitance %d (SRAM read pins included)" \
    $label $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min] $slew $cap]
}

# Connections of every net, to find the ones that a round changes
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

extract $out/5_2_route.odb $out/5_3_eco.0.spef

# Port budgets
# The constraints time the ports against the register nearest the mean clock
# arrival, chosen when they are read. Read before the parasitics, they took
# a register 0.15 ns earlier than the one sign-off takes, and the report
# input's paths passed here by 0.107 ns and missed sign-off by 0.041 ns
# (run 021). So they are read once the routed design is extracted.
read_constraints
report_state "routed"

for {set round 1} {$round <= $rounds} {incr round} {
  set patch [expr {$round > 1}]
  if {$patch} {
    set clock_pins [eco_clock_pins_over 0.150]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {$clock_pins == 0 && $setup >= 0.0 && $hold >= 0.0} {
      puts "eco round $round: nothing to mend"
      break
    }
  }
  remove_fillers
  set before [net_pins]
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  global_route -start_incremental

  # Repair
  # A full round repairs slew and capacitance first, then setup, then hold
  # with the margin of the earlier stages. The delay cells are kept for hold
  # alone: left free, the fanout repair put two of them on a read-select net
  # of the gatherer (3.1 ns, run 017). A patch round (flow/eco_patch.tcl)
  # runs only while something is left to mend, and sizes nothing: it delays
  # the clocks of registers that miss setup, takes registers off detoured
  # clock wires, and repairs hold with less margin, since its parasitics
  # hold for every net that it does not change.
  set delay_cells [get_lib_cells sg13g2_dlygate*]
  set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
  set_dont_use $delay_cells
  if {$patch} {
    if {$setup < 0.0} { eco_useful_skew 0.1 0.15 6 }
    if {$clock_pins > 0} { eco_clock_pins 0.150 }
  } else {
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -repair_tns 100
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin [expr {$patch ? 0.02 : 0.05}]

  # Legalization
  # Cells that repair left alone are locked, so only new and resized cells
  # move, and the global routes of every other net still fit.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [lindex [dict get $status $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [lindex [dict get $status $name] 0]
    }
  }
  check_placement -verbose

  # Routes
  # Global routes are laid again for the nets that repair changed. A full
  # round then takes up every signal wire and routes the design again in
  # detail on its global routes: routing only the changed nets, with the
  # rest left in place, was still at about 2,400 violations after seven
  # passes with 813 changed nets (run 016), while a whole detailed route
  # converges in five. A patch round changes few nets and takes up only
  # their wires: with 89 changed nets the router reached no violation in
  # six passes (run 019 trial).
  set changed {}
  set after [net_pins]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  puts "eco round $round: [llength $changed] nets changed"
  global_route -end_incremental -verbose
  if {$patch} {
    foreach name $changed {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  } else {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # Fill and supply pins go in before routing, as in the route stage
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set_thread_count 8
  detailed_route -output_drc $out/5_3_eco.drc.rpt -droute_end_iter 30 -verbose 1
  set_thread_count 4

  write_db $out/5_3_eco.odb
  extract $out/5_3_eco.odb $out/5_3_eco.$round.spef
  report_state "round $round"
}

# Reports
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
