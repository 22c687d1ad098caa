# Global routing of nprach_top, repair on its parasitics and antenna diodes

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/views.tcl
source $::env(PROJECT_DIR)/flow/corners.tcl
source $::env(PROJECT_DIR)/flow/closure_report.tcl
source $::env(PROJECT_DIR)/flow/closure_margin.tcl
set out $::env(FLOW_OUT)

read_corners
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints
keep_sram_outputs

# Layers and capacity
# Crowding Metal2 slows detailed routing most, so its capacity is cut
# hardest. Nothing is routed above Metal5. At 35% of Metal2 and 50% of
# Metal3 the middle of the corridor filled up once the clock tree was in,
# and nets detoured by up to ten times their length (3 ns of setup in runs
# 010 and 011). Half of Metal2 and 60% of Metal3 route the same tree with
# 7% less wire and -0.41 ns before repair. Metal5 keeps 90% of its tracks,
# because the 85% of run 009 overflowed on two edges below the north row.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

global_route -congestion_iterations 50 -congestion_report_file $out/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
file delete $out/5_1_grt.closure.rpt
report_closure $out/5_1_grt.closure.rpt "global route, before repair"

# Repair on the routed estimate
# Hold keeps its margin of 0.05 ns from the tree stage. Incremental global
# routing after repair failed here with GRT-0229 (an edge usage of 65534),
# so the design is routed again in full after each change.
#
# Data transition limit
# The gatherer's read is an AND-OR tree of nand4, nand3, a221oi, a22oi and
# o21ai cells, which the kit has in one drive only, so sizing cannot make
# them stronger. The Liberty allows 2.5 ns, and on run 036's global route
# a nand4_1 drove 0.109 pF with a 2.0 ns transition and a 2.1 ns delay;
# extracted, 0.123 pF and 2.2 ns. Repair stopped at +0.009 ns on the
# estimate, and the routed read missed by 0.653 ns. A limit of 1.2 ns on
# every data pin before repair_design puts buffers after such gates: on
# run 036's tree database the read went from -0.250 to +0.021 ns at global
# route for 153 buffers (1.0 ns: +0.037 ns for 436 buffers, with clock
# detours in the full gatherer rows). The limit holds in this session only;
# the constraints keep the Liberty's.
set data_slew_limit 1.2
set_max_transition $data_slew_limit [current_design]
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
repair_design -slew_margin 20 -cap_margin 10
# The setup and hold repairs work to the margins of flow/closure_margin.tcl
# on the groups whose estimate is optimistic, so that the hold cells keep
# them too.
closure_margins_set
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
closure_margins_clear
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $out/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# No second pass
# The full reroute makes new long nets (trial on run 036: a nand2_1 on
# 0.226 pF with 2.16 ns). A second repair_design on the new routes and a
# third full global route were tried on run 036's tree database: -0.026 ns
# after the first repair, -0.436 ns after the third route, since each full
# route sends other nets round the crowded tiles. The ECO stage repairs the
# same limit on extracted parasitics instead (flow/eco.tcl).
puts "global route: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_closure $out/5_1_grt.closure.rpt "global route, after repair"

# Antennas
# The SRAM read data nets stay out of timing repair, but they break the
# antenna rule like any other net, so they are released here.
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $sram_cells -filter "direction == output"]]
# repair_antennas places its diodes and reroutes the nets it touched. A full
# global route after it rolled the detours of runs 010 and 011 again, and
# took the setup of run 014 from +0.009 ns to -3.678 ns, so there is none.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $out/5_1_grt.antenna.rpt

# Fill
# Plain fill cells only, placed before detailed routing. The decap cells
# break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Reports
estimate_parasitics -global_routing
set timing $out/5_1_grt.timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
tee -file $out/5_1_grt.area.rpt {report_design_area}
tee -file $out/5_1_grt.area.rpt -append {report_cell_usage}
puts [exec tail -4 $timing]

write_guides $out/5_1_grt.guide
write_db $out/5_1_grt.odb
save_picture $out/5_1_grt.png

# Congestion map
# Usage of every global routing tile over all layers, with its legend
set ::env(QT_QPA_PLATFORM) offscreen
gui::show [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/*} visible false" \
  "gui::set_display_controls {Heat Maps/Routing Congestion} visible true" \
  "gui::set_heatmap Routing rebuild" \
  "gui::set_heatmap Routing ShowLegend 1" \
  "save_image -width 1600 $out/5_1_grt.congestion.png"] "; "] false
