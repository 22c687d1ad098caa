# Placement of nprach_top: repair and legal placement after global placement

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
set out $::env(FLOW_OUT)

read_views
read_db $out/3_global_place.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

keep_sram_outputs

# Buffers of global placement
# The timing mode of global placement keeps the buffers of its virtual
# repair, about 4,500 of them buf_1 and 560 buf_2 (flow run 028), and run
# 028's worst path started on one that drove five loads over 1 mm in
# 1.06 ns. They go here, where the cells already stand where the timing mode
# put them, and the repair below buffers those nets again with its own
# cells. remove_buffers strips every buffer when given an empty list, so it
# runs only with names.
set placer_buffers {}
foreach inst [get_cells -quiet place*] {
  if {[get_property [get_lib_cells -of_objects $inst] is_buffer]} {
    lappend placer_buffers [get_full_name $inst]
  }
}
puts "place: [llength $placer_buffers] buffers of global placement removed"
if {[llength $placer_buffers]} {
  remove_buffers {*}$placer_buffers
}

# Ties, port buffers and electrical repair
# The Liberty slew limit of 2.5 ns lets a small gate drive a long net, which
# the timing repair then tries to rescue with chains of weak buffers. Repair
# is held to 1 ns of slew, with buffers of at least four times the drive.
# The delay cells are barred too, because the resizer otherwise takes them
# as buffers and puts them on scan_en and the scan chains.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]

# scan_en reaches every flop and scan_mode every reset mux. Both are constant
# here, and the resizer skips constant nets, so their case analysis is lifted
# while the ports and nets are buffered.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
buffer_ports -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design -slew_margin 60 -cap_margin 20
set_case_analysis 0 $scan_controls

# Legal placement ahead of timing repair
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100
report_worst_slack -max -digits 3

# Rebuffer chains
# Timing repair can string dozens of rebuffer cells along a side path and
# still fail there. Those in a chain go, and a second pass repairs the paths
# again. remove_buffers strips every buffer when given an empty list, so it
# runs only with names.
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
  set input [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  set output [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set neighbours [get_cells -quiet -of_objects [get_pins -quiet -of_objects [list $input $output]]]
  if {[llength [lsearch -all -glob [lmap cell $neighbours {get_full_name $cell}] rebuffer*]] > 1} {
    lappend chained [get_full_name $inst]
  }
}
puts "place: [llength $chained] rebuffer cells in chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  report_worst_slack -max -digits 3
}

# Legal placement and supply
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
set timing $out/3_place.timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks >> $timing
tee -file $out/3_place.area.rpt {report_design_area}
tee -file $out/3_place.area.rpt -append {report_cell_usage}

source $::env(PROJECT_DIR)/flow/place_report.tcl

write_db $out/3_place.odb
save_picture $out/3_place.png
