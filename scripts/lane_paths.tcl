# Worst conjugate product paths of a flow run, routed with extraction or on the global route

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
set results $::env(RUN_RESULTS)
set out $::env(LANE_OUT)
set stage $::env(LANE_STAGE)
file mkdir $out

read_corners
if {$stage eq "routed"} {
  read_db $results/5_2_route.odb
} elseif {$stage eq "grt"} {
  read_db $results/5_1_grt.odb
} else {
  error "lane paths: unknown stage $stage"
}
set ::clock_tree_built 1
keep_sram_outputs

# Parasitics
# The routed design is timed on the extraction the ECO stage started from,
# with its slow-corner capacitance scale already in the unit (LANE_SPEF
# names another one). The global route is run again with the flow's layer
# adjustments, because the database keeps only the guides. LANE_CAP_SCALE
# multiplies the estimate's wire capacitance, to try the sign-off scale on it.
# The run's own guides cannot be read back for this, because the estimate
# refuses routes read from a guide file (GRT-0008).
if {$stage eq "routed"} {
  set spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "$results/5_3_eco.0.slow.spef"}]
  read_spef -corner slow $spef
  read_constraints
} else {
  read_constraints
  if {[info exists ::env(LANE_CAP_SCALE)]} {
    set stream [open $platform/setRC.tcl]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
        eval "$head[expr {$value * $::env(LANE_CAP_SCALE)}]$tail"
      }
    }
    close $stream
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
  global_route -congestion_iterations 50 -congestion_report_file $out/grt.congestion.rpt
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3
report_tns -digits 3
puts "lane paths: [sta::endpoint_violation_count max] setup endpoints violated"

# Paths
# The routed run picks the worst 20 endpoints. The global route times the
# same pin sequences, so the cells and nets compare one to one.
set fields {input_pins slew cap fanout net}
set report $out/$stage.paths.rpt
set paths [expr {[info exists ::env(LANE_PATHS)] ? $::env(LANE_PATHS) : "$out/paths.list"}]
file delete $report
if {$stage eq "routed" && ![info exists ::env(LANE_PATHS)]} {
  set ends [get_pins {gen_lane*.u_lane.conj_partial*/D gen_lane*.u_lane.conj_carry*/D}]
  set sequences {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -to $ends \
      -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    # The pins come from the endpoint back to the clock port. The clock tree
    # is cut off at the launching register's clock pin.
    set pins {}
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin is_register_clock]} { set pins {} }
      lappend pins [get_full_name $pin]
    }
    lappend sequences $pins
  }
  set stream [open $paths w]
  foreach pins $sequences {
    puts $stream $pins
  }
  close $stream
} else {
  set stream [open $paths]
  set sequences [split [string trim [read $stream]] "\n"]
  close $stream
}

foreach pins $sequences {
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through [get_pins $pin]
  }
  report_checks -path_delay max -scenes slow -from [get_pins [lindex $pins 0]] {*}$through \
    -to [get_pins [lindex $pins end]] -format full -fields $fields -digits 4 >> $report
}
puts "lane paths: [llength $sequences] paths in $report"

# Nets
set nets {}
foreach pins $sequences {
  foreach pin $pins {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {[llength $net]} { dict set nets [get_full_name $net] 1 }
  }
}
file delete $out/$stage.nets.rpt
foreach net [dict keys $nets] {
  report_net -scene slow -digits 4 $net >> $out/$stage.nets.rpt
}
if {$stage eq "grt"} {
  report_wire_length -net [dict keys $nets] -global_route -verbose -file $out/grt.wire_length.rpt
}
